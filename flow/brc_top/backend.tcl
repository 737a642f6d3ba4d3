# Settings of the top's stages from the clock tree on.

# CLOCK TREE
set ::env(CTS_BUFFERS) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Each bank's clock pins are hung on the top's register tree after it is
# built, ahead of the top's registers by the bank's own mean insertion at the
# slow corner, so that the bank's registers are clocked with the top's.
# Each bank's clock pins lie 50 to 150 um from the root, so their buffer
# stands at the feed's driver: the long wire hung on the root itself slowed
# the whole tree by about 25 ps.
set ::hang_launch 1
source $::env(BANK_VIEWS)/brc_bank_latency_WC.tcl

# The tree stage's estimate and the routed layout disagree by different
# amounts on the top's own tree and on the banks' feeds. In top_route_6 the
# top's registers were estimated at a mean of 366.6 ps after the tree was
# built and came out at 331.5 ps on the final layout (35.1 ps earlier), while
# the banks' registers, estimated at 394.7 ps (pin arrival plus the bank's
# own 234.4 ps), came out at 382.1 ps in flat timing (12.6 ps earlier). The
# banks, fed from the clock port's net, could go no earlier, and their
# registers were clocked 40 to 60 ps after the top's, which cost the paths
# from the banks into the top, and the AXI inputs timed in flat timing from
# the mean of all registers. So the banks are fed as early as the tree
# allows, and the top's register tree is then delayed at its root until its
# estimated mean lies this far (ps) after the banks' estimated mean.
set ::bank_tree_lead 22.0
set ::off_tree [list \
  [list brc_bank core_clk core_clk [expr {$::bank_latency(core_clk) + $::bank_tree_lead}] *] \
  [list brc_bank ring_clk ring_clk [expr {$::bank_latency(ring_clk) - 20}] *]]

# Delay buffers go on the net that the tree builder names core_clk_regs,
# below every bank feed, one at a time, until the top's mean reaches the
# banks' mean plus the lead, less half a buffer.
proc ::after_tree {block} {
  set corner [lindex $::env(CORNERS) 0]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "brc_bank"} continue
    lappend arrivals [clock_arrival_at [$inst findITerm core_clk] $corner]
  }
  if {[llength $arrivals] != 4} {
    error "after_tree: [llength $arrivals] bank clock pins found, not 4"
  }
  set banks [expr {[tcl::mathop::+ {*}$arrivals] / 4.0 + $::bank_latency(core_clk)}]
  set goal [expr {$banks + $::bank_tree_lead}]
  set root [$block findNet core_clk_regs]
  if {$root eq "NULL"} {
    error "after_tree: no net core_clk_regs below the clock port"
  }
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
  set mean [mean_clock_arrival core_clk $corner]
  puts [format "after_tree: banks' registers %.1f ps, top's registers %.1f ps, goal %.1f ps" $banks $mean $goal]
  set step 0.0
  for {set count 0} {$count < 6} {incr count} {
    if {$mean >= $goal - $step / 2} break
    set loads {}
    foreach iterm [$root getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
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
    estimate_parasitics -placement
    set before $mean
    set mean [mean_clock_arrival core_clk $corner]
    set step [expr {$mean - $before}]
    puts [format "after_tree: delay buffer %d, top's registers %.1f ps (+%.1f)" [expr {$count + 1}] $mean $step]
  }
}

# The registers at the south end of the spine, beside the root, were put in
# sink clusters hung on a branch from the north half, on a long repaired
# wire, and were clocked 62 ps after the registers' mean. A leaf more than
# 25 ps late is fed again from the tree net within 150 um that clocks its
# registers nearest the mean. With 30 ps, 102 port registers ended 47.2 to
# 50.1 ps after the mean on routed parasitics (runs/top_route_4), since
# routing moved single leaves up to 20 ps against the mean.
set ::late_leaves {core_clk 25 150}
