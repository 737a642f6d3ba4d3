source constraints/brc_bank_func.sdc

# The flow leaves scan_en free, so that the shift paths from QN to SI are
# timed and get their hold repair in the functional corners.
unset_case_analysis [get_ports scan_en]

# scan_en's setup is timed in the shift mode at 5 ns. The flow spends no
# repair on it at the functional period, where the scan enable tree (about
# 1.5 ns from the pin at SS) would take it.
set_false_path -setup -from [get_ports scan_en]
