# Settings of the bank's stages from the clock tree on.

# CLOCK TREE
# The tree is built of LVT buffers, the largest at the root.
set ::env(CTS_BUFFERS) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The SRAMs' clock pins are hung on the register tree after it is built,
# 40 ps ahead of the registers' mean at the slow corner, which eases the
# hold of their inputs and the setup of their reads. Only the tree's own
# nets feed them: hung on the root or on the delay chain ahead of it, a
# buffer loads the trunk and moves every register (by 49 ps in one trial).
set ::off_tree {
  {fakeregfile_128x64 rclk core_clk 40 clknet_*}
  {fakeregfile_128x64 wclk core_clk 40 clknet_*}
}
