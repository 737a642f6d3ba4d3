set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corners {WC TC BC}
sta::set_thread_count $::env(HANDOFF_THREADS)

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# NETLIST AND MODELS
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $folder/$design.v
link_design $design

# The final netlist leaves out taps and fill, so each leaf instance must
# find its model.
set unknown {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] in {"" NULL}} {
    dict incr unknown [get_property $inst ref_name]
  }
}
dict for {name count} $unknown {
  fail "$count instances of $name have no Liberty"
}

# PARASITICS
# Unloaded drivers (dummy clock loads, unused SRAM outputs) carry no
# parasitics. A loaded one without them would be timed with no wire at all.
foreach corner $corners {
  read_spef -corner $corner $folder/${design}_$corner.spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend loaded $name
    continue
  }
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      lappend loaded $name
      break
    }
  }
  $others finish
}
puts "timing: $unannotated drivers without parasitics, [llength $loaded] of them loaded"
if {[llength $loaded]} {
  fail "loaded drivers without parasitics: [lrange $loaded 0 9]"
}

# CONSTRAINTS
# Any warning while the constraints are read means an object that the
# netlist does not have.
sta::redirect_string_begin
set error [catch {read_sdc $folder/${design}_$mode.sdc} result]
set messages [sta::redirect_string_end]
if {$error} {
  puts $messages
  fail "${design}_$mode.sdc: $result"
} elseif {[string trim $messages] ne ""} {
  puts $messages
  fail "${design}_$mode.sdc does not read cleanly"
}
foreach clock {core_clk ring_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "${design}_$mode.sdc defines no clock $clock"
  }
}
check_setup -unconstrained_endpoints -loops -generated_clocks

# The figures are printed for the record. Whether they meet the limits is
# for sign-off to judge.
foreach corner $corners {
  set setup [sta::worst_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  puts [format "timing: %s %s worst setup slack %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}

if {$failures} {
  puts "HANDOFF TIMING FAIL $design $mode: $failures failures"
  exit 1
}
puts "HANDOFF TIMING PASS $design $mode"
