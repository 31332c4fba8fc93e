lane-eco-6: late clock gates moved nearer the root (trial, sign-off FAIL on slew)
==================================================================================

Run lane-eco-6 built ``vpu_lane`` with the flow of commit ``75698ca``, whose clock repair round
(``flow/scripts/eco_clock.tcl``) moves each clock gate whose registers' mean clock arrival lies
more than 20 ps (``ECO_GATE_SKEW``) after the mean of all registers one buffer nearer the root. It
started from a copy of the clean-checkout lane of run clean-1, whose stages up to detailed route
are the same, and ran ``make views-lane`` with 7 threads: the repair stage, the final stage and the
three timing views. Sign-off ran with ``-j 4 --record``; since the lane went back to lane-eco-5's
flow, its figures were not kept in ``runs/signoff.csv``. The rule was taken out of the flow again
in ``3323477``.

.. image:: lane-eco-6.png

The picture is the GDS of lane-eco-6 drawn by ``flow/scripts/layout_png.py``.

Why
---

In lane-eco-5 the lane's sinks lie 188.3 to 296.3 ps after its clock pin at SS, so skew across
both levels can't come under 100 ps. A study of lane-eco-5's database at SS placed the late tail
behind five clock gates. The tree stage balanced them on wires estimated from placement, and the
routed output wires of the xo, stage4, hold[3] and ro gates detour over the banks, which block M2
to M4 (the xo gate's output wire runs 142 um for 57 um of distance, with 140 ps of slew at its
gated root). The addend gate sits behind three delay buffers. A scratch session that moved the
gates in memory estimated a spread of 79.4 ps at SS.

Clock repair round
------------------

::

    eco: gate u_operand.g_hold\[3\].u_gate.u_icg, 36.5 ps late, moves onto clknet_leaf_0_clk in place of its buffer
    eco: gate u_operand.u_addend_gate.u_icg, 21.1 ps late, moves onto a copy of delaybuf_3_clk
    eco: gate u_operand.u_xo_gate.u_icg, 43.0 ps late, moves onto a copy of clkbuf_1_0__f_clk
    eco: gates u_result.u_ro_gate.u_icg left: the new wires of a copy of delaybuf_16_clk would cross a bank
    eco: after: mean clock arrival 242.7 ps, port registers within 30.5 ps of it, clock pin slew up to 51.2 ps at SS

.. list-table::
   :header-rows: 1

   * - figure
     - lane-eco-5 (clean-1 alike)
     - lane-eco-6
   * - sinks after the clock pin, SS
     - 188.3 to 296.3 ps (108.0)
     - 191.6 to 283.0 ps (91.4); 84.9 ps after the clock round
   * - sinks after the clock pin, FF
     - 113.1 to 198.6 ps (85.5)
     - 114.3 to 189.3 ps (75.0)
   * - port registers from the mean, after the clock round
     - 47.9 ps
     - 30.5 ps
   * - first repair round
     - 33 hold endpoints, 32 hold buffers, 288 nets, 2 violations after 24 passes
     - 91 hold endpoints, 92 hold buffers, 412 nets, 46 violations after 24 passes
   * - second repair round
     - 4 repeaters, 180 nets, 0 violations
     - 3 repeaters, 216 nets, 0 violations after 11 passes
   * - setup and hold after repair (flow's extraction)
     - +42.4 ps, +8.2 ps
     - +41.1 ps, +7.4 ps
   * - cell area as the repair round counts it, utilization
     - 4,090.7 um2, 56.88%
     - 4,095.5 um2, 56.93%

Hold repair found 91 endpoints in place of 33. The moved gates clock their registers earlier,
which takes hold from the paths that those registers launch; the endpoints were not listed one by
one. The first
round's 46 markers (13 shorts, 21 end-of-line keep-outs) lie in one spot at x 38 to 41 um and y 5.2
to 5.7 um, in the strip between the banks and the pin edge.

Sign-off
--------

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 16 pins over; worst place3062/A 0.346 ns (at most 0.32), _37496_/A2 0.344 ns (at most 0.32)
            fail slew/func/TT: 13 pins over; worst place3062/A 0.3345 ns (at most 0.32), _37540_/B2 0.3331 ns (at most 0.32)
    SIGNOFF FAIL vpu_lane (not signed off): 26 passed; failed: electrical

Setup read +41.1 ps at SS and hold +7.4 ps at FF, port skew 34.1 ps (51.6 in lane-eco-5) and
clock slew 47.6 ps, and every other check passed. All 16 pins lie on two nets, ``net3058``
(the stage1 operand select, 30 loads, 113 um of wire from its driver to the farthest load) and
``net4991`` (194 um, one of lane-eco-5's detours), and both were over the limit before the second
round. That round measures each wire from its driver through pieces that meet end to end, misses
pieces that branch from the middle of another, and read 3.2 um and 0 um for them, so it placed no
repeater. Running the round once more on its own output (a scratch trial) placed none either and
left the same 16 pins. The top was not rebuilt on this lane. The rule left the flow until a
repair that also closes slew after the second round's route goes with it, and skew across both
levels at SS stays open.

Scratch trials on lane-eco-6's database
---------------------------------------

Two trials ran the second round again on copies of lane-eco-6, with scratch scripts outside the
flow, and judged them with ``signoff run --only electrical,slack,routing,drc`` (no record).

- lane-eco-7 ran the round as it is on its own output. It placed no repeater, and the same 16
  pins stayed over (worst 346 ps).
- lane-eco-8 ran the round on lane-eco-6's first-round output with a copy of ``eco_finish.tcl``
  whose wire graph splits each piece at every end point that lies on it, and whose repeaters take
  only the loads whose branch leaves the path past the repeater (``insert_buffer -load_pins``).
  It measured ``net3058`` at 112.7 um and ``net4991`` at 194.0 um and placed five repeaters
  (``net3058`` kept 14 of its 30 loads on the driver). The route ended with 0 violations after 9
  passes, and electrical, slack, routing and DRC passed: no slew pin over (worst 315.6 ps at SS,
  on a net that the round did not touch), setup +40.2 ps at SS, hold +7.4 ps at FF. Hold is under
  the round's own 8 ps margin, and the other checks and flat timing were not run.

The fix is not in the flow yet: with it, the round measures other wires differently too (net2707
at 199.1 um, was 196.8), so the lane of run clean-1 would no longer be what the flow builds.
