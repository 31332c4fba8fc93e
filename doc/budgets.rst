Titicaca-VPU partition budgets
==============================

The lane partition ``vpu_lane`` is hardened once and placed four times around the band:
``u_lane0`` and ``u_lane1`` on the north side (R0), ``u_lane2`` and ``u_lane3`` on the south side
(MX), each with its pin edge facing the band. One lane constraint set serves all four placements.
It divides every crossing between a lane and the band at the lane pin, and the clock latency and
the static drop between the two levels. The figures from layout on this page come from run
clean-3, release 1.1 (built by commit ``61b0150``). The static drop rests on the bank macros'
abstract and typical-only views, so its figures are estimates.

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

.. list-table:: Clock budgets across the partition (run clean-3, ``make targets-top``)
   :header-rows: 1

   * - figure
     - budget
     - SS
     - FF
   * - clk port to the four lane taps
     - about 150 ps
     - 141.2 to 145.4 ps
     - 86.4 to 90.1 ps
   * - spread of the four taps
     - 15 ps
     - 4.2 ps
     - 3.7 ps
   * - slew at the lane clock pins
     - within 5 ps of 34 ps (SS) and 24 ps (FF)
     - 31.0 to 31.4 ps
     - 20.3 to 20.8 ps
   * - lane clock pin to its latest sink
     - 250 ps
     - 244.1 ps
     - 167.5 ps
   * - lane clock pin to its registers, mean
     -
     - 220.0 ps
     - 141.3 ps
   * - band registers against lane registers
     - 10 ps
     - +9.6 ps
     - -3.9 ps
   * - insertion, clk port to any sink
     - 600 ps
     - 397.2 ps
     - 257.6 ps
   * - skew across both levels
     - 100 ps
     - 86.7 ps
     - 61.9 ps

Every clock budget is met at both corners. The lane's sinks lie 169.3 to 244.1 ps after its pin
at SS, so the lane meets its 250 ps latency budget with 5.9 ps to spare. The lane reaches its
clock gates through the two placed levels of its own distribution (specification, Clocking, Lane
tree). In release 1.0 (run clean-2) the tree builder's four levels above each gate put the latest
sink at 289.7 ps and missed the budget. The lane latencies are timed with the slew of 34 ps (SS)
and 24 ps (FF) that the lane's views assume at the clock pin, and the routed taps give 2.6 to
3.7 ps less.

The band's register mean lies 9.6 ps after the lanes' at SS, 0.4 ps inside the 10 ps budget,
and 3.9 ps ahead of theirs at FF. The skew across both levels runs from the lanes' earliest sinks,
310.5 ps after the ``clk`` port at SS, to the band's latest, 397.2 ps. The crossings meet hold in
flat timing (see below).

Static drop
-----------

The static drop limit of 3% of the supply on each rail is shared as 1% inside a lane and 2% at the
top, because the drops of the two levels add (specification, Power). The specification takes each
register-file macro at 4 mW. Sign-off adds those 4 mW to the 4.98 mW that the macro's Liberty view
already gives, so in run clean-3 it counts about 9.0 mW a macro (36.0 mW for a lane's four), and the
drops below are higher than the specification's figure would give. The lane's analysis feeds its M5
supply pins as ideal sources and the top's analysis draws each lane's current at the lane's straps,
so the sum of the two worst figures bounds the drop at any lane sink.

.. list-table:: Static drop (run clean-3 sign-off, estimates)
   :header-rows: 1

   * - rail
     - lane (limit 1%)
     - top (limit 2%)
     - sum (limit 3%)
   * - VDD
     - 0.59% (4.1 mV) at bank 2
     - 1.67% (11.7 mV) at ``u_lane3``
     - 2.25%
   * - VSS
     - 0.57% (4.0 mV) at bank 2
     - 1.59% (11.1 mV) at ``u_lane1``
     - 2.16%

Budgets in the four placements
------------------------------

``make target-top-budgets`` times the whole die flat, with both levels' routed netlists, each
level's extracted parasitics (the lane's under every instance) and the top's constraints. It
runs one session per corner and mode: func at SS and FF for the functional groups, and shift at
SS and FF for the scan ports. For each lane instance and group it reports the worst setup and
hold slack of the paths through the group's pins, and the budget's own slack, which is the flat
arrival at the lane pin against the share of the period. Each lane's reference is the mean clock
arrival at its own registers in that placement, each register taken midway between its early and
late arrival (332.0 to 336.2 ps after the clk port at SS, 209.6 to 213.3 ps at FF, run clean-3).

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
run clean-3 flat timing in shift times all 19,053 register clock pins of the die at SS and FF.

Each cell below gives the budget's slack and then the flat slack of the worst path through the
group, in ps, setup at SS and hold at FF. The scan ports are timed in shift, the other groups in
func.

