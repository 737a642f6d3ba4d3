source flow/scripts/open.tcl

set level $::env(DESIGN_NAME)
set development [expr {$::env(LAYOUT_DEV) ne ""}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# A part that cannot run fails, and the parts after it still run.
proc part {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$name could not run: $message"
  }
}

proc finish {} {
  if {[llength $::failures]} {
    puts "LAYOUT CHECK FAIL $::level: [llength $::failures] failures"
    exit 1
  }
  puts "LAYOUT CHECK PASS $::level"
  exit 0
}

proc box {object} {
  set shape [$object getBBox]
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

if {![file exists $::env(LAYOUT_ODB)]} {
  fail "no database $::env(LAYOUT_ODB)"
  finish
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set square [expr {double($micron) * $micron}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "layout: $level from $::env(LAYOUT_ODB)"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# UTILIZATION
# Standard cells and macros inside the core over the core area. Taps count,
# fill and decap cells do not, because they only take the room that the rest
# leaves.
part utilization {
  set cell_area 0.0
  set tap_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
  set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set macro_area 0.0
  foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set width [expr {min($x1, $core_x1) - max($x0, $core_x0)}]
    set height [expr {min($y1, $core_y1) - max($y0, $core_y0)}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + double($width) * $height}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization: cells %.0f um2 (taps %.0f), macros %.0f um2 (%d), core %.0f um2, %.2f%%" \
    [expr {$cell_area / $square}] [expr {$tap_area / $square}] [expr {$macro_area / $square}] \
    [llength $macros] [expr {$core_area / $square}] $utilization]
  if {$level eq "brc_bank"} {
    set die_area [expr {double([$die dx]) * [$die dy]}]
    puts [format "utilization: %.2f%% of the whole outline of %.0f um2, for comparison" \
      [expr {100.0 * ($cell_area + $macro_area) / $die_area}] [expr {$die_area / $square}]]
  }

  # The top's cells are held to the limit in the core area that its banks
  # leave, since the banks fill their outlines by construction.
  if {$level eq "brc_top"} {
    set free_area [expr {$core_area - $macro_area}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    puts [format "utilization: top cells %.0f um2 in %.0f um2 outside the banks, %.2f%%" \
      [expr {$cell_area / $square}] [expr {$free_area / $square}] $utilization]
  }
  if {$utilization > 56.0} {
    fail [format "utilization %.2f%% is over 56%%" $utilization]
  }
}

# CHANNELS
# Each bank looks north, south, west and east for the nearest bank that
# faces it, or else the die edge. The plain channel between a north and a
# south bank and any gap to the west, east or south edge are held to 12 um.
# The spine and the north strip hold the top's logic and are only reported.
part channels {
  if {$level eq "brc_top"} {
    set banks {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "brc_bank"} {
        dict set banks [$inst getName] [box $inst]
      }
    }
    if {[dict size $banks] != 4} {
      error "expected four brc_bank instances, found [dict size $banks]"
    }
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
    set seen {}
    foreach name [lsort [dict keys $banks]] {
      lassign [dict get $banks $name] x0 y0 x1 y1
      foreach direction {north south west east} {
        set nearest ""
        set gap ""
        dict for {other other_box} $banks {
          if {$other eq $name} continue
          lassign $other_box ox0 oy0 ox1 oy1
          set facing_y [expr {$ox0 < $x1 && $x0 < $ox1}]
          set facing_x [expr {$oy0 < $y1 && $y0 < $oy1}]
          switch $direction {
            north { set distance [expr {$facing_y && $oy0 >= $y1 ? $oy0 - $y1 : ""}] }
            south { set distance [expr {$facing_y && $oy1 <= $y0 ? $y0 - $oy1 : ""}] }
            west { set distance [expr {$facing_x && $ox1 <= $x0 ? $x0 - $ox1 : ""}] }
            east { set distance [expr {$facing_x && $ox0 >= $x1 ? $ox0 - $x1 : ""}] }
          }
          if {$distance ne "" && ($gap eq "" || $distance < $gap)} {
            set gap $distance
            set nearest $other
          }
        }
        if {$nearest ne ""} {
          set pair [lsort [list $name $nearest]]
          if {[dict exists $seen $pair]} continue
          dict set seen $pair 1
          set kind [expr {$direction in {north south} ? "channel" : "spine"}]
          set label "[lindex $pair 0] to [lindex $pair 1]"
        } else {
          switch $direction {
            north { set gap [expr {$die_y1 - $y1}] }
            south { set gap [expr {$y0 - $die_y0}] }
            west { set gap [expr {$x0 - $die_x0}] }
            east { set gap [expr {$die_x1 - $x1}] }
          }
          set kind [expr {$direction eq "north" ? "strip" : "edge"}]
          set label "$name to the $direction edge"
        }
        set gap [expr {double($gap) / $micron}]
        set limited [expr {$kind in {channel edge}}]
        puts [format "channels: %-7s %-28s %7.3f um%s" $kind $label $gap [expr {$limited ? " (limit 12)" : ""}]]
        if {$limited && $gap > 12.0} {
          fail [format "%s %s is %.3f um wide, over 12 um" $kind $label $gap]
        }
      }
    }
  }
}

# THRESHOLD FLAVOURS
# Cells are the standard cells with a signal pin, so taps, fill and decap
# cells are left out. The limit binds the share of cells by count, and the
# share by area is reported beside it.
part flavours {
  set count {}
  set area {}
  foreach inst $cells {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      set flavour other
    }
    if {![dict exists $count $flavour]} {
      dict set count $flavour 0
      dict set area $flavour 0.0
    }
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + double([$master getWidth]) * [$master getHeight]}]
  }
  set total_count [tcl::mathop::+ {*}[dict values $count]]
  set total_area [tcl::mathop::+ {*}[dict values $area]]
  foreach flavour [lsort [dict keys $count]] {
    puts [format "flavours: %-5s %6d cells %5.1f%%, %8.1f um2 %5.1f%%" $flavour [dict get $count $flavour] \
      [expr {100.0 * [dict get $count $flavour] / $total_count}] [expr {[dict get $area $flavour] / $square}] \
      [expr {100.0 * [dict get $area $flavour] / $total_area}]]
  }
  set slvt [expr {[dict exists $count SL] ? 100.0 * [dict get $count SL] / $total_count : 0.0}]
  set slvt_area [expr {[dict exists $area SL] ? 100.0 * [dict get $area SL] / $total_area : 0.0}]
  puts [format "flavours: SLVT %.1f%% of %d cells against the limit of 32%%, %.1f%% of their area" \
    $slvt $total_count $slvt_area]
  if {$slvt > 32.0} {
    fail [format "SLVT is %.1f%% of %d cells, over 32%%" $slvt $total_count]
  }
}

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
if {$::env(LAYOUT_SPEF) ne "" && [file exists $::env(LAYOUT_SPEF)]} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
  }
  puts "parasitics: $::env(LAYOUT_SPEF)"

  # A SPEF of another database leaves nets of this one without parasitics.
  # Unloaded drivers (dummy clock loads, unused SRAM outputs) have none
  # anyway.
  part annotation {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set unannotated 0
    set loaded {}
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      incr unannotated
      set pin [get_pins -quiet $name]
      if {![llength $pin] && [llength [get_ports -quiet $name]]} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      if {![llength $pin]} {
        lappend loaded $name
        continue
      }
      set others [$pin connected_pin_iterator]
      while {[$others has_next]} {
        set other [$others next]
        if {[$other is_load] && ![$other is_hierarchical]} {
          lappend loaded $name
          break
        }
      }
      $others finish
    }
    puts "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them loaded"
    if {[llength $loaded]} {
      fail "[llength $loaded] loaded drivers have no parasitics, such as [lrange $loaded 0 4]"
    }
  }
} elseif {$development} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, no SPEF at '$::env(LAYOUT_SPEF)'"
} else {
  fail "no SPEF at '$::env(LAYOUT_SPEF)'"
}

