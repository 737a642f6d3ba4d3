source flow/scripts/open.tcl
source flow/scripts/clock_pins.tcl
source flow/$::env(DESIGN_NAME)/backend.tcl
read_db $::env(BUILD_DIR)/5_route.odb
source flow/scripts/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED LAYOUT
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Detailed routing lengthens some nets past their slew limit and moves slack
# by a few ps, so the routed layout is repaired on its own parasitics.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
source flow/scripts/clock_report.tcl

# Slew and setup are repaired with margins, because the nets are routed
# again after the repair and sign-off extracts its own parasitics. In
# runs/bank_route_4 the bank lost 5 ps to rerouting and 12 ps more in
# sign-off, and 26 pins ended up to 4% over the slew limit.
repair_unheld repair_design -slew_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
# Hold repair here uses plain buffers, not the HB delay cells of the earlier
# stages. An HB cell is about three times slower at SS than at FF, a plain
# buffer about twice. In runs/bank_route_5 an HB4 after fetch_ready's
# selection gate (45 ps at FF, 131 ps at SS) left five registers 33 to 36 ps
# short of setup. The setup margin keeps what the setup repair bought, and a
# second setup repair without buffer removal resizes what the hold buffers
# still cost.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal

# HOLD LEFT BY THE REPAIR
# repair_timing -hold buffers a driver's net, and gives up where that costs
# another load its setup. The top's fill_valid registers kept -38.8 ps at FF
# behind such a net, while the last gate input of the failing path had
# 319 ps of setup (runs/top_route_4).

# On each path that still misses hold, a delay cell goes in front of the
# load pin with the most setup slack, if that pin can take the delay. The
# cell is created in the database because insert_buffer crashed in its
# legalization here, and the detailed placement that follows places it.
proc repair_hold_by_load {cell_name max_paths} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  # The paths are read before any slack is asked for or the netlist is
  # edited, since either frees them.
  set paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count $max_paths -endpoint_path_count 1 -slack_max 0] {
    # The first point is the launching register's clock pin or an input
    # port, and no clock net takes a delay cell.
    set pins {}
    foreach point [lrange [get_property $end points] 1 end] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend paths [get_full_name [$end pin]] $pins
  }

  set loads {}
  foreach {endpoint pins} $paths {
    set chosen ""
    set chosen_slack 0
    foreach pin_name $pins {
      set slack [get_property [get_pins $pin_name] slack_max]
      if {$slack > $chosen_slack} {
        set chosen $pin_name
        set chosen_slack $slack
      }
    }
    # The delay cell adds about 110 ps at SS
    if {$chosen eq "" || $chosen_slack < 150} {
      puts "hold left at $endpoint: no load pin with setup to spare"
      continue
    }
    lappend loads $endpoint $chosen $chosen_slack
  }

  set inserted 0
  foreach {endpoint pin_name chosen_slack} $loads {
    set load [$block findITerm $pin_name]
    set net [$load getNet]
    if {[$net getSigType] eq "CLOCK"} {
      puts "hold left at $endpoint: $pin_name is on a clock net"
      continue
    }
    incr inserted
    # Names run on across rounds. A name taken in an earlier round made
    # dbNet_create return no net (ODB-0440 in the eighth pass).
    incr ::hold_load_count
    set delay [odb::dbInst_create $block $master hold_load_$::hold_load_count]
    set new_net [odb::dbNet_create $block hold_load_net_$::hold_load_count]
    $load disconnect
    $load connect $new_net
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $new_net
    lassign [$load getAvgXY] found x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    puts [format "hold at %s: delay cell before %s, %.1f ps of setup there" $endpoint $pin_name $chosen_slack]
  }
  return $inserted
}

set ::hold_load_count 0
for {set round 0} {$round < 4} {incr round} {
  if {[repair_hold_by_load HB4xp67_ASAP7_75t_R 50] == 0} {
    break
  }
}

# Only new and resized cells are legalized. Left free in the second pass,
# the legalizer moved 26,244 cells by up to 4.4 um and took the wires of
# 2,279 nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# On a routed database read back from disk, the router reroutes all nets in
# its first pass, and it stopped there with DRT-1231 on a scan pin even with
# no change made. The signal nets therefore lose their wires, keep their
# guides, and are routed again as in the routing stage.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS AND FILL
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/5_3_eco.odb
