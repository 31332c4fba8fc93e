clean-7: release 1.4, one make signoff from a clean checkout
============================================================

Run clean-7 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 TARGETS_THREADS=4`` in a
fresh clone of commit ``999e825`` whose ``build`` folder began empty. Nothing was started,
stopped or copied by hand inside it: the one make built both levels to GDS with every repair
round and the top's clock stage, wrote the hand-off views, ran the ``signoff`` command on
``vpu_lane`` and ``vpu_top`` with ``--record``, and ran the target scripts and flat timing. It
ended with exit 0. The record it wrote (``runs/signoff.csv``) was committed as ``71aa3fc``, and
``make signoff SIGNOFF_FLAGS=--release`` then ran in the same checkout at that commit.

The RTL of ``999e825`` mends the register port of the lane-disable crossing: the port captures
the core side's report only once it is primed, so the first request after a management reset,
which can come from toggles at their power-up values while the core side is still in reset,
never brings the core side's power-up report into ``LANE_STATUS``. The change lies in
``vpu_mgmt``, in the band. The same run serves the demand that the release be signed off by one
make from a clean checkout, which run clean-6 was not.

.. image:: clean-7-top.png

The picture is the top's GDS drawn by ``flow/scripts/layout_png.py`` with M3 to M7 shown only.
The lane's layout is clean-4's (``clean-4-lane.png``).

How it ran
----------

A first start with ``make -j2`` stopped after a minute in the lane's synthesis: the stock flow's
stage list ``do-yosys-canonicalize do-yosys do-1_synth`` then ran side by side, and
``do-1_synth`` found no netlist. The build folder was emptied and the make started again without
``-j``, at 15:31.

.. list-table::
   :header-rows: 1

   * - level and stage
     - figures
     - time
   * - lane, synthesis to views
     - 26,510 cells; repair rounds ``eco: after: setup 44.1 ps, hold 8.0 ps, cell area 3980.0
       um2``; LEF and the three Liberty views equal to ``views/vpu_lane`` byte for byte
     - 65 minutes
   * - top, synthesis to placement
     - 31,037 cells
     - 9 minutes
   * - top, tree
     - ``FLW-0931 clock: 66 band branches padded with 141 buffers``; ``FLW-0943 clock: band
       registers -9.9 ps from the lanes' at SS and -8.7 ps at FF``; 2,118 hold buffers
     - 6 minutes
   * - top, routing
     - no overflow; 0 violations
     - 30 minutes
   * - top, repair rounds
     - 243 hold buffers in the first round, whose router stopped once on a pin (``DRT-1231``,
       ``u_stq.g_entry[4].line_q[14]$_DFF_P_/SE``) and passed on its second attempt with that
       pin's neighbourhood rerouted; 15 hold buffers and upsizes in the second: ``eco: after:
       setup 40.9 ps, hold 10.0 ps, cell area 5960.2 um2``
     - 25 minutes
   * - top, last rounds and clock stage
     - ``eco: no net within 5% of the slew limit``; ``eco: setup keeps its margin``; ``eco: no
       register clock pin over 50.0 ps``; ``eco: hold keeps its margin``
     - 4 minutes
   * - top, fill, final report and GDS, views
     - the GDS merged with the lanes'
     - 6 minutes
   * - sign-off (``-j 8``), target scripts and flat timing (4 threads)
     - lane about 8 minutes, top about 17, targets and flat timing about 26
     - 52 minutes

From the empty folder to the end of flat timing took 3 hours 17 minutes.

Results
-------

::

    SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the record committed as ``71aa3fc``, ``make signoff SIGNOFF_FLAGS=--release`` in the same
checkout found every stage key unchanged, wrote the hand-off views again (``check_views PASS: 6
views``), and ended with exit 0 after 66 minutes, every target script and flat timing passing
with the same figures::

    SIGNOFF PASS vpu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - clean-6
     - clean-7
   * - top cells synthesised, placed
     - 30,817, 36,815
     - 31,037, 36,595
   * - top cell area, utilization
     - 5,923.3 um2, 85.60%
     - 5,906.4 um2, 85.57%
   * - top setup at SS, hold at FF (sign-off)
     - +29.5 ps, +10.0 ps
     - +40.9 ps, +10.0 ps
   * - top worst slew, clock slew, port skew
     - 283.9 ps, 38.2 ps, 21.4 ps
     - 288.0 ps, 46.2 ps, 17.7 ps
   * - top ``power_mw``
     - 184.74 mW
     - 184.21 mW
   * - top hold buffers, share
     - 2,835, 3.49%
     - 2,805, 3.46%
   * - tap spread, SS and FF
     - 4.1 ps, 3.7 ps
     - 1.8 ps, 1.8 ps
   * - skew across both levels, SS and FF
     - 75.3 ps, 46.3 ps
     - 79.2 ps, 49.1 ps
   * - band against the lane register mean, SS and FF
     - +0.2 ps, +0.2 ps
     - -0.3 ps, +1.3 ps
   * - neighbour class at FF, one tap 15 ps early
     - +11.4 ps (``u_lane2``)
     - +10.8 ps (``u_lane1``)
   * - flat hold at SS, func and shift
     - +29.1 ps, +23.1 ps
     - +29.0 ps, +29.0 ps
   * - flat hold at FF, func and shift
     - +8.2 ps, +8.2 ps
     - +8.2 ps, +8.2 ps
   * - die power at TT (estimate)
     - 103.99 mW
     - 103.43 mW

