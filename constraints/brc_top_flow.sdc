source constraints/brc_top_func.sdc

# The flow leaves scan_en free, so that the shift paths from QN to SI are
# timed and get their hold repair in the functional corners.
unset_case_analysis [get_ports scan_en]

# scan_en's setup is timed in the shift mode at 5 ns. The flow spends no
# repair on it at the functional period, which the bank scan enable trees
# (about 1.5 ns from their pins at SS) leave no room for.
set_false_path -setup -from [get_ports scan_en]

# MARGINS FOR FLAT TIMING
# Flat timing counts the top's port budgets from the mean clock arrival of
# all registers, four in five of them in the banks, where the top's own
# constraints count them from the top's registers. The tree puts the top's
# registers bank_tree_lead (22 ps) after the banks' (flow/brc_top/backend.tcl).
# On the eighth pass's layout (runs/top_route_8) the top's mean lay 18.9 ps
# after the mean of all registers at SS and 20.7 ps at FF, and hold from the
# leaf inputs failed flat timing by 15.9 ps at FF, from the AXI inputs by
# 10.3 ps. In top_route_9a, with that margin on the leaf and AXI inputs,
# the scan input of a top chain failed the same way (scan_in[21], -18.2 ps
# at FF). The flow repairs the hold of every core_clk data input as if it
# changed 25 ps earlier.
set_input_delay {*}$core -min -25 $leaf_inputs
set_input_delay {*}$core -min -25 $axi_inputs
set_input_delay {*}$core -min -25 [get_ports $core_scan_in]
set_input_delay {*}$core -min -25 [get_ports core_rst_n]

# A path out of a bank is timed through the bank's timing view here and in
# the top's sign-off, and through the bank's own cells and wires in flat
# timing. On runs/top_route_8 the path from u_bank2's mc_req_valid into
# u_response_root.credit[1] read +11.7 ps in the flow, +3.8 ps in sign-off
# and -6.1 ps in flat timing: the view's arc gave 408.8 ps in the flow and
# 416.8 ps in sign-off for the bank's BUFx3 driving 22 fF of top wire, and
# flat timing's distributed wire slowed the next gate by 7 ps more. The
# registers that such paths reach get 20 ps more setup uncertainty in the
# flow. A pin's uncertainty replaces the clock's for both checks, so their
# hold uncertainty is set again to the clock's 8 ps.
set bank_outputs {}
foreach pin [get_pins -quiet u_bank*/*] {
  if {[get_property $pin direction] eq "output"} {
    lappend bank_outputs $pin
  }
}
set bank_captures {}
foreach path [find_timing_paths -through $bank_outputs -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock_path [$path target_clk_path]
  if {$clock_path eq "NULL"} continue
  set clock_pin [$clock_path pin]
  if {[string match */CLK [get_full_name $clock_pin]]} {
    lappend bank_captures $clock_pin
  }
}
set_clock_uncertainty -setup 48 $bank_captures
set_clock_uncertainty -hold 8 $bank_captures
