source flow/scripts/open.tcl
source flow/scripts/clock_pins.tcl
source flow/$::env(DESIGN_NAME)/backend.tcl
if {[file exists eco/fairness/$::env(DESIGN_NAME)_eco.tcl]} {
  source eco/fairness/$::env(DESIGN_NAME)_eco.tcl
}
source flow/scripts/eco_common.tcl
read_db $::env(ECO_START)
source flow/scripts/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# FROZEN LAYOUT
set frozen [placement_state $block]
set frozen_wires [wire_state $block]
set frozen_pins [dict create]
foreach net [$block getNets] {
  dict set frozen_pins [$net getName] [llength [$net getITerms]]
}
write_state $::env(BUILD_DIR)/5_3_eco_frozen.tcl $frozen $frozen_wires

# NETLIST EDITS
remove_fillers
source $::env(ECO_NETLIST)

# New, removed and touched
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    lappend added $inst
  }
}
set removed 0
dict for {name entry} $frozen {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] != [llength [$net getITerms]]} {
    dict set touched $name 1
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts "eco route: netlist edits add [llength $added] cells, remove $removed, touch [dict size $touched] nets"

# SCAN FLOPS
# The edits' new registers are plain flops, as synthesis maps them, and the
# frozen flow swaps every flop for its scan twin. Each is swapped here for
# the scan flop of the same drive and threshold, before it is placed, and
# stitched into a chain once placed.
set swapped {}
set new_scan [dict create]
foreach inst $added {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive library]} {
    lappend swapped $inst
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_$library] $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  dict set new_scan $name 1
  lappend swapped $scan
}
set added $swapped
puts "eco route: [dict size $new_scan] new registers swapped to scan flops"

