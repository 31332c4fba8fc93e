Titicaca-VPU reports
====================

Titicaca-VPU is routed as four ``vpu_lane`` partitions around the ``vpu_top`` band, and ``clk``
reaches the lanes through a scripted H-tree. The figures below are read from the routed databases
of run clean-3, release 1.1, by the project's target scripts and the power report of
``flow/reports.mk``. Run clean-3 ran ``make views``, ``make abstract-lane`` and then
``make signoff SIGNOFF_FLAGS=--record`` at 7 threads in a clean checkout of commit ``61b0150``
(see the run record). ``make signoff`` runs the sign-off command on each level and then the target
scripts on the routed databases with their extracted parasitics. The power report is not part of
it and was made by ``make report-power`` in the same checkout on the same databases, with
``TARGETS_WORK`` set to a folder of its own in the run's build folder. ``make reports``, which runs
this document's target scripts and the power report together with ``LANE_WORK`` and ``TOP_WORK``
set to a run's build folders, was not run for clean-3. The rates and latencies come from the
sign-off command's check of the testbench in the same run.

The register-file macro ``fakeregfile_64x64`` has an abstract view and a single Liberty view at
the typical corner, which the flow and these reports use at every corner. Figures that depend on
the macro's timing or power are therefore estimates and are marked so: the hold-buffer and SLVT
shares, which follow from repair against the macro's timing, and the power of every level. The
tap arrivals depend only on the top's trunk and the lanes' clock pins, and the rates and latencies
come from simulation with the macro's behavioural model, so they are not estimates.

H-tree taps
-----------

The taps are the four lane clock pins. ``make target-top-taps`` reads the late arrival of the
rising edge at each of them on the routed top, with its extracted parasitics, the lanes' timing
views and the 5% derates, at SS (0.63 V, 100 C) and at FF.

.. list-table:: Tap arrivals (run clean-3)
   :header-rows: 1

   * - lane clock pin
     - SS
     - FF
   * - ``u_lane0/clk``
     - 141.3 ps
     - 86.5 ps
   * - ``u_lane1/clk``
     - 145.4 ps
     - 90.1 ps
   * - ``u_lane2/clk``
     - 141.2 ps
     - 86.4 ps
   * - ``u_lane3/clk``
     - 145.1 ps
     - 89.9 ps
   * - spread (limit 15 ps), taken before rounding
     - 4.2 ps
     - 3.7 ps

Each tap is reached from the ``clk`` port through the root buffer ``clock_root_cell``
(``BUFx16f_ASAP7_75t_L``), the branch buffer of its side, ``clock_branch_west_cell`` or
``clock_branch_east_cell`` (``BUFx16f_ASAP7_75t_L``), and its own tap buffer
``clock_tap_u_laneN_cell`` (``BUFx12f_ASAP7_75t_L``). The script finds this path by walking back
from each lane clock pin, and sums the routed wire of each net on it by layer.

.. list-table:: Routed trunk wire (run clean-3)
   :header-rows: 1

   * - net
     - driven by
     - M6
     - M7
     - M2 to M5
   * - ``clk``
     - the ``clk`` port
     - 0.52 um
     - 103.41 um
     - 2.40 um
   * - ``clock_root``
     - ``clock_root_cell``
     - 126.00 um
     - 0.38 um
     - 1.93 um
   * - ``clock_branch_west``
     - ``clock_branch_west_cell``
     - 0.78 um
     - 49.47 um
     - 0.73 um
   * - ``clock_branch_east``
     - ``clock_branch_east_cell``
     - 0.88 um
     - 45.76 um
     - 3.79 um
   * - ``clock_tap_u_lane0``
     - ``clock_tap_u_lane0_cell``
     - 0.02 um
     - 0.32 um
     - 0.92 um
   * - ``clock_tap_u_lane1``
     - ``clock_tap_u_lane1_cell``
     - 0.01 um
     - 0.26 um
     - 1.13 um
   * - ``clock_tap_u_lane2``
     - ``clock_tap_u_lane2_cell``
     - 0.05 um
     - 0.90 um
     - 0.53 um
   * - ``clock_tap_u_lane3``
     - ``clock_tap_u_lane3_cell``
     - 0.19 um
     - 0.90 um
     - 0.36 um
   * - all eight nets
     -
     - 128.45 um
     - 201.40 um
     - 11.79 um