Every timing, power and drop figure rests on the register-file macro's abstract and typical-only
views, so it is an estimate.

Targets
-------

::

    tap_spread 1.8 ps at slow (limit 15), parasitics extracted
    tap_spread 1.8 ps at fast (limit 15), parasitics extracted
    tap slew at the lane clock pins 32.6 to 35.3 ps, lane latencies timed with 34.0 ps
    clock_insertion 376.1 ps at slow (limit 600)
    clock_skew 79.2 ps at slow (limit 100)
    clock_leaf_offset -0.3 ps at slow, band registers 344.1 ps against lane registers 344.4 ps (limit 10)
    tap slew at the lane clock pins 21.9 to 25.6 ps, lane latencies timed with 24.0 ps
    clock_insertion 239.0 ps at fast (limit 600)
    clock_skew 49.1 ps at fast (limit 100)
    clock_leaf_offset +1.3 ps at fast, band registers 217.6 ps against lane registers 216.3 ps (limit 10)
    top_hold_share 3.46% (limit 10), 2805 hold buffers, 204.5 of 5906.4 um2, database 6_final
    die_hold_share 2.40% (limit 10), 7109 hold buffers, 518.2 of 21608.3 um2, 4 lanes of 2.00%
    top_slvt_share 12.9% (limit 32), 4720 of 36595 cells
    die_slvt_share 15.2% (limit 32), 22720 of 149255 cells, 4 lanes of 28165
    lane_budgets func fast: budget setup 220.0 ps (u_lane1 rst_n), budget hold 14.5 ps (u_lane3 xo_*), flat setup 652.9 ps (u_lane1 rst_n), flat hold 25.8 ps (u_lane1 xo_*)
    neighbour_hold PASS at fast, taps within 15 ps
    flat_timing func slow: setup WNS 40.9 ps TNS 0.0 ps, hold WNS 29.0 ps TNS 0.0 ps, across the lane boundary setup 185.7 ps hold 60.1 ps
    flat_timing shift slow: setup WNS 4513.5 ps TNS 0.0 ps, hold WNS 29.0 ps TNS 0.0 ps, across the lane boundary setup 9307.4 ps hold 60.1 ps
    flat_timing func fast: setup WNS 231.2 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps, across the lane boundary setup 351.7 ps hold 25.8 ps
    flat_timing shift fast: setup WNS 4689.5 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps, across the lane boundary setup 9616.0 ps hold 25.8 ps

Power (``make report-power`` on the final databases, TT, workload activity; estimates):

::

    power u_lane0: 20.90 mW (internal 14.39, switching 5.93, leakage 0.577; registers 3.06, logic 7.64, clock tree 2.46, macros 7.74; idle nets at most 0.19)
    power top: 19.88 mW (internal 13.03, switching 6.19, leakage 0.660; registers 5.66, logic 4.30, clock tree 7.93, macros 1.98; idle nets at most 3.23)
    power die: 103.43 mW (internal 70.59, switching 29.87, leakage 2.966; registers 17.89, logic 34.81, clock tree 17.78, macros 32.96; idle nets at most 3.99)

Every target script and flat timing passed.

The worst flat hold path at FF, read afterwards in an sta session of its own with the flat
timing's loading script and ``report_checks -path_delay min``, lies inside each lane, from
``u_fma.s2_special[3]`` to ``u_fma.s3_special[3]`` through one inverter, at +8.21 ps in all four
lanes, as in clean-5.

Not checked
-----------

- The clock stage and the last rounds found nothing to repair, so this run does not exercise
  their edits; run clean-6 did.
- The top's tree stage put the band 9.9 ps ahead of the lanes at SS and 8.7 ps at FF, near the
  10 ps limit; the routed figures (-0.3 ps and +1.3 ps) are the ones that count, and why the
  stage's estimate and the routed tree differ this much was not traced.
- ``make report-power`` ran in the same checkout beside the ``--release`` run, with its own
  targets folder (``TARGETS_WORK=build/targets-power``).
