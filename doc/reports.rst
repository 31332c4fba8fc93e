Titicaca-VPU reports
====================

Titicaca-VPU is routed as four ``vpu_lane`` partitions around the ``vpu_top`` band, and ``clk``
reaches the lanes through a scripted H-tree. In release 1.2 the read and write clocks of every
register-file macro are gated by the enables of their ports (specification, Register file and
Clocking), and the band's clock tree is built of SLVT cells. The figures below are read from the
routed databases of run clean-5, release 1.2, by the project's target scripts and the power report
of ``flow/reports.mk``.

Run clean-5 ran ``make signoff SIGNOFF_FLAGS=--record`` at 7 threads in a fresh clone of commit
``ea52b18`` whose build folder began empty. The one change to the design flow since run clean-4 is
that commit, with which the flow repairs the hold of the top's inputs on ``clk`` against a minimum
delay of -5 ps, while sign-off, the timing views and the hand-off SDC keep 0. Flat timing takes the
input budgets from a reference register that lies 3.5 ps earlier at FF than the one that the top
alone chooses, which left clean-4's flat hold at FF at +6.6 ps against the 8 ps target (run record
flat-hold-1).

The top's last repair stage stopped on a fault of the flow. The second repair round had left no
net within 5% of the slew limit, so ``flow/scripts/eco_last.tcl`` took its early exit, which copied
the database but not its extraction, and the setup round after it found no ``5_5_eco_last.spef``.
Commit ``2512b93`` mends the early exit. The checkout was fast-forwarded to it and the same ``make``
was started again. Only the top's last stage and what follows it ran again: the last and setup
rounds, which found nothing to repair, the final stage and the views. The databases therefore come
from ``ea52b18`` up to the top's second repair round and from ``2512b93`` after it. A clean build
of ``2512b93`` was not run. The lane's netlist, DEF, LEF and Liberty views have the same SHA-1 sums
as those of clean-4, so the lane is the same as clean-4's and its figures below stand for both
runs.

Both sign-off runs passed with ``--record`` (``SIGNOFF PASS vpu_lane: 29 passed`` and ``SIGNOFF PASS
vpu_top: 29 passed``), and their records are commit ``35df46b``. ``make signoff`` runs the sign-off
command on each level and then the target scripts on the routed databases with their extracted
parasitics. Every target script passed, flat timing included at both corners and in both modes,
and flat hold at FF in func now reads +8.2 ps against the 8 ps target. The power report is not
part of ``make signoff`` and was made by ``make report-power`` in the same clone on the same
databases, beside the sign-off runs, with ``TARGETS_WORK`` set to a folder of its own in the run's
build folder. The rates and latencies come from the sign-off command's check of the testbench in
the same run. Figures of release 1.1 (run clean-3, built by ``61b0150``) are kept where they show
what changed, and those of clean-4 where the top differs.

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

.. list-table:: Tap arrivals (run clean-5)
   :header-rows: 1

   * - lane clock pin
     - SS
     - FF
   * - ``u_lane0/clk``
     - 141.4 ps
     - 86.7 ps
   * - ``u_lane1/clk``
     - 142.7 ps
     - 87.4 ps
   * - ``u_lane2/clk``
     - 141.5 ps
     - 86.7 ps
   * - ``u_lane3/clk``
     - 142.8 ps
     - 87.4 ps
   * - spread (limit 15 ps), taken before rounding
     - 1.4 ps
     - 0.8 ps

Each tap is reached from the ``clk`` port through the root buffer ``clock_root_cell``
(``BUFx16f_ASAP7_75t_L``), the branch buffer of its side, ``clock_branch_west_cell`` or
``clock_branch_east_cell`` (``BUFx16f_ASAP7_75t_L``), and its own tap buffer
``clock_tap_u_laneN_cell`` (``BUFx12f_ASAP7_75t_L``). The script finds this path by walking back
from each lane clock pin, and sums the routed wire of each net on it by layer.