``clock_root`` also feeds the head buffer of the band's own tree. The wire on M2 to M5 lies at the
buffers' pins, where the trunk drops from M6 and M7 to them. Every trunk net carries the
non-default rule ``clock_trunk``, whose widths and spacings differ from the layers' own as follows.

.. list-table:: Rule ``clock_trunk``
   :header-rows: 1

   * - layer
     - width
     - spacing
   * - M4, M5
     - 0.120 um
     - 0.120 um
   * - M6, M7
     - 0.032 um
     - 0.064 um

The two taps of each side lie within 0.3 ps of each other at both corners, and the east taps
(``u_lane1`` and ``u_lane3``) arrive 3.8 to 4.2 ps after the west ones at SS and 3.4 to 3.7 ps after
them at FF. The difference therefore arises ahead of the tap buffers, although the east branch has
3.71 um less M7 than the west one. In release 1.0 (run clean-2, built by ``27d6345``) the spread
was 0.1 ps at SS and 0.8 ps at FF.

Cell shares
-----------

A hold buffer is a cell that the flow's hold repair placed (named ``hold*``). Cell area and cell
counts leave out taps, fill and macros. At the top, ``hold_share.tcl`` and ``slvt_share.tcl`` also
read the lane's database (``LANE_ODB``) and count it once for each lane instance, which gives the
die.

.. list-table:: Hold buffers (run clean-3, estimates)
   :header-rows: 1

   * - level
     - hold buffers
     - their area
     - cell area
     - share (limit under 10%)
   * - ``vpu_lane``
     - 1,134
     - 82.7 um2
     - 3,994.5 um2
     - 2.07%
   * - ``vpu_top``, own cells
     - 2,207
     - 160.9 um2
     - 5,834.2 um2
     - 2.76%
   * - die, top and four lanes
     - 6,743
     - 491.6 um2
     - 21,812.4 um2
     - 2.25%

.. list-table:: SLVT cells (run clean-3, estimates)
   :header-rows: 1

   * - level
     - SLVT cells
     - cells
     - share (limit 32%)
   * - ``vpu_lane``
     - 4,119
     - 28,639
     - 14.4%
   * - ``vpu_top``, own cells
     - 3,035
     - 35,951
     - 8.4%
   * - die, top and four lanes
     - 19,511
     - 150,507
     - 13.0%

Throughput and latencies
------------------------

The testbench measures these at the ports of ``vpu_top`` (see the specification's verification
section). The figures are those of the sign-off ``bench`` check on the RTL in the lane's sign-off
run of clean-3, which runs the top-level testbench with the four lanes in it. Its ``gatesim`` check
passes the same runs on the final netlists and prints the same rates and latencies. The top's own
``bench`` and ``gatesim`` checks in clean-3 print the same figures.

.. list-table:: Rates and latencies (run clean-3)
   :header-rows: 1

   * - figure
     - run
     - measured
     - specification
   * - independent ``vfmadd`` stream, over the middle 1000 of 1200 (``FIGURE fma_peak_pct``)
     - ``workload``
     - 2.000 cycles an operation, 100% of peak
     - at least 95%
   * - rate with ``u_lane0`` disabled, over the middle 60 of 80
     - ``spare``
     - 66.7% of peak
     - two-thirds
   * - rate with ``u_lane1`` disabled
     - ``spare``
     - 66.7% of peak
     - two-thirds
   * - rate with ``u_lane2`` disabled
     - ``spare``
     - 66.7% of peak
     - two-thirds
   * - rate with ``u_lane3`` disabled
     - ``spare``
     - 66.7% of peak
     - two-thirds
   * - acceptance to completion, independent ``vfmadd``
     - ``chains``
     - 22 edges
     - L+17 (22)
   * - completion spacing, chain through ``vs1`` and through ``vs2``
     - ``chains``
     - 11 edges
     - L+6 (11)
   * - completion spacing, chain through the addend alone
     - ``chains``
     - 6 edges
     - L+1 (6)

The register read to the FMA operand register (5 cycles), the result to a dependent's operand
register (6 cycles) and the own-lane bypass (1 cycle) are not seen at the ports. The testbench
asserts the three port figures of the specification's latency table that they make up, with the
FMA's L = 5 stages. The ``spare`` run prints the last of the four disabled-lane rates as ``FIGURE
spare_fma_pct`` and each of them on its own line.

Power
-----

