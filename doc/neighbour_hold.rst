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

The figures on this page come from run clean-2, release 1.0 (built by commit ``27d6345``, signed
off at ``00782a7``), unless a sentence names another run.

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
     - 800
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
     - 14,610

The lanes' bank macros are driven only by lane registers, so they appear in no class. The lane's
own paths are covered by its sign-off.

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
one that it captures loses it, so the worst slack of a class over the sweep lies at one of its
ends, and each class first fails at the offset that uses up the nominal slack of its worst
launching or capturing lane. The sweep agreed with this to 0.00 ps at both corners in runs clean-2
and top-neighbour-1. On the worst neighbour check at FF in run clean-2, moving the tap of
``u_lane0`` 15 ps early moves the early arrival at the lane's first clock buffer from 77.149 ps to
62.149 ps and the slack from 13.230 ps to -1.770 ps.

The script also fails with the pending row of its corner when any class has negative slack at any
offset of the sweep. The row names the class, its slack, and the lane and offset that give it. The
routed databases of run clean-2 fail at FF with the row
``neighbour_hold_ff  neighbour -1.8 ps with the tap of u_lane0 15 ps early at FF, taps within 15 ps``
and pass at SS. ``TAP_LIMIT`` widens the sweep and cannot narrow it below 15 ps. The target
self-test runs the script at FF with ``TAP_LIMIT=60`` and sees it fail on the sweep.

A corner takes five to seven minutes with four threads. In run top-neighbour-1 it took 5.1 minutes
at SS and 5.3 minutes at FF, and on the databases of run clean-2 6.1 and 7.0 minutes, while other
runs shared the machine.

Hold margin of the crossings
----------------------------

The crossings into the band get their hold buffers in the top's two repair rounds on the routed
database (``flow/scripts/eco_repair.tcl`` and ``eco_finish.tcl``). While these rounds repair hold,
every lane's launches are timed early by 36 ps at SS and 27 ps at FF (``ECO_LAUNCH_ADVANCE_SLOW``
and ``ECO_LAUNCH_ADVANCE_FAST`` in ``flow/top/eco.mk``). The advance is an early delay taken off the
wire from the last H-tree buffer into each lane, in the repair session only. Late arrivals keep
their values, so setup and the hold checks at the lanes' inputs are repaired as before, and the
written SDC is the same as without the advance. With the flow's hold margin of 10 ps, a crossing
into the band then keeps about 10 ps in flat timing with the tap of its lane 15 ps early.

The advance is the tap limit of 15 ps and the difference between the two timings of a lane's
launch. The top times the lane through its timing view, and flat timing through its netlist and
parasitics. For the 1,312 band register inputs that the lanes launch into, the view gave the later
launch at both corners. The advance takes the largest difference, rounded up to the next ps. The
difference comes from modelling the lane by its view (its clock pin load and its output arcs) and
was not traced further. A lane with another clock tree can change it, and the tap sweep then fails
if the advance falls short.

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
- The crossings that a lane captures keep at least 24.7 ps at FF with a tap 15 ps late in run
  clean-2, and the lane's own hold repair puts its buffers on those inputs, so the late side needs
  no advance.

In run clean-2 the top's view gave every crossing into the band at least 20.6 ps at FF, so its
repair buffered none of them, and their slack in flat timing was set by the wires and the band's
leaf offset rather than by the repair margin.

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
worst crossing loses 3.7 ps of setup at SS and keeps more than 200 ps. The hold-buffer figures
rest on the typical-only view of the ``fakeregfile_64x64`` macros and are estimates.

Results
-------

.. list-table:: Hold slack by class at the nominal taps (run clean-2)
   :header-rows: 1

   * - class
     - worst at SS
     - worst at FF
     - endpoints under 10 ps at FF
     - hold buffers
   * - ``lane_to_band``
     - 82.1 ps
     - 28.7 ps
     - 0
     - 0
   * - ``band_to_lane``
     - 89.8 ps
     - 39.7 ps
     - 0
     - 1,496
   * - ``neighbour``
     - 25.8 ps
     - 13.2 ps
     - 0
     - 2,292
   * - ``band_to_macro``
     - 82.5 ps
     - 13.7 ps
     - 0
     - 1
   * - ``band``
     - 21.4 ps
     - 10.1 ps
     - 0
     - 721 at SS, 723 at FF

No class has an endpoint under 10 ps at either corner. The worst neighbour check at FF runs from
``u_lane0/u_operand.xo_data[85]`` to ``u_permute.g_input[0].beat1_q[85]``, and at SS from
``u_lane3/u_result.ro_data[8]`` to ``u_lanes.g_lane[3].ro_held[8]``. The crossings into the band
carry no hold buffers. The buffers of the two classes into the lanes all lie inside the lane and
come from the lane's own hold repair, 573 for each lane on its ``xi_data`` and ``wi_data`` inputs
and 374 on its other inputs. The worst ``band`` check at each corner is a scan-in pin in the store
queue, and it does not depend on the taps. The ``band_to_macro`` figures rest on the typical-only
view of the macro, so they are estimates.

