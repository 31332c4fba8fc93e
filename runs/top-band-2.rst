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

The first repair round's router stopped twice at a store-queue scan enable pin, the second time
with the wires of the 375 nets at and around that pin removed (``ECO_REROUTE_PINS``):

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

Not checked
-----------

- The repair rounds, the final stage, sign-off and the other targets did not run.
- The router stop is the manual-list weakness of the repair rounds again, on a pin that the
  earlier runs never met.
