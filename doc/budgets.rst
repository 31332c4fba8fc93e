Titicaca-VPU partition budgets
==============================

The lane partition ``vpu_lane`` is hardened once and placed four times around the band:
``u_lane0`` and ``u_lane1`` on the north side (R0), ``u_lane2`` and ``u_lane3`` on the south side
(MX), each with its pin edge facing the band. One lane constraint set serves all four placements.
It divides every crossing between a lane and the band at the lane pin, and the clock latency and
the static drop between the two levels. The figures from layout on this page come from run
clean-4, release 1.2, built from commits ``fe7171f`` and ``db346a6``, with the top's last repair
round of ``b04474d`` run on the routed top (Titicaca-VPU reports). The static drop rests on the
bank macros' abstract and typical-only views, so its figures are estimates.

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

.. list-table:: Clock budgets across the partition (run clean-4, ``make targets-top``)
   :header-rows: 1

   * - figure
     - budget
     - SS
     - FF
     - clean-3, SS / FF
   * - clk port to the four lane taps
     - about 150 ps
     - 141.6 to 143.4 ps
     - 86.7 to 87.9 ps
     - 141.2 to 145.4 ps / 86.4 to 90.1 ps
   * - spread of the four taps
     - 15 ps
     - 1.8 ps
     - 1.2 ps
     - 4.2 ps / 3.7 ps
   * - slew at the lane clock pins
     - within 5 ps of 34 ps (SS) and 24 ps (FF)
     - 32.5 to 33.4 ps
     - 21.8 to 23.0 ps
     - 31.0 to 31.4 ps / 20.3 to 20.8 ps
   * - lane clock pin to its latest sink
     - 250 ps
     - 218.3 ps
     - 145.2 ps
     - 244.1 ps / 167.5 ps
   * - lane clock pin to its registers, mean
     -
     - 202.5 ps
     - 129.1 ps
     - 220.0 ps / 141.3 ps
   * - band registers against lane registers
     - 10 ps
     - +1.6 ps
     - +2.1 ps
     - +9.6 ps / -3.9 ps
   * - insertion, clk port to any sink
     - 600 ps
     - 390.4 ps
     - 252.3 ps
     - 397.2 ps / 257.6 ps
   * - skew across both levels
     - 100 ps
     - 93.2 ps
     - 62.2 ps
     - 86.7 ps / 61.9 ps

Every clock budget is met at both corners. The lane's sinks lie 155.6 to 218.3 ps after its pin
at SS, so the lane meets its 250 ps latency budget with 31.7 ps to spare. The lane reaches its
clock gates through the two placed levels of its own distribution (specification, Clocking, Lane
tree), and the bank gates stand beside the macro clock pins that they drive. The lane latencies are
timed with the slew of 34 ps (SS) and 24 ps (FF) that the lane's views assume at the clock pin, and
the routed taps give 0.6 to 1.5 ps less at SS and 1.0 to 2.2 ps less at FF.

The band's register mean lies 1.6 ps after the lanes' at SS and 2.1 ps after it at FF, against
+9.6 ps and -3.9 ps in run clean-3. With the band's tree in SLVT cells and aimed 9.5 ps early, the
two offsets lie within 0.5 ps of each other. The skew across both levels runs from the lanes'
earliest sinks, 297.2 ps after the ``clk`` port at SS, to the band's latest, 390.4 ps. It leaves
6.8 ps of the 100 ps budget, against 13.3 ps in clean-3, whose lanes' earliest sinks lay at
310.5 ps. The crossings meet hold in flat timing (see below).

Static drop
-----------

