clean-5: release 1.2, make signoff from an empty build folder
=============================================================

Run clean-5 is ``make signoff SIGNOFF_FLAGS=--record`` at 7 threads in a fresh clone of commit
``ea52b18`` whose ``build`` folder began empty, with ``make report-power`` beside the sign-off runs
once the views were written, and then ``signoff run`` with ``--release`` at both levels on the
commit that holds the records. It builds the change of run record flat-hold-1: the flow repairs
the hold of the top's inputs on clk against a minimum delay of -5 ps, since flat timing takes the
input budgets from a reference register 3.5 ps earlier at FF than the top's own.

.. image:: clean-5-top.png

The picture is the top's GDS after the last repair round, drawn by ``flow/scripts/layout_png.py``
with M3 to M7 shown only. The lane's GDS has the same layout as clean-4's (below), so its picture
is ``clean-4-lane.png``.

How it ran
----------

- The lane's stages ran from the empty folder to its views in 63 minutes. Its netlist, DEF, LEF
  and Liberty views have the same SHA-1 sums as clean-4's, its SPEF differs only in its date line,
  and KLayout's layout comparison finds its GDS the same as clean-4's. Every lane figure of clean-4
  therefore holds for clean-5 as well.
- The top's stages ran to the end of the second repair round in 61 minutes. That round left no net within 5%
  of the slew limit, so the last slew round (``eco_last.tcl``) took its early exit for the first
  time. It copied the second round's database but not its extraction, and the setup round after
  it stopped on the missing ``5_5_eco_last.spef``: ``make views`` ended with exit 2.
- Commit ``2512b93`` mends the early exit. The checkout was fast-forwarded to it (the commits
  between change a target script, the Makefile's quoting of ``eco.mk`` values, records and
  documents) and the same ``make`` was started again. Only the top's last stage key had changed,
  so make ran the last round, the setup round, the final stage and the views, and kept every other
  stage. A clean build of ``2512b93`` would run the same stages on the same inputs; since the lane
  repeated bit for bit at this thread count, it is expected to give the same databases, but that
  was not run.
- The last round found no slow net again and passed the second round's database on; the setup
  round found its 20 ps margin kept (``eco: setup keeps its margin; 5_route.odb stands``).
- The sign-off runs with ``--record``, the target scripts and flat timing then ran without a stop,
  and ``make report-power`` beside them.

Stages
------

.. list-table::
   :header-rows: 1

   * - level and stage
     - figures
   * - lane, every stage
     - as clean-4 (26,514 cells after synthesis; banks 38.4 ps ahead at SS; ``eco: after: setup
       44.1 ps, hold 8.0 ps, cell area 3980.0 um2``)
   * - top, synthesis to the tree
     - 30,748 cells after synthesis; ``FLW-0931 clock: 66 band branches padded with 173
       buffers``; ``FLW-0943 clock: band registers -10.5 ps from the lanes' at SS and -10.4 ps at
       FF``; 1,759 hold buffers at the tree (clean-4: 1,576)
   * - top, routing
     - 90 hold buffers at global routing (clean-4: 77); 0 violations
   * - top, first repair round
     - ``eco: 23 nets over a limit are repaired``; 663 hold buffers (clean-4: 762); ``687 new or
       resized cells``; no router stop
   * - top, second round
     - 13 hold buffers; ``eco: after: setup 29.5 ps, hold 9.9 ps, cell area 5939.0 um2``
   * - top, last and setup rounds
     - nothing to repair

The top's hold buffers rose from 2,430 to 2,525 in all, the cost of the inputs' extra 5 ps, and
its cell area from 5,878.8 to 5,885.2 um2.

Sign-off
--------

With ``--record`` (``-j 4``), in the clone at ``2512b93``:

::

    SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The records are commit ``35df46b``; ``make abstract-lane`` left ``views/vpu_lane`` unchanged.
With ``--release`` at ``35df46b``:

::

    SIGNOFF PASS vpu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's release run took 15 minutes and the top's 31, with ``-j 4``, beside the target
scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-4
     - clean-5
   * - top setup at SS, hold at FF (sign-off)
     - +33.4 ps, +10.0 ps
     - +29.5 ps, +9.9 ps
   * - top worst slew, clock slew, port skew
     - 284.6 ps, 43.8 ps, 38.3 ps
     - 297.0 ps, 44.6 ps, 32.6 ps
   * - top ``power_mw``
     - 184.47 mW
     - 184.49 mW
   * - top static drop, VDD and VSS
     - 1.24%, 1.19%
     - 1.24%, 1.19%
   * - top cells placed, cell area, utilization
     - 36,237, 5,878.8 um2, 85.51%
     - 36,325, 5,885.2 um2, 85.53%
   * - lane, every figure
     - see run record clean-4
     - the same

Power
-----

``make report-power`` on the routed databases (TT, the workload's activity from the netlists'
simulation, extracted parasitics; estimates, since the macro has a typical-only view):

::

    power u_lane0: 20.97 mW (internal 14.45, switching 5.94, leakage 0.576; registers 3.07, logic 7.66, clock tree 2.47, macros 7.77; idle nets at most 0.19)
    power top: 20.23 mW (internal 13.47, switching 6.11, leakage 0.662; registers 5.69, logic 4.21, clock tree 8.35, macros 1.99; idle nets at most 3.22)
    power die: 103.98 mW (internal 71.20, switching 29.81, leakage 2.967; registers 17.95, logic 34.75, clock tree 18.22, macros 33.08; idle nets at most 3.98)

