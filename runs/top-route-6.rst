top-route-6: the signed-off lane's views, a new grid, balanced chains and repair on the routed top
===================================================================================================

Run top-route-6 built ``vpu_top`` from the floorplan with the flow of commit ``1018515`` and the
second repair round of ``09c9276``, on the views and GDS of run lane-eco-5 (``make route-top`` and
then ``make final-top``, ``TOP_WORK=build/top6``, ``LANE_VIEWS`` and ``LANE_GDS`` from
``build/views-eco5a``, which holds the same files as ``build/lane/views``). Synthesis was that of
top-route-5, whose key had not changed. Against top-route-5 it changes:

- the lane's views, written without driving cells and with the derates and the input transition
  in the setup and hold arcs, from the signed-off lane-eco-5;
- the grid: the lanes' own M8 straps, wide M5 straps over the banks, band M5 straps at 5.4 um;
- the scan chains: 278 band flops ahead of each lane chain, 20 chains of 950 to 952 flops;
- the H-tree trunk at three minimum widths, and a ``clk`` pin of its width;
- the repair stage on the routed top, in two rounds.

Global route, detailed route and the final stage ran with 6, 6 and 8 threads, the first repair
round with 8 and the second with 8 (started by hand with the recipe's command line after the
first round, when the second round was added to the top's stage). Sign-off ran with ``-j 10
--record`` on ``build/top`` (this run, moved there).

.. image:: top-route-6.png

The picture is the GDS of top-route-6 drawn by ``flow/scripts/layout_png.py`` with M3 to M7
shown only.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-5
     - top-route-6
   * - tree: tap spread, band branch means
     - 0.8 ps
     - 0.8 ps; 381.7 to 406.5 ps against a target of 390.5 ps
   * - global route
     - 0 overflow after 7 rounds
     - 0 overflow after 4 rounds, 5.4 minutes
   * - repair at global route
     - 43 hold buffers
     - 12 buffers, 10 resized, 39 hold buffers
   * - detailed route
     - 3 violations after 20 passes, 39 minutes
     - 0 after 7 passes (18,441, 3,457, 2,720, 153, 4, 4, 0), 26.6 minutes
   * - first repair round
     -
     - 242 slew pins found, 133 buffers and 82 hold buffers, 641 nets; 4 violations after 20 passes
   * - second repair round
     -
     - 5 cells resized, 1 hold buffer, 8 nets; 0 violations after 7 passes

The lane's views changed the tree's target: the lane's latency in the view fell from 244.8 to
225.6 ps at SS without the clock's driving cell, and the band's registers were padded to
390.5 ps.

The first round found the routed top 37 pins over the slew limit (worst ``_36828_/Y``, 415.8 ps)
and repaired them, but its route held 4 violations from the tenth pass to the twentieth, all on
the trunk's root net at 110.5, 103.1 um on M6::

    violation type: Metal Spacing
        srcs: net:_02155_ net:clock_root
    violation type: Rect Only
        srcs: net:clock_root

It also timed the nets that it had made without wires. A ``BUFx2`` repeater that it put on the
reset net (``wire8312``, 29.1 fF, 196.6 ps of slew) left the reset into lane 2 at -57.1 ps once
routed. The second round (``eco_finish.tcl``, now run at the top too) repairs setup on the routed
wires before its hold repair, and removes the wires of the first round's marker nets. It resized
5 cells, routed 8 nets to 0 violations and ended at setup +22.4 ps and hold +10.0 ps on the
flow's extraction.

Sign-off
--------

The run took 19 minutes and ended::

    SIGNOFF FAIL vpu_top (not signed off): 24 passed; failed: ir, drc, electrical, levels;
    open: routing

The four failed checks pass their items and fail only on pending rows with nothing left under
them (``nothing fails under the pending row vpu_top:ir: remove the row``), and those rows are
now removed. Routing is open on two markers::

    rules/Metal_Spacing/M6: clock_tap_u_lane1 and net5274 at 187.790 131.680 um,
    clock_tap_u_lane3 and net5659 at 187.766 81.664 um

The trunk rule gave the three-width trunk twice the minimum spacing, 0.064 um, and the spacing
table wants 0.072 um for any M6 or M7 wire over 0.033 um. The check holds nets with a rule to the
LEF's spacing. The rule now takes the larger of the two (commit ``618dac2``), which needs the
tree stage again.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-5
     - top-route-6
   * - setup at SS, hold at FF
     - +19.3 ps, +6.8 ps
     - +36.4 ps (reset into lane 2), +7.7 ps
   * - clock slew, port skew
     - 42.8 ps, 21.5 ps
     - 35.9 ps, 19.9 ps
   * - slew, capacitance
     - 39 pins over, worst 379 ps
     - none over, worst 250 ps
   * - routing
     - 3 Rect Only markers at the ``clk`` pin
     - 2 M6 spacing markers at the taps of lanes 1 and 3
   * - DRC (110 of 550 windows)
     - 23 (M6.W.3, M7.W.3)
     - 0
   * - LVS
     - passes
     - passes
   * - IR drop, VDD and VSS
     - 2.54%, 2.72%
     - 1.66% (11.6 mV at ``u_lane3``), 1.59% (11.1 mV at ``u_lane1``)
   * - levels
     - lane-eco-4 OPEN
     - lane-eco-5 PASS
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - cells (buffers and ties aside), cell area, utilisation
     - 28,408; 5,793.2 um2; 85.3%
     - 28,408; 5,809.7 um2; 85.4%
   * - power (TT, workload)
     - 249.2 mW
     - 248.9 mW

IR drop and power rest on the banks' typical-only views and are estimates.

Own scripts
-----------

``make -k targets-top flat-timing TARGETS_WORK=build/targets-top6 TARGETS_THREADS=3``:

.. list-table::
   :header-rows: 1

   * - target
     - top-route-5
     - top-route-6
   * - tap spread, SS and FF
     - 2.2 ps, 1.9 ps
     - 8.0 ps, 7.9 ps (lanes 0 and 2 at 157.3 ps, 1 and 3 at 149.4 ps at SS)
   * - insertion and skew across both levels, SS
     - 434.3 ps, 110.7 ps
     - 453.7 ps, 116.0 ps (fails)
   * - insertion and skew across both levels, FF
     - 283.5 ps, 87.6 ps
     - 302.1 ps, 97.1 ps
   * - hold-buffer share
     - 2.48%
     - 2.61%
   * - SLVT share, top and die
     - 8.1%, 12.7%
     - 8.2%, 12.8%
   * - scan shift
     - 20 chains, longest 2,063 flops
     - 20 chains of 950 to 952 flops, 0 wrong bits
   * - flat timing, func at SS
     - setup -30.2 ps, hold +21.4 ps
     - setup +42.7 ps, hold +19.3 ps
   * - flat timing, func at FF, shift at SS and FF
     - pass
     - pass (func FF hold +7.7 ps)

The skew at SS fails on the lane's own spread: its sinks lie 188.3 to 296.3 ps after its clock pin
(108 ps), with its banks clocked early by design and its port registers on delayed branches. The
band's sinks lie from 349.2 to 424.6 ps, inside the lanes' 337.7 to 453.7 ps. The tap spread grew
from 2 to 8 ps between the west and the east lanes, still within 15 ps.

Not run on this database: the rest of ``make targets-selftest``, and a sign-off run after the
stale rows were removed.
