# CLOCK TREE
# The tree is built of LVT buffers, the largest at the root.
set ::env(CTS_BUFFERS) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The SRAM clock pins are hung on the register tree after it is built, 60 ps
# ahead of the registers' mean at the slow corner, which eases the hold of
# their inputs and the setup of their reads. An earlier SRAM clock moves
# slack from the inputs' setup to the reads and adds to the inputs' hold.
# With a 40 ps lead, the tag reads into the fetch table's entry clock gates
# ended 1.4 ps short at the final stage and 8.9 ps short in flat timing,
# while the SRAM inputs kept 92.7 ps of setup and 13.0 ps of hold
# (runs/bank_route_6, on its final layout). Only the tree's nets feed the
# SRAMs. Hung on the root or on the delay chain ahead of it, a buffer loads
# the trunk and moves all registers (by 49 ps in one trial).
set ::off_tree {
  {fakeregfile_128x64 rclk core_clk 60 clknet_*}
  {fakeregfile_128x64 wclk core_clk 60 clknet_*}
}
