source flow/scripts/open.tcl
read_db $::env(BUILD_DIR)/5_3_fix.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# THRESHOLD-VOLTAGE ECO ON THE FINAL ROUTING
# The repair stage reroutes all nets after its repair, and that moved single
# nets past the slew limit that the repair had met. A 103 um net from an
# AO21x1 in the bank went from 256 to 341 ps (runs/bank_route_6), and the
# top's fill_data broadcast reached 360 ps (runs/top_route_6). A change of
# threshold voltage keeps a cell's footprint and pins, so it needs no
# placement or routing. The swaps are written as a script that the final
# stage applies before it writes the database. This session's database is
# not written, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/5_4_vt.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/5_4_vt.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Share taken off Liberty's slew limit, as sign-off extracts its own parasitics
set slew_margin 0.05
# Hold target slack (ps) at each corner
set hold_target 3.0
# Setup (ps) that a cell's output needs before it is slowed for hold
set setup_reserve 60.0

set swaps {}
proc swap_to {inst flavor} {
  upvar #0 swaps swaps
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem old]} {
    return ""
  }
  if {$old eq $flavor} {
    return ""
  }
  set new [[ord::get_db] findMaster $stem$flavor]
  if {$new eq "NULL"} {
    return ""
  }
  $inst swapMaster $new
  dict set swaps [$inst getName] $stem$flavor
  return "$master -> $stem$flavor"
}

# The report lists each pin over the limit with its limit, slew and slack.
proc tight_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins $pin $limit $slew
    }
  }
  return $pins
}

# SLEW
# Liberty's 320 ps at SS is the binding limit, since the SDC sets none. It
# is lowered here by the margin.
set limit_ps [expr {320.0 * (1.0 - $slew_margin)}]
set_max_transition $limit_ps [current_design]
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach {pin_name limit slew} [tight_slew_pins] {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      puts "vt eco: slew at $pin_name ($slew ps): a port, left"
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      puts "vt eco: slew at $pin_name ($slew ps): driven by a port, left"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set done [swap_to $inst SL]
    if {$done ne ""} {
      puts "vt eco: slew $slew ps at $pin_name: [$inst getName] $done"
      incr changed
    } elseif {$round == 2 || !$changed} {
      puts "vt eco: slew $slew ps at $pin_name: [$inst getName] is SLVT already, left"
    }
  }
  if {!$changed} {
    break
  }
}
report_check_types -max_slew -violators -digits 1

# HOLD
# On each path that misses hold, the cell with the most setup at its output,
# among those driving a single load, goes one step slower (SLVT to LVT, LVT
# to RVT).
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $hold_target]
  if {![llength $paths]} {
    break
  }
  # The paths' pins are read before any slack is asked for, since asking
  # frees the paths.
  set ends {}
  foreach path $paths {
    set pins {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend pins [get_full_name $pin]
    }
    lappend ends [get_full_name [$path pin]] $pins
  }
  set chosen {}
  foreach {end pins} $ends {
    set best ""
    set best_slack $setup_reserve
    foreach pin_name $pins {
      set pin [get_pins $pin_name]
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} continue
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best [get_cells -of_objects $pin]
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      puts "vt eco: hold at $end left: no single-load cell with $setup_reserve ps of setup"
      continue
    }
    lappend chosen $end $best $best_slack
  }
  set changed 0
  set slowed {}
  foreach {end cell slack} $chosen {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $slowed $name]} continue
    dict set slowed $name 1
    regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> flavor
    if {![info exists flavor] || $flavor eq "R"} {
      puts "vt eco: hold at $end: $name is RVT already"
      continue
    }
    set done [swap_to $inst [dict get {SL L L R} $flavor]]
    unset flavor
    if {$done ne ""} {
      puts [format "vt eco: hold at %s: %s %s, %.1f ps of setup there" $end $name $done $slack]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $::env(CORNERS) {
  puts "$corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  puts "$corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_check_types -max_slew -max_capacitance -violators -digits 1

# SWAPS FOR THE FINAL STAGE
set out [open $::env(BUILD_DIR)/5_4_vt.tcl w]
puts $out "# Written by flow/scripts/vt_eco.tcl: threshold-voltage swaps on the final routing."
dict for {name master} $swaps {
  puts $out [list $name $master]
}
close $out
puts "vt eco: [dict size $swaps] cells swapped"
