Titicaca-VPU partition budgets
==============================

The lane partition ``vpu_lane`` is hardened once and placed four times around the band:
``u_lane0`` and ``u_lane1`` on the north side (R0), ``u_lane2`` and ``u_lane3`` on the south side
(MX), each with its pin edge facing the band. One lane constraint set serves all four placements.
It divides every crossing between a lane and the band at the lane pin, and the clock latency and
the static drop between the two levels. The figures from layout on this page come from run
clean-6, release 1.3, with its sign-off records in commit ``51dbb5c`` (Titicaca-VPU reports).
Against release 1.2 (run clean-5) the band's register block has a mended lane-disable crossing
and the top's flow a clock stage after its last repair round, so the top was built again. The
lane was built again from the same RTL, its LEF and Liberty views are byte for byte those of
clean-5, whose lane is that of clean-4, and its sign-off figures are the same, so the lane's own
figures are unchanged. The static drop rests on the bank macros' abstract and typical-only views,
so its figures are estimates.

Port budgets
------------

Every lane port is registered on both sides, so a crossing runs from a band register over a wire
to a lane register, or the other way (specification, Partitioning). The lane constraint set gives
the band's part of each crossing as an input or output delay, a share of the clk period counted
from the mean clock arrival at the lane's registers (specification, Timing). The lane keeps the
rest of the period for its own logic and wire, its register's setup time and the 30 ps setup
uncertainty.

Outside the lane a crossing takes the band register's clock-to-output time, 60 ps at SS, and at
most the band's length and height in repeated wire at 1.1 ps/um. The lane constraint set takes
280 um for this, which gives about 390 ps with the 5% late derate, so an input gets 40% of the
period (444.4 ps). The band side of an output has the same wire and the band register's setup
time of 20 ps, about 345 ps with derates, so an output gets 35% (388.9 ps). On the die as built
(specification, Floorplan) the band is 245.7 um long and 52 um tall. The longest crossing is
therefore about 298 um, and it gives 407 ps for an input and 365 ps for an output, which still
fit the two shares.

The minimum delays are 0. An input from the band must not arrive before the lane's mean clock
arrival, and an output must hold for the 8 ps hold uncertainty after it, so the tree latency
cancels and a port register needs only its own hold time.

.. list-table:: Lane port groups and their budgets (clk at 1,111 ps, shift at 10,000 ps)
   :header-rows: 1

   * - group
     - pins
     - direction
     - contents
     - band's share
     - lane's share
   * - ``rst_n``
     - 1
     - in
     - core reset, synchronised in the band
     - 40%, 444.4 ps
     - 60%
   * - ``ctl_*``
     - 78
     - in
     - read, ``xo``, slot, addend, load and ``wi`` commands
     - 40%, 444.4 ps
     - 60%
   * - ``xi_*``
     - 129
     - in
     - permuted multiplicands and their valid bit
     - 40%, 444.4 ps
     - 60%
   * - ``wi_*``
     - 65
     - in
     - borrowed addend or borrowed result
     - 40%, 444.4 ps
     - 60%
   * - ``li_*``
     - 65
     - in
     - the lane's element of a load beat
     - 40%, 444.4 ps
     - 60%
   * - ``sts_*``
     - 6
     - out
     - completion status and flags
     - 35%, 388.9 ps
     - 65%
   * - ``xo_*``
     - 129
     - out
     - source elements to the band input registers
     - 35%, 388.9 ps
     - 65%
   * - ``ro_*``
     - 65
     - out
     - borrowed result
     - 35%, 388.9 ps
     - 65%
   * - ``scan_in``
     - 4
     - in
     - chain inputs from the band's segment, in shift
     - 40%, 4,000 ps
     - 60%
   * - ``scan_out``
     - 4
     - out
     - chain outputs to the top's ``scan_out`` ports, in shift
     - 40%, 4,000 ps
     - 60%

``scan_en`` and ``test_mode`` are budgeted with the scan inputs, but each mode holds them at a
constant, so no timed path crosses on them. In func ``scan_en`` is 0 and the chains carry no data.
In shift every scan flop takes its scan input, so the chains are the only crossings between
registers, and the reset comes straight from its port.

Clock latency
-------------

