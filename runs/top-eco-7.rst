top-eco-7: a minimum-width trunk, tried on top-route-7
======================================================

Run top-eco-7 took a copy of top-route-7 and tried the trunk rule that the flow takes next. On the
first repair round's database (5_4_eco_repair.odb), the rule ``clock_trunk`` was set to the
minimum width and twice the minimum spacing on M6 and M7 (0.032 and 0.064 um), and the ``clk``
pin to the minimum width. The second repair round (``eco_finish.tcl`` with the settings of
``flow/top/eco.mk``) then ran with the trunk's eight nets named in
``ECO_FINISH_REROUTE_NETS``, so that their wires were removed and drawn again, followed by the
final stage. The rule change was made by a scratch script in the run folder, not by the flow, so
this database is a trial and not the hand-off. The flow now builds the trunk at this rule from
the tree stage (``flow/scripts/top_htree.tcl``) and places the ``clk`` pin at this width
(``flow/scripts/top_pins.tcl``); that rebuild has not been run.

.. image:: top-eco-7.png

The picture is the GDS of top-eco-7 drawn by ``flow/scripts/layout_png.py`` with M3 to M7 shown
only.

Route
-----

The second round resized the same 5 cells and added 18 hold buffers as in top-route-7, and
routed 52 nets (the trunk's 8 among them)::

    eco: 23 new or resized cells, 23 cells moved, 52 nets to route again, 8 of them with wires removed here

The route went from 169 violations after its first pass to 0, and the round ended at setup
+24.7 ps and hold +10.0 ps on the flow's extraction.

Sign-off
--------

``signoff run signoff/vpu_top.toml -j 12 --out build/signoff/top-eco-7 -D work=build/top-eco-7``
(no ``--record``):

    SIGNOFF FAIL vpu_top (not signed off): 29 passed; failed: routing; not applicable: frozen,
    antenna, rebuilt, faults

Routing passes every item. It fails only on the pending row ``vpu_top:routing``, which names the
markers of top-route-7 and has nothing under it here::

    fail pending/*: nothing fails under the pending row vpu_top:routing: remove the row

.. list-table::
   :header-rows: 1

   * - check
     - top-route-7
     - top-eco-7
   * - routing
     - 23 M6 spacing markers at the trunk
     - passes
   * - slack, clocks, electrical, IR drop, LVS, DRC
     - pass
     - pass (DRC on 110 of 550 windows)

Every other check passes, as on top-route-7. A sign-off run of a top built by the flow with this
rule is still to be made.
