lane-route-3, lane-route-3b and lane-eco-3: the lane with the flow faults fixed
===============================================================================

Run lane-route-3 built the lane again from the floorplan with the three fixes that lane-route-3a
called for: the scan order walk stops at a buffer with more than one load, the banks' M5 straps
join the lane's at its 2.7 um pitch, and the repair stage writes its database before extraction.
It reached the route stage (``make final-lane views-lane NUM_CORES=4``, flow of commit
``ba86be7``). Its repair stage then crashed. Run lane-route-3b is the same database with the
repair stage turned off (``ECO_REPAIR = 0``). It reached GDS and had a whole sign-off run. Run
lane-eco-3 tried the repair stage again on a copy, with extraction in a session of its own.

.. image:: lane-route-3b.png

The picture is the GDS of lane-route-3b drawn by ``flow/scripts/layout_png.py``.

lane-route-3: the repair stage's crash
--------------------------------------

The repair stage extracted the routed lane, repaired it (5 cells resized, 1 slew buffer, 174 hold
buffers), removed the wires of the 175 changed nets and routed again. The detailed router's first
pass reported::

    Completing 100% with 1281944 violations.

and the connectivity check then crashed::

    Error: checkConnectivity break, net ctl_ld_vd[4]
    Segmentation fault      ... openroad ... eco_repair.tcl

Diagnosis: extraction changes the wires in memory (lane-route-3a had already lost the router's
patches by writing its database after extraction). The router then worked on those changed wires
everywhere. The same cause explains the 1,048,221 violations for two hold buffers recorded in
``flow/lane/eco.mk`` earlier.

lane-eco-3: extraction in a session of its own
-----------------------------------------------

``flow/scripts/eco_extract.tcl`` now extracts the routed lane in a session of its own, and
``eco_repair.tcl`` loads the database fresh and reads those parasitics. The first pass then
showed 266 violations at 30%, not a million. The router stopped ten minutes in with::

    [ERROR DRT-1231] Pin u_fma.s4_mantissa\[30\]$_DFF_P_/SE does not have access point

on a net that the repair had not touched. The stage now catches that error, removes that net's
wires and routes again (``ECO_ROUTE_TRIES``). The second try ran to the end. The router went
from 1,192 violations after its first pass to 272 after the sixth, and ended its 64 passes at
266 (130 shorts, 93 end-of-line keep-outs, 20 spacing, 17 end-of-line spacing, 5 cut spacing and
1 cut short, spread over the lane). On the repaired database, setup was met and the worst hold
slack was -0.13 ps, with a few slews still over (worst 364 ps). The route stage's own database
had no router violations. A lane with 266 violations would fail routing and DRC, so the repair
stage stays off (``ECO_REPAIR = 0``). The incremental route is still open.

lane-route-3b: sign-off figures
-------------------------------

``signoff run signoff/vpu_lane.toml -j 4 --out build/signoff/lane-route-3b`` ended SIGNOFF FAIL,
with 23 checks passed. ``ir`` failed only because the pending row ``vpu_lane:ir`` now has nothing
under it, and ``record`` because the recorded figures were still lane-route-2's. Slack, clocks
and electrical stayed open under their pending rows. Equivalence, LVS, routing, DRC, the grid
and the macros passed, so all three faults of lane-route-3a are gone.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-3a
     - lane-route-3b
   * - setup slack, SS
     - +42.4 ps
     - -8.0 ps (2 of 5,728 endpoints)
   * - hold slack, FF
     - +2.6 ps
     - -18.2 ps (106 endpoints); TT -7.2 ps (22)
   * - slew, SS
     - none over
     - 74 pins over, worst 760 ps (``u_operand.stage3[56]$_DFF_P_/D``)
   * - port skew, SS
     - 58.4 ps, 37 of 580 registers
     - 80.8 ps, 128 of 580 registers (limit 55.6)
   * - clock slew, TT
     - 195 ps on 13 pins
     - 160 ps on 13 pins (limit 60)
   * - static IR drop
     - not run
     - 0.59% (4.1 mV), within the lane's 1%
   * - equivalence, LVS, routing, DRC
     - failed (89 registers; 12,454 markers)
     - passed; 0 router violations
   * - cells, cell area, utilization
     - 29,280; 4,013.9 um2; 56.63%
     - 29,483; 4,034.8 um2; 56.86%
   * - power (workload)
     - not run
     - 49.3 mW, 36.0 mW of it the banks' stated power (an estimate)

The slews come from one kind of net. An ``INVx1`` at (73, 4) drives a flop 39 um away, and the
routed wire has 37.2 fF (``report_net u_operand.stage2[56]``), far more than the global route's
estimate. At global route, hold repair worked on 507 endpoints with 10 ps of margin, and the
detailed routes then took up to 28 ps of it back.

The port skew and clock slew come from the clock gates. The path to ``u_operand.xo_data[9]``
shows the cause::

     1   28.57  192.15   55.21 1250.95 ^ u_operand.u_xo_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     4   17.62   34.33  101.96 1352.91 ^ clkbuf_0_u_operand.u_xo_gate.gated_clk/Y (BUFx12f_ASAP7_75t_L)

The ``ICGx2`` gate drives its gated tree's root net with 192 ps of slew, and the buffer behind it
takes 102 ps. The gated registers (``xo_data``, ``ro_data``, the operand stages) arrive at 356
to 365 ps against a median of 267 ps for the rest, on wires extracted in a session of its own
at SS without derates.

Fixes for lane-route-4: the tree stage swaps the 28 ``ICGx2`` gates for ``ICGx8DC``, which drives
23 fF with 37 ps of slew where ``ICGx2`` gives 136 ps (``LANE_CLOCK_GATE``). Hold is repaired at
global route with 30 ps of margin (``LANE_GRT_HOLD_MARGIN``).