The lane's clock pin is its tap of the H-tree. Of the 600 ps insertion budget about 150 ps go to
the taps, and a lane may take at most 250 ps from its pin to any of its sinks (specification,
Clocking). The lane's tree is shared with nothing in the band, so the 5% derates act on all of it
in every crossing. Held to 250 ps, it costs a crossing bit at FF no more than the few picoseconds
of hold that the hold budget covers (specification, Timing). The band's tree is balanced to the
lane's mean register latency.

.. list-table:: Clock budgets across the partition (run clean-6, ``make targets-top``)
   :header-rows: 1

   * - figure
     - budget
     - SS
     - FF
     - clean-5, SS / FF
     - clean-3, SS / FF
   * - clk port to the four lane taps
     - about 150 ps
     - 143.1 to 147.1 ps
     - 88.2 to 91.9 ps
     - 141.4 to 142.8 ps / 86.7 to 87.4 ps
     - 141.2 to 145.4 ps / 86.4 to 90.1 ps
   * - spread of the four taps
     - 15 ps
     - 4.1 ps
     - 3.7 ps
     - 1.4 ps / 0.8 ps
     - 4.2 ps / 3.7 ps
   * - slew at the lane clock pins
     - within 5 ps of 34 ps (SS) and 24 ps (FF)
     - 32.4 to 35.1 ps
     - 21.6 to 25.0 ps
     - 32.5 to 33.2 ps / 21.9 to 22.6 ps
     - 31.0 to 31.4 ps / 20.3 to 20.8 ps
   * - lane clock pin to its latest sink
     - 250 ps
     - 218.3 ps
     - 145.2 ps
     - 218.3 ps / 145.2 ps
     - 244.1 ps / 167.5 ps
   * - lane clock pin to its registers, mean
     -
     - 202.5 ps
     - 129.1 ps
     - 202.5 ps / 129.1 ps
     - 220.0 ps / 141.3 ps
   * - band registers against lane registers
     - 10 ps
     - +0.2 ps
     - +0.2 ps
     - +0.8 ps / +1.4 ps
     - +9.6 ps / -3.9 ps
   * - insertion, clk port to any sink
     - 600 ps
     - 373.9 ps
     - 237.9 ps
     - 383.5 ps / 247.4 ps
     - 397.2 ps / 257.6 ps
   * - skew across both levels
     - 100 ps
     - 75.3 ps
     - 46.3 ps
     - 86.5 ps / 57.3 ps
     - 86.7 ps / 61.9 ps

Every clock budget is met at both corners. The lane's sinks lie 155.6 to 218.3 ps after its pin
at SS, so the lane meets its 250 ps latency budget with 31.7 ps to spare. The lane reaches its
clock gates through the two placed levels of its own distribution (specification, Clocking, Lane
tree), and the bank gates stand beside the macro clock pins that they drive. The lane latencies are
timed with the slew of 34 ps (SS) and 24 ps (FF) that the lane's views assume at the clock pin. The
routed taps give 1.6 ps less to 1.1 ps more at SS and 2.4 ps less to 1.0 ps more at FF.

The band's register mean lies 0.2 ps after the lanes' at both SS and FF, against +0.8 ps and
+1.4 ps in run clean-5 and +9.6 ps and -3.9 ps in run clean-3. With the band's tree in SLVT cells
and aimed 9.5 ps early, the two corners give the same offset. The skew across both levels runs
from the lanes' earliest sinks, 298.7 ps after the ``clk`` port at SS, to the band's latest,
373.9 ps. It leaves 24.7 ps of the 100 ps budget, against 13.5 ps in clean-5, whose band's latest
sink lay at 383.5 ps, and 13.3 ps in clean-3. The crossings meet hold in flat timing (see
below), and ``make target-top-neighbour`` shows that they still meet it at SS and FF with any one
lane's tap moved by up to 15 ps. In run clean-6 the least margin is at FF, on the paths from a
lane's ``xo_*`` registers to the band's permute input registers, 26.4 ps with the taps as routed
and 11.4 ps with one tap 15 ps early.

Static drop
-----------