.. list-table:: Tap offset at which each class first fails (run clean-2)
   :header-rows: 1

   * - class
     - SS, tap early
     - SS, tap late
     - FF, tap early
     - FF, tap late
     - slack at a 15 ps offset, SS and FF
   * - ``lane_to_band``
     - -82.1 ps (``u_lane0``)
     - never
     - -28.7 ps (``u_lane0``)
     - never
     - 67.1 ps, 13.7 ps
   * - ``band_to_lane``
     - never
     - +89.8 ps (``u_lane3``)
     - never
     - +39.7 ps (``u_lane0``)
     - 74.8 ps, 24.7 ps
   * - ``neighbour``
     - -25.8 ps (``u_lane3``)
     - +103.4 ps (``u_lane0``)
     - -13.2 ps (``u_lane0``)
     - +37.0 ps (``u_lane0``)
     - 10.8 ps, -1.8 ps

The two band classes do not depend on the taps. The 15 ps limit of the tap spread does not hold
the neighbour paths at FF. With ``u_lane0``'s tap 15 ps early the neighbour class is left with
-1.8 ps, and it fails from 13.2 ps early. At SS it keeps 10.8 ps at a 15 ps offset, and the other
crossing classes keep at least 13.7 ps at FF and 67.1 ps at SS. The nominal figures already include
the measured taps, whose spread in run clean-2 is 0.1 ps at SS and 0.8 ps at FF.

The margin has moved between runs by more than the band's leaf offset explains. In run clean-1,
whose band registers ran 10.8 ps ahead of the lanes' at FF, the neighbour class kept 37.1 ps at FF
and held the 15 ps limit with 22.1 ps to spare. In development run top-clock-1, 19.4 ps ahead, it
kept 13.0 ps and failed with ``u_lane0``'s tap 13.0 ps early (-2.0 ps at a 15 ps offset). In
clean-2, 2.8 ps ahead, it keeps 13.2 ps. In all three the neighbour class at FF first fails with a
tap early, on a crossing that the moved lane launches into the band.

With the launch advance in the top's repair, every class keeps positive slack over the whole
sweep at both corners. Development run top-clock-2, the first top on the two-level lane tree,
kept it too: at FF the neighbour class kept 27.1 ps at the nominal taps and 12.1 ps with the tap
of ``u_lane0`` 15 ps early, and the band class 10.0 ps. The neighbour class keeps 11.2 ps at FF with the tap of ``u_lane2`` 15 ps
early, and the other crossing classes keep at least 15.4 ps at FF. The table gives the worst slack
of each class over the four lanes with one tap moved.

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
     - top-neighbour-1
     - 70.1 ps
     - 85.1 ps
     - 15.4 ps
     - 30.4 ps
   * - ``band_to_lane``
     - clean-2
     - 89.8 ps
     - 74.8 ps
     - 39.7 ps
     - 24.7 ps
   * - ``band_to_lane``
     - top-neighbour-1
     - 89.7 ps
     - 74.7 ps
     - 39.8 ps
     - 24.8 ps
   * - ``neighbour``
     - clean-2
     - 10.8 ps
     - 25.8 ps
     - -1.8 ps
     - 13.2 ps
   * - ``neighbour``
     - top-neighbour-1
     - 18.4 ps
     - 33.4 ps
     - 11.2 ps
     - 22.1 ps
   * - ``band_to_macro``
     - clean-2
     - 82.5 ps
     - 82.5 ps
     - 13.7 ps
     - 13.7 ps
   * - ``band_to_macro``
     - top-neighbour-1
     - 81.3 ps
     - 81.3 ps
     - 13.5 ps
     - 13.5 ps
   * - ``band``
     - clean-2
     - 21.4 ps
     - 21.4 ps
     - 10.1 ps
     - 10.1 ps
   * - ``band``
     - top-neighbour-1
     - 20.9 ps
     - 20.9 ps
     - 10.0 ps
     - 10.0 ps

At the nominal taps the neighbour class of run top-neighbour-1 keeps 33.4 ps at SS and 26.2 ps at
FF. Its worst check at FF runs from ``u_lane2/u_operand.xo_data[32]`` to
``u_permute.g_input[2].beat1_q[32]``. With a tap late the class is held by the crossings that the
moved lane captures, which keep 22.1 ps at FF with ``u_lane0`` 15 ps late (22.0 ps in run
clean-2).

Only the ``func`` mode was swept. Hold in ``shift`` at the nominal taps is covered by flat timing
(8.0 ps at FF and 21.4 ps at SS in run clean-2, with all 19,053 register clock pins timed). Flat
timing in ``shift`` was not run on the database of run top-neighbour-1. The TT corner was not run.
Slack at offsets beyond 15 ps is derived from the nominal slack and was timed only by the
self-test.
