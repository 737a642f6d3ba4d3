if {$utilization > 56.0} {
  fail [format "bank utilization %.1f%% is over 56%%" $utilization]
}

# SRAMS
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $micron)}]
set channel [expr {int($::env(SRAM_CHANNEL) * $micron)}]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    lappend cells [list $inst [box $inst]]
  }
}
set west [[$block getCoreArea] xMin]
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  if {[$macro getOrient] ne "MY"} {
    fail "SRAM [$macro getName] is [$macro getOrient], not MY"
  }
  if {$x0 - $west > 2 * ($x1 - $x0 + $channel)} {
    fail "SRAM [$macro getName] is not in the three columns against the west edge"
  }
  set escape [list $x1 $y0 [expr {$x1 + $channel}] $y1]
  foreach other $macros {
    if {[overlap $escape [box $other]]} {
      fail "SRAM [$other getName] blocks the escape channel of [$macro getName]"
    }
  }
  set keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  foreach cell $cells {
    if {[overlap [lindex $cell 1] $keep_out]} {
      fail "cell [[lindex $cell 0] getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# PINS
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax]} {
        fail "pin $name is not on the east edge"
      }
      if {[[$box getTechLayer] getName] ne $::env(PIN_LAYER)} {
        fail "pin $name is on [[$box getTechLayer] getName]"
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[regexp {^(req|ack|mc)_} $name] && $y < $middle} {
        fail "pin $name is in the south half"
      }
      if {[regexp {^(fetch|fill)_} $name] && $y > $middle} {
        fail "pin $name is in the north half"
      }
    }
  }
}

# LAYERS
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "signals are routed up to $::env(MAX_ROUTING_LAYER), the bank allows M6"
}
set highest [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $highest} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  set pins 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        incr pins
      }
    }
  }
  if {!$pins} {
    fail "$net has no block pin on M6"
  }
}
