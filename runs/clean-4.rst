clean-4: release 1.2, make signoff from a clean checkout
========================================================

Run clean-4 is ``make views``, ``make abstract-lane`` and ``make signoff SIGNOFF_FLAGS=--record``
at 7 threads in a fresh clone of commit ``fe7171f`` whose ``build`` folder began empty. It is the
first build of the gated register-file clocks (specification, Register file and Clocking).

.. image:: clean-4-top.png

The picture is the top's GDS after the last repair round, drawn by ``flow/scripts/layout_png.py``
with M3 to M7 shown only. The lane's is ``clean-4-lane.png``.

How it ran
----------

The run did not go through untouched, and these are the departures from one plain ``make``:

- Before the top's first stage the checkout was fast-forwarded to ``db346a6``, which builds the
  band's tree of SLVT buffers and aims it 9.5 ps early (trial band-slvt-1). The commits between
  change only top stage files, comments of ``eco_steps.tcl`` and ``flow/top/eco.mk``, documents
  and ``signoff/pending``, so the lane's stages are those of a clean build of ``db346a6``. Its
  repair stage's key, which hashes the old comments, differs from a clean build's.
- The top's sign-off failed its slew check at three pins (337.6 ps at ``_35490_/Y`` at SS, and
  323.0 ps at two loads of ``net7986`` at FF, against 320 ps), which the second repair round had
  left with its own routing. The target scripts then running were stopped.
- A last repair round on the routed top (``flow/scripts/eco_last.tcl``, with the setup round
  ``eco_setup.tcl``) was written and run five times, and the final stage after it. Because
  make would have redone the lane's repair stage for the comment change above, both ran by the
  commands that their make recipes give (``make -n last-top final-top``), at 7 threads.
- The top's sign-off with ``--record``, the target scripts, flat timing and ``make report-power``
  then ran on the repaired top.

Last repair round
-----------------

.. list-table::
   :header-rows: 1

   * - attempt (commit)
     - change on the two nets
     - result
   * - 1 (``9f54593``)
     - none
     - stopped in detailed placement (DPL-0036): the fill cells were not removed
   * - 2 (``f6487f4``)
     - ``_35490_`` upsized; one ``BUFx16f`` for the 79 loads of ``net7986``
     - routed; ``_35490_`` mended, but ``net7986``'s loads at 336.3 ps and setup -2.4 ps at
       ``u_queue.u_fifo.entry[154]`` behind the new buffer. The final stage ran on it.
   * - 3 (``489e320``)
     - as 2, with a setup repair after the slew repair
     - the same result: the setup repair timed the new nets before they had wires and saw no
       miss. Its setup round (``cbe0b7a``) was stopped.
   * - 4 (``4542522``)
     - as 3, new nets built to half the limits
     - the same single buffer on ``net7986``; stopped before routing
   * - 5 (``b04474d``)
     - ``_35490_`` upsized; ``net7986`` split by place into 8 groups, a ``BUFx4f`` for each
     - routed with no slew, capacitance or setup miss in the flow (setup +33.4 ps, hold
       +10.0 ps); the setup round found its margin kept

``net7986`` is a 79-load enable in the operation queue's fifo, driven by a ``BUFx24`` chain
across the band. Its wire's own RC sets the slew at the far loads, so neither a larger driver
nor one buffer for all loads mends it. At 50% margin ``repair_design`` gave it the same single
buffer, which is why the round splits such nets itself.

Router stop
-----------

The top's first repair round stopped once (DRT-1231) in its third pass at
``u_queue.u_fifo.head[42]$_DFF_P_/SI``, a scan input this time. ``eco_attempts.sh`` took the pin
from the router's message and ran the round again with the wires of the 162 nets around it
removed (751 nets in all, against 589), and the second attempt routed to 0 violations. The cause
at this pin was not traced. The lane's rounds did not stop.

Stages
------

