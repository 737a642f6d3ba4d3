source flow/scripts/open.tcl
read_db $::env(BUILD_DIR)/$::env(REPORT_STAGE).odb
read_sdc constraints/$::env(DESIGN_NAME)_func.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)/$::env(REPORT_STAGE)

# TIMING IN THE FUNCTIONAL MODE
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner $::env(CORNERS) {
  puts "$corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  puts "$corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 40 -format end -scenes WC > $reports.endpoints.rpt
report_checks -path_delay max -group_path_count 10 -scenes WC -fields {fanout cap slew} -digits 1 \
  > $reports.paths.rpt
report_checks -path_delay min -group_path_count 10 -scenes BC -digits 1 > $reports.hold.rpt

# CELLS
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr counts $flavour
  incr total
}
dict for {flavour count} $counts {
  puts [format "cells %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "cells total $total"
report_design_area

# PICTURE
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports.png
