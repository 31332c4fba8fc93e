Titicaca-VPU partition budgets
==============================

The lane partition ``vpu_lane`` is hardened once and placed four times around the band:
``u_lane0`` and ``u_lane1`` on the north side (R0), ``u_lane2`` and ``u_lane3`` on the south side
(MX), each with its pin edge facing the band. One lane constraint set serves all four placements.
It divides every crossing between a lane and the band at the lane pin, and the clock latency and
the static drop between the two levels. The figures from layout on this page come from run
clean-2, release 1.0 (built by commit ``27d6345``). Because the bank macros have typical-only
views, they are estimates.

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

.. list-table:: Clock budgets across the partition (run clean-2, ``make targets-top``)
   :header-rows: 1

   * - figure
     - budget
     - SS
     - FF
   * - clk port to the four lane taps
     - about 150 ps
     - 136.8 to 137.0 ps
     - 83.0 to 83.9 ps
   * - spread of the four taps
     - 15 ps
     - 0.1 ps
     - 0.8 ps
   * - lane clock pin to its latest sink
     - 250 ps
     - 289.7 ps (missed)
     - 192.1 ps
   * - lane clock pin to its registers, mean
     -
     - 259.6 ps
     - 166.9 ps
   * - band registers against lane registers
     - 10 ps
     - +8.5 ps
     - -2.8 ps
   * - insertion, clk port to any sink
     - 600 ps
     - 429.8 ps
     - 276.0 ps

Run clean-2 misses the lane's latency budget by 39.7 ps at SS. The lane spreads its sinks from
209.0 to 289.7 ps after its pin. The tree stage and the clock repair round balance every branch
to the latest one, and the latest is set by the depth of the tree: four levels of the tree
builder's buffers from the pin to each clock gate, and a gate and three more levels below the
largest gates (trial lane-clock-3). The other clock budgets are met, and the crossings meet hold
in flat timing (see below), where the band's registers run 2.8 ps ahead of the lanes' at FF.

Static drop
-----------

The static drop limit of 3% of the supply on each rail is shared as 1% inside a lane and 2% at the
top, because the drops of the two levels add (specification, Power). The specification takes each
register-file macro at 4 mW. Sign-off adds those 4 mW to the 4.98 mW that the macro's Liberty view
already gives, so in run clean-2 it counts about 9.0 mW a macro (36.0 mW for a lane's four), and the
drops below are higher than the specification's figure would give. The lane's analysis feeds its M5
supply pins as ideal sources and the top's analysis draws each lane's current at the lane's straps,
so the sum of the two worst figures bounds the drop at any lane sink.

.. list-table:: Static drop (run clean-2 sign-off, estimates)
   :header-rows: 1

   * - rail
     - lane (limit 1%)
     - top (limit 2%)
     - sum (limit 3%)
   * - VDD
     - 0.59% (4.1 mV) at bank 2
     - 1.66% (11.6 mV) at ``u_lane3``
     - 2.24%
   * - VSS
     - 0.57% (4.0 mV) at bank 2
     - 1.58% (11.1 mV) at ``u_lane1``
     - 2.15%

Budgets in the four placements
------------------------------

``make target-top-budgets`` times the whole die flat, with both levels' routed netlists, each
level's extracted parasitics (the lane's under every instance) and the top's constraints. It
runs one session per corner and mode: func at SS and FF for the functional groups, and shift at
SS and FF for the scan ports. For each lane instance and group it reports the worst setup and
hold slack of the paths through the group's pins, and the budget's own slack, which is the flat
arrival at the lane pin against the share of the period. Each lane's reference is the mean clock
arrival at its own registers in that placement, each register taken midway between its early and
late arrival (370.8 to 371.0 ps after the clk port at SS, 233.4 to 234.1 ps at FF, run clean-2).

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
run clean-2 flat timing in shift times all 19,053 register clock pins of the die at SS and FF.

Each cell below gives the budget's slack and then the flat slack of the worst path through the
group, in ps, setup at SS and hold at FF. The scan ports are timed in shift, the other groups in
func.

