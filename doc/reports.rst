Titicaca-VPU reports
====================

Titicaca-VPU is routed as four ``vpu_lane`` partitions around the ``vpu_top`` band, and ``clk``
reaches the lanes through a scripted H-tree. The figures below are read from the routed databases
of run clean-2, release 1.0, which is ``make signoff`` from a clean checkout built by commit
``27d6345`` and signed off at ``00782a7`` (see the run record), by the project's target scripts and
the power report of ``flow/reports.mk``. ``make reports`` runs them, with ``LANE_WORK`` and
``TOP_WORK`` set to the run's build folders. For clean-2 it ran in a second checkout of ``db6bd2a``,
whose flow files are those of ``27d6345``, on copies of the run's routed databases and parasitics
that are byte for byte the run's own. The rates and latencies come from the sign-off command's
check of the testbench in the same run.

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

.. list-table:: Tap arrivals (run clean-2)
   :header-rows: 1

   * - lane clock pin
     - SS
     - FF
   * - ``u_lane0/clk``
     - 137.0 ps
     - 83.9 ps
   * - ``u_lane1/clk``
     - 136.9 ps
     - 83.0 ps
   * - ``u_lane2/clk``
     - 136.8 ps
     - 83.7 ps
   * - ``u_lane3/clk``
     - 136.9 ps
     - 83.0 ps
   * - spread (limit 15 ps), taken before rounding
     - 0.1 ps
     - 0.8 ps

Each tap is reached from the ``clk`` port through the root buffer ``clock_root_cell``
(``BUFx16f_ASAP7_75t_L``), the branch buffer of its side, ``clock_branch_west_cell`` or
``clock_branch_east_cell`` (``BUFx16f_ASAP7_75t_L``), and its own tap buffer
``clock_tap_u_laneN_cell`` (``BUFx12f_ASAP7_75t_L``). The script finds this path by walking back
from each lane clock pin, and sums the routed wire of each net on it by layer.

.. list-table:: Routed trunk wire (run clean-2)
   :header-rows: 1

   * - net
     - driven by
     - M6
     - M7
     - M2 to M5
   * - ``clk``
     - the ``clk`` port
     - 0.55 um
     - 105.84 um
     - 0.13 um
   * - ``clock_root``
     - ``clock_root_cell``
     - 126.34 um
     - 5.63 um
     - 1.23 um
   * - ``clock_branch_west``
     - ``clock_branch_west_cell``
     - 0.78 um
     - 49.15 um
     - 0.37 um
   * - ``clock_branch_east``
     - ``clock_branch_east_cell``
     - 0.85 um
     - 47.68 um
     - 1.75 um
   * - ``clock_tap_u_lane0``
     - ``clock_tap_u_lane0_cell``
     - 0.02 um
     - 0.26 um
     - 0.95 um
   * - ``clock_tap_u_lane1``
     - ``clock_tap_u_lane1_cell``
     - 0.39 um
     - 0.32 um
     - 1.04 um
   * - ``clock_tap_u_lane2``
     - ``clock_tap_u_lane2_cell``
     - 0.02 um
     - 0.58 um
     - 0.66 um
   * - ``clock_tap_u_lane3``
     - ``clock_tap_u_lane3_cell``
     - 0.48 um
     - 0.45 um
     - 1.06 um
   * - all eight nets
     -
     - 129.44 um
     - 209.91 um
     - 7.19 um

``clock_root`` also feeds the head buffer of the band's own tree. The wire on M2 to M5 is the
via stacks down to the buffers' pins. Every trunk net carries the non-default rule
``clock_trunk``, whose widths and spacings differ from the layers' own as follows.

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

At SS the four taps lie within 0.1 ps of each other, and at FF the west taps arrive about 0.8 ps
after the east ones. The west branch has 1.47 um more M7 than the east one, and each tap net has
between 0.26 and 0.58 um of M7.

Cell shares
-----------

A hold buffer is a cell that the flow's hold repair placed (named ``hold*``). Cell area and cell
counts leave out taps, fill and macros. At the top, ``hold_share.tcl`` and ``slvt_share.tcl`` also
read the lane's database (``LANE_ODB``) and count it once for each lane instance, which gives the
die.

