lane-route-4: upsized clock gates
=================================

Run lane-route-4 took the tree stage of the committed flow (commit ``31156ba`` with the hold
margin at global route back at 10 ps, ``make final-lane views-lane LANE_WORK=build/lane4
NUM_CORES=4``) from lane-route-3b's placement. Its one change is in the tree stage: the 28
``ICGx2`` clock gates are swapped for ``ICGx8DC`` (``LANE_CLOCK_GATE``) before the banks join the
tree and before repair. The repair stage on the routed lane is off, as in lane-route-3b. The
whole sign-off run (``signoff run signoff/vpu_lane.toml -j 4 -D work=build/lane4 --out
build/signoff/lane-route-4``) ended SIGNOFF FAIL on routing and record.

.. image:: lane-route-4.png

A first attempt also raised the hold margin at global route from 10 to 30 ps. It put 3,510
endpoints under the margin, and hold repair grew the lane's area by 7.9%, which the 56%
utilization can't take, so it was stopped and the margin set back to 10 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-3b
     - lane-route-4
   * - port skew, SS
     - 80.8 ps, 128 of 580 registers
     - 69.4 ps, 20 of 580 registers (limit 55.6)
   * - clock slew, TT
     - 160 ps on 13 pins
     - 118 ps on 6 pins (limit 60)
   * - setup slack, SS
     - -8.0 ps (2 endpoints)
     - -27.8 ps (2 endpoints)
   * - hold slack, FF
     - -18.2 ps (106 endpoints)
     - +5.9 ps
   * - slew, SS
     - 74 pins over, worst 760 ps
     - 49 pins over, worst 688 ps
   * - router violations
     - 0
     - 1 (a short on M4 against bank 0 at 35.4, 27.7 um)
   * - cells, cell area, utilization
     - 29,483; 4,034.8 um2; 56.86%
     - 29,422; 4,041.2 um2; 56.93%
   * - static IR drop
     - 0.59%
     - 0.59%

The larger gates bring the gated registers earlier. That is what cut the port skew, but the bank
read path into ``u_operand.xo_data`` had leaned on their late clock. At global route, before
repair, it was the worst path::

    Startpoint: g_bank[3].u_bank.read_addr_q[2]$_DFF_P_
    Endpoint: u_operand.xo_data[64]$_DFF_P_
      ... u_operand.u_xo_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
                               -261.99   slack (VIOLATED)

Repair brought it to -71.7 ps on global-route wires, and the routed lane ended at -27.8 ps. The
remaining port skew now comes from ``rd_en_q[0]``, which arrives at 311 ps against a mean of
242 ps, and the 118 ps of clock slew from a register group behind one gate
(``u_operand.stage4[53]``). Lane-route-4 is not the lane in the top: it has one router short, and
it ran after the top had been built on lane-route-3b's views.