``make report-power`` simulates the testbench's ``workload`` run on the routed netlists of both
levels with Verilator, the kit's cells from their Liberty functions, the clock-gate models of the
scan shift simulation and the macro's behavioural model. The run passes on the netlists and prints
``FIGURE fma_peak_pct 100.0``. A module bound into the testbench writes the activity of every pin
of ``vpu_top`` as SAIF over the whole run (3,766 ns, from power-up through the stream to the
read-back), since the testbench itself writes no files. OpenROAD then reads each level's routed
database with its extracted parasitics, the kit's typical Liberty (TT, 0.7 V, 25 C) and the
macro's Liberty. The lane is reported once for each lane instance, at that instance's activity,
and the die adds the four lanes to the top's own cells and macros.

.. list-table:: Power at the workload's activity, TT (run clean-3, estimates)
   :header-rows: 1

   * - level
     - total
     - internal
     - switching
     - leakage
     - registers
     - logic
     - clock tree
     - macros
   * - ``u_lane0``
     - 33.47 mW
     - 26.75 mW
     - 6.14 mW
     - 0.57 mW
     - 3.03 mW
     - 7.87 mW
     - 2.66 mW
     - 19.91 mW
   * - ``u_lane1``
     - 33.46 mW
     - 26.75 mW
     - 6.14 mW
     - 0.57 mW
     - 3.03 mW
     - 7.86 mW
     - 2.66 mW
     - 19.91 mW
   * - ``u_lane2``
     - 33.41 mW
     - 26.72 mW
     - 6.11 mW
     - 0.57 mW
     - 3.01 mW
     - 7.82 mW
     - 2.66 mW
     - 19.91 mW
   * - ``u_lane3``
     - 33.44 mW
     - 26.74 mW
     - 6.13 mW
     - 0.57 mW
     - 3.02 mW
     - 7.84 mW
     - 2.66 mW
     - 19.91 mW
   * - ``vpu_top``, own cells and macros
     - 36.43 mW
     - 29.78 mW
     - 6.06 mW
     - 0.59 mW
     - 5.66 mW
     - 4.06 mW
     - 6.82 mW
     - 19.89 mW
   * - die
     - 170.20 mW
     - 136.74 mW
     - 30.58 mW
     - 2.88 mW
     - 17.75 mW
     - 35.46 mW
     - 17.46 mW
     - 99.53 mW

In release 1.0 (run clean-2), whose lanes had the tree builder's own clock tree, the die took
171.06 mW, with 2.35 mW of clock tree in each lane and 8.67 mW in the top's own cells.

Each register-file macro takes about 4.98 mW from its Liberty view, almost all of it the energy
that the view gives its two clock pins at every edge, whatever the reads and writes. The
specification's drop analysis takes each macro at 4 mW instead. The sign-off command's ``power``
check adds those 4 mW to the Liberty figure of each macro. In run clean-3 it gives 49.45 mW for the
lane, which is the mean of the four lane figures above with 16 mW added for the lane's four macros,
and 251.07 mW for the top with its four lanes, which is the die's figure with 80 mW added for the
twenty macros and 0.87 mW more.

The activity propagation of this OpenROAD never reaches some pins, whatever the SAIF gives them.
The script accepts two kinds and fails on any other:

- Clock pins take their clock's activity. This is exact where buffers and inverters alone lie
  between the pin and the ``clk`` port, which the script checks: 749 pins in each lane and 2,817 at
  the top.
- The outputs of the macros and of the lanes' timing views are left idle, with the buffers and
  loads that they alone drive: 512 pins on 256 nets in each lane, and 4,068 pins on 1,528 nets at
  the top. At one transition a cycle the switching power of those nets would be at most 0.21 mW in
  a lane, 3.27 mW at the top and 4.11 mW for the die, and the internal power of the buffers on
  them is left out too. The 0.87 mW by which the sign-off figure exceeds the die's lies within
  that last bound.

Not reported
------------

- Power at SS and FF, with a lane disabled, or over the stream alone. The activity window is the
  whole ``workload`` run, with seed 1.
- Glitch power, since the simulation has no delays.
- The static drop at these figures. The sign-off ``ir`` check of run clean-3 uses its own power
  figures, 1.67% on VDD and 1.59% on VSS at the top and 0.59% on VDD and 0.57% on VSS in the
  lane.
- The trunk's length from the port to each tap, since the root net is shared by both sides.
