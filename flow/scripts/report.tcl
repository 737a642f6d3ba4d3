source flow/scripts/open.tcl
read_db $::env(BUILD_DIR)/$::env(REPORT_STAGE).odb
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/$::env(DESIGN_NAME)_func.sdc
source $::env(SET_RC_TCL)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set spef $::env(BUILD_DIR)/$::env(REPORT_STAGE).spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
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
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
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

# CONGESTION BY REGION
# Global routing leaves its usage and capacity per gcell in the database.
# At the top they are summed over the spine, the north strip and the two
# channels, bounded by the bank outlines, since congestion is expected in
# the spine.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "brc_bank"} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks]} {
  set die [$block getDieArea]
  set west [tcl::mathfunc::min {*}[lmap box $banks {$box xMax}]]
  set east [tcl::mathfunc::max {*}[lmap box $banks {$box xMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
  set south_top [tcl::mathfunc::min {*}[lmap box $banks {$box yMax}]]
  set north_bottom [tcl::mathfunc::max {*}[lmap box $banks {$box yMin}]]
  set regions [dict create \
    strip [list [$die xMin] $top [$die xMax] [$die yMax]] \
    spine [list $west [$die yMin] $east $top] \
    "west channel" [list [$die xMin] $south_top $west $north_bottom] \
    "east channel" [list $east $south_top [$die xMax] $north_bottom]]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set tech [ord::get_db_tech]
  dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
      set layer [$tech findLayer $layer_name]
      set capacity 0
      set usage 0
      set full 0
      set cells 0
      for {set i 0} {$i < [llength $grid_x]} {incr i} {
        set x [lindex $grid_x $i]
        if {$x < $x0 || $x >= $x1} {
          continue
        }
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
          set y [lindex $grid_y $j]
          if {$y < $y0 || $y >= $y1} {
            continue
          }
          set cell_capacity [$grid getCapacity $layer $i $j]
          set cell_usage [$grid getUsage $layer $i $j]
          set capacity [expr {$capacity + $cell_capacity}]
          set usage [expr {$usage + $cell_usage}]
          incr cells
          if {$cell_capacity > 0 && $cell_usage >= $cell_capacity} {
            incr full
          }
        }
      }
      if {$capacity > 0} {
        puts [format "congestion %-12s %s usage %5.1f%%, %d of %d gcells full" $region $layer_name \
          [expr {100.0 * $usage / $capacity}] $full $cells]
      }
    }
  }
}

# PICTURE
# Cells are drawn only at about 4 pixels per micron or more.
set width [expr {max(600, round(4.0 * [[$block getDieArea] dx] / [$block getDbUnitsPerMicron]))}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports.png
