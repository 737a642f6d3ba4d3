# CLOCK TREE
set ::env(CTS_BUFFERS) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The bank clock pins are hung on the top's register tree after it is
# built, ahead of the top's registers by the bank's mean insertion at the
# slow corner, so that the bank registers are clocked with the top's. The
# pins are 50 to 150 um from the root, so their buffer is placed at the
# feed's driver. Hung on the root itself, the long wire slowed the whole
# tree by about 25 ps.
set ::hang_launch 1
source $::env(BANK_VIEWS)/brc_bank_latency_WC.tcl

# The banks are aimed 20 ps short of their insertion, which puts the north
# banks on the clock port's net and the south banks level with them. The
# top's registers are then delayed until their estimated mean lies
# bank_tree_lead (ps) after the banks'. The tree stage's estimate runs later
# than the routed layout, more so on the top's tree than on the bank feeds.
# In top_route_6 the top's registers went from an estimated mean of
# 366.6 ps to 331.5 ps on the final layout, and the bank registers from
# 394.7 ps (pin arrival plus the bank's 234.4 ps) to 382.1 ps in flat
# timing. The north banks, fed from the port's net, could go no earlier, so
# the bank registers were clocked 40 to 60 ps after the top's. That cost the
# paths from the banks into the top, and the AXI inputs, which flat timing
# counts from the mean of all registers.
set ::bank_tree_lead 22.0
set ::off_tree [list \
  [list brc_bank core_clk core_clk [expr {$::bank_latency(core_clk) - 20}] *] \
  [list brc_bank ring_clk ring_clk [expr {$::bank_latency(ring_clk) - 20}] *]]

