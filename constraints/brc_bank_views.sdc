# CLOCKS
# The bank's timing views are written from its clocks alone. A driving cell
# on a clock port would be counted into every arc of the view, and the top
# applies its own drivers, loads, derates, uncertainty and modes to the
# bank's pins.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# The views are written in the functional mode, with test_mode held at 0.
# Liberty has one arc per pin pair whatever the mode, and with test_mode free
# the test-mode reset bypass gave core_rst_n a 476.6 ps setup arc, which the
# top timed as functional against the 229.2 ps that the pin takes to
# core_rst_q with test_mode at 0 (run top_route_6). scan_en stays free, so
# the views still carry the scan arcs that the top's shift mode times. What
# test_mode selects inside the bank is timed by the bank's own shift mode,
# and across the boundary by flat timing.
set_case_analysis 0 [get_ports test_mode]
