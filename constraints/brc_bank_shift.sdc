# CLOCKS
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Scan shift: all chains shift and the tester drives the resets directly.
set_case_analysis 1 [get_ports test_mode]

# scan_en is held at the scan flops' SE pins only, so that they take SI. The
# clock gates' SE pins stay free, because OpenSTA passes no rising edge
# through an ICG whose SE is held at 1 and the registers behind it would go
# untimed. A held pin is not timed itself, so flat timing measures scan_en
# to these pins separately.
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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# CORE PORTS
set core_inputs [get_ports {req_* fetch_ready fill_* mc_grant core_rst_n ring_core_rst_n test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {ack_* fetch_valid fetch_tile* fetch_slot* mc_req_* mc_beat_*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING PORTS
# Scan bit 4 carries the ring_clk chain.
set ring_inputs [get_ports {ring_rst_n ring_si ring_capture ring_shift ring_update scan_in[4]}]
set ring_outputs [get_ports {ring_so scan_out[4]}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN ENABLE
# scan_en reaches gates and scan flops of both clocks and is timed against
# each clock's input delay, within the shift period. It is left out of the
# crossing bounds below, since it carries no data from one clock to the
# other.
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# CROSSINGS
# Both clocks come from the tester without a fixed phase, and no chain
# crosses between them. Functional crossings keep the bound of the
# functional mode, with their hold check dropped. They start at the
# registers and data inputs of each clock.
set ring_starts [concat $ring_inputs [all_registers -clock ring_clk -clock_pins]]
set core_starts [concat $core_inputs [all_registers -clock core_clk -clock_pins]]
set_max_delay 943 -ignore_clock_latency -from $ring_starts -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from $core_starts -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
