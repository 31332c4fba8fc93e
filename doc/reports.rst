Titicaca-VPU reports
====================

Titicaca-VPU is routed as four ``vpu_lane`` partitions around the ``vpu_top`` band, and ``clk``
reaches the lanes through a scripted H-tree. The read and write clocks of every register-file
macro are gated by the enables of their ports (specification, Register file and Clocking), and the
band's clock tree is built of SLVT cells. The figures below are read from the routed databases of
run clean-7, release 1.4, by the project's target scripts and the power report of
``flow/reports.mk``. Run clean-7 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``999e825`` in a build folder that began empty, and its records are commit
``71aa3fc``. The lane's LEF and its Liberty views at all three corners match the committed abstract
byte for byte, so the lane is that of runs clean-4 to clean-6 and its figures below stand for all
four.

Both sign-off runs passed (``SIGNOFF PASS vpu_lane: 29 passed`` and ``SIGNOFF PASS vpu_top: 29
passed``). ``make signoff`` runs the sign-off command on each level and then the target scripts on
the routed databases with their extracted parasitics. Every target script passed, flat timing
included at both corners and in both modes, with all 19,053 register clock pins timed. Flat timing
in func reads a setup WNS of 40.9 ps at SS and a hold WNS of 8.2 ps at FF against the 8 ps target
(8.2 ps in clean-5 as well). The power report is not part of ``make signoff`` and was made by
``make report-power`` on the same databases, with ``TARGETS_WORK`` set to a folder of its own. The
rates and latencies come from the sign-off command's check of the testbench in the same run.
Figures of release 1.2 (run clean-5) and release 1.1 (run clean-3) are kept where they show what
changed.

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

.. list-table:: Tap arrivals (run clean-7)
   :header-rows: 1

   * - lane clock pin
     - SS
     - FF
   * - ``u_lane0/clk``
     - 142.0 ps
     - 87.3 ps
   * - ``u_lane1/clk``
     - 141.4 ps
     - 86.6 ps
   * - ``u_lane2/clk``
     - 143.1 ps
     - 88.3 ps
   * - ``u_lane3/clk``
     - 141.3 ps
     - 86.5 ps
   * - spread (limit 15 ps), taken before rounding
     - 1.8 ps
     - 1.8 ps

Each tap is reached from the ``clk`` port through the root buffer ``clock_root_cell``
(``BUFx16f_ASAP7_75t_L``), the branch buffer of its side, ``clock_branch_west_cell`` or
``clock_branch_east_cell`` (``BUFx16f_ASAP7_75t_L``), and its own tap buffer
``clock_tap_u_laneN_cell`` (``BUFx12f_ASAP7_75t_L``). The script finds this path by walking back
from each lane clock pin, and sums the routed wire of each net on it by layer.

.. list-table:: Routed trunk wire (run clean-7)
   :header-rows: 1

   * - net
     - driven by
     - M6
     - M7
     - M2 to M5
   * - ``clk``
     - the ``clk`` port
     - 0.55 um
     - 105.01 um
     - 0.73 um
   * - ``clock_root``
     - ``clock_root_cell``
     - 126.00 um
     - 0.77 um
     - 1.55 um
   * - ``clock_branch_west``
     - ``clock_branch_west_cell``
     - 0.78 um
     - 47.42 um
     - 2.12 um
   * - ``clock_branch_east``
     - ``clock_branch_east_cell``
     - 0.95 um
     - 48.13 um
     - 1.47 um
   * - ``clock_tap_u_lane0``
     - ``clock_tap_u_lane0_cell``
     - 0.12 um
     - 0.26 um
     - 0.93 um
   * - ``clock_tap_u_lane1``
     - ``clock_tap_u_lane1_cell``
     - 0.01 um
     - 0.26 um
     - 1.39 um
   * - ``clock_tap_u_lane2``
     - ``clock_tap_u_lane2_cell``
     - 1.15 um
     - 0.32 um
     - 2.29 um
   * - ``clock_tap_u_lane3``
     - ``clock_tap_u_lane3_cell``
     - 0.25 um
     - 0.32 um
     - 1.07 um
   * - all eight nets
     -
     - 129.80 um
     - 202.48 um
     - 11.52 um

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

