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

# PORT REGISTERS' CLOCK
# Sign-off holds the clock arrival of every register at a port to within 5%
# of the period of the mean of all the clock's registers. In the fifteenth
# pass the top's tree clocked the request registers of leaf station 11,
# which a clock gate's own tree of three buffer levels drives, 43.7 to
# 49.4 ps after the mean at SS, 9 of them past the 47.15 ps limit. A late
# port register's clock buffers, back to its clock gate or to a buffer that
# clocks more than port_tree_limit registers, go to SLVT: same footprint
# and pins, so the routing stands. The hold repair below then sees the
# earlier clock.
# Share of the sign-off limit that the flow aims at
set port_skew_share 0.85
set port_tree_limit 64

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Register clock pins below a buffer's output, through buffers only
proc clock_sinks_below {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      if {[string match BUF* [[$load_inst getMaster] getName]]} {
        incr count [clock_sinks_below $load_inst]
      } else {
        incr count
      }
    }
  }
  return $count
}

# Registers that a port reaches through logic, found in the database.
# scan_en and test_mode reach every scan flop and clock gate, and the
# chains' inputs their first flops; the functional mode holds or leaves them.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set forward {}
  set backward {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match scan_* $name] || $name eq "test_mode" || $name in $clock_ports ||
        [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  # Forward from the inputs to the first register on each path
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getId]]} continue
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend forward [$out getNet]
        }
      }
    }
  }
  # Backward from the outputs to the last register on each path
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getId]]} continue
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName] 1
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend backward [$in getNet]
        }
      }
    }
  }
  return $found
}

proc port_register_arrivals {ports} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies core_clk]} {
    error "vt eco: core_clk reaches no register"
  }
  set all {}
  set at_ports {}
  dict for {pin corners} [dict get $latencies core_clk] {
    set time [sta::time_sta_ui [dict get $corners WC]]
    lappend all $time
    set cell [sta::get_full_name [$pin instance]]
    if {[dict exists $ports [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      dict set at_ports $cell $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return [list $mean $at_ports]
}

set period [get_property [get_clocks core_clk] period]
set port_target [expr {0.05 * $period * $port_skew_share}]
set port_cells [port_registers]
lassign [port_register_arrivals $port_cells] mean at_ports
set late {}
dict for {cell time} $at_ports {
  if {$time - $mean > $port_target} {
    lappend late $cell
  }
}
puts [format "vt eco: %d port registers, mean arrival %.1f ps at SS, %d later than %.1f ps after it" \
  [dict size $at_ports] $mean [llength $late] $port_target]
set clock_swapped {}
foreach cell $late {
  set iterm [[sta::sta_to_db_inst [get_cells $cell]] findITerm CLK]
  if {$iterm eq "NULL"} {
    puts "vt eco: port register $cell has no CLK pin, left"
    continue
  }
  set driver [clock_driver $iterm]
  while {$driver ne ""} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [clock_sinks_below $inst] > $port_tree_limit} {
      break
    }
    if {![dict exists $clock_swapped [$inst getName]]} {
      dict set clock_swapped [$inst getName] 1
      set done [swap_to $inst SL]
      if {$done ne ""} {
        puts "vt eco: clock of port register $cell: [$inst getName] $done"
      }
    }
    set driver [clock_driver [$inst findITerm A]]
  }
}
lassign [port_register_arrivals $port_cells] mean at_ports
set worst 0.0
dict for {cell time} $at_ports {
  set worst [expr {max($worst, abs($time - $mean))}]
}
puts [format "vt eco: port registers within %.1f ps of the mean arrival at SS (limit %.2f ps)" $worst [expr {0.05 * $period}]]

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
