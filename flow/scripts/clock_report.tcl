source /opt/signoff/sdc.tcl
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  dict for {corner values} $times {
    set values [lmap v $values {sta::time_sta_ui $v}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock %s %s: %d registers, arrival %.1f to %.1f, mean %.1f" $clock $corner \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  }
}