.. list-table:: Setup at SS (run clean-3)
   :header-rows: 1

   * - group
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - 19.6 / 257.0
     - 17.0 / 254.5
     - 18.0 / 255.2
     - 17.5 / 255.1
   * - ``ctl_*``
     - 266.1 / 694.2
     - 172.8 / 617.4
     - 232.8 / 692.4
     - 212.1 / 646.1
   * - ``xi_*``
     - 171.9 / 572.7
     - 143.3 / 548.4
     - 217.9 / 639.3
     - 159.1 / 565.3
   * - ``wi_*``
     - 196.0 / 668.1
     - 163.9 / 600.7
     - 230.9 / 670.2
     - 156.6 / 612.4
   * - ``li_*``
     - 234.6 / 702.2
     - 157.9 / 612.1
     - 177.5 / 640.8
     - 169.1 / 629.0
   * - ``sts_*``
     - 506.7 / 843.9
     - 426.9 / 717.9
     - 508.0 / 830.9
     - 412.3 / 703.0
   * - ``xo_*``
     - 453.0 / 657.9
     - 429.2 / 572.6
     - 435.0 / 624.8
     - 428.3 / 554.5
   * - ``ro_*``
     - 455.0 / 762.6
     - 448.9 / 779.3
     - 455.3 / 755.9
     - 434.6 / 759.4
   * - ``scan_in``
     - 3,812.6 / 9,540.2
     - 3,836.5 / 9,580.0
     - 3,750.4 / 9,468.7
     - 3,837.7 / 9,579.0
   * - ``scan_out``
     - 5,659.2 / 5,521.5
     - 5,657.8 / 5,583.3
     - 5,658.6 / 5,540.9
     - 5,659.0 / 5,619.2

.. list-table:: Hold at FF (run clean-3)
   :header-rows: 1

   * - group
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - 156.3 / 211.2
     - 158.2 / 213.2
     - 156.5 / 212.9
     - 158.6 / 212.7
   * - ``ctl_*``
     - 24.4 / 50.2
     - 20.8 / 44.6
     - 22.6 / 50.6
     - 21.7 / 46.1
   * - ``xi_*``
     - 19.4 / 49.2
     - 26.1 / 50.4
     - 13.7 / 38.9
     - 26.8 / 52.4
   * - ``wi_*``
     - 21.0 / 49.6
     - 33.1 / 84.6
     - 23.2 / 53.3
     - 24.0 / 58.0
   * - ``li_*``
     - 21.0 / 46.1
     - 29.6 / 58.9
     - 16.6 / 44.0
     - 37.3 / 71.6
   * - ``sts_*``
     - 18.1 / 29.0
     - 23.0 / 77.6
     - 19.7 / 35.8
     - 18.2 / 80.8
   * - ``xo_*``
     - 7.7 / 23.9
     - 9.7 / 29.0
     - 10.5 / 25.4
     - 7.0 / 29.7
   * - ``ro_*``
     - 41.6 / 37.9
     - 40.6 / 35.1
     - 42.0 / 40.0
     - 45.3 / 40.0
   * - ``scan_in``
     - 24.9 / 67.7
     - 25.1 / 60.8
     - 32.3 / 79.2
     - 23.2 / 65.3
   * - ``scan_out``
     - 47.9 / 134.4
     - 45.5 / 175.4
     - 45.5 / 123.8
     - 45.4 / 125.9

At the other corners every budget has more slack: setup at FF at least 229.3 ps (``rst_n`` of
``u_lane1``) and hold at SS at least 45.8 ps (``xo_*`` of ``u_lane3``). Every flat path through a
lane pin meets, the worst being the reset into ``u_lane1`` at +254.5 ps for setup at SS and
``xo_*`` of ``u_lane0`` at +23.9 ps for hold at FF.

The lane constraint set therefore holds in all four placements for every group, in both modes
and at both corners. The tightest margins are the reset's setup budget, 17.0 to 19.6 ps at SS,
and the hold budget of the ``xo_*`` outputs at FF, 7.0 to 10.5 ps. The functional inputs keep
13.7 to 37.3 ps of their hold budgets at FF.

The reset is the one lane input that has no register of its own at the band's lane edge. It leaves
the band's reset synchroniser and passes the ``test_mode`` bypass gate, and since run top-clock-1
it reaches the four lanes on a branch of its own, which the tree stage of clean-3 logs as
``reset: the lanes' rst_n on a copy of _36271_ (INVx4_ASAP7_75t_R) and two buffers``. It arrives
424.8 to 427.4 ps after each lane's mean clock at SS, inside its 444.4 ps share. In run clean-1,
when it hung from the buffer tree that also feeds the band's own registers, it arrived up to
597.7 ps after the mean clock (``u_lane2``) and missed the share in three placements. The lane's
own sign-off times the reset against 444.4 ps, so a change to the band's reset tree must be
checked here again.
