top-route-7: the trunk at the spacing table's spacing, open only on routing
==========================================================================

Run top-route-7 rebuilt ``vpu_top`` from the tree stage with the flow of commit ``618dac2``, which
gives the three-width H-tree trunk a rule spacing of 0.072 um (the spacing table's value for M6
and M7 wires over 0.033 um) in place of twice the minimum, 0.064 um. Placement is that of
top-route-6, whose key had not changed, and the views and GDS are lane-eco-5's. The tree,
global route, detailed route, both repair rounds and the final stage ran in one ``make
final-top`` with 7 threads (``TOP_WORK=build/top7``, since moved to ``build/top``). Sign-off ran
with ``-j 10 --record``.

.. image:: top-route-7.png

The picture is the GDS of top-route-7 drawn by ``flow/scripts/layout_png.py`` with M3 to M7
shown only.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-6
     - top-route-7
   * - detailed route
     - 0 violations after 7 passes, 26.6 minutes
     - 0 after 15 passes (18,313, 3,254, 2,817, 164, 16, then 3 for nine passes, 0), 23.2 minutes
   * - first repair round
     - 242 slew pins, 133 buffers, 82 hold buffers, 641 nets; 4 violations left
     - 223 slew pins, 125 buffers, 68 hold buffers, 581 nets; 0 violations after 13 passes
   * - after the first round
     - setup -57.1 ps (reset into lane 2)
     - setup -62.5 ps (the same reset), hold +7.9 ps
   * - second repair round
     - 5 cells resized, 8 nets, 0 violations
     - 5 cells resized, 18 hold buffers, 44 nets, 0 violations after 12 passes
   * - after the second round (flow's extraction)
     - setup +22.4 ps, hold +10.0 ps
     - setup +25.0 ps, hold +8.3 ps

The first round again left the reset into the lanes short once its new nets were routed, and the
second round's setup repair again mended it by resizing.

Sign-off
--------

The run took 20 minutes and ended::

    SIGNOFF OPEN vpu_top (not signed off): 28 passed; open: routing; not applicable: frozen,
    antenna, rebuilt, faults, record

Routing is open on 23 M6 spacing markers, 22 of them between the trunk's root net
``clock_root`` and signal wires along the band's centre line, and one at the tap of lane 2::

    Metal Spacing/M6: _16099_ and clock_root at 120.416 105.152 um
    Metal Spacing/M6: clock_root and net8304 at 122.288 105.312 um
    Metal Spacing/M6: clock_tap_u_lane2 and u_permute.g_output[2].xi_q[38] at 60.030 80.032 um

The DEF shows the cause. The trunk runs at y 105.232 um with a width of 0.096 um (edges at
105.184 and 105.280 um), and ``_16099_`` runs two tracks below it at 105.104 um (upper edge
105.120 um), 0.064 um away. The DEF carries the rule's spacing (``LAYER M6 WIDTH 96 SPACING
72``), but the router kept 0.064 um from the trunk, so neither rule spacing kept the signal
wires at the spacing table's distance. With 0.064 um (top-route-6) the same fault gave 2
markers, with 0.072 um it gave 23. A trunk of the minimum width would not reach the wide-wire row
of the spacing table at all. That is the next change, and it needs the tree stage again.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-6
     - top-route-7
   * - verdict
     - FAIL (four stale pending rows), routing open
     - OPEN, routing only
   * - setup at SS, hold at FF
     - +36.4 ps, +7.7 ps
     - +28.7 ps (reset into lane 2), +9.2 ps
   * - clock slew, port skew
     - 35.9 ps, 19.9 ps
     - 44.6 ps, 20.2 ps
   * - slew
     - none over, worst 250 ps
     - none over, worst 260 ps
   * - routing
     - 2 M6 spacing markers
     - 23 M6 spacing markers
   * - DRC (110 of 550 windows), LVS, IR drop
     - pass, pass, 1.66% and 1.59%
     - pass, pass, 1.66% and 1.59%
   * - cells, cell area, utilisation
     - 36,047; 5,809.7 um2; 85.4%
     - 36,049; 5,807.3 um2; 85.4%

Own scripts
-----------

``make -k targets-top flat-timing TARGETS_WORK=build/targets-top7 TARGETS_THREADS=3``:

.. list-table::
   :header-rows: 1

   * - target
     - top-route-6
     - top-route-7
   * - tap spread, SS and FF
     - 8.0 ps, 7.9 ps
     - 2.8 ps, 2.2 ps
   * - insertion and skew across both levels, SS
     - 453.7 ps, 116.0 ps
     - 444.8 ps, 110.8 ps (fails)
   * - insertion and skew across both levels, FF
     - 302.1 ps, 97.1 ps
     - 297.9 ps, 88.3 ps
   * - hold-buffer share, SLVT share of top and die
     - 2.61%; 8.2%, 12.8%
     - 2.62%; 8.2%, 12.8%
   * - scan shift
     - 20 chains, longest 952 flops
     - 20 chains, longest 952 flops
   * - flat timing, func at SS
     - setup +42.7 ps, hold +19.3 ps
     - setup +33.2 ps, hold +18.2 ps
   * - flat timing, func at FF, shift at SS and FF
     - pass
     - pass (func FF hold +8.2 ps)

The lane's sinks lie 188.3 to 296.3 ps after its clock pin at SS, a spread of 108 ps, so skew
across both levels can't come under 100 ps at SS from the top. The band's sinks lie from 348.5
to 421.2 ps, inside the lanes' 333.9 to 444.8 ps.