# Delay buffers go on the clock port's net one at a time, ahead of all its
# loads except the bank feed buffers, until the top's mean reaches the
# banks' mean plus the lead, less half a buffer. The bank arrivals move as
# well. A bank fed from below the port's net is delayed too, and one fed
# from the port's net arrives about 50 ps earlier once the tree root is off
# that net. Each bank's feed is then chosen again, from the port's net, the
# delay buffers' nets and the nets above its old feed, as the one that
# clocks its pins nearest to where they were.
# TOP_TREE_DELAY=0 leaves the top's tree as built, with the banks aimed as
# above, for a comparison run.
if {![info exists ::env(TOP_TREE_DELAY)] || $::env(TOP_TREE_DELAY) ne "0"} {
proc ::after_tree {block} {
  set corner [lindex $::env(CORNERS) 0]
  set port_net [[$block findBTerm core_clk] getNet]
  rehang_trunk_registers $port_net
  set pins {}
  set total 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "brc_bank"} continue
    set pin [$inst findITerm core_clk]
    set arrival [clock_arrival_at $pin $corner]
    lappend pins $pin $arrival
    set total [expr {$total + $arrival}]
  }
  if {[llength $pins] != 8} {
    error "after_tree: [expr {[llength $pins] / 2}] bank clock pins found, not 4"
  }
  set banks [expr {$total / 4.0 + $::bank_latency(core_clk)}]
  set goal [expr {$banks + $::bank_tree_lead}]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]

  # PIN BUFFERS
  # Each bank clock pin gets a buffer beside it, because the bank's timing
  # views assume a sharp edge at its clock pins and have no index for their
  # slew. Fed straight from the long wire, the north banks' core_clk pins saw
  # 205 to 231 ps of slew at SS and the south banks' 71 ps, and the bank
  # registers came up to about 30 ps later than the views said (flat timing
  # of top_route_7). The buffer's Liberty times the slow edge at the end of
  # the wire, and the pin sees a sharp one. The arrivals read above, before
  # these buffers, stay the banks' targets when the feeds are chosen again.
  set pin_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "brc_bank"} continue
    foreach clock {core_clk ring_clk} {
      set pin [$inst findITerm $clock]
      set feed_net [$pin getNet]
      set name [$inst getName]_$clock
      set buffer [odb::dbInst_create $block $pin_master "clkbuf_macro_pin_$name"]
      set pin_net [odb::dbNet_create $block "clknet_macro_pin_$name"]
      $pin_net setSigType CLOCK
      $pin disconnect
      $pin connect $pin_net
      foreach iterm [$buffer getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $feed_net
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $pin_net
        }
      }
      lassign [iterm_xy $pin] px py
      $buffer setLocation {*}[outside_edge [$inst getBBox] $px $py]
      $buffer setPlacementStatus PLACED
    }
  }
  estimate_parasitics -placement
  foreach {pin before} $pins {
    puts [format "after_tree: %s pin buffer, %.1f ps at the pin (was %.1f)" \
      [[$pin getInst] getName] [clock_arrival_at $pin $corner] $before]
  }
  set mean [mean_clock_arrival core_clk $corner]
  puts [format "after_tree: banks' registers %.1f ps, top's registers %.1f ps, goal %.1f ps" $banks $mean $goal]

  # DELAY
  set root $port_net
  set chain [list $port_net]
  set step 0.0
  for {set count 0} {$count < 6} {incr count} {
    if {$mean >= $goal - $step / 2} break
    set loads {}
    foreach iterm [$root getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" && ![string match clkbuf_macro_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_top_delay_$count"]
    set net [odb::dbNet_create $block "clknet_top_delay_$count"]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $root
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    $buffer setLocation {*}[net_source_xy $root]
    $buffer setPlacementStatus PLACED
    set root $net
    lappend chain $net
    estimate_parasitics -placement
    set before $mean
    set mean [mean_clock_arrival core_clk $corner]
    set step [expr {$mean - $before}]
    puts [format "after_tree: delay buffer %d, %d loads, top's registers %.1f ps (+%.1f)" \
      [expr {$count + 1}] [llength $loads] $mean $step]
  }

  # BANK FEEDS AGAIN
  foreach {pin before} $pins {
    set feed_buffer [[net_driver [$pin getNet]] getInst]
    # The pin's driver is its pin buffer, whose input net leads back to the
    # feed buffer.
    if {[string match clkbuf_macro_pin_* [$feed_buffer getName]]} {
      foreach iterm [$feed_buffer getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
          set feed_buffer [[net_driver [$iterm getNet]] getInst]
        }
      }
    }
    set feed_input ""
    foreach iterm [$feed_buffer getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set feed_input $iterm
      }
    }
    set candidates $chain
    set net [$feed_input getNet]
    while {1} {
      if {[$net getName] eq [$port_net getName]} break
      if {[lsearch -exact [lmap candidate $candidates {$candidate getName}] [$net getName]] < 0} {
        lappend candidates $net
      }
      set driver [net_driver $net]
      if {$driver eq ""} break
      set next ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      if {$next eq ""} break
      set net $next
    }
    # A candidate's arrival is read where its net is driven, plus the present
    # delay of the feed buffer and its long wire to the bank.
    set offset [expr {[clock_arrival_at $pin $corner] - [net_source_arrival [$feed_input getNet] $corner]}]
    set chosen ""
    foreach candidate $candidates {
      set arrival [expr {[net_source_arrival $candidate $corner] + $offset}]
      if {$chosen eq "" || abs($arrival - $before) < abs($chosen_arrival - $before)} {
        set chosen $candidate
        set chosen_arrival $arrival
      }
    }
    $feed_input disconnect
    $feed_input connect $chosen
    $feed_buffer setLocation {*}[net_source_xy $chosen]
    puts [format "after_tree: %s fed by %s, about %.1f ps at the pin (was %.1f)" \
      [[$pin getInst] getName] [$chosen getName] $chosen_arrival $before]
  }
  estimate_parasitics -placement
  foreach {pin before} $pins {
    puts [format "after_tree: %s at %.1f ps" [[$pin getInst] getName] [clock_arrival_at $pin $corner]]
  }
  puts [format "after_tree: top's registers %.1f ps" [mean_clock_arrival core_clk $corner]]

  # The late leaves are fed again here, ahead of the skew below, which would
  # otherwise be taken for a late leaf and undone.
  lassign $::late_leaves clock limit reach
  rehang_late_leaves [$block findNet $clock] $clock $::env(CORNERS) $limit $reach
  unset ::late_leaves
  skew_registers $block $::skewed_registers $corner
}
}