.. list-table:: Setup at SS (run clean-2)
   :header-rows: 1

   * - group
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - 32.8 / 242.0
     - 27.5 / 235.9
     - 31.9 / 241.0
     - 27.9 / 236.3
   * - ``ctl_*``
     - 249.3 / 714.7
     - 112.5 / 608.0
     - 222.8 / 690.7
     - 222.6 / 674.7
   * - ``xi_*``
     - 214.0 / 664.9
     - 186.8 / 641.7
     - 210.3 / 645.7
     - 175.2 / 635.5
   * - ``wi_*``
     - 194.2 / 669.4
     - 188.3 / 567.5
     - 234.8 / 663.7
     - 157.8 / 575.3
   * - ``li_*``
     - 233.3 / 690.7
     - 188.0 / 605.4
     - 196.6 / 658.6
     - 188.8 / 640.0
   * - ``sts_*``
     - 472.6 / 811.1
     - 415.1 / 694.6
     - 464.8 / 795.9
     - 410.9 / 635.3
   * - ``xo_*``
     - 440.9 / 644.5
     - 421.6 / 572.4
     - 419.9 / 620.7
     - 447.6 / 571.1
   * - ``ro_*``
     - 463.9 / 719.9
     - 471.0 / 731.7
     - 462.9 / 727.1
     - 455.3 / 741.6
   * - ``scan_in``
     - 3,818.3 / 9,571.1
     - 3,845.4 / 9,610.0
     - 3,771.9 / 9,522.8
     - 3,844.4 / 9,628.8
   * - ``scan_out``
     - 5,690.8 / 5,546.9
     - 5,690.6 / 5,597.9
     - 5,690.4 / 5,550.6
     - 5,691.1 / 5,644.7

.. list-table:: Hold at FF (run clean-2)
   :header-rows: 1

   * - group
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - 162.4 / 189.6
     - 166.6 / 194.4
     - 162.6 / 190.5
     - 166.6 / 194.0
   * - ``ctl_*``
     - 21.7 / 49.5
     - 24.7 / 45.5
     - 24.9 / 44.9
     - 21.9 / 41.9
   * - ``xi_*``
     - 15.4 / 37.0
     - 21.0 / 43.9
     - 20.4 / 43.3
     - 28.5 / 51.8
   * - ``wi_*``
     - 20.0 / 39.6
     - 23.7 / 67.8
     - 19.3 / 38.2
     - 23.4 / 43.7
   * - ``li_*``
     - 17.9 / 39.7
     - 19.0 / 46.5
     - 21.1 / 44.0
     - 25.2 / 57.0
   * - ``sts_*``
     - 40.0 / 28.7
     - 46.5 / 91.6
     - 39.6 / 30.6
     - 46.6 / 99.5
   * - ``xo_*``
     - 21.0 / 13.2
     - 17.4 / 35.7
     - 22.4 / 19.7
     - 19.9 / 25.7
   * - ``ro_*``
     - 33.6 / 20.6
     - 33.6 / 23.4
     - 32.8 / 19.2
     - 34.6 / 17.9
   * - ``scan_in``
     - 17.6 / 44.2
     - 26.4 / 57.0
     - 29.5 / 72.2
     - 21.1 / 60.1
   * - ``scan_out``
     - 54.1 / 127.6
     - 52.4 / 170.2
     - 51.6 / 119.7
     - 51.7 / 132.9

At the other corners every budget has more slack: setup at FF at least 214.4 ps (``rst_n`` of
``u_lane1``) and hold at SS at least 49.2 ps (``xi_*`` of ``u_lane0``). Every flat path through a
lane pin meets, the worst being the reset into ``u_lane1`` at +235.9 ps for setup at SS and
``xo_*`` of ``u_lane0`` at +13.2 ps for hold at FF.

The lane constraint set therefore holds in all four placements for every group, in both modes
and at both corners. The tightest margins are the reset's setup budget, 27.5 to 32.8 ps at SS,
and the hold budgets of the functional inputs at FF, 15.4 to 28.5 ps.

The reset is the one lane input that has no register of its own at the band's lane edge. It leaves
the band's reset synchroniser and passes the ``test_mode`` bypass gate, and since run top-clock-1
it reaches the four lanes on a branch of its own, which the tree stage of clean-2 logs as
``reset: the lanes' rst_n on a copy of _36271_ (INVx4_ASAP7_75t_R) and two buffers``. It arrives
411.6 to 416.9 ps after each lane's mean clock at SS, inside its 444.4 ps share. In run clean-1,
when it hung from the buffer tree that also feeds the band's own registers, it arrived up to
597.7 ps after the mean clock (``u_lane2``) and missed the share in three placements. The lane's
own sign-off times the reset against 444.4 ps, so a change to the band's reset tree must be
checked here again.
