source constraints/brc_bank_func.sdc

# The flow leaves scan_en free, so that the shift paths from QN to SI are
# timed and get their hold repair in the functional corners.
unset_case_analysis [get_ports scan_en]

# Both sign-off modes hold scan_en constant, so its setup is timed in
# neither. The flow spends no repair on it, which the scan enable tree
# (about 800 ps from the pin) would otherwise take at the functional period.
set_false_path -setup -from [get_ports scan_en]
