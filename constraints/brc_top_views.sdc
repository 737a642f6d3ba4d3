# CLOCKS
# The combiner's timing views are written from its clocks alone. The chip
# applies its own drivers, loads, derates, uncertainty and modes to these
# pins, and a driving cell on a clock port would be counted into every arc
# of the view. No case analysis is set, so the views also carry the scan and
# test arcs.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
