clean-6: release 1.3, the lane-disable crossing mended, and a clock slew round on the top
=========================================================================================

Run clean-6 builds the RTL of ``ebd7975``, which mends two faults of the lane-disable crossing:
each handshake toggle now flips only while its own side's reset is released, so flags at their
power-up values send nothing, and a taken field equal to the field applied on that edge no
longer waits. Both changes are in ``vpu_mgmt``, which lies in the band, so the lane's RTL is
unchanged.

.. image:: clean-6-top.png

The picture is the top's GDS after the clock slew round, drawn by ``flow/scripts/layout_png.py``
with M3 to M7 shown only. The lane's layout is clean-4's (``clean-4-lane.png``).

How it ran
----------

- The build folder began empty, on a new machine, with the checkout at ``ebd7975`` for the
  lane's stages and the top's synthesis, and at ``25f58fb`` (tests and documents added) from the
  top's floorplan on. Each stage ran from ``make`` at 7 threads: ``make views-lane`` and ``make
  synth-top`` side by side while the tests were written, then ``make signoff
  SIGNOFF_FLAGS=--record``.
- The lane's stages took 96 minutes beside the test work. Its LEF and its Liberty views at all
  three corners match the committed abstract in ``views/vpu_lane`` byte for byte, and its
  sign-off figures match clean-5's records in ``runs/signoff.csv`` exactly.
- The top synthesised to 30,817 cells (clean-5: 30,748) and ran from its floorplan to its views in about 115 minutes.
- The lane's sign-off passed. The top's failed one item of the ``clocks`` check:

  ::

      fail slew/func/TT: 64.353 ps (at most 60), u_lanes.g_lane[3].ro_held[42]$_DFF_P_/CLK; 1 of 8257 pins over
      SIGNOFF FAIL vpu_top (not signed off): 28 passed; failed: clocks

  Every other check passed, ``gatesim`` (the new power-up test from random starts) and
  ``mutants`` included. The make was stopped before the target scripts.

Cause and fix
-------------

The tree stage hung ``u_lanes.g_lane[3].ro_held[42]`` on the leaf net
``clknet_3_6_0_u_lanes.g_lane[3].ro_clk``, whose buffer and seven other sinks stand near x = 209 to
225 um, while the register stands at x = 149 um, where placement had put it. The routed branch to
it adds up to about 2.5 kOhm, and its pin read 68.9 ps of slew at SS and 64.4 ps at TT; the other
seven sinks read 18 to 20 ps at TT. No other register clock pin of the top reads over 45 ps.

The top gets a clock stage between its last repair rounds and the final stage (``make
clock-top``):

- ``clock_slew_extract.tcl`` extracts the last rounds' database (``5_5_last.odb``, now saved by
  the last stage) in a session of its own.
- ``top_clock_slew.tcl`` finds every register clock pin over 50 ps at SS and hangs the far pins of
  its leaf net on a copy of the leaf buffer on that buffer's own input net, as the lane's clock
  round does. Here one copy of the BUFx12f took ``ro_held[42]``.
- ``top_clock_hold.tcl`` repairs hold on the extracted wires of that round. The copy's new load
  reroutes the leaf buffer's input net and moves the clock of the net's other leaves; the first
  run of the slew round left the scan input of ``ro_held[49]`` at +6.7 ps at FF, under the flat
  target. A hold repair before routing, tried in the second run, did not see the shift.

Results
-------

Sign-off with ``--record`` (lane ``-j 4`` in the first make, top ``-j 8`` after the clock
stage), and ``--release``:

::

    SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vpu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's ``--release`` run was made out of the build folder, beside the clock stage; the top's
on the records' commit ``51dbb5c``.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-5
     - clean-6, before the clock stage
     - clean-6
   * - top setup at SS, hold at FF (sign-off)
     - +29.5 ps, +9.9 ps
     - +27.8 ps, +10.0 ps
     - +29.5 ps, +10.0 ps
   * - top clock slew, port skew
     - 44.6 ps, 32.6 ps
     - 64.4 ps (fail), 21.4 ps
     - 38.2 ps, 21.4 ps
   * - top worst slew
     - 297.0 ps
     - 283.9 ps
     - 283.9 ps
   * - top cells placed, cell area, utilization
     - 36,325, 5,885.2 um2, 85.53%
     - 36,793, 5,921.5 um2, 85.60%
     - 36,815, 5,923.3 um2, 85.60%
   * - top ``power_mw``
     - 184.49 mW
     - 184.74 mW
     - 184.74 mW
   * - top hold buffers, share
     - 2,525, 3.13%
     -
     - 2,835, 3.49%
   * - skew across both levels, SS and FF
     - 86.5 ps, 57.3 ps
     -
     - 75.3 ps, 46.3 ps
   * - tap spread, SS and FF
     - 1.4 ps, 0.8 ps
     -
     - 4.1 ps, 3.7 ps
   * - band against the lane register mean, SS and FF
     - +0.8 ps, +1.4 ps
     -
     - +0.2 ps, +0.2 ps
   * - flat hold at FF, func and shift
     - +8.2 ps, +8.2 ps
     -
     - +8.2 ps, +8.2 ps
   * - die power at TT (estimate)
     - 103.98 mW
     -
     - 103.99 mW