The two east taps (``u_lane1`` and ``u_lane3``) lie within 0.1 ps of each other at both corners, and
the two west taps 1.1 ps apart at SS and 1.0 ps at FF. ``u_lane2`` arrives last at both corners, 1.1
to 1.8 ps after the others at SS and 1.0 to 1.8 ps at FF. The east branch carries 0.71 um more M7
than the west one, and ``clock_tap_u_lane2`` carries 1.15 um of M6 and 2.29 um on M2 to M5, more
than any other tap. Whether this wire causes the lag of ``u_lane2`` was not traced. The spread was
4.1 ps at SS and 3.7 ps at FF in release 1.3 (run clean-6), 1.4 ps and 0.8 ps in release 1.2 (run
clean-5), 1.8 ps and 1.2 ps in run clean-4, 4.2 ps and 3.7 ps in release 1.1 (run clean-3), and
0.1 ps and 0.8 ps in release 1.0 (run clean-2).

Cell shares
-----------

A hold buffer is a cell that the flow's hold repair placed (named ``hold*``). Cell area and cell
counts leave out taps, fill and macros. At the top, ``hold_share.tcl`` and ``slvt_share.tcl`` also
read the lane's database (``LANE_ODB``) and count it once for each lane instance, which gives the
die.

.. list-table:: Hold buffers (run clean-7, estimates)
   :header-rows: 1

   * - level
     - hold buffers
     - their area
     - cell area
     - share (limit under 10%)
     - clean-5 share
     - clean-3 share
   * - ``vpu_lane``
     - 1,076
     - 78.4 um2
     - 3,925.5 um2
     - 2.00%
     - 2.00%
     - 2.07%
   * - ``vpu_top``, own cells
     - 2,805
     - 204.5 um2
     - 5,906.4 um2
     - 3.46%
     - 3.13%
     - 2.76%
   * - die, top and four lanes
     - 7,109
     - 518.2 um2
     - 21,608.3 um2
     - 2.40%
     - 2.31%
     - 2.25%

.. list-table:: SLVT cells (run clean-7, estimates)
   :header-rows: 1

   * - level
     - SLVT cells
     - cells
     - share (limit 32%)
     - clean-5 share
     - clean-3 share
   * - ``vpu_lane``
     - 4,500
     - 28,165
     - 16.0%
     - 16.0%
     - 14.4%
   * - ``vpu_top``, own cells
     - 4,720
     - 36,595
     - 12.9%
     - 13.1%
     - 8.4%
   * - die, top and four lanes
     - 22,720
     - 149,255
     - 15.2%
     - 15.3%
     - 13.0%

The top holds 280 more hold buffers and 270 more cells than in clean-5 (2,525 hold buffers, 3.13%,
36,325 cells), and 51 fewer SLVT cells (4,771). Where the 280 added hold buffers sit was not
counted. The band's clock tree, built of SLVT cells, is counted among the SLVT cells.

Throughput and latencies
------------------------

The testbench measures these at the ports of ``vpu_top`` (see the specification's verification
section). The figures are those of the sign-off ``bench`` check on the RTL in the top's record
sign-off of clean-7, which runs the top-level testbench with the four lanes in it. The four
disabled-lane rates are the least and the largest of the ``spare`` run, both 66.7%, and the
``chains`` run checks each latency below for equality with the specification. The ``gatesim``
check passes the same runs on the synthesised and final netlists, each from three random power-up
states and from all ones. The lane's record sign-off runs its ``bench`` check through the same
testbench and passed it too. Every figure is the same as in releases 1.1 to 1.3.

.. list-table:: Rates and latencies (run clean-7)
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
of ``vpu_top`` as SAIF over the whole run (3,780.7 ns, from power-up through the stream to the
read-back), since the testbench itself writes no files. OpenROAD then reads each level's routed
database with its extracted parasitics, the kit's typical Liberty (TT, 0.7 V, 25 C) and the
macro's Liberty. The lane is reported once for each lane instance, at that instance's activity,
and the die adds the four lanes to the top's own cells and macros. Registers, logic, clock tree
and macros add up to the total, and so do internal, switching and leakage power.