The static drop limit of 3% of the supply on each rail is shared as 1% inside a lane and 2% at the
top, because the drops of the two levels add (specification, Power). The specification takes each
register-file macro at 4 mW. Sign-off adds those 4 mW to what the macro's Liberty view gives at
the workload's activity. With the macro clocks gated, the view gives 1.72 to 2.16 mW a macro in
the lane's sign-off of run clean-4, so sign-off counts 23.78 mW for a lane's four macros, against
about 36.0 mW in clean-3, and the drops below are still higher than the specification's
figure would give. The lane's analysis feeds its M5 supply pins as ideal sources and the top's
analysis draws each lane's current at the lane's straps, so the sum of the two worst figures bounds
the drop at any lane sink.

.. list-table:: Static drop (sign-off, estimates)
   :header-rows: 1

   * - rail
     - lane, clean-4 (limit 1%)
     - lane, clean-3
     - top, clean-3 (limit 2%)
     - sum, clean-3 (limit 3%)
   * - VDD
     - 0.40% (2.81 mV) at bank 2
     - 0.59% (4.1 mV) at bank 2
     - 1.67% (11.7 mV) at ``u_lane3``
     - 2.25%
   * - VSS
     - 0.39% (2.73 mV) at bank 2
     - 0.57% (4.0 mV) at bank 2
     - 1.59% (11.1 mV) at ``u_lane1``
     - 2.16%

The top's drop with the lanes' current was not measured in clean-4, so the top's column and the
sum are those of clean-3. The top's record sign-off of clean-4 found no run of the lane's own that
had judged the lane's GDS, and counted each lane at 0 mW. Its ``ir`` check, with the lanes drawing
no current, gives 1.01% (7.07 mV) on VDD at ``clock_pad_cell6317`` and 0.94% (6.57 mV) on VSS at
``clock_pad_cell6281``, so it does not bound the drop at the lane sinks.

Budgets in the four placements
------------------------------

``make target-top-budgets`` times the whole die flat, with both levels' routed netlists, each
level's extracted parasitics (the lane's under every instance) and the top's constraints. It
runs one session per corner and mode: func at SS and FF for the functional groups, and shift at
SS and FF for the scan ports. For each lane instance and group it reports the worst setup and
hold slack of the paths through the group's pins, and the budget's own slack, which is the flat
arrival at the lane pin against the share of the period. Each lane's reference is the mean clock
arrival at its own registers in that placement, each register taken midway between its early and
late arrival (316.4 to 318.3 ps after the clk port at SS, 198.8 to 200.3 ps at FF, run clean-4).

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
run clean-4 flat timing in shift times all 19,053 register clock pins of the die at SS and FF.

Each cell below gives the budget's slack and then the flat slack of the worst path through the
group, in ps, setup at SS and hold at FF. The scan ports are timed in shift, the other groups in
func.

.. list-table:: Setup at SS (run clean-4)
   :header-rows: 1

   * - group
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - 48.4 / 327.1
     - 49.5 / 328.3
     - 49.2 / 328.1
     - 48.6 / 327.2
   * - ``ctl_*``
     - 244.5 / 689.5
     - 188.3 / 665.0
     - 205.1 / 672.8
     - 187.0 / 630.5
   * - ``xi_*``
     - 187.8 / 625.7
     - 192.8 / 627.1
     - 171.1 / 607.2
     - 178.0 / 598.4
   * - ``wi_*``
     - 240.3 / 704.4
     - 177.0 / 629.2
     - 219.6 / 663.0
     - 205.0 / 655.4
   * - ``li_*``
     - 224.3 / 685.7
     - 154.1 / 594.5
     - 174.5 / 634.8
     - 209.1 / 640.0
   * - ``sts_*``
     - 509.7 / 833.0
     - 475.0 / 703.9
     - 505.5 / 819.9
     - 441.5 / 684.7
   * - ``xo_*``
     - 477.6 / 651.8
     - 435.9 / 588.9
     - 459.0 / 647.5
     - 433.5 / 557.2
   * - ``ro_*``
     - 520.9 / 800.2
     - 518.2 / 803.8
     - 518.7 / 795.3
     - 512.9 / 787.4
   * - ``scan_in``
     - 3,829.1 / 9,580.7
     - 3,832.6 / 9,588.0
     - 3,807.4 / 9,584.7
     - 3,837.3 / 9,598.5
   * - ``scan_out``
     - 5,658.8 / 5,510.1
     - 5,658.8 / 5,556.9
     - 5,653.6 / 5,498.7
     - 5,660.1 / 5,601.1

