# CLOCKS
# The bank's timing views are written from its clocks alone. A driving cell
# on a clock port would be counted into each arc of the view, and the top
# applies its drivers, loads, derates, uncertainty and modes to the bank's
# pins.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# test_mode is held at 0, because Liberty has one arc per pin pair whatever
# the mode. With test_mode free, the reset bypass gave core_rst_n a 476.6 ps
# setup arc, which the top timed as functional against the 229.2 ps that
# the pin takes to core_rst_q with test_mode at 0 (top_route_6). What
# test_mode selects inside the bank is timed by the bank's shift mode, and
# across the boundary by flat timing. scan_en stays free, so the views keep
# the scan arcs that the top's shift mode times.
set_case_analysis 0 [get_ports test_mode]