Targets
-------

::

    tap_spread 4.1 ps at slow (limit 15), parasitics extracted
    tap_spread 3.7 ps at fast (limit 15), parasitics extracted
    tap slew at the lane clock pins 32.4 to 35.1 ps, lane latencies timed with 34.0 ps
    clock_insertion 373.9 ps at slow (limit 600)
    clock_skew 75.3 ps at slow (limit 100)
    clock_lane_latency 218.3 ps at slow (limit 250)
    clock_leaf_offset +0.2 ps at slow, band registers 347.6 ps against lane registers 347.4 ps (limit 10)
    tap slew at the lane clock pins 21.6 to 25.0 ps, lane latencies timed with 24.0 ps
    clock_insertion 237.9 ps at fast (limit 600)
    clock_skew 46.3 ps at fast (limit 100)
    clock_lane_latency 145.2 ps at fast (limit 250)
    clock_leaf_offset +0.2 ps at fast, band registers 219.2 ps against lane registers 219.0 ps (limit 10)
    top_hold_share 3.49% (limit 10), 2835 hold buffers, 206.7 of 5923.3 um2, database 6_final
    die_hold_share 2.41% (limit 10), 7139 hold buffers, 520.4 of 21625.3 um2, 4 lanes of 2.00%
    top_slvt_share 12.7% (limit 32), 4665 of 36815 cells
    die_slvt_share 15.2% (limit 32), 22665 of 149475 cells, 4 lanes of 28165
    lane_budgets func fast: budget setup 225.3 ps (u_lane1 rst_n), budget hold 14.0 ps (u_lane0 xo_*), flat setup 657.7 ps (u_lane1 rst_n), flat hold 26.4 ps (u_lane2 xo_*)
    tap offset at FF, neighbour: earlier fails from -26.4 ps (u_lane2), later fails from +41.5 ps (u_lane2); 11.4 ps left at -15 ps, 26.4 ps at +15 ps
    flat_timing func slow: setup WNS 29.5 ps TNS 0.0 ps, hold WNS 29.1 ps TNS 0.0 ps, across the lane boundary setup 183.9 ps hold 57.5 ps
    flat_timing shift slow: setup WNS 4495.0 ps TNS 0.0 ps, hold WNS 23.1 ps TNS 0.0 ps, across the lane boundary setup 9322.3 ps hold 57.5 ps
    flat_timing func fast: setup WNS 220.9 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps, across the lane boundary setup 357.7 ps hold 26.4 ps
    flat_timing shift fast: setup WNS 4666.7 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps, across the lane boundary setup 9620.0 ps hold 26.4 ps

Power (``make report-power`` on the final databases, TT, workload activity; estimates):

::

    power u_lane0: 20.90 mW (internal 14.39, switching 5.93, leakage 0.577; registers 3.06, logic 7.64, clock tree 2.46, macros 7.74; idle nets at most 0.19)
    power top: 20.43 mW (internal 13.59, switching 6.18, leakage 0.662; registers 5.69, logic 4.26, clock tree 8.50, macros 1.98; idle nets at most 3.29)
    power die: 103.99 mW (internal 71.16, switching 29.86, leakage 2.967; registers 17.91, logic 34.76, clock tree 18.35, macros 32.96; idle nets at most 4.05)

Every target script and flat timing passed. The tap spread rose from 1.4 to 4.1 ps at SS and the
tap slew at the lane pins reads up to 35.1 ps at SS against the 34.0 ps that the lane's views are
timed with, both within their limits (15 ps, and 5 ps of the views' figure).

Not checked
-----------

- The first run of the clock stage was made with the slew round alone, and the database it left
  was not signed off; ``5_5_last.odb`` of this build was copied by hand from
  ``5_4_eco_finish.odb``, which ``eco_last.tcl``'s early exit had copied to ``5_route.odb`` and
  which ``eco_setup.tcl`` left standing. A clean build makes it in the last stage.
