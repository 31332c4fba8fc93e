Titicaca-VPU hold across the lane boundary
==========================================

The four lanes take ``clk`` from the taps of the H-tree, and the band's registers and store-queue
macros take it from a conventional tree balanced to the lanes' internal latency (specification,
Clocking). Every lane port is registered on both sides, so a hold check either stays inside one
level or crosses the lane boundary once, between a band register and a lane register. A crossing
sees the arrival of one tap against the band tree. When one tap moves against the others, the
slack of every crossing into or out of that lane moves by the same amount. An element that goes
from one lane to another, as in the permute and in lane sparing (specification, Lane sparing),
always passes a band register on the way. No check therefore sees two taps, and moving one tap at
a time covers every mismatch of the four.

The figures on this page come from run clean-7, release 1.4, one ``make signoff`` from a clean
checkout of commit ``999e825`` (Titicaca-VPU reports), unless a sentence names another run. Its lane
is that of runs clean-4 to clean-6. The top's flow repairs the hold of its inputs on ``clk`` against
a minimum input delay of -5 ps (run record flat-hold-1), while sign-off and the timing views keep 0.
In release 1.1 (run clean-3) the register-file macros' clocks were not gated and the band's tree was
built of LVT buffers aimed 5.0 ps ahead of the lanes' register latency, where it is now built of
SLVT buffers aimed 9.5 ps ahead. Release 1.0 (run clean-2) had neither the launch advance described
below nor the lane's two-level clock distribution.

Path classes
------------

A check is sorted by its startpoint and endpoint registers. The neighbour class holds the
crossings at the band registers that carry a lane's elements to another lane. Data arrive in the
band input registers (``beat0_q``, ``beat1_q``), which hold the multiplicands, the store data and,
in sparing, the disabled lane's addend pair, and in the borrowed-result registers (``ro_held``).
They leave for the other lane from the permute output registers (``xi_q``) and from the ``wi``
registers (``wi_q``), which carry a helper's addend or a disabled lane's result. The valid bits and
the ``wi`` commands that go with these transfers belong to the plain crossing classes.

.. list-table:: Path classes
   :header-rows: 1

   * - class
     - startpoint
     - endpoint
     - paths
     - endpoints
   * - ``lane_to_band``
     - lane register
     - band register or clock gate
     - ``sts_valid``, ``sts_flags``, the enables of the band's ``xo`` and ``ro`` clock gates
     - 32
   * - ``band_to_lane``
     - band register
     - lane register or clock gate
     - ``ctl_*``, ``li_*``, ``xi_valid``, ``wi_valid``, ``rst_n`` to every lane register it
       resets, the scan-in pins of the lane chains
     - 812
   * - ``neighbour``
     - lane register, or ``xi_q`` and ``wi_q``
     - data pin of ``beat0_q``, ``beat1_q`` and ``ro_held``, or lane register
     - ``xo_data`` and ``ro_data`` into the band, ``xi_data`` and ``wi_data`` into the lane
     - 2,048
   * - ``band_to_macro``
     - band register
     - input pin of a store-queue macro
     - write data, addresses and enables of the four ``fakeregfile_64x64``
     - 304
   * - ``band``
     - band register or store-queue macro
     - band register or clock gate
     - the band's own paths, the register block on ``mgmt_clk`` included
     - 14,618

The lanes' bank macros are driven only by lane registers, so they appear in no class. The lane's
own paths are covered by its sign-off. The endpoints are those of run clean-7, the same in every
class as in runs clean-4 to clean-6. Against run clean-3, the ``band_to_lane`` class has 4
endpoints fewer and the ``band`` class 8 more.

Method
------

