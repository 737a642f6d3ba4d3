source flow/scripts/open.tcl
read_db $::env(BUILD_DIR)/5_3_fix.odb
set ::clock_tree_built 1

# THRESHOLD-VOLTAGE SWAPS
# flow/scripts/vt_eco.tcl chose them on this routing's extracted parasitics.
# A swap keeps the cell's footprint and pins, so the routing stands.
set swapped 0
set swaps [open $::env(BUILD_DIR)/5_4_vt.tcl]
foreach line [split [read $swaps] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name master_name
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "final: swap $line names no instance or master"
  }
  $inst swapMaster $master
  incr swapped
}
close $swaps
puts "final: $swapped threshold-voltage swaps applied"
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# OUTPUTS
# Extraction drops the router's patches from the session, so the database
# and the DEF are written before it.
write_db $::env(BUILD_DIR)/6_final.odb
# Taps and fill have no Liberty, so they are named from the database.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(BUILD_DIR)/6_final.def

# EXTRACTION
# The kit has one set of extraction rules, read for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner $::env(CORNERS) {
  puts "$corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  puts "$corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 20 -format end -scenes WC
report_checks -path_delay max -group_path_count 3 -scenes WC -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end -scenes BC
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/scripts/clock_report.tcl
