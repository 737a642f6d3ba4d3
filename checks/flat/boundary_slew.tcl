# BOUNDARY SLEW REPORT
# Each level's sign-off judges slew at its own cells' pins. A bank's input
# pins are a macro's pins at the top and ports in the bank's own run, where
# the bank's constraints drive them from a BUFx4 with no wire. This report
# reads the assembled design as flat timing does and gives, at one corner,
# the slew at the first cells inside each bank input and the count of pins
# anywhere over their library's max_transition. It gives figures, not a
# verdict. A missing input or a bank count other than four stops it with
# exit status 1.

set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

foreach name {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} {
    puts "boundary slew: $name $::env($name) does not exist"
    exit 1
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design brc_top
set banks [lsort [lmap cell [get_cells -filter "ref_name == brc_bank" *] { get_full_name $cell }]]
if {[llength $banks] != 4} {
  puts "boundary slew: expected four brc_bank instances, found [llength $banks]"
  exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# get_property gives slews in the SDC's unit, ps.
# The worst slew over the cells that a bank input drives inside the bank.
set rows {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet $bank/[get_property $pin lib_pin_name]]
    if {![llength $net]} continue
    set worst 0.0
    set at ""
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] ne "input"} continue
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
        set at [get_full_name $load]
      }
    }
    if {$at ne ""} {
      lappend rows [list $worst [get_full_name $pin] $at]
    }
  }
}
set rows [lsort -real -decreasing -index 0 $rows]

sta::redirect_file_begin $report
puts "Boundary slew of brc_top, corner $corner, constraints [file tail $::env(FLAT_SDC)]"
puts "bank inputs with a load inside: [llength $rows]"
foreach limit {320 250 200 150 100} {
  set count 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      incr count
    }
  }
  puts [format "  slew over %3d ps: %4d" $limit $count]
}
puts "pins over their library max_transition, anywhere: [sta::max_slew_violation_count]"
puts ""
puts [format "%8s  %-28s %s" "slew ps" "bank input" "worst load inside"]
foreach row [lrange $rows 0 39] {
  lassign $row slew pin load
  puts [format "%8.1f  %-28s %s" $slew $pin $load]
}
puts ""
report_check_types -max_slew -violators
sta::redirect_file_end
puts "boundary slew $corner: [llength $rows] bank inputs, worst [format %.1f [lindex $rows 0 0]] ps at [lindex $rows 0 1], [sta::max_slew_violation_count] pins over their library max_transition; report $report"
