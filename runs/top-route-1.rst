top-route-1: top global routing, stopped at legalisation
========================================================

The first routing of ``vpu_top`` on the tree stage of top-cts-1, with the lanes as the abstract,
timing views and GDS of the routed lane (``make route-top NUM_CORES=8``). The tree stage was run
again from the placement with the committed scripts and gave the same figures as top-cts-1
(349 band pads, branch means 410.9 to 430.6 ps, 2,263 hold buffers). The run stopped in global
routing, when legalisation after hold repair failed. No detailed routing, fill, GDS or sign-off
run followed.

Balance on routed wires
-----------------------

The global routing stage carried a rebalance of the band tree on routed wires, which crashed in
an earlier run when buffers were removed with global routing loaded::

    [INFO FLW-0930] clock: taps 135.0 138.1 135.0 138.2 ps (spread 3.1 ps), ...
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     4# odb::dbNet::mergeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

It was taken out of this pass. The tree stage leaves the band 11 ps late against the lanes at
SS and 20 ps early at FF on estimated wires. The gap of about 30 ps between the corners comes from
the LVT band buffers, which speed up more from SS to FF than the lanes, and a rebalance at SS
alone cannot bring both corners within the 10 ps budget. A measurement on a global route without
its overflow rounds put the band mean 23 ps late at SS (taps 135 ps, lane registers 398 ps,
band 421 ps), so the FF figure moves toward zero, the corner where hold binds.

Clock nets in the overflow rounds
---------------------------------

Global routing needed 22 extra rounds to remove its overflow and then ended with none. Repair
on the routed wires then found::

    [INFO RSZ-0094] Found 978 endpoints with setup violations.      (worst -251 ps)
    [INFO RSZ-0046] Found 3226 endpoints with hold violations.
            0 |  ... | -207.362 | -171507.734 | u_lanes.g_lane[1].ro_held[50]$_DFF_P_/D

Hold repair managed about 16 endpoints a minute, and the run was stopped. The same database,
routed in a separate session without the overflow rounds, had 2 hold misses, and with them,
1,999 at SS alone (worst -180 ps on ``u_lane3/ro_data[11]`` into ``ro_held[11]``). The clock
paths of that endpoint show the cause::

    estimated (placement)
         2   15.5   10.3   11.9  106.8 ^ clkbuf_0_clock_band/Y
         8   18.5   13.5   24.2  131.0 ^ clkbuf_1_1_0_clock_band/Y
    after the overflow rounds (slow)
         2   61.1   59.8   22.6  123.5 ^ clkbuf_0_clock_band/Y
         8   22.9   38.7  137.6  261.1 ^ clkbuf_1_1_0_clock_band/Y
         9   41.1   39.5   28.0  585.8 ^ clkbuf_3_5__f_u_lanes.g_lane[3].ro_clk/Y
                   185.4   61.4  647.2 ^ u_lanes.g_lane[3].ro_held[11]$_DFF_P_/CLK

The rounds move clock nets off their shortest routes like any other net. A net of two sinks grew
from 16 to 61 fF, the next buffer's stage took 138 ps instead of 24, and a register clock pin saw
185 ps of slew. Band registers were clocked as late as 673 ps (``u_lanes.g_lane[3].ld_beat_q``),
against branch means of 410 to 431 ps in the tree stage, so the lane to band and the band's own
register paths failed hold.

Fix and second attempt
----------------------

The band tree's nets were limited to M6 and M7, where the H-tree runs and usage is 16 to 26%
(``flow/scripts/top_route.tcl``). Global routing again ended with no overflow, in 16 minutes,
and repair found::

    [INFO RSZ-0094] Found 971 endpoints with setup violations.      (worst -295 ps, left at -0.9 ps)
    [INFO RSZ-0046] Found 1967 endpoints with hold violations.
            0 |  ... | -100.559 | -34315.477 | u_permute.g_input[3].hold_q[109]$_DFF_P_/D
        final |  ... |  -51.893 |  -1569.835 | u_lanes.g_lane[3].ro_held[0]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 3359 seconds: repair_timing ...
    Total Placement Failures:        764
    [ERROR DPL-0036] Detailed placement failed.

Hold repair added about 4,970 buffers (41,094 cells against 36,112 before it) in 56 minutes, and
legalisation could not place 764 cells, 499 of them hold buffers and the rest the store queue's
return and output registers and the port buffers at the band's east end, the same place where
the tree stage's legalisation failed before the scan chains were reordered (top-cts-1). A
separate session with the M6 and M7 layers still showed band branches from 403 to 608 ps after
the overflow rounds, so the layers halved the hold misses but did not keep the clock nets on
their routes.

.. list-table:: Global routing and repair
   :header-rows: 1

   * - figure
     - clock on M4 to M7
     - clock on M6 and M7
   * - overflow after the extra rounds
     - 0 (22 rounds)
     - 0 (21 rounds)
   * - setup endpoints before repair, worst
     - 978, -251 ps
     - 971, -295 ps
   * - hold endpoints before repair, worst
     - 3,226, -207 ps
     - 1,967, -101 ps
   * - hold after repair
     - stopped
     - -51.9 ps, TNS -1,570 ps
   * - outcome
     - stopped in hold repair
     - DPL-0036, 764 cells

What remains is to keep the band's clock nets out of the overflow rounds, or to route them once
more against the finished routing, and then to balance the band on the routed clock wires before
any hold repair. A session that reconnected one sink of every clock net to route them again
stopped at ODB-0370 on the H-tree's dont_touch cells, so that second way is untried. Not checked
here: detailed routing, extraction, the clock figures on routed
wires, GDS and sign-off. There is no layout picture, since no GDS was written.