``make target-top-neighbour`` runs ``flow/targets/neighbour_hold.tcl`` in sta at SS and at FF in
the ``func`` mode. It reads the routed netlists of both levels, the extracted SPEF of each level
(the lane's under each of the four instances) and the top's constraints with their 5% derates, in
the same way as flat timing. For every endpoint it finds the worst hold path from each group of
startpoints and sorts it into its class. The hold buffers of a class are the distinct cells named
``hold*`` (the flow's hold repair) on these worst paths.

The script fails when a driver with loads has no parasitics, when a class has no endpoint, or when
a lane reaches another lane with no band register between. A class with negative slack at the
nominal taps fails with a pending row (``neighbour_hold_ss`` or ``neighbour_hold_ff``). The
project's target self-test leaves the SPEF of ``u_lane2`` out and sees the script fail.

Each lane's tap is then moved by -15, -10, -5, +5, +10 and +15 ps, one lane at a time, in the
analysis session only. In sta a clock latency set on the lane's clock pin makes the clock ideal
below that pin, which drops the lane's own tree and its common-path credit. The script therefore
assigns extra delay to the wires from the last H-tree buffer into the lane, divided by the net
derates, so that the early and the late arrival at the lane's first clock buffer both move by
exactly the offset. It checks that they do, to within 0.05 ps. Only the crossings that the moved
lane launches or captures are timed again. A path that the moved lane launches gains the offset and
one that it captures loses it, so the worst slack of a class over the sweep lies at one of its ends,
and each class first fails at the offset that uses up the nominal slack of its worst launching or
capturing lane. The sweep agreed with this to 0.00 ps at both corners in runs clean-2,
top-neighbour-1 and clean-3 to clean-7. On the worst neighbour check at FF in run clean-2, moving
the tap of ``u_lane0`` 15 ps early moves the early arrival at the lane's first clock buffer from
77.149 ps to 62.149 ps and the slack from 13.230 ps to -1.770 ps.

The script also fails with the pending row of its corner when any class has negative slack at any
offset of the sweep. The row names the class, its slack, and the lane and offset that give it. The
routed databases of run clean-2 fail at FF with the row
``neighbour_hold_ff  neighbour -1.8 ps with the tap of u_lane0 15 ps early at FF, taps within 15 ps``
and pass at SS. Those of runs clean-3 to clean-7 pass at both corners
(``neighbour_hold PASS at fast, taps within 15 ps``). ``TAP_LIMIT`` widens the sweep and cannot
narrow it below 15 ps. The target self-test runs the script at FF with ``TAP_LIMIT=60`` and sees it
fail on the sweep.

A corner takes five to seven minutes. In run clean-5, at the two threads that ``make`` gives it, it
took 5.3 minutes at SS and 5.5 minutes at FF while other runs shared the machine (5.1 and
5.2 minutes in run clean-4, 5.7 and 5.9 minutes in run clean-3). Run top-neighbour-1, at four
threads, took 5.1 and 5.3 minutes.

Hold margin of the crossings
----------------------------

The crossings into the band get their hold buffers in the top's two repair rounds on the routed
database (``flow/scripts/eco_repair.tcl`` and ``eco_finish.tcl``). The last slew round that follows
them (``flow/scripts/eco_last.tcl``, then ``eco_setup.tcl`` for setup) repairs slew and setup only
and inserts no hold buffer. In run clean-7 it found no net within 5% of the slew limit, and the
setup round found setup within its margin. The clock stage after them (``make clock-top``) moves the
far sinks of a leaf net with a register clock pin over 50 ps of slew at SS onto a copy of the leaf
buffer and then repairs hold on the extracted wires (``flow/scripts/top_clock_hold.tcl``). In run
clean-7 it found no such pin and hold within its margin, so it left the database unchanged. While
the first two rounds and the clock stage repair hold, every lane's launches are timed early by 36 ps
at SS and 27 ps at FF (``ECO_LAUNCH_ADVANCE_SLOW`` and ``ECO_LAUNCH_ADVANCE_FAST`` in
``flow/top/eco.mk``). The advance is an early delay taken off the wire from the last H-tree buffer
into each lane, in the repair session only. Late arrivals keep their values, so setup and the hold
checks at the lanes' inputs are repaired as before, and the written SDC is the same as without the
advance. With the flow's hold margin of 10 ps, a crossing into the band then keeps about 10 ps in
flat timing with the tap of its lane 15 ps early. The worst keeps 10.8 ps at FF (``u_lane1``) and
45.1 ps at SS (``u_lane2``), against 11.6 ps and 42.6 ps in run clean-5 and 8.9 ps at FF
(``u_lane0``) and 17.8 ps at SS (``u_lane2``) in run clean-3.

The advance is the tap limit of 15 ps and the difference between the two timings of a lane's
launch. The top times the lane through its timing view, and flat timing through its netlist and
parasitics. In run clean-2, for the 1,312 band register inputs that the lanes launch into, the view
gave the later launch at both corners. The advance takes the largest difference, rounded up to the
next ps. The difference comes from modelling the lane by its view (its clock pin load and its
output arcs) and was not traced further. A lane with another clock tree can change it, and the tap
sweep then fails if the advance falls short. The difference was not measured again on the
two-level lane tree of releases 1.1 to 1.4, whose sweeps pass with the same advance.

.. list-table:: Top's view less flat timing, hold slack of the lane launches into the band (run clean-2)
   :header-rows: 1

   * - corner
     - median
     - largest
     - smallest
     - advance
   * - SS
     - 18.2 ps
     - 20.1 ps
     - 11.4 ps
     - 36 ps
   * - FF
     - 10.4 ps
     - 11.5 ps
     - 0.3 ps
     - 27 ps

The margin is placed in the top's repair for these reasons:

- The crossings that fail are launched by a lane whose tap is early and captured by band registers,
  over top-level nets that only the top's repair edits. The lane's own repair times its ports
  against budgets at the mean clock arrival and never sees a tap.
- The top's repair already runs on the routed database with extracted parasitics. It places its
  new cells among locked ones and routes only the nets that it changed.
- The advance acts only on the paths that a lane launches. A hold uncertainty on the clock pins of
  the band registers that the lanes reach would also pad their scan-in paths, and 406 of their
  1,300 scan-in pins keep less than 25 ps at FF in run clean-2.
- The crossings that a lane captures keep at least 27.6 ps at FF with a tap 15 ps late, on the
  neighbour crossings into ``u_lane2``, and the lane's own hold repair puts its buffers on those
  inputs, so the late side needs no advance.

In run clean-2, without the advance, the top's view gave every crossing into the band at least
20.6 ps at FF, so its repair buffered none of them, and their slack in flat timing was set by the
wires and the band's leaf offset rather than by the repair margin. In run clean-3 some of these
crossings carried hold buffers of the top (see Results).

Run top-neighbour-1 repeated the top's repair rounds and final stage on the routed top of run
clean-2 (``5_2_route``) with the advance, at four threads where the flow pins seven. The same rounds
without the advance, also at four threads, gave a netlist identical to that of run clean-2, so the
figures of run clean-2 stand for the top without the advance. The GDS was not written.

.. list-table:: Cost of the advance (run top-neighbour-1 against run clean-2)
   :header-rows: 1

   * - figure
     - clean-2
     - top-neighbour-1
   * - hold buffers inserted, first and second repair round
     - 199 and 4
     - 274 and 6
   * - hold buffers of the top, their area
     - 2,493, 181.7 um2
     - 2,570, 187.4 um2
   * - hold-buffer share of the top, of the die
     - 3.07%, 2.43%
     - 3.16%, 2.46%
   * - worst setup slack after the repair rounds, top's view
     - 26.6 ps
     - 26.3 ps
   * - flat setup WNS at SS, worst path across the lane boundary
     - 22.9 ps, 210.3 ps
     - 22.9 ps, 206.6 ps
   * - flat hold WNS at SS and FF
     - 21.4 ps, 8.0 ps
     - 20.9 ps, 8.0 ps

The advance adds 77 hold buffers (5.7 um2) and costs no setup on the worst path of the die. The
worst crossing loses 3.7 ps of setup at SS and keeps more than 200 ps. No later run has built one
top both with and without the advance, so these two runs remain the measure of its cost. The top
of run clean-7, with the advance and the lanes' two-level tree, holds 2,805 hold buffers
(204.5 um2, 3.46% of its cell area), and the hold-buffer share of the die is 2.40%, against
2,525 buffers (184.1 um2, 3.13%) and 2.31% in run clean-5 and 2,207 buffers (160.9 um2, 2.76%)
and 2.25% in run clean-3. Where the 280 buffers more than in clean-5 sit was not counted. The
hold-buffer figures rest on the typical-only view of the ``fakeregfile_64x64`` macros and are
estimates.

Results
-------

.. list-table:: Hold slack by class at the nominal taps (run clean-7)
   :header-rows: 1

   * - class
     - worst at SS
     - worst at FF
     - endpoints under 10 ps at FF
     - hold buffers on the worst paths at FF
   * - ``lane_to_band``
     - 86.5 ps
     - 27.8 ps
     - 0
     - 1
   * - ``band_to_lane``
     - 110.3 ps
     - 53.2 ps
     - 0
     - 1,328
   * - ``neighbour``
     - 60.1 ps
     - 25.8 ps
     - 0
     - 3,091
   * - ``band_to_macro``
     - 101.2 ps
     - 32.2 ps
     - 0
     - 0
   * - ``band``
     - 29.0 ps
     - 10.0 ps
     - 0
     - 575

No endpoint lies under 10 ps. The worst ``band`` check at FF reads 10.0 ps, which is also the top's
sign-off hold figure at FF. In run clean-5 that check read 9.9 ps, the one endpoint under 10 ps. The
worst neighbour check at FF runs from ``u_lane1/u_operand.xo_data[10]`` to
``u_permute.g_input[1].beat1_q[10]``, and at SS from ``u_lane2/u_result.ro_data[39]`` to
``u_lanes.g_lane[2].ro_held[39]``. In run clean-5 the neighbour class kept 57.6 ps at SS and 26.6 ps
at FF, and the ``band`` class 27.1 ps and 9.9 ps. In run clean-3 the neighbour class kept 32.8 ps
and 23.9 ps.

The worst ``band`` checks are scan-in pins, at SS ``u_permute.g_output[1].xi_q[72]`` (from
``u_permute.g_input[1].hold_q[108]``) and at FF ``u_lanes.g_lane[3].li_q[31]`` (from
``u_lanes.g_lane[3].li_q[32]``). Neither depends on the taps. The ``band_to_macro`` figures rest
on the typical-only view of the macro, so they are estimates. The hold buffers are counted on the
worst paths of the FF run, and those of the SS run are the same in every class.

In run clean-3 the buffers of the ``band_to_lane`` class all lay inside the lanes and came from
the lane's own hold repair, 373 in each lane. Of the neighbour class, 576 lay inside each lane
on its ``xi_data`` and ``wi_data`` inputs, and the other 245 were the top's, on the lanes'
``xo_data`` and ``ro_data`` wires in the band. The buffers of later runs were not counted by
place, so how the 3,091 neighbour buffers of clean-7 (2,994 in clean-5) divide between the lanes
and the band was not measured.

.. list-table:: Tap offset at which each class first fails (run clean-7)
   :header-rows: 1

   * - class
     - SS, tap early
     - SS, tap late
     - FF, tap early
     - FF, tap late
     - slack at a 15 ps offset, SS and FF
   * - ``lane_to_band``
     - -86.5 ps (``u_lane0``)
     - never
     - -27.8 ps (``u_lane2``)
     - never
     - 71.5 ps, 12.8 ps
   * - ``band_to_lane``
     - never
     - +110.3 ps (``u_lane0``)
     - never
     - +53.2 ps (``u_lane2``)
     - 95.3 ps, 38.2 ps
   * - ``neighbour``
     - -60.1 ps (``u_lane2``)
     - +111.7 ps (``u_lane2``)
     - -25.8 ps (``u_lane1``)
     - +42.6 ps (``u_lane2``)
     - 45.1 ps, 10.8 ps

The two band classes do not depend on the taps. Every class keeps positive slack over the whole
sweep at both corners. The neighbour class is the tightest crossing class at FF: it keeps
25.8 ps at the nominal taps and 10.8 ps with the tap of ``u_lane1`` 15 ps early, and it first
fails with that tap 25.8 ps early. The ``lane_to_band`` class follows with 12.8 ps at FF with the
tap of ``u_lane2`` 15 ps early. At SS the neighbour class keeps 45.1 ps at a 15 ps offset, and the
tightest check is the tap-independent ``band`` class at 29.0 ps. The crossings that a lane
captures first fail with its tap 42.6 ps late at FF (``u_lane2``, neighbour). The nominal figures
already include the measured taps, whose spread is 1.8 ps at SS and at FF (1.4 ps and 0.8 ps in
run clean-5).

The margin has moved between runs by more than the band's leaf offset explains. In run clean-1,
whose band registers ran 10.8 ps ahead of the lanes' at FF, the neighbour class kept 37.1 ps at FF
and held the 15 ps limit with 22.1 ps to spare. In development run top-clock-1, 19.4 ps ahead, it
kept 13.0 ps and failed with ``u_lane0``'s tap 13.0 ps early (-2.0 ps at a 15 ps offset). In
clean-2, 2.8 ps ahead, it kept 13.2 ps and failed from 13.2 ps early. None of these three had the
launch advance. In clean-3 (3.9 ps ahead, with the advance) it kept 23.9 ps, in clean-4, whose band
registers run 2.1 ps behind the lanes' at FF, 26.1 ps, in clean-5, 1.4 ps behind, 26.6 ps, in
clean-6, 0.2 ps behind, 26.4 ps, and in clean-7, 1.3 ps behind, 25.8 ps. In all of these runs the
neighbour class at FF first fails with a tap early, on a crossing that the moved lane launches into
the band. On the routed top of clean-2, the advance alone (run top-neighbour-1) raised the class
from -1.8 to 11.2 ps at FF with ``u_lane0``'s tap 15 ps early.

.. list-table:: Worst hold slack with one tap 15 ps early or late
   :header-rows: 1

   * - class
     - run
     - SS, early
     - SS, late
     - FF, early
     - FF, late
   * - ``lane_to_band``
     - clean-2
     - 67.1 ps
     - 82.1 ps
     - 13.7 ps
     - 28.7 ps
   * - ``lane_to_band``
     - clean-3
     - 58.8 ps
     - 73.8 ps
     - 14.0 ps
     - 29.0 ps
   * - ``lane_to_band``
     - clean-4
     - 71.6 ps
     - 86.6 ps
     - 12.8 ps
     - 27.8 ps
   * - ``lane_to_band``
     - clean-5
     - 70.5 ps
     - 85.5 ps
     - 12.5 ps
     - 27.5 ps
   * - ``lane_to_band``
     - clean-6
     - 81.0 ps
     - 96.0 ps
     - 13.0 ps
     - 28.0 ps
   * - ``lane_to_band``
     - clean-7
     - 71.5 ps
     - 86.5 ps
     - 12.8 ps
     - 27.8 ps
   * - ``band_to_lane``
     - clean-2
     - 89.8 ps
     - 74.8 ps
     - 39.7 ps
     - 24.7 ps
   * - ``band_to_lane``
     - clean-3
     - 103.8 ps
     - 88.8 ps
     - 44.0 ps
     - 29.0 ps
   * - ``band_to_lane``
     - clean-4
     - 94.6 ps
     - 79.6 ps
     - 40.4 ps
     - 25.4 ps
   * - ``band_to_lane``
     - clean-5
     - 94.1 ps
     - 79.1 ps
     - 39.8 ps
     - 24.8 ps
   * - ``band_to_lane``
     - clean-6
     - 100.5 ps
     - 85.5 ps
     - 45.2 ps
     - 30.2 ps
   * - ``band_to_lane``
     - clean-7
     - 110.3 ps
     - 95.3 ps
     - 53.2 ps
     - 38.2 ps
   * - ``neighbour``
     - clean-2
     - 10.8 ps
     - 25.8 ps
     - -1.8 ps
     - 13.2 ps
   * - ``neighbour``
     - clean-3
     - 17.8 ps
     - 32.8 ps
     - 8.9 ps
     - 23.9 ps
   * - ``neighbour``
     - clean-4
     - 42.2 ps
     - 57.2 ps
     - 11.1 ps
     - 25.8 ps
   * - ``neighbour``
     - clean-5
     - 42.6 ps
     - 57.6 ps
     - 11.6 ps
     - 26.0 ps
   * - ``neighbour``
     - clean-6
     - 42.5 ps
     - 57.5 ps
     - 11.4 ps
     - 26.4 ps
   * - ``neighbour``
     - clean-7
     - 45.1 ps
     - 60.1 ps
     - 10.8 ps
     - 25.8 ps
   * - ``band_to_macro``
     - clean-2
     - 82.5 ps
     - 82.5 ps
     - 13.7 ps
     - 13.7 ps
   * - ``band_to_macro``
     - clean-3
     - 112.0 ps
     - 112.0 ps
     - 33.9 ps
     - 33.9 ps
   * - ``band_to_macro``
     - clean-4
     - 101.8 ps
     - 101.8 ps
     - 28.3 ps
     - 28.3 ps
   * - ``band_to_macro``
     - clean-5
     - 101.8 ps
     - 101.8 ps
     - 31.2 ps
     - 31.2 ps
   * - ``band_to_macro``
     - clean-6
     - 105.5 ps
     - 105.5 ps
     - 29.2 ps
     - 29.2 ps
   * - ``band_to_macro``
     - clean-7
     - 101.2 ps
     - 101.2 ps
     - 32.2 ps
     - 32.2 ps
   * - ``band``
     - clean-2
     - 21.4 ps
     - 21.4 ps
     - 10.1 ps
     - 10.1 ps
   * - ``band``
     - clean-3
     - 17.8 ps
     - 17.8 ps
     - 10.0 ps
     - 10.0 ps
   * - ``band``
     - clean-4
     - 28.8 ps
     - 28.8 ps
     - 10.0 ps
     - 10.0 ps
   * - ``band``
     - clean-5
     - 27.1 ps
     - 27.1 ps
     - 9.9 ps
     - 9.9 ps
   * - ``band``
     - clean-6
     - 30.2 ps
     - 30.2 ps
     - 10.0 ps
     - 10.0 ps
   * - ``band``
     - clean-7
     - 29.0 ps
     - 29.0 ps
     - 10.0 ps
     - 10.0 ps

The table gives the worst slack of each class over the four lanes with one tap moved. Run clean-2
is release 1.0, without the advance.

Only the ``func`` mode was swept. Hold in ``shift`` at the nominal taps is covered by flat timing
(8.2 ps at FF and 29.0 ps at SS, 8.2 ps and 21.6 ps in run clean-5, with all 19,053 register clock
pins timed). Flat timing in ``shift`` was not run on the database of run top-neighbour-1. The TT
corner was not run. Slack at offsets beyond 15 ps is derived from the nominal slack and was timed
only by the self-test.
