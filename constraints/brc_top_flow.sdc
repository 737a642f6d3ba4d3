source constraints/brc_top_func.sdc

# The flow leaves scan_en free, so that the shift paths from QN to SI are
# timed and get their hold repair in the functional corners.
unset_case_analysis [get_ports scan_en]

# Scan enable settles over several shift cycles, and its setup is judged in
# the shift mode at 5 ns. The flow spends no repair on its setup at the
# functional period, which the bank scan enable trees (about 800 ps from
# their pins) leave no room for.
set_false_path -setup -from [get_ports scan_en]
