set cell $::env(HANDOFF_CELL)
set folder $::env(HANDOFF_DIR)
set corners {WC TC BC}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# MODELS
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $folder/${cell}_$corner.lib
}

# Pins that no arc reaches are listed for the record. The combiner's
# constant AXI outputs are among them.
foreach corner $corners {
  set lib_cell [[sta::find_liberty ${cell}_$corner] find_liberty_cell $cell]
  set timed {}
  foreach arcs [$lib_cell timing_arc_sets] {
    foreach port [list [$arcs from] [$arcs to]] {
      if {$port ne "NULL"} {
        dict set timed [get_name $port] 1
      }
    }
  }
  set untimed {}
  foreach pin [get_lib_pins ${cell}_$corner/$cell/*] {
    set name [get_name $pin]
    if {![dict exists $timed $name] && ![[$lib_cell find_liberty_port $name] is_bus]} {
      lappend untimed $name
    }
  }
  puts "array: ${cell}_$corner has [llength [$lib_cell timing_arc_sets]] arc sets, [llength $untimed] pins without arcs: [lsort -dictionary $untimed]"
}

# EIGHT COPIES
read_verilog $::env(HANDOFF_WORK)/combiner_array.v
link_design combiner_array
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_input_delay -clock core_clk 0 [get_ports -filter "direction == input" c*_*]
set_output_delay -clock core_clk 0 [all_outputs]

for {set copy 0} {$copy < $::env(HANDOFF_COPIES)} {incr copy} {
  set inputs [get_ports -filter "direction == input" c${copy}_*]
  set outputs [get_ports -filter "direction == output" c${copy}_*]
  if {![llength [find_timing_paths -from $inputs -path_delay max]]} {
    fail "u_combiner$copy: no timed path from its inputs"
  }
  if {![llength [find_timing_paths -to $outputs -path_delay max]]} {
    fail "u_combiner$copy: no timed path to its outputs"
  }
}
puts "array: [llength [get_cells *]] copies of $cell linked"

if {$failures} {
  puts "HANDOFF ARRAY FAIL $cell: $failures failures"
  exit 1
}
puts "HANDOFF ARRAY PASS $cell"