# USEFUL SKEW AT THE RESPONSE ROOT
# The multicast arbiter decides from the banks' mc_req_valid and mc_req_mask
# in the cycle they arrive, through about 17 gates into the response root's
# credit, spacing and pointer registers. Those paths start at a bank
# register, about 140 ps of the bank's own cells before its pin, and are the
# top's longest across the boundary. In top_route_8, credit[1] was clocked
# about 28 ps before the top's mean at SS; in top_route_9a, spacing[3]
# missed by 1.0 ps in the top's own timing and by 11.1 ps in flat timing,
# after the repair had tried for 20 ps more (the flow's constraints). The
# paths that these registers launch had 65 ps or more to spare there, the
# tightest among themselves. Each tree net that clocks them gets a BUFx4
# that takes those registers alone and clocks them about 20 ps later: the
# paths from the banks and the leaf credits gain that much, the paths among
# the registers lose nothing, and the paths out of them lose it from their
# 65 ps or more.
#
# The request crossbar's turn_row and output_tile registers take the same
# skew. Their paths from the leaf stations' request registers through the
# crossbar's arbitration are the top's longest: in top_route_10 they missed
# by 8.0 ps in sign-off and in flat timing, where top_route_9b, placed
# otherwise from the same floorplan, had met them by 9.1 ps. The paths that
# these registers launch to other registers had 57.8 ps or more at SS there,
# those into the banks' req_* pins 189 ps or more in flat timing, and hold
# into them 50.2 ps at FF. A skew buffer takes at most
# skew_buffer_load registers.
#
# The response root's waiting and wait_bank registers are loaded in the
# same decision as its pointer, from the same paths, and take its skew.
set ::skewed_registers {u_response_root.credit* u_response_root.spacing* u_response_root.pointer*
  u_response_root.wait* u_request_crossbar.gen_bank*.turn_row* u_request_crossbar.gen_bank*.output_tile*}
set ::skew_buffer_load 12

proc ::skew_registers {block patterns corner} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      error "skew_registers: [$inst getName] has no clock net"
    }
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
  }
  # A net with more registers than one buffer takes is split by position
  # into groups of nearly equal size.
  set chunks {}
  dict for {net_name pins} $groups {
    set parts [expr {([llength $pins] + $::skew_buffer_load - 1) / $::skew_buffer_load}]
    set pins [lsort -command {apply {{a b} {
      expr {[lindex [iterm_xy $a] 0] - [lindex [iterm_xy $b] 0]}}}} $pins]
    set size [expr {([llength $pins] + $parts - 1) / $parts}]
    for {set first 0} {$first < [llength $pins]} {incr first $size} {
      lappend chunks $net_name [lrange $pins $first [expr {$first + $size - 1}]]
    }
  }
  if {![dict size $groups]} {
    error "skew_registers: no register matches $patterns"
  }
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  set count 0
  set before {}
  foreach {net_name pins} $chunks {
    set net [$block findNet $net_name]
    foreach pin $pins {
      lappend before $pin [clock_arrival_at $pin $corner]
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_skew_$count"]
    set skew_net [odb::dbNet_create $block "clknet_skew_$count"]
    $skew_net setSigType CLOCK
    set x 0
    set y 0
    foreach pin $pins {
      $pin disconnect
      $pin connect $skew_net
      lassign [iterm_xy $pin] px py
      incr x $px
      incr y $py
    }
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $skew_net
      }
    }
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  estimate_parasitics -placement
  set shift 0.0
  foreach {pin arrival} $before {
    set shift [expr {$shift + [clock_arrival_at $pin $corner] - $arrival}]
  }
  puts [format "after_tree: %d registers on %d skew buffers, %.1f ps later on average, top's registers %.1f ps" \
    [expr {[llength $before] / 2}] $count [expr {$shift / ([llength $before] / 2)}] [mean_clock_arrival core_clk $corner]]
}