.. list-table:: Hold buffers (run clean-2, estimates)
   :header-rows: 1

   * - level
     - hold buffers
     - their area
     - cell area
     - share (limit under 10%)
   * - ``vpu_lane``
     - 1,204
     - 87.8 um2
     - 3,990.2 um2
     - 2.20%
   * - ``vpu_top``, own cells
     - 2,493
     - 181.7 um2
     - 5,922.5 um2
     - 3.07%
   * - die, top and four lanes
     - 7,309
     - 532.8 um2
     - 21,883.1 um2
     - 2.43%

.. list-table:: SLVT cells (run clean-2, estimates)
   :header-rows: 1

   * - level
     - SLVT cells
     - cells
     - share (limit 32%)
   * - ``vpu_lane``
     - 4,136
     - 28,688
     - 14.4%
   * - ``vpu_top``, own cells
     - 3,197
     - 36,494
     - 8.8%
   * - die, top and four lanes
     - 19,741
     - 151,246
     - 13.1%

Throughput and latencies
------------------------

The testbench measures these at the ports of ``vpu_top`` (see the specification's verification
section). The figures are those of the sign-off ``bench`` check on the RTL in the lane's release
run of clean-2, which runs the top-level testbench with the four lanes in it. Its ``gatesim`` check
passes the same runs on the final netlists and prints the same rates and latencies. The ``bench``
check of the top in clean-2 gives the same two rate figures.

.. list-table:: Rates and latencies (run clean-2)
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

.. list-table:: Power at the workload's activity, TT (run clean-2, estimates)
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
     - 33.20 mW
     - 26.51 mW
     - 6.12 mW
     - 0.57 mW
     - 3.01 mW
     - 7.94 mW
     - 2.35 mW
     - 19.91 mW
   * - ``u_lane1``
     - 33.19 mW
     - 26.50 mW
     - 6.12 mW
     - 0.57 mW
     - 3.01 mW
     - 7.92 mW
     - 2.35 mW
     - 19.91 mW
   * - ``u_lane2``
     - 33.13 mW
     - 26.47 mW
     - 6.09 mW
     - 0.57 mW
     - 2.99 mW
     - 7.88 mW
     - 2.35 mW
     - 19.91 mW
   * - ``u_lane3``
     - 33.16 mW
     - 26.49 mW
     - 6.10 mW
     - 0.57 mW
     - 3.01 mW
     - 7.90 mW
     - 2.35 mW
     - 19.91 mW
   * - ``vpu_top``, own cells and macros
     - 38.37 mW
     - 31.57 mW
     - 6.21 mW
     - 0.60 mW
     - 5.65 mW
     - 4.18 mW
     - 8.67 mW
     - 19.89 mW
   * - die
     - 171.06 mW
     - 137.54 mW
     - 30.63 mW
     - 2.89 mW
     - 17.66 mW
     - 35.82 mW
     - 18.05 mW
     - 99.53 mW

Each register-file macro takes about 4.98 mW from its Liberty view, almost all of it the energy
that the view gives its two clock pins at every edge, whatever the reads and writes. The
specification's drop analysis takes each macro at 4 mW instead. The sign-off command's ``power``
check adds those 4 mW to the Liberty figure of each macro. In run clean-2 it gives 49.18 mW for the
lane, which is the mean of the four lane figures above with 16 mW added for the lane's four macros,
and 251.78 mW for the top with its four lanes, which is the die's figure with 80 mW added for the
twenty macros and 0.7 mW more.

The activity propagation of this OpenROAD never reaches some pins, whatever the SAIF gives them.
The script accepts two kinds and fails on any other:

- Clock pins take their clock's activity. This is exact where buffers and inverters alone lie
  between the pin and the ``clk`` port, which the script checks: 563 pins in each lane and 3,063 at
  the top.
- The outputs of the macros and of the lanes' timing views are left idle, with the buffers and
  loads that they alone drive: 512 pins on 256 nets in each lane, and 3,588 pins on 1,288 nets at
  the top. At one transition a cycle the switching power of those nets would be at most 0.21 mW in
  a lane and 3.19 mW at the top, and the internal power of the buffers on them is left out too.
  The 0.7 mW by which the sign-off figure exceeds the die's lies within that bound.

Not reported
------------

- Power at SS and FF, with a lane disabled, or over the stream alone. The activity window is the
  whole ``workload`` run, with seed 1.
- Glitch power, since the simulation has no delays.
- The static drop at these figures. The sign-off ``ir`` check of run clean-2 uses its own power
  figures, 1.66% on VDD and 1.58% on VSS at the top and 0.59% on VDD and 0.57% on VSS in the
  lane.
- The trunk's length from the port to each tap, since the root net is shared by both sides.
