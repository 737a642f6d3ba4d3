set cell $::env(HANDOFF_CELL)
set folder $::env(HANDOFF_DIR)
set corners {WC TC BC}

# VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set lefs [concat $::env(ADDITIONAL_LEFS) $folder/$cell.lef]
foreach lef [lsort -unique $lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  set libs [concat $::env(${corner}_LIB_FILES) $folder/${cell}_$corner.lib]
  foreach lib [lsort -unique $libs] {
    read_liberty -corner $corner $lib
  }
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# PORTS
# The abstract, each corner's model and the level's netlist must carry the
# same signal pins in the same directions. The models list the supplies as
# plain input pins without arcs, which are left out here.
set master [[ord::get_db] findMaster $cell]
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
puts "check: $cell.lef has [dict size $lef_pins] signal pins, [format %.3f [expr {[$master getWidth] / 1000.0}]] x [format %.3f [expr {[$master getHeight] / 1000.0}]] um"

set netlist_pins {}
set stream [open $folder/$cell.v]
set text [read $stream]
close $stream
set header [string range $text [string first "module $cell " $text] [string first "endmodule" $text]]
foreach {match direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?([\w$]+)\s*;} $header] {
  if {$range eq ""} {
    dict set netlist_pins $name $direction
  } else {
    for {set bit 0} {$bit <= $range} {incr bit} {
      dict set netlist_pins "$name\[$bit\]" $direction
    }
  }
}

set views [dict create $cell.v $netlist_pins]
foreach corner $corners {
  set library [sta::find_liberty ${cell}_$corner]
  if {$library eq "NULL"} {
    fail "${cell}_$corner.lib holds no library ${cell}_$corner"
    continue
  }
  set lib_cell [$library find_liberty_cell $cell]
  if {$lib_cell eq "NULL"} {
    fail "${cell}_$corner.lib holds no cell $cell"
    continue
  }
  set lib_pins {}
  set ports [$lib_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [get_name $port] in $supplies} {
      continue
    }
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend members [$bits next]
      }
      $bits finish
    }
    foreach member $members {
      dict set lib_pins [get_name $member] [get_property $member direction]
    }
  }
  $ports finish
  dict set views ${cell}_$corner.lib $lib_pins
}
dict for {name pins} $views {
  dict for {pin direction} $lef_pins {
    if {![dict exists $pins $pin]} {
      fail "$pin of $cell.lef is missing from $name"
    } elseif {[dict get $pins $pin] ne $direction} {
      fail "$pin is $direction in $cell.lef and [dict get $pins $pin] in $name"
    }
  }
  dict for {pin direction} $pins {
    if {![dict exists $lef_pins $pin]} {
      fail "$pin of $name is missing from $cell.lef"
    }
  }
}

# NETLIST
# The bank's views are linked under the top's netlist. The combiner's views
# are instantiated as many times as the chip holds them, in a netlist
# written here that brings each port of each copy out to a separate port.
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set netlist $::env(HANDOFF_NETLIST)
  set top $::env(HANDOFF_LINK)
} else {
  set top combiner_array
  set netlist $::env(HANDOFF_WORK)/$top.v
  set widths {}
  dict for {pin direction} $lef_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> name bit]} {
      set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
      dict set widths $name [expr {max($bit + 1, $width)}]
      dict set directions $name $direction
    } else {
      dict set widths $pin 0
      dict set directions $pin $direction
    }
  }
  set ports {core_clk ring_clk}
  set declarations {"  input core_clk;" "  input ring_clk;"}
  set instances {}
  for {set copy 0} {$copy < $::env(HANDOFF_COPIES)} {incr copy} {
    set connections {}
    dict for {name width} $widths {
      if {$name in {core_clk ring_clk}} {
        lappend connections "    .$name\($name\)"
        continue
      }
      set wire "c${copy}_$name"
      lappend ports $wire
      set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
      lappend declarations "  [dict get $directions $name] $range$wire;"
      lappend connections "    .$name\($wire\)"
    }
    lappend instances "  $cell u_combiner$copy (\n[join $connections ",\n"]\n  );"
  }
  set file [open $netlist w]
  puts $file "module $top ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file [join $instances \n]
  puts $file "endmodule"
  close $file
}
read_verilog $netlist
link_design $top

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $master} {
    incr placed
  }
}
puts "check: $top links [llength [[ord::get_db_block] getInsts]] instances, $placed of $cell"
if {$placed != $::env(HANDOFF_COPIES)} {
  fail "$top holds $placed instances of $cell, not $::env(HANDOFF_COPIES)"
}

if {$failures} {
  puts "HANDOFF CHECK FAIL $cell: $failures failures"
  exit 1
}
puts "HANDOFF CHECK PASS $cell"
