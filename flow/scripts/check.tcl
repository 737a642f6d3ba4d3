source flow/scripts/open.tcl
read_db $::env(BUILD_DIR)/3_place.odb

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Boxes are {xmin ymin xmax ymax} in database units. Boxes that only touch
# do not overlap.
proc box {object} {
  set shape [$object getBBox]
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# CONSTRAINTS
# Each mode's SDC is read alone, the flow's last so that the timing checks
# below use it. A constraint that names no object fails, and check_setup
# must be clean in each mode.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {"-of_objects" ni $args && [lindex $args end-1] eq "-filter"} {
      # A call with a filter and no pattern is checked as a whole.
      if {![llength [unchecked_COMMAND -quiet {*}$args]]} {
        fail "constraint names nothing: COMMAND $args"
      }
    } elseif {"-of_objects" ni $args && [llength $args]} {
      foreach pattern [lindex $args end] {
        if {![llength [unchecked_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]]} {
          fail "constraint names nothing: COMMAND $pattern"
        }
      }
    }
    return [unchecked_COMMAND {*}$args]
  }]
}
foreach sdc [concat $::env(MODE_SDC) $::env(FLOW_SDC)] {
  sta::clear_sta
  read_sdc $sdc
  if {![check_setup -verbose]} {
    fail "check_setup reports unconstrained or unclocked timing with $sdc"
  }
}
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

set macros {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set macro_area 0
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$macro getName] is not fixed"
  }
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    fail "macro [$macro getName] lies outside the die"
  }
  foreach other $macros {
    if {$other ne $macro && [overlap [box $macro] [box $other]]} {
      fail "macro [$macro getName] overlaps [$other getName]"
    }
  }
}
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check: utilization %.1f%% (%d macros)" $utilization [llength $macros]]

# SUPPLY
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    fail "check_power_grid on $net"
  }
}

# SCAN CHAINS
# A chain runs from its scan_in bit over SI and QN to its scan_out bit,
# including any buffers that repair added. The next element is returned as
# {flop INST}, {port BTERM} or nothing.
proc chain_load {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
set chained {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [chain_load [$bterm getNet]] kind next
  if {$kind ne "flop"} {
    continue
  }
  set clocks {}
  set count 0
  while {$kind eq "flop"} {
    set name [$next getName]
    if {[dict exists $chained $name]} {
      fail "scan: $name is on two chains"
      break
    }
    dict set chained $name $bit
    dict set clocks [dict get $clock_of $name] 1
    incr count
    lassign [chain_load [[$next findITerm QN] getNet]] kind next
  }
  if {$kind ne "port" || [$next getName] ne "scan_out\[$bit\]"} {
    fail "scan: chain from scan_in\[$bit\] does not end at scan_out\[$bit\]"
  }
  if {[dict size $clocks] != 1} {
    fail "scan: chain $bit mixes clocks [dict keys $clocks]"
  }
  dict lappend lengths [lindex [dict keys $clocks] 0] $count
  puts "check: chain $bit, [dict keys $clocks], $count flops"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    fail "scan: [$inst getName] is on no chain"
  }
}
dict for {clock counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  if {$longest - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "scan: $clock chains are unbalanced ($counts)"
  }
  if {$longest > 1.3 * $::env(SCAN_CHAIN_LENGTH)} {
    fail "scan: a $clock chain has $longest flops"
  }
}

# FLOORPLAN AND LAYERS
source flow/scripts/check_$level.tcl

if {[llength $failures]} {
  puts "FLOW CHECK FAIL: [llength $failures] failures"
  exit 1
}
puts "FLOW CHECK PASS"
