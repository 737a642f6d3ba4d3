# spec lists {master pin clock lead feeds}, where feeds is a pattern for the
# nets that may feed the pins. Matching pins are disconnected and returned
# as {iterm net clock lead feeds}.
proc take_off_tree {block spec} {
  set taken {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      foreach entry $spec {
        lassign $entry spec_master spec_pin clock lead feeds
        if {$spec_master ne $master || $spec_pin ne $pin} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend taken [list $iterm $net $clock $lead $feeds]
        $iterm disconnect
      }
    }
  }
  puts "clock pins taken off the tree: [llength $taken]"
  return $taken
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of the ungated register tree, reached from the root through
# buffers alone and clocking at least one register.
proc ungated_leaves {root} {
  set leaves {}
  set front [list $root]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend front [$out getNet]
          }
        }
      } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Arrival, in ps, of a rising clock edge at an instance pin at the corner,
# midway between early and late.
proc clock_arrival_at {iterm corner} {
  set pin [sta::get_port_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  # Arrivals are searched only when a slack is asked for.
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "no clock arrival at [[$iterm getInst] getName]"
}

# Where a net is driven: its driver's pin, or its port.
proc net_source_xy {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [iterm_xy $driver]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  error "no driver or port on [$net getName]"
}

# A location just outside the edge of the box nearest to the point.
proc outside_edge {box x y} {
  set step [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set west [expr {$x - [$box xMin]}]
  set east [expr {[$box xMax] - $x}]
  set south [expr {$y - [$box yMin]}]
  set north [expr {[$box yMax] - $y}]
  set nearest [tcl::mathfunc::min $west $east $south $north]
  if {$nearest == $west} {
    return [list [expr {[$box xMin] - $step}] $y]
  } elseif {$nearest == $east} {
    return [list [expr {[$box xMax] + $step / 2}] $y]
  } elseif {$nearest == $south} {
    return [list $x [expr {[$box yMin] - $step}]]
  }
  return [list $x [expr {[$box yMax] + $step / 2}]]
}

# The taken pins of each instance and clock get a new buffer beside them,
# of the same master as the nearest ungated leaf buffer. It is fed from the
# net above that leaf buffer or from one further up the tree, whichever
# brings the pins closest to the target at the corner, which is the clock's
# mean register arrival less the lead (ps).
proc hang_on_tree {block taken corner} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups [dict create]
  foreach entry $taken {
    lassign $entry iterm root clock lead feeds
    dict lappend groups [list [[$iterm getInst] getName] $clock] $entry
  }
  set count 0
  dict for {key pairs} $groups {
    lassign $key name clock
    lassign [lindex $pairs 0] iterm root clock lead pattern
    set target [expr {[mean_clock_arrival $clock $corner] - $lead}]
    set leaves [ungated_leaves $root]
    lassign [iterm_xy $iterm] px py
    set best ""
    foreach leaf $leaves {
      set driver [net_driver $leaf]
      if {$driver eq ""} continue
      set master [[$driver getInst] getMaster]
      if {![string match BUF* [$master getName]]} continue
      lassign [iterm_xy $driver] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no ungated leaf buffer below [$root getName] for $name"
    }
    # The nets above the leaf buffer, nearest first, up to the root.
    set leaf_buffer [$best getInst]
    set feeds {}
    set inst $leaf_buffer
    while {1} {
      set input ""
      foreach candidate [$inst getITerms] {
        if {[[$candidate getMTerm] getIoType] eq "INPUT" && [$candidate getNet] ne "NULL"} {
          set input [$candidate getNet]
        }
      }
      if {$input eq "" || ![string match $pattern [$input getName]]} break
      lappend feeds $input
      set driver [net_driver $input]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set inst [$driver getInst]
    }
    # A feed far from the pins gets the largest tree buffer, which is moved
    # beside the feed's driver once the feed is chosen, so that the long
    # wire loads the buffer and not the tree's net.
    set launched [expr {[info exists ::hang_launch] && $::hang_launch}]
    set master [$leaf_buffer getMaster]
    if {$launched} {
      set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    set buffer_input ""
    foreach bterm [$buffer getITerms] {
      set mterm [$bterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        set buffer_input $bterm
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        set buffer_output $bterm
        $bterm connect $net
      }
    }
    $buffer setLocation {*}[outside_edge [[$iterm getInst] getBBox] $px $py]
    $buffer setPlacementStatus PLACED
    foreach pair $pairs {
      [lindex $pair 0] connect $net
    }
    set chosen ""
    if {$launched} {
      # The buffer is tried beside each feed's driver, and the feed is chosen
      # by the arrival at the block pin, after the long wire. Read at the
      # buffer's output, the north banks were clocked about 60 ps late.
      set block_pin [lindex $pairs 0 0]
      foreach feed $feeds {
        $buffer setLocation {*}[net_source_xy $feed]
        $buffer_input connect $feed
        estimate_parasitics -placement
        set arrival [clock_arrival_at $block_pin $corner]
        puts [format "  %s fed by %s: arrival %.1f ps at the pin, %.1f ps at the buffer" $name [$feed getName] \
          $arrival [clock_arrival_at $buffer_output $corner]]
        if {$chosen eq "" || abs($arrival - $target) < abs($chosen_arrival - $target)} {
          set chosen $feed
          set chosen_arrival $arrival
        }
        $buffer_input disconnect
      }
      set feeds {}
    }
    foreach feed $feeds {
      $buffer_input connect $feed
      estimate_parasitics -placement
      # A block's timing view can carry arcs into its clock pins, so the
      # arrival is taken at the buffer's output, a few um from the pins.
      set arrival [clock_arrival_at $buffer_output $corner]
      puts [format "  %s fed by %s: arrival %.1f ps" $name [$feed getName] $arrival]
      if {$chosen eq "" || abs($arrival - $target) < abs($chosen_arrival - $target)} {
        set chosen $feed
        set chosen_arrival $arrival
      }
      $buffer_input disconnect
    }
    $buffer_input connect $chosen
    puts [format "%s pins of %s on %s, fed by %s: arrival %.1f ps against %.1f" \
      $clock $name [$buffer getName] [$chosen getName] $chosen_arrival $target]
    if {$launched} {
      $buffer setLocation {*}[net_source_xy $chosen]
      estimate_parasitics -placement
    }
    incr count
  }
}

# Nets of the ungated tree below the root that a buffer drives.
proc ungated_buffered_nets {root} {
  set nets {}
  set front [list $root]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      }
    }
  }
  return $nets
}

