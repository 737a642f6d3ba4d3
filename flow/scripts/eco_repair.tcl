source flow/scripts/open.tcl
source flow/scripts/clock_pins.tcl
source flow/$::env(DESIGN_NAME)/backend.tcl
if {[file exists eco/fairness/$::env(DESIGN_NAME)_eco.tcl]} {
  source eco/fairness/$::env(DESIGN_NAME)_eco.tcl
}
source flow/scripts/eco_common.tcl
read_db $::env(BUILD_DIR)/5_3_eco_routed.odb
source flow/scripts/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
# The frozen layout's cells and wires, from the routing stage
source $::env(BUILD_DIR)/5_3_eco_frozen.tcl

# TIMING REPAIR ON THE ROUTED ECO
# The repair reads the parasitics that flow/scripts/eco_extract.tcl wrote
# from this routing, so that it sees the ECO's real wires and the frozen
# layout as sign-off does. Nets that the repair makes or changes are
# estimated from placement. Setup is repaired to a margin of 10 ps: with
# none, the bank's repair ended at +0.3 ps on its estimates and the final
# routing read -3.3 ps (runs/bank_eco_7). The margin reaches frozen paths
# within 10 ps of missing as well (release 1.3 met setup by 6.5 ps).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/5_3_eco_routed.spef
}
est::set_parasitics_src placement
puts "eco repair: before the repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The global router is not opened incrementally here: on the routed ECO,
# its update of a net that the setup repair changed stopped the stage with
# GRT-0703 (no routing segment at a pin). The changed nets are found below
# instead, lose their wires, and a full global route gives the guides.
set before_repair [placement_state $block]
# Each net's pins, as instance and pin names, so that a net whose pins the
# repair changed is found even where no cell on it changed or moved: the
# setup repair swaps the pins of like inputs, which left wires ending on
# the other pin and stopped the second routing with DRT-0206 (runs/bank_eco_7).
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
repair_unheld repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
puts "eco repair: after the repair, on estimates for the changed nets"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# SECOND ROUTING
# Only what the repair added or resized is legalized. Each net on a cell
# that the repair added, resized or that legalization moved loses its
# wires, so that the router takes it up again from its new guides.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $before_repair $name] ||
      [lindex [dict get $before_repair $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco repair: the repair added or resized [llength $changed] cells"
if {![llength $changed]} {
  puts "eco repair: the repair changed no cell, so no second routing"
} else {
  legalize $block $changed
  set again {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_repair $name]} {
      lassign [dict get $before_repair $name] master x y
      lassign [$inst getLocation] new_x new_y
      if {$master eq [[$inst getMaster] getName] && $new_x == $x && $new_y == $y} continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend again [[$iterm getNet] getName]
      }
    }
  }
  # A net that a removed buffer joined to another, or whose pins were
  # swapped, keeps its cells where they were, so nets are also taken by
  # their pins.
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend again $name
    }
  }
  puts "eco repair: [clear_wires $block [lsort -unique $again]] nets lose their wires"
  check_placement -verbose
  # Guides for every net; the router keeps the wires of nets that have them
  # and routes the nets without.
  if {[info exists ::eco_frozen_wire_tile]} {
    puts "eco repair: [frozen_wire_adjustments $block $::eco_frozen_wire_tile] tile capacities reduced for the kept wires"
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::eco_layer_adjustment
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_repair_congestion.rpt
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  route_and_check 5_3_eco_repair
}
set moved [report_moved $block $frozen]

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/5_3_eco.odb

# ECO FIGURES
# Against the frozen layout. Slack is on the estimates above; the
# threshold-voltage stage and the final stage extract again.
# As in the routing stage, a failure here is printed and does not fail the
# stage; sign-off's frozen check gives the figures that count.
if {[catch {eco_figures $block $frozen $frozen_wires $moved $::env(REPORTS_DIR)/5_3_eco_rerouted.rpt} message]} {
  puts "eco repair: the ECO's figures could not be made: $message"
  puts $::errorInfo
}