The static drop limit of 3% of the supply on each rail is shared as 1% inside a lane and 2% at the
top, because the drops of the two levels add (specification, Power). The specification takes each
register-file macro at 4 mW. Sign-off adds those 4 mW to what the macro's Liberty view gives at
the workload's activity. With the macro clocks gated, the view gives 1.72 to 2.16 mW a macro in
the lane's sign-off of run clean-5, and clean-6's lane is the same, so sign-off counts 23.78 mW
for a lane's four macros, against about 36.0 mW in clean-3, and the drops below are still higher
than the specification's figure would give. The lane's analysis feeds its M5 supply pins as
ideal sources and the top's analysis draws each lane's current at the lane's straps, so the sum
of the two worst figures bounds the drop at any lane sink.

.. list-table:: Static drop (sign-off, run clean-6, estimates)
   :header-rows: 1

   * - rail
     - lane (limit 1%)
     - top (limit 2%)
     - sum (limit 3%)
     - lane, top and sum, clean-3
   * - VDD
     - 0.40% (2.81 mV) at bank 2
     - 1.24% (8.70 mV) at ``u_lane3``
     - 1.64%
     - 0.59%, 1.67%, 2.25%
   * - VSS
     - 0.39% (2.73 mV) at bank 2
     - 1.19% (8.31 mV) at ``u_lane1``
     - 1.58%
     - 0.57%, 1.59%, 2.16%

The lane's figures are unchanged since clean-4, because the lane is the same. The top's sign-off
of clean-6 counted each lane at the 36.9 mW of the lane's own run, 184.7 mW for the block, and
gave the same drop as clean-5 at 184.5 mW. Against clean-3, at 251.1 mW for the block, the sum
fell by about 0.6 percentage points on each rail.

Budgets in the four placements
------------------------------

``make target-top-budgets`` times the whole die flat, with both levels' routed netlists, each
level's extracted parasitics (the lane's under every instance) and the top's constraints. It
runs one session per corner and mode: func at SS and FF for the functional groups, and shift at
SS and FF for the scan ports. For each lane instance and group it reports the worst setup and
hold slack of the paths through the group's pins, and the budget's own slack, which is the flat
arrival at the lane pin against the share of the period. Each lane's reference is the mean clock
arrival at its own registers in that placement, each register taken midway between its early and
late arrival (317.9 to 322.2 ps after the clk port at SS, 200.1 to 204.4 ps at FF, run clean-6).

The timer keeps no arrival at a hierarchical pin, so a lane pin is read at the leaf pins on either
side of it: the latest arrival at the receiving cells for setup and the earliest at the driver for
hold. The wire across the boundary therefore counts against the budget both ways. With T the
period, S the band's share, r the reference and a the arrival, the budget slacks are:

.. list-table::
   :header-rows: 1

   * - direction
     - setup
     - hold
   * - in
     - r + S - a
     - a - r
   * - out
     - r + T - S - 30 ps - a
     - a - r - 8 ps

In shift OpenSTA takes a clock gate whose SE is held at 1 for a constant, and drops the rising
edge of the gated clock. The shift sessions here and those of ``make flat-timing`` therefore hold
only the scan flops' SE at 1 and leave the gates' enables free, which passes the same clock. In
run clean-6 flat timing in shift times all 19,053 register clock pins of the die at SS and FF.

Each cell below gives the budget's slack and then the flat slack of the worst path through the
group, in ps, setup at SS and hold at FF. The scan ports are timed in shift, the other groups in
func.

.. list-table:: Setup at SS (run clean-6)
   :header-rows: 1

   * - group
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - 80.5 / 354.2
     - 68.3 / 340.9
     - 78.4 / 351.9
     - 69.7 / 342.3
   * - ``ctl_*``
     - 272.0 / 719.6
     - 234.8 / 682.8
     - 261.7 / 710.2
     - 165.4 / 633.9
   * - ``xi_*``
     - 208.6 / 646.2
     - 191.3 / 615.5
     - 223.7 / 657.7
     - 191.6 / 591.5
   * - ``wi_*``
     - 262.2 / 700.3
     - 187.6 / 629.5
     - 253.8 / 702.0
     - 205.0 / 654.1
   * - ``li_*``
     - 234.8 / 652.6
     - 80.1 / 514.4
     - 250.6 / 687.1
     - 178.2 / 611.4
   * - ``sts_*``
     - 508.5 / 817.2
     - 497.4 / 679.3
     - 506.2 / 822.4
     - 481.6 / 661.8
   * - ``xo_*``
     - 479.4 / 655.0
     - 427.2 / 573.4
     - 452.5 / 642.2
     - 444.4 / 580.4
   * - ``ro_*``
     - 515.4 / 790.3
     - 501.3 / 788.0
     - 511.7 / 796.8
     - 438.8 / 747.1
   * - ``scan_in``
     - 3,836.2 / 9,619.4
     - 3,825.3 / 9,580.6
     - 3,833.2 / 9,615.6
     - 3,823.9 / 9,578.8
   * - ``scan_out``
     - 5,658.3 / 5,520.4
     - 5,658.5 / 5,557.2
     - 5,654.5 / 5,514.8
     - 5,660.5 / 5,594.8

