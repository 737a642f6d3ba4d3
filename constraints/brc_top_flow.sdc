source constraints/brc_top_func.sdc

# The flow leaves scan_en free, so that the shift paths from QN to SI are
# timed and get their hold repair in the functional corners.
unset_case_analysis [get_ports scan_en]

# Scan enable settles over several shift cycles, and its setup is judged in
# the shift mode at 5 ns. The flow spends no repair on its setup at the
# functional period, which the bank scan enable trees (about 800 ps from
# their pins) leave no room for.
set_false_path -setup -from [get_ports scan_en]

# BANK OUTPUT MARGIN
# The flow adds 3% to the bank arcs, about 12 ps on a clock-to-output arc of
# 417 ps, because the bank's timing views time its outputs about 10 ps early
# against flat timing. The output buffers drive the top's long wires, which
# the views' single load index does not model. On mc_req_valid of u_bank2 in
# top_route_8a the gap was 9.7 ps, 2.6 ps of it inside the bank. Sign-off's
# constraints carry no such margin.
set_timing_derate -late -cell_delay 1.03 [get_cells -quiet u_bank*]
