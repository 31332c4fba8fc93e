Titicaca-VPU partition budgets
==============================

The lane partition ``vpu_lane`` is hardened once and placed four times around the band:
``u_lane0`` and ``u_lane1`` on the north side (R0), ``u_lane2`` and ``u_lane3`` on the south side
(MX), each with its pin edge facing the band. One lane constraint set serves all four placements.
It divides every crossing between a lane and the band at the lane pin, and the clock latency and
the static drop between the two levels. The figures from layout on this page come from run
clean-7, release 1.4, one ``make signoff`` from a clean checkout of commit ``999e825``, with its
sign-off records in commit ``71aa3fc`` (Titicaca-VPU reports). The lane's LEF and Liberty views
are byte for byte those of runs clean-4 to clean-6, so the lane's own figures are unchanged since
run clean-4. The static drop rests on the bank macros' abstract and typical-only views, so its
figures are estimates.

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

.. list-table:: Clock budgets across the partition (run clean-7, ``make targets-top``)
   :header-rows: 1

   * - figure
     - budget
     - SS
     - FF
     - clean-5, SS / FF
     - clean-3, SS / FF
   * - clk port to the four lane taps
     - about 150 ps
     - 141.3 to 143.1 ps
     - 86.5 to 88.3 ps
     - 141.4 to 142.8 ps / 86.7 to 87.4 ps
     - 141.2 to 145.4 ps / 86.4 to 90.1 ps
   * - spread of the four taps
     - 15 ps
     - 1.8 ps
     - 1.8 ps
     - 1.4 ps / 0.8 ps
     - 4.2 ps / 3.7 ps
   * - slew at the lane clock pins
     - within 5 ps of 34 ps (SS) and 24 ps (FF)
     - 32.6 to 35.3 ps
     - 21.9 to 25.6 ps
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
     - -0.3 ps
     - +1.3 ps
     - +0.8 ps / +1.4 ps
     - +9.6 ps / -3.9 ps
   * - insertion, clk port to any sink
     - 600 ps
     - 376.1 ps
     - 239.0 ps
     - 383.5 ps / 247.4 ps
     - 397.2 ps / 257.6 ps
   * - skew across both levels
     - 100 ps
     - 79.2 ps
     - 49.1 ps
     - 86.5 ps / 57.3 ps
     - 86.7 ps / 61.9 ps

Every clock budget is met at both corners. The lane's sinks lie 155.6 to 218.3 ps after its pin
at SS, so the lane meets its 250 ps latency budget with 31.7 ps to spare. The lane reaches its
clock gates through the two placed levels of its own distribution (specification, Clocking, Lane
tree), and the bank gates stand beside the macro clock pins that they drive. The lane latencies are
timed with the slew of 34 ps (SS) and 24 ps (FF) that the lane's views assume at the clock pin. The
routed taps give 1.4 ps less to 1.3 ps more at SS and 2.1 ps less to 1.6 ps more at FF.

The band's register mean lies 0.3 ps ahead of the lanes' at SS and 1.3 ps after it at FF, against
+0.8 ps and +1.4 ps in run clean-5 and +9.6 ps and -3.9 ps in run clean-3. With the band's tree in
SLVT cells and aimed 9.5 ps early, the two corners lie within 1.6 ps of each other. The skew across
both levels runs from the lanes' earliest sinks, 296.9 ps after the ``clk`` port at SS, to the
band's latest, 376.1 ps. It leaves 20.8 ps of the 100 ps budget, against 13.5 ps in clean-5, whose
band's latest sink lay at 383.5 ps, and 13.3 ps in clean-3. The crossings meet hold in flat timing
(see below), and ``make target-top-neighbour`` shows that they still meet it at SS and FF with any
one lane's tap moved by up to 15 ps. The least margin is at FF, on the paths from a lane's
``xo_*`` registers to the band's permute input registers, 25.8 ps with the taps as routed and
10.8 ps with the tap of ``u_lane1`` 15 ps early.

Static drop
-----------

The static drop limit of 3% of the supply on each rail is shared as 1% inside a lane and 2% at the
top, because the drops of the two levels add (specification, Power). The specification takes each
register-file macro at 4 mW. Sign-off adds those 4 mW to what the macro's Liberty view gives at
the workload's activity. With the macro clocks gated, the view gives 1.72 to 2.16 mW a macro in
the lane's sign-off of run clean-5, and clean-7's lane is the same, so sign-off counts 23.78 mW
for a lane's four macros, against about 36.0 mW in clean-3, and the drops below are still higher
than the specification's figure would give. The lane's analysis feeds its M5 supply pins as
ideal sources and the top's analysis draws each lane's current at the lane's straps, so the sum
of the two worst figures bounds the drop at any lane sink.

.. list-table:: Static drop (sign-off, run clean-7, estimates)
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
of clean-7 counted each lane at the 36.9 mW of the lane's own run, 184.2 mW for the block, and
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
late arrival (316.2 to 318.2 ps after the clk port at SS, 198.7 to 201.2 ps at FF).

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
only the scan flops' SE at 1 and leave the gates' enables free, which passes the same clock. Flat
timing in shift times all 19,053 register clock pins of the die at SS and FF.

Each cell below gives the budget's slack and then the flat slack of the worst path through the
group, in ps, setup at SS and hold at FF. The scan ports are timed in shift, the other groups in
func.