.. list-table:: Power at the workload's activity, TT (run clean-7, estimates)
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
     - 20.90 mW
     - 14.39 mW
     - 5.93 mW
     - 0.58 mW
     - 3.06 mW
     - 7.64 mW
     - 2.46 mW
     - 7.74 mW
   * - ``u_lane1``
     - 20.91 mW
     - 14.40 mW
     - 5.93 mW
     - 0.58 mW
     - 3.07 mW
     - 7.64 mW
     - 2.46 mW
     - 7.74 mW
   * - ``u_lane2``
     - 20.85 mW
     - 14.38 mW
     - 5.90 mW
     - 0.58 mW
     - 3.05 mW
     - 7.60 mW
     - 2.46 mW
     - 7.74 mW
   * - ``u_lane3``
     - 20.89 mW
     - 14.39 mW
     - 5.92 mW
     - 0.58 mW
     - 3.06 mW
     - 7.63 mW
     - 2.46 mW
     - 7.75 mW
   * - ``vpu_top``, own cells and macros
     - 19.88 mW
     - 13.03 mW
     - 6.19 mW
     - 0.66 mW
     - 5.66 mW
     - 4.30 mW
     - 7.93 mW
     - 1.98 mW
   * - die
     - 103.43 mW
     - 70.59 mW
     - 29.87 mW
     - 2.97 mW
     - 17.89 mW
     - 34.81 mW
     - 17.78 mW
     - 32.96 mW

The lane is that of clean-5, and its four figures lie 0.04 to 0.07 mW under clean-5's at the
activity of the top's workload run. The top takes 0.35 mW less than in clean-5 (20.23 mW). Its clock
tree fell from 8.35 mW to 7.93 mW and its logic rose from 4.21 mW to 4.30 mW, and its registers and
macros are within 0.03 mW of what they were. The cause of the clock tree's fall was not traced.

The table below sets the report's columns of run clean-7 against those of releases 1.1 (run
clean-3) and 1.2 (run clean-5), with the lane taken as the mean of its four instances. Leakage is
not a column of its own in that sum, but the part of the total that the other four columns leak.

.. list-table:: Power by the report's columns, TT, releases 1.1, 1.2 and 1.4 (estimates)
   :header-rows: 1

   * - column
     - lane, clean-3
     - lane, clean-5
     - lane, clean-7
     - top, clean-3
     - top, clean-5
     - top, clean-7
     - die, clean-3
     - die, clean-5
     - die, clean-7
   * - macros
     - 19.91 mW
     - 7.77 mW
     - 7.74 mW
     - 19.89 mW
     - 1.99 mW
     - 1.98 mW
     - 99.53 mW
     - 33.08 mW
     - 32.96 mW
   * - clock tree
     - 2.66 mW
     - 2.47 mW
     - 2.46 mW
     - 6.82 mW
     - 8.35 mW
     - 7.93 mW
     - 17.46 mW
     - 18.22 mW
     - 17.78 mW
   * - registers
     - 3.02 mW
     - 3.06 mW
     - 3.06 mW
     - 5.66 mW
     - 5.69 mW
     - 5.66 mW
     - 17.75 mW
     - 17.95 mW
     - 17.89 mW
   * - logic
     - 7.85 mW
     - 7.63 mW
     - 7.63 mW
     - 4.06 mW
     - 4.21 mW
     - 4.30 mW
     - 35.46 mW
     - 34.75 mW
     - 34.81 mW
   * - total
     - 33.45 mW
     - 20.94 mW
     - 20.89 mW
     - 36.43 mW
     - 20.23 mW
     - 19.88 mW
     - 170.20 mW
     - 103.98 mW
     - 103.43 mW
   * - of which leakage
     - 0.57 mW
     - 0.58 mW
     - 0.58 mW
     - 0.59 mW
     - 0.66 mW
     - 0.66 mW
     - 2.88 mW
     - 2.97 mW
     - 2.97 mW