# REGISTERS ON TRUNK NETS
# The tree builder can leave a register on a net that also drives the
# tree's buffers. In top_route_8 u_axi_read_port.outstanding[31] hung at the
# far end of a level-3 net (clknet_3_1_0_core_clk_regs), about 70 um from
# the net's driver, and saw 88.7 ps of clock slew at TT against sign-off's
# 60 ps. Each such register is moved to the leaf net, one that clocks
# registers only, whose driver is nearest to it.
proc ::rehang_trunk_registers {root} {
  set leaves {}
  set trunks {}
  foreach net [ungated_leaves $root] {
    # The tree builder's dummy loads (clkload*) are buffers whose output
    # drives nothing, and do not count.
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          incr buffers
        }
      }
    }
    if {$buffers} {
      lappend trunks $net
    } else {
      lappend leaves $net
    }
  }
  foreach net $trunks {
    set registers {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend registers $iterm
      }
    }
    foreach iterm $registers {
      lassign [iterm_xy $iterm] x y
      set chosen ""
      foreach leaf $leaves {
        lassign [net_source_xy $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$chosen eq "" || $distance < $chosen_distance} {
          set chosen $leaf
          set chosen_distance $distance
        }
      }
      if {$chosen eq ""} {
        error "rehang_trunk_registers: no leaf net for [[$iterm getInst] getName]"
      }
      $iterm disconnect
      $iterm connect $chosen
      puts [format "trunk register %s: moved from %s to %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$net getName] [$chosen getName] \
        [expr {double($chosen_distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    }
  }
}

# The clock's arrival at a net's driver, or, on the port's net, at its first
# load.
proc ::net_source_arrival {net corner} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [clock_arrival_at $driver $corner]
  }
  foreach iterm [$net getITerms] {
    return [clock_arrival_at $iterm $corner]
  }
  error "net_source_arrival: [$net getName] has no pin"
}

# A leaf more than 25 ps late is fed again from the tree net within 150 um
# that clocks its registers nearest the mean. The registers at the south end
# of the spine, beside the root, were put in sink clusters on a branch from
# the north half over a long repaired wire, and were clocked 62 ps after the
# mean. With a 30 ps limit, 102 port registers ended 47.2 to 50.1 ps after
# the mean on routed parasitics (runs/top_route_4), because routing moved
# single leaves by up to 20 ps. The tree stage does this after ::after_tree,
# which does it itself, ahead of the skew at the response root, and then
# unsets the setting.
set ::late_leaves {core_clk 25 150}


# GLOBAL ROUTE
# The four hold tiles run from the request crossbar along the north strip,
# beside the branch stations' buses, and overflow the strip's mouths at the
# spine's north corners by a few tracks: 27 gcell edges on M2, M4 and M6
# after 30 congestion iterations (runs/top_route_12). Every global route of
# the top leaves that overflow to the detailed router, which cleared 30
# such edges at the same corners when the ECO routed these wires
# (runs/top_eco_trial_9 and top_eco_trial_10).
if {[info commands ::global_route_strict] eq ""} {
  rename ::global_route ::global_route_strict
  proc ::global_route {args} {
    ::global_route_strict -allow_congestion {*}$args
  }
}

# ANTENNAS
# The platform has no antenna diode and sign-off has no antenna rule for it,
# so repair_antennas changes nothing here. On a global route that ends with
# overflow it drops the routes, and the next estimate stops (EST-0005), so
# the top skips it. check_antennas still runs.
proc ::repair_antennas {args} {
  puts "repair_antennas skipped: the platform has no antenna diode"
}
