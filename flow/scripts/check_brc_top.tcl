puts [format "check: top cell area %.0f um2, banks %.0f um2" [expr {$cell_area / $micron / $micron}] \
  [expr {$macro_area / $micron / $micron}]]

# BANKS
# u_bank0 north-west and u_bank2 south-west in R0, u_bank1 north-east and
# u_bank3 south-east in MY, against the west, east and south edges.
set banks {}
foreach macro $macros {
  dict set banks [$macro getName] $macro
}
if {[lsort [dict keys $banks]] ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  fail "expected the macros u_bank0 to u_bank3, found [dict keys $banks]"
} else {
  foreach {name orientation} {u_bank0 R0 u_bank1 MY u_bank2 R0 u_bank3 MY} {
    set bank [dict get $banks $name]
    lassign [box $bank] x0 y0 x1 y1
    if {[[$bank getMaster] getName] ne "brc_bank"} {
      fail "$name is a [[$bank getMaster] getName]"
    }
    if {[$bank getOrient] ne $orientation} {
      fail "$name is [$bank getOrient], not $orientation"
    }
    if {$orientation eq "R0" && $x0 != [$die xMin]} {
      fail "$name is not against the west edge"
    }
    if {$orientation eq "MY" && $x1 != [$die xMax]} {
      fail "$name is not against the east edge"
    }
    if {$name in {u_bank2 u_bank3} && $y0 != [$die yMin]} {
      fail "$name is not against the south edge"
    }
  }
  lassign [box [dict get $banks u_bank0]] west_x0 north_y0 west_x1 north_y1
  lassign [box [dict get $banks u_bank3]] east_x0 south_y0 east_x1 south_y1
  set channel [expr {double($north_y0 - $south_y1) / $micron}]
  set spine [expr {double($east_x0 - $west_x1) / $micron}]
  set strip [expr {double([$die yMax] - $north_y1) / $micron}]
  puts [format "check: channel %.3f um, spine %.3f um, strip %.3f um" $channel $spine $strip]
  if {$channel > 12.0} {
    fail [format "channel between the north and south banks is %.3f um, over 12 um" $channel]
  }
  foreach {value name} [list $channel BANK_CHANNEL $spine SPINE_WIDTH $strip STRIP_HEIGHT] {
    if {abs($value - $::env($name)) > 0.001} {
      fail [format "%s is %.3f um in the layout and %s um in the configuration" $name $value $::env($name)]
    }
  }
  foreach {one other} {u_bank0 u_bank1 u_bank2 u_bank3 u_bank0 u_bank2 u_bank1 u_bank3} {
    lassign [box [dict get $banks $one]] ax0 ay0 ax1 ay1
    lassign [box [dict get $banks $other]] bx0 by0 bx1 by1
    if {($one eq "u_bank0" && $other eq "u_bank1") || ($one eq "u_bank2" && $other eq "u_bank3")} {
      if {$ay0 != $by0} {
        fail "$one and $other are not level"
      }
    } elseif {$ax0 != $bx0 && $ax1 != $bx1} {
      fail "$one and $other are not in one column"
    }
  }
}

# KEEP-OUTS
# No standard cell over a bank or within the row halo around it.
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set cell [box $inst]
  foreach macro $macros {
    lassign [box $macro] x0 y0 x1 y1
    if {[overlap $cell [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]]} {
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# PINS
# Leaf pins of row r lie in the r-th sixteenth of the north edge from the
# west. AXI, clock and reset pins are on the south edge within the spine,
# and ring and test ports on the west edge within the channel between
# u_bank0 and u_bank2.
set row_span [expr {double([$die dx]) / 16}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[string match leaf_* $name]} {
        regexp {\[(\d+)\]$} $name -> bit
        set width [expr {[string match *_tile* $name] || [string match *_data* $name] ? 32 : \
          [string match *_slice* $name] ? 2 : 1}]
        set row [expr {$bit / $width}]
        if {[$pin_box yMax] != [$die yMax] || $layer ne $::env(EDGE_PIN_LAYER)} {
          fail "pin $name is not on the north edge on $::env(EDGE_PIN_LAYER)"
        }
        if {$x < $row * $row_span || $x > ($row + 1) * $row_span} {
          fail "pin $name lies outside the span of row $row"
        }
      } elseif {[string match axi_* $name] || $name in {core_clk core_rst_n}} {
        if {[$pin_box yMin] != [$die yMin] || $layer ne $::env(EDGE_PIN_LAYER)} {
          fail "pin $name is not on the south edge on $::env(EDGE_PIN_LAYER)"
        }
        if {[info exists west_x1] && ($x < $west_x1 || $x > $east_x0)} {
          fail "pin $name lies outside the spine"
        }
      } else {
        if {[$pin_box xMin] != [$die xMin] || $layer ne $::env(SIDE_PIN_LAYER)} {
          fail "pin $name is not on the west edge on $::env(SIDE_PIN_LAYER)"
        }
        if {[info exists south_y1] && ($y < $south_y1 || $y > $north_y0)} {
          fail "pin $name lies outside the channel between u_bank0 and u_bank2"
        }
      }
    }
  }
}