The gated macro clocks of release 1.2 take the lane's four macros from 19.91 mW to 7.74 mW and the
top's four from 19.89 mW to 1.98 mW, so the die's twenty macros take 32.96 mW instead of 99.53 mW.
The macro's Liberty view charges its energy at every edge of ``rclk`` and ``wclk``, whatever the
enables, and with the gates a pin sees an edge only in a cycle that uses its port. Each lane macro
takes about 1.94 mW at the workload and each top macro about 0.50 mW, against about 4.98 mW in
release 1.1. The die as a whole takes 66.77 mW less than in release 1.1, and its macros alone
66.57 mW less. The lane's clock tree takes 0.20 mW less. The top's clock tree takes 1.11 mW more.
It holds the clock gates of the top's macro pins and the band's tree of SLVT cells, and the rise
was not split between them. Registers, logic and leakage change by less than 0.8 mW on the die.

The sign-off command's ``power`` check adds the specification's 4 mW to the Liberty figure of each
macro and takes its activity from the workload run of its own bench (3,785 ns in the lane's run).

.. list-table:: Power against the specification's goals (releases 1.1, 1.2 and 1.4, estimates)
   :header-rows: 1

   * - figure
     - clean-3
     - clean-5
     - clean-7
     - goal
   * - sign-off ``power_mw`` of ``vpu_lane``
     - 49.45 mW
     - 36.90 mW
     - 36.90 mW
     - 42 mW
   * - sign-off ``power_mw`` of ``vpu_top`` with its four lanes
     - 251.07 mW
     - 184.49 mW
     - 184.21 mW
     - 200 mW
   * - die at the workload, TT (``make report-power``)
     - 170.20 mW
     - 103.98 mW
     - 103.43 mW
     - 120 mW

The lane's sign-off figure contains 23.78 mW for its four macros, 16 mW of it added, and lies
within 0.02 mW of the mean of the four lane figures above with 16 mW added.

The top's record sign-off of clean-7 passed its ``levels`` check on the lane's own record run and
counted each lane at the 36.9 mW of that run. Of its ``power_mw`` of 184.21 mW, the top's own
cells and macros take 36.62 mW (17.99 mW of macros, 16 mW of them added), against 36.90 mW in
clean-5.

The die's 103.43 mW is made up as follows, largest first (run clean-7, estimates):

1. logic, 34.81 mW (33.7%)
2. macros, 32.96 mW (31.9%)
3. registers, 17.89 mW (17.3%)
4. clock tree, 17.78 mW (17.2%)
5. leakage, 2.97 mW (2.9%), within the four above

No further recovery was taken in releases 1.2 to 1.4. Each would need a new release run.

The activity propagation of this OpenROAD never reaches some pins, whatever the SAIF gives them.
The script accepts two kinds and fails on any other:

- Clock pins take their clock's activity. This is exact where buffers and inverters alone lie
  between the pin and the ``clk`` port, which the script checks: 641 pins in each lane and 2,821 at
  the top, against 2,885 at the top in clean-5 and 749 and 2,817 in clean-3.
- The outputs of the macros and of the lanes' timing views are left idle, with the buffers and
  loads that they alone drive: 512 pins on 256 nets in each lane, and 4,696 pins on 1,842 nets at
  the top (4,528 on 1,758 in clean-5). At one transition a cycle the switching power of those nets
  would be at most 0.19 mW in a lane, 3.23 mW at the top and 3.99 mW for the die, and the internal
  power of the buffers on them is left out too. The 0.74 mW by which the top's own sign-off figure
  exceeds the top's figure above with 16 mW added lies within the top's bound.

Not reported
------------

- Power at SS and FF, with a lane disabled, or over the stream alone. The activity window is the
  whole ``workload`` run, with seed 1.
- Glitch power, since the simulation has no delays.
- The static drop at these figures. The sign-off ``ir`` check of run clean-7 uses its own power
  figures and gives 0.40% on VDD and 0.39% on VSS in the lane (limit 1%), and 1.24% on VDD and
  1.19% on VSS at the top with the lanes at 36.9 mW each (limit 2%, see Titicaca-VPU partition
  budgets, Static drop).
- The trunk's length from the port to each tap, since the root net is shared by both sides.
