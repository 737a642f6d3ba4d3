source flow/scripts/open.tcl
source flow/$::env(DESIGN_NAME)/backend.tcl
read_db $::env(BUILD_DIR)/5_3_eco.odb
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# ROUTING LEFT SHORTED BY THE REPAIR STAGE
# The repair stage routes every signal net again on the guides of the
# global route. Where a guide runs along a hardened block's edge, the
# detailed router can end all its passes with the net's wire over the
# block's obstruction: in runs/top_route_12, net3609 stayed shorted to
# u_bank0 on M6 at the bank's north-east corner through 64 iterations of
# both the routing and the repair stage. Such a net loses its wire and its
# guides here, is given a new global route, and is routed again. A net
# that is shorted only to other nets is left to sign-off's drc, since its
# guides are not the cause there.
proc shorted_to_blocks {report} {
  set nets {}
  if {![file exists $report]} {
    error "route fix: no report $report from the repair stage"
  }
  set text [read [set f [open $report]]]
  close $f
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
    set insts {}
    set names {}
    foreach src $srcs {
      if {[regexp {^inst:(.+)$} $src -> name]} {
        lappend insts $name
      } elseif {[regexp {^net:(.+)$} $src -> name]} {
        lappend names $name
      }
    }
    set block_hit 0
    foreach name $insts {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set block_hit 1
      }
    }
    if {$block_hit} {
      foreach name $names {
        if {[lsearch -exact $nets $name] < 0} {
          lappend nets $name
        }
      }
    }
  }
  return $nets
}

# SCAN ENABLE TREE
# The repair stages buffer scan_en, which the flow's constraints leave
# untimed for setup, for slew alone, and at the top that made a chain of 80
# buffers with about 50 loads each: 3.1 ns from the port to the last scan
# flop, against the 2.9 ns that the shift mode's 2.0 ns input delay leaves
# (flat timing, fifteenth pass). Where SCAN_ENABLE_TREE is set, the buffers
# behind the port's input buffer are taken out, and the loads (scan flops'
# and clock gates' SE pins, the banks' scan_en pins) are driven again by a
# tree of three levels: a leaf buffer for the loads in each 20 um square, a
# buffer for the leaf buffers in each 80 um square, and a buffer for those
# in each 180 um square, which the input buffer drives. Each buffer stands
# at the member nearest its members' centre, so that the legalizer moves it
# little, and the new nets are routed with the rest.
proc scan_enable_tree {block} {
  set db [ord::get_db]
  set port_net [[$block findBTerm scan_en] getNet]
  set input_buffer ""
  foreach iterm [$port_net getITerms] {
    set input_buffer [$iterm getInst]
  }
  if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$input_buffer getMaster] getName]]} {
    error "scan enable tree: scan_en does not drive a single input buffer"
  }
  set root [[$input_buffer findITerm Y] getNet]

  # The buffers and loads behind the input buffer
  set buffers {}
  set loads {}
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set out [[$inst findITerm Y] getNet]
        lappend nets $out
        lappend pending $out
      } else {
        lappend loads $iterm
      }
    }
  }
  puts "scan enable tree: [llength $buffers] buffers and [llength $loads] loads behind [$input_buffer getName]"

  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }

  # Members are {iterm x y}: the pin to connect and where it stands.
  set members {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend members [list $iterm $x $y]
  }
  set level 0
  foreach {size most master_name} {20 40 BUFx12_ASAP7_75t_R 80 16 BUFx16f_ASAP7_75t_R 180 16 BUFx24_ASAP7_75t_R} {
    incr level
    set master [$db findMaster $master_name]
    set grid [expr {int($size * [$block getDbUnitsPerMicron])}]
    set squares [dict create]
    foreach member $members {
      lassign $member iterm x y
      dict lappend squares "[expr {$x / $grid}],[expr {$y / $grid}]" $member
    }
    # A square with more than 'most' members is cut into rows of members
    # ordered by y, then x.
    set groups [dict create]
    dict for {key square} $squares {
      set square [lsort -integer -index 2 [lsort -integer -index 1 $square]]
      set parts [expr {([llength $square] + $most - 1) / $most}]
      set per [expr {([llength $square] + $parts - 1) / $parts}]
      for {set part 0} {$part < $parts} {incr part} {
        dict set groups $key,$part [lrange $square [expr {$part * $per}] [expr {($part + 1) * $per - 1}]]
      }
    }
    set next {}
    set count 0
    dict for {key group} $groups {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set best ""
      foreach member $group {
        lassign $member iterm x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $member
          set best_distance $distance
        }
      }
      incr count
      set name scan_enable_${level}_$count
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm Y] connect $net
      foreach member $group {
        [lindex $member 0] connect $net
      }
      lassign $best iterm x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y]
    }
    puts "scan enable tree: level $level, $count $master_name"
    set members $next
  }
  # The root net is created again with its new loads: a net that is only
  # reconnected keeps its old guides in the incremental global route.
  set root_name [$root getName]
  odb::dbNet_destroy $root
  set root [odb::dbNet_create $block $root_name]
  [$input_buffer findITerm Y] connect $root
  foreach member $members {
    [lindex $member 0] connect $root
  }
  return [llength $buffers]
}