.. list-table:: Hold at FF (run clean-4)
   :header-rows: 1

   * - group
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - 158.8 / 210.3
     - 159.0 / 209.7
     - 159.0 / 209.5
     - 158.6 / 210.4
   * - ``ctl_*``
     - 22.6 / 51.6
     - 25.8 / 52.6
     - 26.8 / 51.0
     - 22.5 / 47.9
   * - ``xi_*``
     - 18.1 / 40.8
     - 20.4 / 45.5
     - 25.8 / 48.1
     - 24.2 / 48.4
   * - ``wi_*``
     - 17.5 / 44.0
     - 33.0 / 69.3
     - 27.9 / 58.9
     - 40.1 / 67.1
   * - ``li_*``
     - 17.4 / 40.4
     - 33.7 / 76.0
     - 34.2 / 58.3
     - 26.7 / 54.0
   * - ``sts_*``
     - 27.7 / 33.9
     - 28.2 / 82.4
     - 28.9 / 27.8
     - 32.5 / 90.5
   * - ``xo_*``
     - 15.0 / 27.0
     - 14.9 / 27.0
     - 16.4 / 26.1
     - 14.5 / 33.2
   * - ``ro_*``
     - 19.2 / 27.6
     - 18.8 / 28.6
     - 19.8 / 26.5
     - 19.6 / 27.2
   * - ``scan_in``
     - 27.7 / 71.1
     - 34.5 / 66.9
     - 25.3 / 64.8
     - 32.1 / 66.3
   * - ``scan_out``
     - 41.5 / 114.6
     - 34.2 / 154.4
     - 34.2 / 94.4
     - 33.6 / 109.6

At the other corners every budget has more slack: setup at FF at least 228.2 ps (``rst_n`` of
``u_lane3``) and hold at SS at least 41.3 ps (``xi_*`` of ``u_lane0``). Every flat path through a
lane pin meets, the worst being the reset into ``u_lane0`` at +327.1 ps for setup at SS and
``xo_*`` of ``u_lane2`` at +26.1 ps for hold at FF.

The lane constraint set therefore holds in all four placements for every group, in both modes
and at both corners. The tightest margins are the hold budget of the ``xo_*`` outputs at FF,
14.5 to 16.4 ps, and the reset's setup budget, 48.4 to 49.5 ps at SS. The functional inputs keep
17.4 to 40.1 ps of their hold budgets at FF. In run clean-3 the reset's setup budget kept 17.0 to
19.6 ps and the ``xo_*`` hold budget 7.0 to 10.5 ps.

The reset is the one lane input that has no register of its own at the band's lane edge. It leaves
the band's reset synchroniser and passes the ``test_mode`` bypass gate, and since run top-clock-1
it reaches the four lanes on a branch of its own, which the tree stage of clean-4 logs as
``reset: the lanes' rst_n on a copy of _35826_ (INVx8_ASAP7_75t_R) and two buffers``. It arrives
394.9 to 396.0 ps after each lane's mean clock at SS, inside its 444.4 ps share. In run clean-1,
when it hung from the buffer tree that also feeds the band's own registers, it arrived up to
597.7 ps after the mean clock (``u_lane2``) and missed the share in three placements. The lane's
own sign-off times the reset against 444.4 ps, so a change to the band's reset tree must be
checked here again.

A third top sign-off with ``--record``, run after the lane's release run had finished, ended
``SIGNOFF PASS vpu_top: 29 passed`` on the repaired top, with ``power_mw`` 184.47 mW (the lanes
at 36.90 mW each) and a drop of 1.24% on VDD and 1.19% on VSS (run clean-4, estimates).