.. list-table:: Routed trunk wire (run clean-5)
   :header-rows: 1

   * - net
     - driven by
     - M6
     - M7
     - M2 to M5
   * - ``clk``
     - the ``clk`` port
     - 0.26 um
     - 105.01 um
     - 0.99 um
   * - ``clock_root``
     - ``clock_root_cell``
     - 126.19 um
     - 3.97 um
     - 0.84 um
   * - ``clock_branch_west``
     - ``clock_branch_west_cell``
     - 0.78 um
     - 48.45 um
     - 1.11 um
   * - ``clock_branch_east``
     - ``clock_branch_east_cell``
     - 0.85 um
     - 49.41 um
     - 2.37 um
   * - ``clock_tap_u_lane0``
     - ``clock_tap_u_lane0_cell``
     - 0.05 um
     - 0.26 um
     - 0.98 um
   * - ``clock_tap_u_lane1``
     - ``clock_tap_u_lane1_cell``
     - 0.29 um
     - 0.32 um
     - 0.92 um
   * - ``clock_tap_u_lane2``
     - ``clock_tap_u_lane2_cell``
     - 0.02 um
     - 0.32 um
     - 1.45 um
   * - ``clock_tap_u_lane3``
     - ``clock_tap_u_lane3_cell``
     - 0.82 um
     - 0.45 um
     - 1.49 um
   * - all eight nets
     -
     - 129.26 um
     - 208.18 um
     - 10.16 um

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

The two taps of each side lie within 0.1 ps of each other at both corners, and the east taps
(``u_lane1`` and ``u_lane3``) arrive 1.2 to 1.4 ps after the west ones at SS and about 0.7 ps after
them at FF. The east branch has 0.96 um more M7 than the west one. In clean-4 the spread was 1.8 ps
at SS and 1.2 ps at FF, in release 1.1 (run clean-3) 4.2 ps and 3.7 ps, and in release 1.0 (run
clean-2, built by ``27d6345``) 0.1 ps at SS and 0.8 ps at FF.

Cell shares
-----------

A hold buffer is a cell that the flow's hold repair placed (named ``hold*``). Cell area and cell
counts leave out taps, fill and macros. At the top, ``hold_share.tcl`` and ``slvt_share.tcl`` also
read the lane's database (``LANE_ODB``) and count it once for each lane instance, which gives the
die.

.. list-table:: Hold buffers (run clean-5, estimates)
   :header-rows: 1

   * - level
     - hold buffers
     - their area
     - cell area
     - share (limit under 10%)
     - clean-3 share
   * - ``vpu_lane``
     - 1,076
     - 78.4 um2
     - 3,925.5 um2
     - 2.00%
     - 2.07%
   * - ``vpu_top``, own cells
     - 2,525
     - 184.1 um2
     - 5,885.2 um2
     - 3.13%
     - 2.76%
   * - die, top and four lanes
     - 6,829
     - 497.8 um2
     - 21,587.2 um2
     - 2.31%
     - 2.25%

.. list-table:: SLVT cells (run clean-5, estimates)
   :header-rows: 1

   * - level
     - SLVT cells
     - cells
     - share (limit 32%)
     - clean-3 share
   * - ``vpu_lane``
     - 4,500
     - 28,165
     - 16.0%
     - 14.4%
   * - ``vpu_top``, own cells
     - 4,771
     - 36,325
     - 13.1%
     - 8.4%
   * - die, top and four lanes
     - 22,771
     - 148,985
     - 15.3%
     - 13.0%

The top holds 95 more hold buffers and 88 more cells than in clean-4 (2,430 hold buffers, 3.01%,
36,237 cells), the first run in which its inputs are repaired against -5 ps. Its SLVT cells are as
many as in clean-4, and 1,736 more than in clean-3. The band's clock tree, built of SLVT cells in
release 1.2, is counted among them, but its own share of the rise was not counted.

Throughput and latencies
------------------------

