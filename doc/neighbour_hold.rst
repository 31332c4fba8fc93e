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

Each lane's tap is then moved by -20, -15, -10, -5, +5, +10, +15 and +20 ps, one lane at a time,
in the analysis session only. In sta a clock latency set on the lane's clock pin makes the clock
ideal below that pin, which drops the lane's own tree and its common-path credit. The script
therefore assigns extra delay to the wires from the last H-tree buffer into the lane, divided by
the net derates, so that the early and the late arrival at the lane's first clock buffer both move
by exactly the offset. It checks that they do, to within 0.05 ps. Only the crossings that the
moved lane launches or captures are timed again. A path that the moved lane launches gains the
offset and one that it captures loses it. The sweep agreed with this to 0.00 ps at both corners,
so each class first fails at the offset that uses up the nominal slack of its worst launching or
capturing lane.

In run clean-2 a corner took about seven minutes with two threads, while the sign-off runs shared
the machine. Its logs do not give the time spent reading the parasitics, which was about two
minutes of six with three threads in run clean-1.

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

Only the ``func`` mode was swept. Hold in ``shift`` at the nominal taps is covered by flat timing
(8.0 ps at FF and 21.4 ps at SS in run clean-2, with all 19,053 register clock pins timed). The TT
corner and offsets beyond 20 ps were not run.