.. list-table:: Hold at FF (run clean-6)
   :header-rows: 1

   * - group
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - 151.3 / 201.6
     - 159.3 / 211.5
     - 151.4 / 203.7
     - 158.1 / 209.9
   * - ``ctl_*``
     - 27.1 / 56.4
     - 20.5 / 46.5
     - 25.8 / 54.8
     - 20.3 / 47.5
   * - ``xi_*``
     - 23.6 / 45.5
     - 23.7 / 48.9
     - 17.5 / 41.5
     - 27.6 / 49.7
   * - ``wi_*``
     - 23.6 / 51.8
     - 38.7 / 64.1
     - 22.1 / 49.1
     - 31.2 / 60.6
   * - ``li_*``
     - 24.8 / 48.7
     - 33.1 / 64.8
     - 22.4 / 45.2
     - 32.4 / 61.6
   * - ``sts_*``
     - 27.6 / 28.0
     - 27.6 / 81.7
     - 30.8 / 34.5
     - 30.0 / 100.0
   * - ``xo_*``
     - 14.0 / 26.4
     - 14.6 / 32.1
     - 17.1 / 26.4
     - 14.2 / 36.4
   * - ``ro_*``
     - 19.0 / 26.6
     - 18.8 / 26.9
     - 19.3 / 26.4
     - 18.7 / 27.2
   * - ``scan_in``
     - 23.6 / 60.8
     - 27.1 / 54.4
     - 31.2 / 75.2
     - 30.5 / 67.7
   * - ``scan_out``
     - 44.1 / 137.8
     - 34.4 / 142.6
     - 33.5 / 89.7
     - 33.1 / 104.9

At the other corners every budget has more slack: setup at FF at least 225.3 ps (``rst_n`` of
``u_lane1``) and hold at SS at least 38.6 ps (``xi_*`` of ``u_lane2``). Every flat path through a
lane pin meets, the worst being the reset into ``u_lane1`` at +340.9 ps for setup at SS and
``xo_*`` of ``u_lane0`` and ``u_lane2`` at +26.4 ps for hold at FF (the reset into ``u_lane3`` at
+334.6 ps and ``xo_*`` of ``u_lane0`` at +26.6 ps in run clean-5).

The lane constraint set therefore holds in all four placements for every group, in both modes and at
both corners. The tightest margins are the hold budget of the ``xo_*`` outputs at FF, 14.0 to 17.1
ps, and the reset's setup budget, 68.3 to 80.5 ps at SS. Among the other groups the load data of
``u_lane1`` (``li_*``) keeps the least setup budget, 80.1 ps. The functional inputs keep 17.5 to
38.7 ps of their hold budgets at FF. In run clean-5 the reset's setup budget kept 55.8 to 67.6 ps
and the ``xo_*`` hold budget 14.6 to 15.4 ps, and in run clean-3 17.0 to 19.6 ps and 7.0 to 10.5 ps.

The reset is the one lane input that has no register of its own at the band's lane edge. It leaves
the band's reset synchroniser and passes the ``test_mode`` bypass gate, and since run top-clock-1 it
reaches the four lanes on a branch of its own. The tree stage of clean-5 logs it as ``reset: the
lanes' rst_n on a copy of _35826_ (INVx8_ASAP7_75t_R) and two buffers``, and clean-6's tree-stage
log was not read for this. In run clean-6 the reset arrives 363.9 to 376.1 ps after each lane's mean
clock at SS, inside its 444.4 ps share (376.8 to 388.6 ps in clean-5). In run clean-1, when it hung
from the buffer tree that also feeds the band's own registers, it arrived up to 597.7 ps after the
mean clock (``u_lane2``) and missed the share in three placements. The lane's own sign-off times the
reset against 444.4 ps, so a change to the band's reset tree must be checked here again.