# UNITS
# Each leaf station is placed in the north strip under its row's pins, with
# half a span of slack either side, because the rows at the spine share
# their space with the crossbar and the root. The crossbar and the root are
# placed at the north end of the spine, the AXI port at its south end.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set unit_x {}
set unit_y {}
foreach inst [$block getInsts] {
  # Names in the database escape their brackets.
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(gen_leaf\[\d+\]|u_request_crossbar|u_response_root|u_axi_read_port)\.} $name -> unit]} {
    continue
  }
  lassign [box $inst] x0 y0 x1 y1
  dict lappend unit_x $unit [expr {($x0 + $x1) / 2}]
  dict lappend unit_y $unit [expr {($y0 + $y1) / 2}]
}
if {[info exists north_y1]} {
  for {set row 0} {$row < 16} {incr row} {
    set unit "gen_leaf\[$row\]"
    if {![dict exists $unit_x $unit]} {
      fail "no cells of $unit"
      continue
    }
    set x [median [dict get $unit_x $unit]]
    set y [median [dict get $unit_y $unit]]
    if {$y < $north_y1 || abs($x - ($row + 0.5) * $row_span) > $row_span} {
      fail [format "%s stands at %.1f %.1f um, not in the strip under its pins" $unit \
        [expr {$x / $micron}] [expr {$y / $micron}]]
    }
  }
  foreach unit {u_request_crossbar u_response_root u_axi_read_port} {
    set x [median [dict get $unit_x $unit]]
    set y [median [dict get $unit_y $unit]]
    set north_end [expr {$y > ($south_y1 + $north_y0) / 2}]
    if {$x < $west_x1 - $row_span || $x > $east_x0 + $row_span
        || $north_end != ($unit ne "u_axi_read_port")} {
      fail [format "%s stands at %.1f %.1f um, not at its end of the spine" $unit \
        [expr {$x / $micron}] [expr {$y / $micron}]]
    }
  }
}

# SCAN CHAINS OF THE TOP
# Bits 20 to 23 carry the top's core_clk flops and bit 24 its ring_clk flops.
set bits_of {}
dict for {name bit} $chained {
  dict set bits_of [dict get $clock_of $name] $bit 1
}
foreach {clock bits} {core_clk {20 21 22 23} ring_clk {24}} {
  if {![dict exists $bits_of $clock] || [lsort -integer [dict keys [dict get $bits_of $clock]]] ne $bits} {
    fail "scan: $clock chains are not on bits $bits"
  }
}

# LAYERS
# Signals are routed up to M7, and M7 carries no supply so that it stays
# free for signals above the banks. The M8 and M9 straps cross the core,
# with stacked vias from M9 down to both supply pins of each bank.
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signals are routed up to $::env(MAX_ROUTING_LAYER), the top allows M7"
}
set core [$block getCoreArea]
foreach net {VDD VSS} {
  set reach {M8 0 M9 0}
  set bank_vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        set via_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach macro $macros {
          if {[overlap $via_box [box $macro]]} {
            dict incr bank_vias [$macro getName]
          }
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "M7"} {
        fail "supply wire of $net on M7"
      }
      if {$layer eq "M8" && [$shape getDX] > [dict get $reach M8]} {
        dict set reach M8 [$shape getDX]
      }
      if {$layer eq "M9" && [$shape getDY] > [dict get $reach M9]} {
        dict set reach M9 [$shape getDY]
      }
    }
  }
  if {[dict get $reach M8] < 0.95 * [$core dx] || [dict get $reach M9] < 0.95 * [$core dy]} {
    fail "$net straps on M8 or M9 do not cross the core"
  }
  foreach macro $macros {
    if {![dict exists $bank_vias [$macro getName]]} {
      fail "$net has no via down to the M6 pins of [$macro getName]"
    } else {
      puts "check: $net reaches [$macro getName] by [dict get $bank_vias [$macro getName]] vias on M6"
    }
  }
}