.. list-table:: Setup at SS (run clean-7)
   :header-rows: 1

   * - group
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - 59.3 / 335.7
     - 50.4 / 325.1
     - 60.7 / 337.0
     - 52.5 / 327.5
   * - ``ctl_*``
     - 261.6 / 716.3
     - 172.8 / 633.9
     - 253.1 / 722.2
     - 210.5 / 643.0
   * - ``xi_*``
     - 221.2 / 641.8
     - 168.6 / 593.1
     - 155.6 / 611.7
     - 162.9 / 584.1
   * - ``wi_*``
     - 184.7 / 652.7
     - 173.6 / 621.0
     - 216.5 / 688.6
     - 141.0 / 579.3
   * - ``li_*``
     - 156.9 / 600.5
     - 96.9 / 535.1
     - 230.4 / 631.6
     - 197.0 / 627.7
   * - ``sts_*``
     - 508.9 / 834.4
     - 459.0 / 723.7
     - 508.4 / 834.1
     - 487.5 / 693.6
   * - ``xo_*``
     - 468.7 / 656.3
     - 434.3 / 588.7
     - 466.8 / 634.1
     - 440.7 / 583.6
   * - ``ro_*``
     - 519.2 / 806.6
     - 512.9 / 805.4
     - 519.0 / 795.2
     - 504.3 / 780.8
   * - ``scan_in``
     - 3,801.9 / 9,578.5
     - 3,832.2 / 9,591.2
     - 3,810.6 / 9,555.7
     - 3,837.4 / 9,595.1
   * - ``scan_out``
     - 5,660.3 / 5,513.5
     - 5,659.2 / 5,572.5
     - 5,656.4 / 5,512.3
     - 5,660.4 / 5,604.4

.. list-table:: Hold at FF (run clean-7)
   :header-rows: 1

   * - group
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - 160.4 / 209.4
     - 165.9 / 217.8
     - 158.6 / 207.4
     - 166.0 / 215.5
   * - ``ctl_*``
     - 29.1 / 58.0
     - 25.7 / 53.3
     - 27.6 / 55.0
     - 27.5 / 55.8
   * - ``xi_*``
     - 17.3 / 42.7
     - 33.3 / 62.4
     - 19.0 / 42.6
     - 27.5 / 57.2
   * - ``wi_*``
     - 32.7 / 59.3
     - 27.8 / 52.0
     - 25.5 / 48.0
     - 39.3 / 68.5
   * - ``li_*``
     - 30.9 / 53.8
     - 39.8 / 71.1
     - 28.5 / 53.2
     - 26.1 / 58.4
   * - ``sts_*``
     - 27.4 / 28.1
     - 34.6 / 74.4
     - 27.7 / 27.8
     - 28.4 / 77.8
   * - ``xo_*``
     - 15.2 / 26.7
     - 14.8 / 25.8
     - 16.9 / 27.6
     - 14.5 / 28.7
   * - ``ro_*``
     - 18.9 / 27.0
     - 19.5 / 27.3
     - 19.4 / 27.0
     - 20.7 / 26.6
   * - ``scan_in``
     - 35.8 / 76.0
     - 38.6 / 70.9
     - 33.7 / 72.4
     - 34.4 / 67.7
   * - ``scan_out``
     - 42.8 / 134.8
     - 33.7 / 135.4
     - 33.4 / 94.0
     - 34.0 / 114.5

At the other corners every budget has more slack: setup at FF at least 220.0 ps (``rst_n`` of
``u_lane1``) and hold at SS at least 37.4 ps (``xi_*`` of ``u_lane0``). Every flat path through a
lane pin meets, the worst being the reset into ``u_lane1`` at +325.1 ps for setup at SS and
``xo_*`` of ``u_lane1`` at +25.8 ps for hold at FF (the reset into ``u_lane3`` at +334.6 ps and
``xo_*`` of ``u_lane0`` at +26.6 ps in run clean-5).

The lane constraint set therefore holds in all four placements for every group, in both modes and at
both corners. The tightest margins are the hold budget of the ``xo_*`` outputs at FF, 14.5 to 16.9
ps, and the reset's setup budget, 50.4 to 60.7 ps at SS. Among the other groups the load data of
``u_lane1`` (``li_*``) keeps the least setup budget, 96.9 ps. The functional inputs keep 17.3 to
39.8 ps of their hold budgets at FF. In run clean-5 the reset's setup budget kept 55.8 to 67.6 ps
and the ``xo_*`` hold budget 14.6 to 15.4 ps, and in run clean-3 17.0 to 19.6 ps and 7.0 to 10.5 ps.

The reset is the one lane input that has no register of its own at the band's lane edge. It leaves
the band's reset synchroniser and passes the ``test_mode`` bypass gate, and since run top-clock-1 it
reaches the four lanes on a branch of its own, which the tree stage logs as
``reset: the lanes' rst_n on a copy of _36473_ (INVx4_ASAP7_75t_R) and two buffers``. The reset
arrives 383.7 to 394.0 ps after each lane's mean clock at SS, inside its 444.4 ps share (376.8 to
388.6 ps in clean-5). In run clean-1, when it hung from the buffer tree that also feeds the band's
own registers, it arrived up to 597.7 ps after the mean clock (``u_lane2``) and missed the share in
three placements. The lane's own sign-off times the reset against 444.4 ps, so a change to the
band's reset tree must be checked here again.