The testbench measures these at the ports of ``vpu_top`` (see the specification's verification
section). The figures are those of the sign-off ``bench`` check on the RTL in the top's record
sign-off of clean-5, which runs the top-level testbench with the four lanes in it. Its ``gatesim``
check passes the same runs on the synthesised and final netlists and prints the same rates and
latencies. The lane's record sign-off runs its ``bench`` check through the same testbench and
passed it too. Every figure is the same as in clean-3 and clean-4.

.. list-table:: Rates and latencies (run clean-5)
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
and the die adds the four lanes to the top's own cells and macros. Registers, logic, clock tree
and macros add up to the total, and so do internal, switching and leakage power.

.. list-table:: Power at the workload's activity, TT (run clean-5, estimates)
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
     - 20.97 mW
     - 14.45 mW
     - 5.94 mW
     - 0.58 mW
     - 3.07 mW
     - 7.66 mW
     - 2.47 mW
     - 7.77 mW
   * - ``u_lane1``
     - 20.95 mW
     - 14.44 mW
     - 5.94 mW
     - 0.58 mW
     - 3.07 mW
     - 7.65 mW
     - 2.47 mW
     - 7.77 mW
   * - ``u_lane2``
     - 20.90 mW
     - 14.42 mW
     - 5.91 mW
     - 0.58 mW
     - 3.05 mW
     - 7.61 mW
     - 2.47 mW
     - 7.77 mW
   * - ``u_lane3``
     - 20.93 mW
     - 14.43 mW
     - 5.92 mW
     - 0.58 mW
     - 3.07 mW
     - 7.62 mW
     - 2.47 mW
     - 7.77 mW
   * - ``vpu_top``, own cells and macros
     - 20.23 mW
     - 13.47 mW
     - 6.11 mW
     - 0.66 mW
     - 5.69 mW
     - 4.21 mW
     - 8.35 mW
     - 1.99 mW
   * - die
     - 103.98 mW
     - 71.20 mW
     - 29.81 mW
     - 2.97 mW
     - 17.95 mW
     - 34.75 mW
     - 18.22 mW
     - 33.08 mW

The four lane figures are the same as in clean-4. The top takes 0.03 mW more than in clean-4
(20.20 mW). Its logic rose from 4.17 mW to 4.21 mW, and its registers, clock tree and macros are
as they were.

The table below sets the report's columns of run clean-5 against those of run clean-3, with the
lane taken as the mean of its four instances. Leakage is not a column of its own in that sum, but
the part of the total that the other four columns leak.

.. list-table:: Power by the report's columns, TT, run clean-3 against run clean-5 (estimates)
   :header-rows: 1

   * - column
     - lane, clean-3
     - lane, clean-5
     - top, clean-3
     - top, clean-5
     - die, clean-3
     - die, clean-5
   * - macros
     - 19.91 mW
     - 7.77 mW
     - 19.89 mW
     - 1.99 mW
     - 99.53 mW
     - 33.08 mW
   * - clock tree
     - 2.66 mW
     - 2.47 mW
     - 6.82 mW
     - 8.35 mW
     - 17.46 mW
     - 18.22 mW
   * - registers
     - 3.02 mW
     - 3.06 mW
     - 5.66 mW
     - 5.69 mW
     - 17.75 mW
     - 17.95 mW
   * - logic
     - 7.85 mW
     - 7.63 mW
     - 4.06 mW
     - 4.21 mW
     - 35.46 mW
     - 34.75 mW
   * - total
     - 33.45 mW
     - 20.94 mW
     - 36.43 mW
     - 20.23 mW
     - 170.20 mW
     - 103.98 mW
   * - of which leakage
     - 0.57 mW
     - 0.58 mW
     - 0.59 mW
     - 0.66 mW
     - 2.88 mW
     - 2.97 mW

