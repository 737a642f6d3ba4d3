source flow/scripts/open.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)

# OUTLINE
# The core is one row in from the die, so that the outer rails and their
# vias lie inside it.
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]" \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# NETLIST CLEAN-UP
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# SCAN FLOPS
source flow/scripts/scan_swap.tcl

# SRAMS
# An SRAM pair is told apart by what feeds it. The staging pair is written
# from fill_data, the tag pair is read at an address from req_tile, and the
# mask pair is the rest. The columns are placed against the west edge, mask
# outermost and staging next to the logic, because the staging pair carries
# the two 128-bit paths to the pins. MY turns the SRAM pins east towards the
# logic.
proc fed_from {inst pin_pattern port_pattern} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[string match $port_pattern [$bterm getName]]} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set block [ord::get_db_block]
set columns {mask {} tag {} staging {}}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {[fed_from $inst wdata_in* fill_data*]} {
    dict lappend columns staging $inst
  } elseif {[fed_from $inst raddr_in* req_tile*]} {
    dict lappend columns tag $inst
  } else {
    dict lappend columns mask $inst
  }
}

# place_macro snaps an SRAM upwards to the M4 track pitch of its pins, so
# both SRAMs of a column are put on that grid inside the core.
set track [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / 1000.0}]
set column_x $margin
foreach role {mask tag staging} {
  set pair [dict get $columns $role]
  if {[llength $pair] != 2} {
    error "floorplan: expected two $role SRAMs, found [llength $pair]"
  }
  lassign $pair north south
  set master [$north getMaster]
  set sram_width [expr {[$master getWidth] / 1000.0}]
  set sram_height [expr {[$master getHeight] / 1000.0}]
  set north_y [expr {floor(($height - $margin - $sram_height) / $track) * $track}]
  place_macro -macro_name [$north getName] -location "$column_x $north_y" -orientation MY
  set south_y [expr {ceil($margin / $track) * $track}]
  place_macro -macro_name [$south getName] -location "$column_x $south_y" -orientation MY
  puts [format "floorplan: %s column at x %.3f: %s north, %s south" $role $column_x [$north getName] [$south getName]]

  # The escape channel on the pin side is kept free of logic in global
  # placement. Repair may still put buffers there.
  set channel_x [expr {$column_x + $sram_width}]
  create_blockage -region "$channel_x $margin [expr {$channel_x + $::env(SRAM_CHANNEL)}] [expr {$height - $margin}]" \
    -soft
  set column_x [expr {$channel_x + $::env(SRAM_CHANNEL)}]
}

# PINS
# All pins are on the east edge, which faces the spine in R0 and becomes the
# west edge in MY. Requests, answers and multicast take the north half, the
# read request and fill the south half, and clocks, resets, ring and scan
# the middle, so one order serves both the north and the south bank. Each
# group runs from south to north, so the request pins end nearest the
# crossbar.
proc place_edge_pins {ports from to} {
  set layer $::env(PIN_LAYER)
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / 1000.0}]
  set tracks [expr {int(($to - $from) / $pitch)}]
  set step [expr {max(1, $tracks / [llength $ports])}]
  if {$step < 2} {
    error "floorplan: [llength $ports] pins do not fit between $from and $to um on $layer"
  }
  set x [expr {$::env(DIE_WIDTH) - 0.12}]
  set index 0
  foreach port $ports {
    set y [expr {round(($from + $index * $step * $pitch) / $pitch) * $pitch + 0.012}]
    place_pin -pin_name $port -layer $layer -location "$x $y" -pin_size {0.24 0.024} \
      -force_to_die_boundary
    incr index
  }
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set middle [expr {$height / 2}]
place_edge_pins [port_names mc_* ack_* req_*] [expr {$middle + 2.0}] [expr {$height - 0.5}]
place_edge_pins [port_names core_clk core_rst_n ring_core_rst_n test_mode scan_* ring_*] \
  [expr {$middle - 1.5}] [expr {$middle + 1.5}]
place_edge_pins [port_names fetch_* fill_*] 0.5 [expr {$middle - 2.0}]

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
