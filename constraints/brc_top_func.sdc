# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode: no scan shift and no reset bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {leaf_ack_* leaf_rsp_*}]
set_load 8 [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_load 4 [get_ports {ring_so scan_out*}]

# SLEW AT THE BANKS' PINS
# The banks' timing views give their input pins no slew limit, so the
# top's repairs and checks judged those pins against none: on the release
# 1.2 layout sixteen bank inputs saw up to 475 ps at SS (make
# boundary-slew), over the 320 ps max_transition of the bank cells behind
# them. The design's limit is the library's own, and binds where a pin has
# none.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# LEAF PORTS
set leaf_inputs [get_ports {leaf_req_valid* leaf_req_tile* leaf_req_slice* leaf_credit*}]
set leaf_outputs [get_ports {leaf_ack_* leaf_rsp_*}]
set_input_delay {*}$core -max 380 $leaf_inputs
set_input_delay {*}$core -min 0 $leaf_inputs
set_output_delay {*}$core -max 380 $leaf_outputs
set_output_delay {*}$core -min 0 $leaf_outputs

# AXI READ PORT
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay {*}$core -max 470 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 470 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# RESETS AND TEST
set_input_delay {*}$core -max 472 [get_ports {core_rst_n test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {core_rst_n test_mode scan_en}]

# SCAN CHAINS
# Bits 5b to 5b+3 are the core_clk chains of bank b and bits 23 to 20 the
# top's. Bit 5b+4 is bank b's ring_clk chain and bit 24 the top's.
set core_scan_bits {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22 23}
set ring_scan_bits {4 9 14 19 24}
set core_scan_in {}
set core_scan_out {}
foreach bit $core_scan_bits {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set ring_scan_in {}
set ring_scan_out {}
foreach bit $ring_scan_bits {
  lappend ring_scan_in "scan_in\[$bit\]"
  lappend ring_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 472 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 472 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 5000 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 5000 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# Setup into SI and out of the scan ports is timed in the shift mode only,
# because scan data is not captured here. scan_en is held at 0, and each
# scan flop's SE pin is driven from scan_en through buffers alone (the scan
# flush check traces them on the final netlist), so the flops take D. Hold
# stays, since the same paths shift at the fast corner.
# The synthesized netlist has no scan flops yet.
set scan_data_pins {}
foreach register [all_registers -cells] {
  if {[string match SDFH* [get_property $register ref_name]]} {
    lappend scan_data_pins {*}[get_pins -of_objects $register -filter "lib_pin_name == SI"]
  }
}
# In the top's timing the banks are hard blocks, so their scan_in pins stand
# for the SI pins behind them. The bank chains begin at those pins (the scan
# flush check traces them), and their scan enable is this level's scan_en,
# held at 0. Read flat, the banks are hierarchy and the SI pins above cover
# them.
foreach bank [get_cells -quiet u_bank*] {
  if {![get_property $bank is_hierarchical]} {
    lappend scan_data_pins {*}[get_pins -quiet -of_objects $bank -filter "direction == input && name =~ scan_in*"]
  }
}
if {[llength $scan_data_pins]} {
  set_false_path -setup -to $scan_data_pins
}
set_false_path -setup -to [get_ports scan_out*]

# RING
set_input_delay {*}$ring -max 4500 [get_ports {ring_rst_n ring_si ring_capture ring_shift ring_update}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_si ring_capture ring_shift ring_update}]
set_output_delay {*}$ring -max 4500 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# CROSSINGS
# The clocks are asynchronous. The ring reset enters core_clk through a
# synchronizer, settings reach core_clk behind a synchronized handshake and
# the error counts reach ring_clk in Gray code, so each crossing is bounded
# to one core_clk period with its hold check dropped.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