.. list-table:: Power by level, TT, workload activity (estimates)
   :header-rows: 1

   * - level, run
     - macros
     - clock tree
     - registers
     - logic
     - leakage
     - total
   * - ``u_lane0``, clean-3 (release 1.1)
     - 19.91 mW
     - 2.66 mW
     - 3.03 mW
     - 7.87 mW
     - 0.57 mW
     - 33.47 mW
   * - ``u_lane0``, clean-5
     - 7.77 mW
     - 2.47 mW
     - 3.07 mW
     - 7.66 mW
     - 0.58 mW
     - 20.97 mW
   * - ``vpu_top`` own cells and macros, clean-3
     - 19.89 mW
     - 6.82 mW
     - 5.66 mW
     - 4.06 mW
     - 0.59 mW
     - 36.43 mW
   * - ``vpu_top`` own cells and macros, clean-5
     - 1.99 mW
     - 8.35 mW
     - 5.69 mW
     - 4.21 mW
     - 0.66 mW
     - 20.23 mW
   * - die, clean-3
     - 99.53 mW
     - 17.46 mW
     - 17.75 mW
     - 35.46 mW
     - 2.88 mW
     - 170.20 mW
   * - die, clean-5
     - 33.08 mW
     - 18.22 mW
     - 17.95 mW
     - 34.75 mW
     - 2.97 mW
     - 103.98 mW

Against clean-4 the die rose by 0.03 mW, in the top's logic (4.17 to 4.21 mW), where the new hold
buffers sit. The recovery in release 1.2 is the macro clock gating alone: the die fell from
170.20 to 103.98 mW and the macros from 99.53 to 33.08 mW. No other recovery was taken; what
remains, largest first, is the die's logic (34.75 mW), macros (33.08 mW), clock tree (18.22 mW),
registers (17.95 mW) and leakage (2.97 mW).

Targets
-------

::

    tap_spread 1.4 ps at slow (limit 15), parasitics extracted
    tap_spread 0.8 ps at fast (limit 15), parasitics extracted
    tap slew at the lane clock pins 32.5 to 33.2 ps, lane latencies timed with 34.0 ps
    tap slew at the lane clock pins 21.9 to 22.6 ps, lane latencies timed with 24.0 ps
    clock_lane_latency 218.3 ps at slow (limit 250)
    clock_insertion 383.5 ps at slow (limit 600)
    clock_skew 86.5 ps at slow (limit 100)
    clock_leaf_offset +0.8 ps at slow, band registers 345.4 ps against lane registers 344.6 ps (limit 10)
    clock_skew 57.3 ps at fast (limit 100)
    clock_leaf_offset +1.4 ps at fast, band registers 217.6 ps against lane registers 216.2 ps (limit 10)
    die_hold_share 2.31% (limit 10), 6829 hold buffers, 497.8 of 21587.2 um2, 4 lanes of 2.00%
    die_slvt_share 15.3% (limit 32), 22771 of 148985 cells, 4 lanes of 28165
    lane_budgets func fast: budget setup 229.4 ps (u_lane3 rst_n), budget hold 14.6 ps (u_lane3 xo_*), flat setup 659.9 ps (u_lane3 rst_n), flat hold 26.6 ps (u_lane0 xo_*)
    tap offset at FF, neighbour: earlier fails from -26.6 ps (u_lane0), later fails from +41.0 ps (u_lane0); 11.6 ps left at -15 ps, 26.0 ps at +15 ps
    flat_timing func slow: setup WNS 29.5 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps, across the lane boundary setup 182.0 ps hold 57.6 ps
    flat_timing func fast: setup WNS 232.9 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps, across the lane boundary setup 352.2 ps hold 26.6 ps
    flat_timing shift fast: setup WNS 4677.3 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps, across the lane boundary setup 9629.3 ps hold 26.6 ps

Every target script and flat timing passed (``signoff exit 0`` at the end of the make): the taps,
the clock report at both corners, the hold and SLVT shares, lane utilization (55.63%), scan shift
through every chain of both levels, the lane port budgets in both modes at both corners, and
neighbour hold over the 15 ps tap sweep. Flat hold at FF reads +8.2 ps in func and in shift,
against +6.6 ps and +7.8 ps in clean-4. The worst flat endpoint is now inside the lanes
(``u_fma.s3_special[3]`` at +8.21 ps in each of the four, as in clean-4). The store queue's return
registers, clean-4's worst, no longer appear among the 20 worst endpoints of clk at FF.

The skew across both levels fell from 93.2 to 86.5 ps at SS, with the band's latest sink at
383.5 ps against 390.4 ps, and the band stands +0.8 ps (SS) and +1.4 ps (FF) from the lanes'
register mean.

Not checked
-----------

- A clean build of ``2512b93`` or of any later commit was not run; the release's databases come
  from ``ea52b18`` up to the top's last stage and from ``2512b93`` after it.
- The design review of the gating ran while run clean-4 was in synthesis and placement, not
  before every run (design review, Register-file clock gating review).
- The padding of new cells in the repair rounds has no evidence behind it for the router stops.