# A sink cluster far from its branch can hang on a long repaired wire. Each
# ungated leaf buffer whose registers arrive more than limit ps after the
# mean at the first corner is fed again from the tree net within reach um
# that brings them closest to the mean at the worse corner.
proc rehang_late_leaves {root clock corners limit reach} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set means {}
  foreach corner $corners {
    lappend means [mean_clock_arrival $clock $corner]
  }
  set tree [ungated_buffered_nets $root]
  foreach leaf [ungated_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set register ""
    foreach iterm [$leaf getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match *DFF* $name] || [string match SDF* $name]} {
        set register $iterm
        break
      }
    }
    if {$register eq ""} continue
    set arrival [clock_arrival_at $register [lindex $corners 0]]
    if {$arrival - [lindex $means 0] <= $limit} continue
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    set feed [$input getNet]
    set chosen $feed
    set chosen_offset [clock_offset $register $corners $means]

    # Only the 12 nearest nets are tried. Each trial estimates the whole
    # design's parasitics again, and trying all nets within reach took about
    # 3 minutes a late leaf at the top (runs/top_route_4).
    lassign [iterm_xy $driver] lx ly
    set near {}
    foreach net $tree {
      if {$net eq $leaf || $net eq $feed} continue
      lassign [net_source_xy $net] nx ny
      set distance [expr {abs($nx - $lx) + abs($ny - $ly)}]
      if {$distance <= $reach * $micron} {
        lappend near [list $distance $net]
      }
    }
    foreach pair [lrange [lsort -integer -index 0 $near] 0 11] {
      set net [lindex $pair 1]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set offset [clock_offset $register $corners $means]
      if {$offset < $chosen_offset} {
        set chosen $net
        set chosen_offset $offset
      }
    }
    $input disconnect
    $input connect $chosen
    estimate_parasitics -placement
    puts [format "late leaf %s: %.1f ps against a mean of %.1f, fed by %s: %.1f ps off the mean at worst" \
      [$leaf getName] $arrival [lindex $means 0] [$chosen getName] $chosen_offset]
  }
}

# Largest distance of a register's clock arrival from the mean over the
# corners.
proc clock_offset {register corners means} {
  set offset 0.0
  foreach corner $corners mean $means {
    set offset [expr {max($offset, abs([clock_arrival_at $register $corner] - $mean))}]
  }
  return $offset
}
