# CLOCKS
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift: all chains shift and the tester drives the resets directly.
set_case_analysis 1 [get_ports test_mode]

# scan_en is held at the scan flops' SE pins only, so that they take SI. The
# clock gates' SE pins stay free, because OpenSTA passes no rising edge
# through an ICG whose SE is held at 1 and the registers behind it would go
# untimed. A held pin is not timed itself, so flat timing measures scan_en
# to these pins separately. With the banks as timing views this matches the
# top's own flops, and the views carry the banks' scan_en arcs.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
  -filter "lib_pin_name == SE"]
# The synthesized netlist has no scan flop yet, since the flow swaps them in,
# and then nothing is held. Scan flops of another cell stop the read.
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
} elseif {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]} {
  error "shift mode: scan flops other than SDFH, whose SE pins would not be held"
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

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

# SCAN CHAINS
# Bits 5b to 5b+3 are the core_clk chains of bank b and bits 23 to 20 the
# top's. Bit 5b+4 is bank b's ring_clk chain and bit 24 the top's.
set core_scan_in {}
set core_scan_out {}
foreach bit {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22 23} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set ring_scan_in {}
set ring_scan_out {}
foreach bit {4 9 14 19 24} {
  lappend ring_scan_in "scan_in\[$bit\]"
  lappend ring_scan_out "scan_out\[$bit\]"
}

# CORE PORTS
set core_inputs [get_ports [concat leaf_req_valid* leaf_req_tile* leaf_req_slice* leaf_credit* axi_arready axi_rvalid \
  axi_rid* axi_rdata* axi_rresp* axi_rlast core_rst_n test_mode $core_scan_in]]
set core_outputs [get_ports [concat leaf_ack_* leaf_rsp_* axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* \
  axi_arburst* axi_rready $core_scan_out]]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING PORTS
set ring_inputs [get_ports [concat ring_rst_n ring_si ring_capture ring_shift ring_update $ring_scan_in]]
set ring_outputs [get_ports [concat ring_so $ring_scan_out]]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN ENABLE
# scan_en reaches gates and scan flops of both clocks and is timed against
# each clock's input delay, within the shift period. It is left out of the
# crossing bounds below, since it carries no data from one clock to the
# other.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# CROSSINGS
# Both clocks come from the tester without a fixed phase, and no chain
# crosses between them. Functional crossings keep the bound of the
# functional mode, with their hold check dropped. They start at the
# registers and data inputs of each clock. A bank's timing view is clocked
# by both, so only its pin of the same clock starts a crossing.
set ring_starts $ring_inputs
foreach pin [all_registers -clock ring_clk -clock_pins] {
  if {[get_property $pin lib_pin_name] ne "core_clk"} {
    lappend ring_starts $pin
  }
}
set core_starts $core_inputs
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property $pin lib_pin_name] ne "ring_clk"} {
    lappend core_starts $pin
  }
}
set_max_delay 943 -ignore_clock_latency -from $ring_starts -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from $core_starts -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
