# repair on the routed top (eco_extract.tcl, then eco_repair.tcl)
# Repair at global routing kept 20% of the slew limit, and the routed wires
# still took 39 pins over it, most of them single inverters that drive a
# lane's input 76 um away (run top-route-5). The routed top is therefore
# extracted and repaired once more, like the lane, with the lane's margins:
# setup in ps, slew and capacitance in percent of their limits, hold in ps.
export ECO_REPAIR = 1
export ECO_SOURCE = 5_2_route
export ECO_OUTPUT = 5_4_eco_repair
export ECO_SETUP_MARGIN = 20
export ECO_SLEW_MARGIN = 30
export ECO_HOLD_MARGIN = 10
# Hold repair times the lanes' launches into the band early, in ps, by the
# 15 ps tap limit and the most that the lane's timing view reads them later
# than the flat die (20.1 ps at SS and 11.5 ps at FF in run clean-2).
export ECO_LAUNCH_ADVANCE_SLOW = 36
export ECO_LAUNCH_ADVANCE_FAST = 27
export ECO_ROUTE_PASSES = 20
# The router stopped at store-queue SE pins without an access point
# (DRT-1231) in earlier builds (u_stq.g_entry[0].mask_q[2] in the build of
# commit 8166c08, u_stq.g_row[0].line_q[37] in run top-clock-2 and
# u_stq.g_entry[11].line_q[13] in trial top-band-2). In the last, the pin's
# own scan enable net ended its old M2 wire 17 nm inside the pin's 1 um M2
# bar, on a boundary of the router's third-pass work areas, so the area on
# that side held the pin without any of its access points. A round that
# stops so runs again with the wires of that pin's neighbourhood removed
# (eco_attempts.sh), which routed past the stop in a rerun of that round.

# second round (eco_finish.tcl), as in the lane
# The first round's route held 5 violations from its tenth pass to its
# twentieth (run top-route-6), so the second round removes the wires of those
# markers' nets and routes them again. It puts repeaters on any wire still
# over the slew limit, and takes back no hold buffers, since the top's share
# is far under its limit.
export ECO_REPEATER_SPACING = 100
export ECO_REPEATER_CELL = BUFx4f_ASAP7_75t_L
# wires within 10% of the slew limit get repeaters too, as in the lane
export ECO_FINISH_SLEW_MARGIN = 10
export ECO_RECOVER_AREA = 0