.. list-table::
   :header-rows: 1

   * - level and stage
     - figures
   * - lane, synthesis to placement
     - 26,514 cells after synthesis
   * - lane, tree
     - ``bank clock gates taken off the tree: 8``; ``branches balanced with 109 buffers: means
       184.1 to 201.4 ps``; ``mean flop arrival 189.9 ps, banks 151.0 ps`` with no delay buffer
   * - lane, routing
     - 0 violations
   * - lane, repair rounds
     - ``eco: 85 branches (1 of banks) balanced to 217.9 ps: 19 delay buffers taken out, 21
       added``; banks 38.4 ps ahead of the registers' mean at SS and 20.5 ps at FF; ``eco:
       after: setup 44.1 ps, hold 8.0 ps``
   * - top, synthesis to placement
     - 30,748 cells after synthesis
   * - top, tree
     - ``FLW-0931 clock: 66 band branches padded with 173 buffers``; ``FLW-0943 clock: band
       registers -10.5 ps from the lanes' at SS and -10.4 ps at FF``; ``FLW-0933 clock: bank
       clock pins at 305.1 to 307.4 ps after 0 pads, 37.9 ps ahead of the band registers'
       target``
   * - top, routing
     - 0 violations
   * - top, repair rounds
     - 780 new or resized cells; one router stop (above); ``eco: after: setup 33.4 ps, hold
       10.0 ps``; last round as above

The lane took 65 minutes from the empty folder to its views, and the top 78 minutes to its
views. From the start to the end of the top's first record run took 3 hours 44 minutes.

Sign-off
--------

Lane, with ``--record`` and then ``--release`` (``-j 4``) at ``3885690``, the checkout's commit
of the lane's abstract and record:

::

    SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vpu_lane: 30 passed; not applicable: frozen, antenna, levels, faults

Top, first on the database before the last repair round, then after it:

::

    FAIL  electrical   9 of 13 items passed, 202 s
            fail slew/func/SS: 1 pins over; worst _35490_/Y 0.3376 ns (at most 0.32)
            fail slew/func/FF: 6 pins over; worst _40400_/B 0.323 ns (at most 0.32), _40401_/A1 0.3229 ns (at most 0.32)
    SIGNOFF FAIL vpu_top (not signed off): 28 passed; failed: electrical

    FAIL  levels       0 of 1 items passed, 0 s
            fail vpu_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL vpu_top (not signed off): 28 passed; failed: levels

The second top run failed ``levels`` because the lane's ``--release`` run was emptying and
rewriting the lane's sign-off folder while it ran, and the same run counted the lanes at 0 mW in
its power and drop. Its slew, slack, DRC, LVS and routing checks passed (worst slew 284.6 ps at
SS, setup +33.4 ps, hold +10.0 ps). A third top run with ``--record``, after the lane's release run, ended::

    SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with ``power_mw`` 184.47 mW, drop 1.24% (VDD) and 1.19% (VSS), clock slew 43.8 ps and port skew
38.3 ps. Its record is commit ``2bed576``. The top's ``--release`` run (``-j 4``) on the same
build, in a checkout of ``2bed576``, in a later session, ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the same figures (``power_mw=184.47``, ``setup_slack_ns=0.033365``,
``hold_slack_ns=0.01001``).

.. list-table::
   :header-rows: 1

   * - figure
     - clean-3
     - clean-4
   * - lane setup at SS, hold at FF
     - +20.5 ps, +7.2 ps
     - +44.1 ps, +7.5 ps
   * - top setup at SS, hold at FF
     - +24.9 ps, +10.0 ps
     - +33.4 ps, +10.0 ps
   * - lane worst slew, port skew, clock slew
     - 289.4 ps, 21.3 ps, 56.5 ps
     - 287.8 ps, 14.8 ps, 50.5 ps
   * - top worst slew
     - 286.3 ps
     - 284.6 ps
   * - lane ``power_mw``
     - 49.45 mW
     - 36.90 mW
   * - lane IR drop
     - 0.59%
     - 0.40%
   * - lane and top cell area
     - 3,994.5 um2, 5,834.2 um2
     - 3,925.5 um2, 5,878.8 um2

Power
-----

``make report-power`` on the repaired databases (TT, the workload's activity from the netlists'
simulation, extracted parasitics; estimates, since the macro has a typical-only view):

::

    power u_lane0: 20.97 mW (internal 14.45, switching 5.94, leakage 0.576; registers 3.07, logic 7.66, clock tree 2.47, macros 7.77; idle nets at most 0.19)
    power top: 20.20 mW (internal 13.43, switching 6.10, leakage 0.662; registers 5.69, logic 4.17, clock tree 8.35, macros 1.99; idle nets at most 3.24)
    power die: 103.95 mW (internal 71.17, switching 29.81, leakage 2.967; registers 17.95, logic 34.71, clock tree 18.22, macros 33.08; idle nets at most 3.99)

