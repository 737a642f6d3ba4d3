source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# test_mode is held at 0 by case analysis in the functional constraints.
# buffer_ports skips an input so held, and the top's test_mode then reached
# its loads across the floorplan from the west edge unbuffered, with 502 ps
# of slew at SS (runs/top_route_4). The electrical repairs are run with the
# hold lifted: they time no path, so the mode's paths do not matter there.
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