set nets [shorted_to_blocks $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
puts "route fix: [llength $nets] nets shorted to a hardened block: $nets"

set tree [expr {[info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE)}]
if {[llength $nets] || $tree} {
  # SLEW BEFORE THE ROUTING
  # The repair stage repairs slew on the first routing's parasitics, then
  # adds hold buffers and routes again, and this stage routes once more. In
  # runs/top_route_12 (12h) the repair stage's routing already had 319.6 ps
  # at SS at _30409_/B, on the 120 um net of the input buffer input4192 (a
  # BUFx2 that a hold buffer also loads), and this stage's routing took it to
  # 346.5 ps; SLVT left 321.1 ps against the library's 320 ps. Since every
  # signal net is routed again below, the repair stage's routing is extracted
  # and repaired for slew here with the repair stage's margin.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(BUILD_DIR)/5_3_fix_in.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD_DIR)/5_3_fix_in.spef
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Routed as in the repair stage: without fill, which goes in again after.
  # The changes come after the incremental global route starts, since it
  # gives guides only to nets changed or created after that.
  remove_fillers
  global_route -start_incremental
  repair_unheld repair_design -slew_margin 10
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  puts "route fix: slew repair on the repair stage's routing changed or added $changed cells"
  if {$tree} {
    scan_enable_tree $block
    # The port's input buffer drives the upper buffers across the die: in
    # run 12g that left 576 ps of slew at SS. The tree's nets alone are
    # repaired for slew and length, every other net being held.
    set tree_nets {}
    foreach net [$block getNets] {
      if {[string match scan_enable_* [$net getName]]} {
        lappend tree_nets [$net getName]
      }
    }
    foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
      lappend tree_nets [[[[$iterm getInst] findITerm Y] getNet] getName]
    }
    estimate_parasitics -placement
    set_dont_touch [get_nets *]
    foreach name $tree_nets {
      unset_dont_touch [get_nets $name]
    }
    repair_unheld repair_design -slew_margin 20 -cap_margin 20
    unset_dont_touch [get_nets *]
  }
  # Only new and resized cells are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route fix: the report names net $name, which the database lacks"
    }
    # In a trial on this stage's database, the incremental global route gave
    # new guides to the net created again, and none when its wire and guides
    # were destroyed or its pins disconnected and connected again; the
    # detailed router then left net3609 open without a violation in its
    # report (sign-off's parasitics check found it). The net is therefore
    # created again under its name, with the same pins and signal type.
    if {[llength [$net getBTerms]]} {
      error "route fix: $name reaches a port, which this stage does not carry over"
    }
    set iterms [$net getITerms]
    set sig_type [$net getSigType]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $sig_type
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  # On a routed database read back from disk the router reroutes every net
  # in its first pass. Given only the shorted net, it stopped there with
  # DRT-1231 on a scan flop's SE pin that no change had touched (top,
  # fifteenth pass), so every signal net loses its wire and keeps its
  # guides, as in the repair stage.
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "route fix: nets routed again on their guides: $rerouted"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_fix_congestion.rpt
  if {$tree} {
    foreach net [$block getNets] {
      if {[string match scan_enable_* [$net getName]]} {
        lappend nets [$net getName]
      }
    }
    foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
      lappend nets [[[[$iterm getInst] findITerm Y] getNet] getName]
    }
  }
  foreach name $nets {
    set guides [llength [[$block findNet $name] getGuides]]
    puts "route fix: $name has $guides guides"
    if {$guides == 0} {
      error "route fix: the global route gave $name no guide"
    }
  }
  # Every signal net with two pins or more needs guides to be routed.
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "route fix: [llength $unguided] nets have no guide: [lrange $unguided 0 9]"
  }

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_fix_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args

  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_3_fix_antennas.rpt
  # A net without a wire is not in the router's report.
  foreach name $nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "route fix: $name has no wire after detailed routing"
    }
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
} else {
  # Nothing to route: the report of this stage is the repair stage's.
  file copy -force $::env(REPORTS_DIR)/5_3_eco_drc.rpt $::env(REPORTS_DIR)/5_3_fix_drc.rpt
}

write_db $::env(BUILD_DIR)/5_3_fix.odb
