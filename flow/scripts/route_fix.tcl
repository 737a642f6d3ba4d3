source flow/scripts/open.tcl
source flow/$::env(DESIGN_NAME)/backend.tcl
read_db $::env(BUILD_DIR)/5_3_eco.odb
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

set nets [shorted_to_blocks $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
puts "route fix: [llength $nets] nets shorted to a hardened block: $nets"

if {[llength $nets]} {
  # Routed as in the repair stage: without fill, which goes in again after.
  remove_fillers
  global_route -start_incremental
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
  foreach name $nets {
    set guides [llength [[$block findNet $name] getGuides]]
    puts "route fix: $name has $guides guides"
    if {$guides == 0} {
      error "route fix: the global route gave $name no guide"
    }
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
