# CLOCKS
# The combiner's timing views are written from its clocks alone. The chip
# applies its own drivers, loads, derates, uncertainty and modes to these
# pins, and a driving cell on a clock port would be counted into every arc
# of the view.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# The views are written in the functional mode, with test_mode held at 0, as
# the bank's are: Liberty has one arc per pin pair whatever the mode, and a
# free test_mode adds the test-mode reset bypass to core_rst_n's setup arc.
# scan_en stays free, so the views carry the scan arcs.
set_case_analysis 0 [get_ports test_mode]
