# repair on the routed lane
# Setup is repaired with 20 ps to spare, since the final report and sign-off
# extract the same wires but time each corner in a session of its own. Slew
# and capacitance keep 10% of their limits for the nets routed again. Hold
# is repaired only where it misses: the detailed router reroutes every net
# over the kept wires when it is given a few new ones (1,048,221 violations
# 80% into its first pass for 2 hold buffers), so a margin that asks for
# buffers on a lane that meets hold costs the whole route.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 0
export ECO_SLEW_MARGIN = 10
# ECO_REPAIR 0 leaves the routed lane as it is and only reports it. With
# extraction in a session of its own and DRT-1231 handled, the repair of run
# lane-eco-3 met setup and left hold at -0.13 ps, but the router's
# incremental pass ended its 64 passes at 266 violations (130 shorts) on a
# lane that had routed clean, so the repair is off until that is solved.
export ECO_REPAIR = 0
export ECO_ROUTE_TRIES = 12
