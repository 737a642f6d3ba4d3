# CLOCKS
# The combiner's timing views are written from its clocks alone. The chip
# applies its drivers, loads, derates, uncertainty and modes to these pins,
# and a driving cell on a clock port would be counted into each arc of the
# view.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# test_mode is held at 0 as for the bank's views, because Liberty has one
# arc per pin pair and a free test_mode adds the reset bypass to
# core_rst_n's setup arc. scan_en stays free, so the views carry the scan
# arcs.
set_case_analysis 0 [get_ports test_mode]
