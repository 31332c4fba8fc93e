# repair on the routed lane
# Setup is repaired with 20 ps to spare, since the final report and sign-off
# extract the same wires but time each corner in a session of its own. Hold
# keeps 8 ps, since flat timing reads hold inside the lane 4 to 6 ps worse
# than the lane alone. Slew and capacitance keep 30% of their limits: the
# nets that repair splits have no parasitics until they are routed, and at
# 10% the worst slew after routing was still 364 ps (lane-eco-3).
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 8
export ECO_SLEW_MARGIN = 30
# ECO_REPAIR 0 leaves the routed lane as it is and only reports it.
export ECO_REPAIR = 1

# clock repair (eco_clock.tcl)
# Port registers may lie 55.6 ps (5% of the period) from the mean clock
# arrival. Those past 50 ps move to an earlier branch; the xo registers,
# 47 ps late, keep their clock, which the bank read path into them needs.
# Register clock pins over 60 ps of slew at SS are split off their leaf
# net; the limit is 60 ps at TT, where the same pins read 4 to 18% faster.
export ECO_PORT_SKEW = 50
export ECO_CLOCK_SLEW = 60
# a BUFx2 of the branch chains at SS on routed wires (run lane-clock-1)
export ECO_BRANCH_STEP = 20

# routing of the repaired nets
# The router reached its last 2 violations in pass 22 and held them for
# the next 10 passes (first attempt of lane-eco-4), so it stops after 24.
export ECO_ROUTE_PASSES = 24
# A round whose router stops on a pin without an access point (DRT-1231)
# runs again with that pin's neighbourhood rerouted (eco_attempts.sh). The
# clock round stopped so at the SE pin of u_operand.xo_data[62] in run
# lane-clock-5.

# second round (eco_finish.tcl)
# Repeaters break routed wires over the slew limit into steps of at most
# ECO_REPEATER_SPACING um. The slowest such wire in lane-eco-4 ran 201 um
# for 449 ps, most of it the wire's own RC, so a 100 um step leaves about a
# quarter of that.
export ECO_REPEATER_SPACING = 100
export ECO_REPEATER_CELL = BUFx4f_ASAP7_75t_L
# Wires within this many percent of the slew limit get repeaters as well,
# since the round's routing slowed an untouched net from under the limit to
# 324 ps against 320 (lane-clock-2); on that lane 2 nets read over 288 ps.
export ECO_FINISH_SLEW_MARGIN = 10
# Hold buffers with hold to spare are removed until this much cell area in
# um2 is taken back, which brings the lane back under 57% (lane-eco-4 read
# 57.09%, 8 um2 over).
export ECO_RECOVER_AREA = 20