.. list-table:: Power by level, TT, workload activity (estimates)
   :header-rows: 1

   * - level, run
     - macros
     - clock tree
     - registers
     - logic
     - leakage
     - total
   * - ``u_lane0``, clean-3
     - 19.91 mW
     - 2.66 mW
     - 3.03 mW
     - 7.87 mW
     - 0.57 mW
     - 33.47 mW
   * - ``u_lane0``, clean-4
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
   * - ``vpu_top`` own cells and macros, clean-4
     - 1.99 mW
     - 8.35 mW
     - 5.69 mW
     - 4.17 mW
     - 0.66 mW
     - 20.20 mW
   * - die, clean-3
     - 99.53 mW
     - 17.46 mW
     - 17.75 mW
     - 35.46 mW
     - 2.88 mW
     - 170.20 mW
   * - die, clean-4
     - 33.08 mW
     - 18.22 mW
     - 17.95 mW
     - 34.71 mW
     - 2.97 mW
     - 103.95 mW

The lane's macros fell from 19.91 to 7.77 mW and the store queue's from 19.89 to 1.99 mW, because
a gated macro clock toggles only in a cycle that uses its port. The top's clock tree rose by
1.53 mW, most of it the band's SLVT tree and its 173 pads against 114. Sign-off's own figure
(``power_mw``, 4 mW added for each macro) is 36.90 mW for the lane and 184.47 mW for the top.
What remains, largest first, is the die's logic (34.71 mW), macros (33.08 mW), clock tree
(18.22 mW), registers (17.95 mW) and leakage (2.97 mW). No recovery beyond the
gating was taken in this release, since each needs a release run of its own.

Targets
-------

::

    tap_spread 1.8 ps at slow (limit 15), parasitics extracted
    tap_spread 1.2 ps at fast (limit 15), parasitics extracted
    tap slew at the lane clock pins 32.5 to 33.4 ps, lane latencies timed with 34.0 ps
    tap slew at the lane clock pins 21.8 to 23.0 ps, lane latencies timed with 24.0 ps
    clock_lane_latency 218.3 ps at slow (limit 250)
    clock_insertion 390.4 ps at slow (limit 600)
    clock_skew 93.2 ps at slow (limit 100)
    clock_leaf_offset +1.6 ps at slow, band registers 346.6 ps against lane registers 345.0 ps (limit 10)
    clock_skew 62.2 ps at fast (limit 100)
    clock_leaf_offset +2.1 ps at fast, band registers 218.6 ps against lane registers 216.5 ps (limit 10)
    die_hold_share 2.27% (limit 10), 6734 hold buffers, 490.9 of 21580.8 um2, 4 lanes of 2.00%
    die_slvt_share 15.3% (limit 32), 22771 of 148897 cells, 4 lanes of 28165
    tap offset at FF, neighbour: earlier fails from -26.1 ps (u_lane2), later fails from +40.8 ps (u_lane0); 11.1 ps left at -15 ps, 25.8 ps at +15 ps
    flat_timing func fast: setup WNS 255.5 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps, across the lane boundary setup 349.2 ps hold 26.1 ps

Every target script and flat timing passed: the taps, the clock report at both corners, the
hold and SLVT shares, lane utilization (55.63%), scan shift through every chain of both levels,
the lane port budgets in both modes at both corners, and neighbour hold over the 15 ps tap sweep.
The band now stands +1.6 ps (SS) and +2.1 ps (FF) from the lanes' register mean, inside the 6 ps
aim at both corners. Flat hold at FF reads +6.6 ps in func and +7.8 ps in shift, under the +8.0 ps
that release 1.1 held (+8.1 ps), so that target is missed. Run record flat-hold-1 traced it: all
40 endpoints under +8.0 ps are store-queue return registers fed from ``ld_data``, which the top
alone reads at +10.1 ps, since flat timing takes the port budgets from a reference register 3.5 ps
earlier at FF. Lane-internal hold reads +8.21 ps or more flat.

Not checked
-----------

- The hand-off views in ``build/handoff`` were written before the top's last repair round and
  were not written again, so the top's hand-off GDS, netlist and SPEF there are those of the
  database before that round.
- The design review of the gating ran while this run was in synthesis and placement, not before
  it (design review, Register-file clock gating review).
- The padding of new cells in the repair rounds has no evidence behind it for the router stops.
