# ECO SETTINGS OF THE TOP
# The ECO's new cells are spread to this density by the global placer
# (flow/scripts/eco_route.tcl), since at their nets' least length they
# crowd the crossbar.
set ::eco_spread_density 0.70
# The edits add about 130 mm of wire to the north strip, whose tracks the
# frozen wires already take up to 70%, and none of three revisions routed
# among those wires (runs/top_eco_trial_1, _6 and _8). Every signal net of
# the top is therefore routed again with the new ones, on the frozen
# placement and with the clock tree's wires kept (runs/top_eco_trial_9).
set ::eco_reroute_signal_nets 1
# That global route has every signal net to place, as the base flow's has,
# so it keeps the base flow's derating of a quarter and its congestion
# iterations, and leaves what overflow is left to the detailed router.
set ::eco_layer_adjustment 0.25
set ::eco_grt_args {-allow_congestion}
# The kept clock wires are counted against capacity in 5 um tiles.
set ::eco_frozen_wire_tile 5.0
# The leaf ports lie along the north edge and their leaf stations at the
# spine's north end, so a new cell on a leaf port's net is placed by the
# frozen cells on that net, beside the station, and not pulled towards the
# pin.
set ::eco_port_pull 0
