source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# The electrical repairs run with test_mode's case analysis lifted.
# buffer_ports skips an input held by case analysis, and the top's test_mode
# then reached its loads across the floorplan from the west edge unbuffered,
# with 502 ps of slew at SS (runs/top_route_4). These repairs time no path,
# so the functional mode does not matter to them.
proc repair_unheld {args} {
  set held [get_ports -quiet test_mode]
  if {[llength $held]} {
    unset_case_analysis $held
  }
  {*}$args
  if {[llength $held]} {
    set_case_analysis 0 $held
  }
}
