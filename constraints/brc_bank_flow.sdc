source constraints/brc_bank_func.sdc

# The flow leaves scan_en free, so that the shift paths from QN to SI are
# timed and get their hold repair in the functional corners.
unset_case_analysis [get_ports scan_en]

# Scan enable settles over several shift cycles, so the flow times it from
# the clock edge and spends no repair on its setup at the functional period.
set_input_delay {*}$core -max 0 [get_ports scan_en]