# PLACEMENT OF NEW CELLS
# A new cell goes to the mean of the pins that it shares a net with on
# placed cells, in passes, so that cells tied only to new cells follow.
# Clock pins and nets of more than 32 pins are left out, because a tree or
# a broadcast would pull the cell away from its logic. A pass that places
# nothing is taken again with every net counted, for cells whose only
# placed neighbours are on such nets (the top's selects by the banks'
# hold row, 240 loads each).
# A level's backend may set eco_port_pull to 0, so that a port pulls a new
# cell only through the frozen cells on its net: in the top, the leaf ports
# lie along the north edge and their leaf stations at the spine, and new
# cells on those nets belong beside the stations.
set port_pull [expr {[info exists ::eco_port_pull] ? $::eco_port_pull : 1}]
set placed [dict create]
set waiting $added
set pin_limit 32
while {[llength $waiting]} {
  set found {}
  set left {}
  foreach inst $waiting {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $pin_limit} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst || !([dict exists $frozen $name] || [dict exists $placed $name])} continue
        lassign [iterm_xy $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [expr {$port_pull ? [$net getBTerms] : {}}] {
        lassign [$bterm getFirstPinLocation] has_pin x y
        if {$has_pin} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count} {
      lappend found $inst [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    } else {
      lappend left $inst
    }
  }
  if {![llength $found] && $pin_limit == 32} {
    set pin_limit 1000000
    continue
  }
  set pin_limit 32
  if {![llength $found]} {
    set names {}
    foreach inst $left {
      lappend names [$inst getName]
    }
    error "eco route: no placed cell shares a net with $names"
  }
  foreach {inst x y} $found {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $left
}

# The first placement puts a cell tied to a far port or register far out
# on that side, so a chain of new cells zigzags across the block (up to
# 70 um a stage in runs/bank_eco_3). Each new cell is therefore moved to the
# weighted mean of all pins that share a net with it, new cells' included,
# round after round, which settles the new cells where the squared length
# of their nets is least. A net of n pins weighs 1/(n-1).
set fixed_sum [dict create]
set links [dict create]
foreach inst $added {
  set name [$inst getName]
  set sx 0.0
  set sy 0.0
  set sw 0.0
  set own {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] eq "CLOCK" || $pins > 32 || $pins < 2} continue
    set weight [expr {1.0 / ($pins - 1)}]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $frozen [$neighbour getName]]} {
        lassign [iterm_xy $other] x y
        set sx [expr {$sx + $weight * $x}]
        set sy [expr {$sy + $weight * $y}]
        set sw [expr {$sw + $weight}]
      } else {
        lappend own [$neighbour getName] $weight
      }
    }
    foreach bterm [expr {$port_pull ? [$net getBTerms] : {}}] {
      lassign [$bterm getFirstPinLocation] has_pin x y
      if {$has_pin} {
        set sx [expr {$sx + $weight * $x}]
        set sy [expr {$sy + $weight * $y}]
        set sw [expr {$sw + $weight}]
      }
    }
  }
  dict set fixed_sum $name [list $sx $sy $sw]
  dict set links $name $own
}
set centre [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict set centre [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
for {set round 0} {$round < 60} {incr round} {
  set shift 0.0
  foreach inst $added {
    set name [$inst getName]
    lassign [dict get $fixed_sum $name] sx sy sw
    foreach {other weight} [dict get $links $name] {
      lassign [dict get $centre $other] x y
      set sx [expr {$sx + $weight * $x}]
      set sy [expr {$sy + $weight * $y}]
      set sw [expr {$sw + $weight}]
    }
    if {$sw == 0.0} continue
    lassign [dict get $centre $name] old_x old_y
    set x [expr {$sx / $sw}]
    set y [expr {$sy / $sw}]
    set shift [expr {max($shift, abs($x - $old_x) + abs($y - $old_y))}]
    dict set centre $name [list $x $y]
  }
  if {$shift < $micron} break
}
puts [format "eco route: placement settled after %d rounds (largest last step %.2f um)" \
  [expr {$round + 1}] [expr {$shift / $micron}]]
foreach inst $added {
  lassign [dict get $centre [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
}

# SPREADING
# A level whose backend sets eco_spread_density has the new cells spread by
# the global placer from there, with every frozen cell locked, so that no
# region holds more than that density of cells. In the top, the new cells
# otherwise settle at the crossbar, the spine's most crowded region, about
# 4,500 cells in some 40 by 20 um (top_eco_trial_4).
if {[info exists ::eco_spread_density]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_placement -skip_initial_place -density $::eco_spread_density
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco route: new cells spread to a density of $::eco_spread_density"
}

# LEGALIZATION
legalize $block $added
set moved [report_moved $block $frozen]
check_placement -verbose

# SCAN STITCH
# Each new scan flop goes into the chain just ahead of the nearest frozen
# scan flop of the same clock: it takes that flop's scan input, and its
# output feeds that flop's SI, and its SE joins that flop's branch of the
# scan enable. The chains keep their ports and clock domains.
set chained {}
foreach cell [all_registers -clock core_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $frozen [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
      && [[$inst findITerm SI] getNet] ne "NULL"} {
    lassign [iterm_xy [$inst findITerm SI]] x y
    lappend chained [list $inst $x $y]
  }
}
foreach inst $added {
  if {![dict exists $new_scan [$inst getName]]} continue
  lassign [iterm_xy [$inst findITerm SI]] x y
  set next ""
  foreach candidate $chained {
    lassign $candidate other ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$next eq "" || $distance < $best} {
      set next $other
      set best $distance
    }
  }
  if {$next eq ""} {
    error "eco route: no frozen scan flop on core_clk to stitch [$inst getName] to"
  }
  set previous [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  set enable [[$next findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect $previous
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach net [list $previous [[$inst findITerm QN] getNet] $enable] {
    dict set touched [$net getName] 1
  }
  puts [format "eco route: %s stitched ahead of %s, %.1f um" [$inst getName] [$next getName] \
    [expr {double($best) / $micron}]]
}

# CLOCK PINS OF NEW REGISTERS AND CLOCK GATES
# The edits leave a new clock pin on whichever net of the tree the netlist
# names, often one leaf for all new registers. The pin is taken up to the
# root of that tree (the port, or a gate's output) and down again to the
# leaf net whose buffer is nearest, so that it is clocked like its
# neighbours.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set root [$iterm getNet]
    $iterm disconnect
    while {1} {
      set driver [net_driver $root]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set feed ""
      foreach candidate [[$driver getInst] getITerms] {
        if {[[$candidate getMTerm] getIoType] eq "INPUT" && [$candidate getNet] ne "NULL"} {
          set feed [$candidate getNet]
        }
      }
      if {$feed eq ""} break
      set root $feed
    }
    lassign [iterm_xy $iterm] px py
    set chosen ""
    foreach leaf [ungated_leaves $root] {
      set driver [net_driver $leaf]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      lassign [iterm_xy $driver] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$chosen eq "" || $distance < $chosen_distance} {
        set chosen $leaf
        set chosen_distance $distance
      }
    }
    if {$chosen eq ""} {
      set chosen $root
      set chosen_distance 0
    }
    $iterm connect $chosen
    dict set touched [$chosen getName] 1
    puts [format "eco route: %s/%s on %s, %.1f um from its buffer" [$inst getName] \
      [[$iterm getMTerm] getName] [$chosen getName] [expr {double($chosen_distance) / $micron}]]
  }
}

# ECO_STOP=place ends a trial here, with the placement written.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  write_db $::env(BUILD_DIR)/5_3_eco_place.odb
  puts "eco route: stopped after placement (ECO_STOP=place)"
  exit
}

# FIRST ROUTING
# The nets that the edits touched, and those of frozen cells that
# legalization moved, lose their wires, and a full global route gives the
# guides; the router keeps the wires of every other net. The global router
# is not run incrementally: closed on the top's 4,549 touched nets, it
# stopped with GRT-0228 (an edge's usage at 65535, below zero).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} continue
  lassign [dict get $frozen $name] master x y
  lassign [$inst getLocation] new_x new_y
  if {$new_x == $x && $new_y == $y} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts "eco route: [clear_wires $block [dict keys $touched]] nets lose their wires"
# A level's backend may set eco_reroute_signal_nets to 1, so that every
# signal net loses its wires and is routed again with the touched ones,
# the clock tree's wires kept. The top's edits could not be routed among the
# frozen wires of its north strip (runs/top_eco_trial_6 and _8).
if {[info exists ::eco_reroute_signal_nets] && $::eco_reroute_signal_nets} {
  set signal_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      lappend signal_nets [$net getName]
    }
  }
  puts "eco route: [clear_wires $block $signal_nets] more signal nets lose their wires"
}
# The global router leaves nets with wires out and does not count their
# wires against capacity (runs/top_eco_trial_5), so without the frozen
# wires' adjustment below its overflow counts the touched nets alone. A
# level's backend may set eco_grt_args to bound its congestion iterations
# and pass what is left to the detailed router.
set grt_args {}
if {[info exists ::eco_grt_args]} {
  set grt_args $::eco_grt_args
}
# A level's backend may set eco_frozen_wire_tile (um) to have the frozen
# wires' share of each layer's tracks taken off the global router's
# capacity in tiles of that size.
if {[info exists ::eco_frozen_wire_tile]} {
  puts "eco route: [frozen_wire_adjustments $block $::eco_frozen_wire_tile] tile capacities reduced for the frozen wires"
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::eco_layer_adjustment
}
global_route -verbose {*}$grt_args -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt
# ECO_STOP=grt ends a trial here, with the global route written for its
# picture and congestion map.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "grt"} {
  write_db $::env(BUILD_DIR)/5_3_eco_grt.odb
  puts "eco route: stopped after global routing (ECO_STOP=grt)"
  exit
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_and_check 5_3_eco_route

# The routed database is written before the timing repair, which is a stage
# of its own: the repair in this session stopped it once (RSZ-3006 in
# runs/bank_eco_2) after an hour of routing, and extraction here would drop
# the router's patches.
write_db $::env(BUILD_DIR)/5_3_eco_routed.odb

# FIGURES OF THE ROUTING STAGE
# Timing repair follows in its own stage (flow/scripts/eco_repair.tcl), on
# this routing's extracted parasitics, and writes the ECO's figures; these
# are the routing's alone. A failure here must not fail the stage, since
# make would then delete the routed database, so it is printed with its
# trace instead. (OpenROAD reads a script as it runs it: runs/bank_eco_5
# and bank_eco_6 lost their routed databases when this file was edited
# while they ran, and the rest of the new file was read at the old
# offset.)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[catch {eco_figures $block $frozen $frozen_wires $moved $::env(REPORTS_DIR)/5_3_eco_route_rerouted.rpt} message]} {
  puts "eco route: the routing's figures could not be made: $message"
  puts $::errorInfo
}