# CONSTRAINTS
# The functional mode is loaded for the clock reports. A clock-path
# transition limit is looked up in each mode's SDC, and is checked in this
# session because the clock network has no mux that a mode could switch.
set ::clock_tree_built 1
if {[catch {read_sdc [lindex $::env(LAYOUT_SDC) 0]} message]} {
  fail "constraints could not be read: $message"
  finish
}
set clock_slew_limits {}
set limits_read 0
part "clock slew limits" {
  foreach sdc $::env(LAYOUT_SDC) {
    set file [open $sdc]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
      if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> words] || "-clock_path" ni $words} continue
      set value [lindex [lmap word $words { expr {[string match -* $word] ? [continue] : $word} }] 0]
      if {![string is double -strict $value]} {
        error "cannot read the limit in $sdc: $line"
      }
      dict set clock_slew_limits $sdc $value
    }
  }
  set limits_read 1
}

# CLOCK TREE
# Without a tree one net carries a clock to hundreds of sinks, which no
# tree built for this library leaves behind.
set clock_pins {}
foreach pin [get_pins */*] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
set sinks {}
foreach pin $clock_pins {
  if {[$pin is_load]} {
    dict incr sinks [get_full_name [$pin net]]
  }
}
set widest [tcl::mathfunc::max 0 {*}[dict values $sinks]]
set tree_built [expr {[llength $clock_pins] && $widest <= 64}]
puts "clock tree: [llength $clock_pins] pins on [dict size $sinks] nets, at most $widest sinks a net"
if {!$tree_built} {
  if {$development} {
    puts "clock tree: not built, so skew and slew are not measured"
  } else {
    fail "the clock tree is not built ($widest sinks on one net)"
  }
}

# SKEW AND INSERTION
# Port registers take data from an input port or drive an output port, alone
# or through logic. Inputs held by case analysis are left out. Offsets are
# taken against the mean of all registers, which the port budgets count
# from, and are reported only: the sign-off limit is shown for reference.
if {$tree_built} {
  part skew {
    set port_registers {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      if {[sta::pin_case_logic_value [sta::get_port_pin $port]] eq "X"} {
        lappend inputs $port
      }
    }
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                   [get_fanin -to [all_outputs] -startpoints_only -flat]] {
      if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
      }
    }
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      set period [ps [[sta::find_clock $clock] period]]
      set limit [expr {max(0.05 * $period, 30.0)}]
      set all {}
      set ports {}
      dict for {pin corners} $pins {
        set port_register [dict exists $port_registers [get_full_name [$pin instance]]]
        dict for {corner time} $corners {
          dict lappend all $corner [ps $time]
          if {$port_register} {
            dict lappend ports $corner [list [ps $time] [get_full_name $pin]]
          }
        }
      }
      dict for {corner times} $all {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "insertion: %s %s, %d registers, %.1f to %.1f ps, mean %.1f ps" $clock $corner \
          [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
        if {![dict exists $ports $corner]} {
          puts "port skew: $clock $corner, no port registers"
          continue
        }
        set rows [lsort -real -index 0 [dict get $ports $corner]]
        set times [lmap row $rows { lindex $row 0 }]
        set over [llength [lmap time $times { expr {abs($time - $mean) > $limit ? 1 : [continue]} }]]
        set first [lindex $rows 0]
        set last [lindex $rows end]
        set far [expr {abs([lindex $first 0] - $mean) > abs([lindex $last 0] - $mean) ? $first : $last}]
        puts [format "port skew: %s %s, %d port registers, %.1f to %.1f ps, mean %.1f ps, %+.1f to %+.1f ps against the mean" \
          $clock $corner [llength $rows] [lindex $first 0] [lindex $last 0] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
          [expr {[lindex $first 0] - $mean}] [expr {[lindex $last 0] - $mean}]]
        puts [format "port skew: %s %s, %d beyond the sign-off limit of %.1f ps, farthest %s" \
          $clock $corner $over $limit [lindex $far 1]]
      }
    }
  }
}

# CLOCK SLEW
# With a clock-path limit in an SDC, all pins of the clock network are held
# to it at all corners in that mode. Without one, the worst slew at the
# typical corner is reported.
proc slew_at {pin scene} {
  set vertex [lindex [$pin vertices] end]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3])}]
  }
  return $worst
}

if {$tree_built} {
  part slew {
    if {$limits_read && ![dict size $clock_slew_limits]} {
      puts "clock slew: no SDC sets a clock-path transition limit"
      set scene [sta::find_scene TC]
      if {$scene eq "NULL" || $scene eq ""} {
        error "the typical corner TC is not loaded"
      }
      set register_worst {0.0 none}
      foreach pin [all_registers -clock_pins] {
        set slew [slew_at $pin $scene]
        if {$slew > [lindex $register_worst 0]} {
          set register_worst [list $slew [get_full_name $pin]]
        }
      }
      set tree_worst {0.0 none}
      foreach pin $clock_pins {
        set slew [slew_at $pin $scene]
        if {$slew > [lindex $tree_worst 0]} {
          set tree_worst [list $slew [get_full_name $pin]]
        }
      }
      puts [format "clock slew: TC, worst at a register clock pin %.1f ps (%s)" {*}$register_worst]
      puts [format "clock slew: TC, worst in the clock network %.1f ps (%s)" {*}$tree_worst]
    }
    dict for {sdc limit} $clock_slew_limits {
      foreach scene [sta::scenes] {
        set over 0
        set worst {0.0 none}
        foreach pin $clock_pins {
          set slew [slew_at $pin [sta::find_scene $scene]]
          if {$slew > $limit} {
            incr over
          }
          if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
          }
        }
        puts [format "clock slew: %s %s, limit %s ps, worst %.1f ps (%s), %d pins over" \
          [file tail $sdc] $scene $limit {*}$worst $over]
        if {$over} {
          fail "$over clock pins over the $limit ps limit of [file tail $sdc] at $scene"
        }
      }
    }
  }
}

finish
