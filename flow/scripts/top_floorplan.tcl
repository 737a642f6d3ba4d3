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
# The die is two banks wide plus the spine, and two banks high plus the
# channel between them and the north strip.
set bank_master [[ord::get_db] findMaster brc_bank]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set spine $::env(SPINE_WIDTH)
set channel $::env(BANK_CHANNEL)
set width [expr {2 * $bank_width + $spine}]
set height [expr {2 * $bank_height + $channel + $::env(STRIP_HEIGHT)}]
set margin $::env(CORE_MARGIN)
set margin_ns $::env(CORE_MARGIN_NS)
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin $margin_ns [expr {$width - $margin}] [expr {$height - $margin_ns}]" \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts [format "floorplan: die %.3f x %.3f um, bank %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $width $height $bank_width $bank_height $spine $channel]

# NETLIST CLEAN-UP
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# SCAN FLOPS
source flow/scripts/scan_swap.tcl

# BANKS
# Bank b serves tile[1:0] == b. Banks 0 and 1 are the north pair and 0 and
# 2 the west pair. The west pair is R0 and the east pair MY, so all bank
# pins face the spine. The banks are placed in the database directly,
# because place_macro keeps a macro inside the core, which is one row in
# from the die. Each location is a multiple of the M4 pitch, so the bank
# pins are on the top's tracks in both orientations.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank_master} {
    regexp {^u_bank(\d)$} [$inst getName] -> index
    dict set banks $index $inst
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "floorplan: expected u_bank0 to u_bank3, found [dict keys $banks]"
}
set north_y [expr {$bank_height + $channel}]
dict for {index inst} $banks {
  set x [expr {$index % 2 ? $width - $bank_width : 0}]
  set y [expr {$index < 2 ? $north_y : 0}]
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation \
    [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}]]
}

# BANK EDGES
# V6 and M7 are kept off a strip across each bank's spine edge, and M2 off a
# strip along it outside. All bank pins are on that edge, and an M7 track
# lies 10 nm from it. The router dropped V6 vias from that track whose M6
# pads reached into the abstract's M6 blockage (4 shorts that 60 iterations
# did not clear), and it ended an M2 wire short of the M2 spacing. With only
# V6 barred, it still took the track for two nets at u_bank0 and dropped V6
# vias inside the strip, leaving 4 markers after 64 iterations
# (runs/top_route_6).
set tech [ord::get_db_tech]
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {$index % 2} {
    set edge [$box xMin]
    set outside [expr {$edge - 72}]
  } else {
    set edge [$box xMax]
    set outside [expr {$edge + 72}]
  }
  odb::dbObstruction_create $block [$tech findLayer V6] [expr {$edge - 100}] [$box yMin] [expr {$edge + 100}] [$box yMax]
  odb::dbObstruction_create $block [$tech findLayer M7] [expr {$edge - 100}] [$box yMin] [expr {$edge + 100}] [$box yMax]
  odb::dbObstruction_create $block [$tech findLayer M2] [expr {min($edge, $outside)}] [$box yMin] \
    [expr {max($edge, $outside)}] [$box yMax]
}

# PINS
# Pins of one group are spread evenly over their span of the edge, in the
# order given, on the layer's tracks.
proc place_span {ports edge layer from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / 1000.0}]
  set width [expr {[$tech_layer getWidth] / 1000.0}]
  set step [expr {($to - $from) / [llength $ports]}]
  if {$step < 2 * $pitch} {
    error "floorplan: [llength $ports] pins do not fit between $from and $to um on the $edge edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {round(($along - 0.012) / $pitch) * $pitch + 0.012}]
    switch $edge {
      north {
        set location "$along [expr {[$die yMax] / 1000.0}]"
        set size "$width 0.24"
      }
      south {
        set location "$along 0"
        set size "$width 0.24"
      }
      west {
        set location "0 $along"
        set size "0.24 $width"
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bits {port width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Leaf row r owns a sixteenth of the north edge, row 0 at the west end,
# with its request pins first and its response pins last.
set rows 16
set row_span [expr {$width / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  set ports [list "leaf_req_valid\[$row\]"]
  lappend ports {*}[lrange [bits leaf_req_tile 512] [expr {32 * $row}] [expr {32 * $row + 31}]]
  lappend ports {*}[lrange [bits leaf_req_slice 32] [expr {2 * $row}] [expr {2 * $row + 1}]]
  lappend ports "leaf_ack_valid\[$row\]" "leaf_ack_retry\[$row\]" "leaf_credit\[$row\]"
  lappend ports "leaf_rsp_valid\[$row\]" "leaf_rsp_last\[$row\]" "leaf_rsp_error\[$row\]"
  lappend ports {*}[lrange [bits leaf_rsp_tile 512] [expr {32 * $row}] [expr {32 * $row + 31}]]
  lappend ports {*}[lrange [bits leaf_rsp_data 512] [expr {32 * $row}] [expr {32 * $row + 31}]]
  place_span $ports north $::env(EDGE_PIN_LAYER) [expr {$row * $row_span}] [expr {($row + 1) * $row_span}]
}

# The AXI port, clock and reset take the south end of the spine: the
# address channel on the west, clock and reset in the middle, the read data
# channel on the east.
set ports [concat axi_arvalid axi_arready [bits axi_arid 5] [bits axi_araddr 40] [bits axi_arlen 8] \
  [bits axi_arsize 3] [bits axi_arburst 2] core_clk core_rst_n axi_rready axi_rvalid [bits axi_rid 5] \
  [bits axi_rresp 2] axi_rlast [bits axi_rdata 128]]
place_span $ports south $::env(EDGE_PIN_LAYER) $bank_width [expr {$bank_width + $spine}]

# Ring and test ports take the west mouth of the channel between bank 0 and
# bank 2.
set ports [concat ring_clk ring_rst_n ring_si ring_so ring_capture ring_shift ring_update test_mode scan_en \
  [bits scan_in 25] [bits scan_out 25]]
place_span $ports west $::env(SIDE_PIN_LAYER) $bank_height $north_y

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
