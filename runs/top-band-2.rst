top-band-2: the band aimed 8.5 ps early (trial, stopped in the first repair round)
===================================================================================

Trial top-band-2 rebuilt ``vpu_top`` on clean-3's lane with ``BAND_LEAF_OFFSET`` at -8.5 ps
instead of -5.0 ps, in the development checkout at 7 threads. Run clean-3 left the band's register
mean +9.6 ps from the lanes' at SS and -3.9 ps at FF, 0.4 ps inside the 10 ps window at SS, and
the trial asked whether an earlier band brings both corners near the middle. The setting is not
committed.

.. image:: top-band-2.png

The picture is the placement of the routed database (``5_2_route``) drawn by
``flow/scripts/placement_png.py``, cells coloured by module. No GDS was written.

The first repair round's router stopped twice at a store-queue scan enable pin. The second
attempt was meant to remove the wires of the nets at and around that pin (``ECO_REROUTE_PINS``),
but the list went to make unquoted, so the shell split it and only the earlier pin
``u_stq.g_row[0].line_q[37]/SE``, 133 um away, reached the round. Its 375 nets were rerouted, and
the stopping pin's own net kept its wires:

::

    [ERROR DRT-1231] Pin u_stq.g_entry\[11\].line_q\[13\]$_DFF_P_/SE does not have access point
    Error: eco_repair.tcl, 114 DRT-1231

The top's clock report was then run on the routed database before repair, with the extraction
that the repair round had written (``5_4_eco_before.spef``), and on clean-3's database at the same
stage:

.. list-table::
   :header-rows: 1

   * - band against lane register latency, routed, before repair
     - clean-3 (-5.0 ps)
     - top-band-2 (-8.5 ps)
   * - SS
     - +8.6 ps
     - +5.3 ps
   * - FF
     - -4.3 ps
     - -7.6 ps
   * - tree stage (``FLW-0943``), SS and FF
     - -1.0 ps, -13.6 ps
     - -2.6 ps, -14.7 ps

The band moved 3.3 ps at both corners on the routed database, not the 0.64 at FF that
``flow/top/config.mk`` assumes for these pads. Clean-3's repair rounds then raised the offset by
1.0 ps (SS) and 0.4 ps (FF). On these figures a band aimed about 2.2 ps earlier than clean-3's
would sit near 6.5 ps from the lanes' at both corners (an estimate).

Cause of the router stop
------------------------

The round was run again on a copy of the trial's routed database, up to its placement and then
through the router, with the trial's scripts (their hashes equal the trial's stage key). It
placed the same 316 new or resized cells. No changed or moved cell stands within 2 um and one
row of ``u_stq.g_entry[11].line_q[13]`` (``SDFHx1_ASAP7_75t_L``), whose neighbours all keep their
names, cells and places, and pin access found an access point for every standard-cell pin.

The SE pin of ``SDFHx1`` includes an M2 bar 1.018 um long, here from x 140.773 to 141.791 um on
the M2 track at y 91.845 um. The pin's scan enable net (``net5820``) reaches it along that track
on the routed database, and its wire ends at x 140.790 um, 17 nm inside the bar:

::

    NEW M2 ( 139581 91845 ) ( 140790 * 0 )
    NEW M2 ( 140790 91845 ) ( 140805 * 0 )

The routing grid cells are 570 nm wide and 140790 is 247 of them. The router's third pass works
in areas of seven cells shifted by five, so one of its area boundaries falls there. The area west
of it sees the wire end on the bar, takes the pin for its own, finds none of the pin's access
points inside itself, and stops with DRT-1231. The first two passes have no boundary inside the
bar, which is why the stop came in the third.

.. list-table::
   :header-rows: 1

   * - rerun of the round
     - pins whose neighbourhood lost its wires
     - nets routed again, with wires removed
     - ``net5820`` wires
     - third pass
   * - as in the trial
     - ``g_row[0].line_q[37]`` only
     - 680, 375
     - kept
     - DRT-1231 at the same pin
   * - with both pins
     - both
     - 827, 522
     - removed
     - completed, 240 violations

The rerun with both pins was stopped at the start of its fourth pass, so a later stop elsewhere
is not ruled out. The two earlier stops (``u_stq.g_entry[0].mask_q[2]`` and
``u_stq.g_row[0].line_q[37]``) were on SE pins of the same flops, but their builds are gone and
they were not traced. Since any netlist change moves such wire ends, the repair rounds now name
no net or pin by hand: a round whose router stops on a pin runs again with the wires of that
pin's neighbourhood removed, the pin taken from the router's message (``eco_attempts.sh``).

Not checked
-----------

- The repair rounds, the final stage, sign-off and the other targets did not run.
- The router stop is the manual-list weakness of the repair rounds again, on a pin that the
  earlier runs never met, made worse by the unquoted list.
- The padding of new cells that the repair rounds now apply has no evidence behind it for this
  stop, since no changed cell stood near the pin.