The gated macro clocks take the lane's four macros from 19.91 mW to 7.77 mW and the top's four
from 19.89 mW to 1.99 mW, so the die's twenty macros take 33.08 mW instead of 99.53 mW. The
macro's Liberty view charges its energy at every edge of ``rclk`` and ``wclk``, whatever the
enables, and with the gates a pin sees an edge only in a cycle that uses its port. Each lane macro
now takes about 1.94 mW at the workload and each top macro about 0.50 mW, against about 4.98 mW
in clean-3. The die as a whole takes 66.22 mW less, and its macros alone 66.45 mW less. The
lane's clock tree takes 0.19 mW less. The top's clock tree takes 1.53 mW more. It now holds the
clock gates of the top's macro pins and the band's tree of SLVT cells, and the rise was not split
between them. Registers, logic and leakage change by less than 0.8 mW on the die.

The sign-off command's ``power`` check adds the specification's 4 mW to the Liberty figure of each
macro and takes its activity from the workload run of its own bench (3,785 ns in the lane's run).

.. list-table:: Power against the specification's goals (run clean-3 against run clean-5, estimates)
   :header-rows: 1

   * - figure
     - clean-3
     - clean-5
     - goal
   * - sign-off ``power_mw`` of ``vpu_lane``
     - 49.45 mW
     - 36.90 mW
     - 42 mW
   * - sign-off ``power_mw`` of ``vpu_top`` with its four lanes
     - 251.07 mW
     - 184.49 mW
     - 200 mW
   * - die at the workload, TT (``make report-power``)
     - 170.20 mW
     - 103.98 mW
     - 120 mW

The lane's sign-off figure contains 23.78 mW for its four macros, 16 mW of it added, and lies
within 0.04 mW of the mean of the four lane figures above with 16 mW added.

The top's record sign-off of clean-5 passed its ``levels`` check on the lane's own record run and
counted each lane at the 36.9 mW of that run. Of its ``power_mw`` of 184.49 mW, the top's own
cells and macros take 36.90 mW (17.99 mW of macros, 16 mW of them added). The third top sign-off
of clean-4 gave 184.47 mW in the same way.

After gating, the die's 103.98 mW is made up as follows, largest first (run clean-5, estimates):

1. logic, 34.75 mW (33.4%)
2. macros, 33.08 mW (31.8%)
3. clock tree, 18.22 mW (17.5%)
4. registers, 17.95 mW (17.3%)
5. leakage, 2.97 mW (2.9%), within the four above

No further recovery was taken in release 1.2. Each would need a new release run.

The activity propagation of this OpenROAD never reaches some pins, whatever the SAIF gives them.
The script accepts two kinds and fails on any other:

- Clock pins take their clock's activity. This is exact where buffers and inverters alone lie
  between the pin and the ``clk`` port, which the script checks: 641 pins in each lane and 2,885 at
  the top, against 749 and 2,817 in clean-3.
- The outputs of the macros and of the lanes' timing views are left idle, with the buffers and
  loads that they alone drive: 512 pins on 256 nets in each lane, and 4,528 pins on 1,758 nets at
  the top (4,638 on 1,813 in clean-4). At one transition a cycle the switching power of those nets
  would be at most 0.19 mW in a lane, 3.22 mW at the top and 3.98 mW for the die, and the internal
  power of the buffers on them is left out too. The 0.67 mW by which the top's own sign-off figure
  exceeds the top's figure above with 16 mW added lies within the top's bound.

Not reported
------------

- Power at SS and FF, with a lane disabled, or over the stream alone. The activity window is the
  whole ``workload`` run, with seed 1.
- Glitch power, since the simulation has no delays.
- The static drop at these figures. The sign-off ``ir`` check of run clean-5 uses its own power
  figures and gives 0.40% on VDD and 0.39% on VSS in the lane (limit 1%), and 1.24% on VDD and
  1.19% on VSS at the top with the lanes at 36.9 mW each (limit 2%, see Titicaca-VPU partition
  budgets, Static drop).
- The trunk's length from the port to each tap, since the root net is shared by both sides.

The ``--release`` runs of the sign-off command at commit ``35df46b``, on the same build, ended
``SIGNOFF PASS vpu_lane: 30 passed`` and ``SIGNOFF PASS vpu_top: 30 passed`` with the same figures
as the record runs (``power_mw`` 36.90 mW and 184.49 mW, estimates).
