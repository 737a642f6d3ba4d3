# Settings of the top's stages from the clock tree on.

# CLOCK TREE
set ::env(CTS_BUFFERS) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Each bank's clock pins are hung on the top's register tree after it is
# built, ahead of the top's registers by the bank's own mean insertion at the
# slow corner, so that the bank's registers are clocked with the top's. The
# lead is 20 ps short of the insertion, which keeps the feed off the clock
# port's own net: that net reaches the banks unbuffered, with over 500 ps of
# slew at the far end.
# Each bank's clock pins lie 50 to 150 um from the root, so their buffer
# stands at the feed's driver: the long wire hung on the root itself slowed
# the whole tree by about 25 ps.
set ::hang_launch 1
source $::env(BANK_VIEWS)/brc_bank_latency_WC.tcl
set ::off_tree [list \
  [list brc_bank core_clk core_clk [expr {$bank_latency(core_clk) - 20}] *] \
  [list brc_bank ring_clk ring_clk [expr {$bank_latency(ring_clk) - 20}] *]]

# The registers at the south end of the spine, beside the root, were put in
# sink clusters hung on a branch from the north half, on a long repaired
# wire, and were clocked 62 ps after the registers' mean. A leaf more than
# 25 ps late is fed again from the tree net within 150 um that clocks its
# registers nearest the mean. With 30 ps, 102 port registers ended 47.2 to
# 50.1 ps after the mean on routed parasitics (runs/top_route_4), since
# routing moved single leaves up to 20 ps against the mean.
set ::late_leaves {core_clk 25 150}
