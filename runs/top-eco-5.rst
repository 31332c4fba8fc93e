top-eco-5: repair on the routed top, and the wider trunk, on top-route-5
=======================================================================

Run top-eco-5 took a copy of top-route-5's routed database (5_2_route.odb, on lane-eco-4's
views) and tried two changes on it before they went into the flow: the H-tree trunk at three
minimum widths on M6 and M7 with a ``clk`` pin of the trunk's width, and a repair stage on the
extracted top with ``flow/scripts/eco_repair.tcl``. The trunk's rule was widened in the
database and the wires of its eight nets were removed, so that the repair stage's incremental
route drew them again. The stage ran with 6 threads, the margins of ``flow/top/eco.mk`` and
``ECO_SOURCE`` set by hand. It decided the top's repair stage and the trunk width of commit
``1018515``.

.. image:: top-eco-5.png

The picture is the GDS of top-eco-5 drawn by ``flow/scripts/layout_png.py`` with M3 to M7 shown
only.

Attempts
--------

The first attempt read the route stage's 5_route.odb, which already holds the filler cells, and
legalisation found no room for the new buffers in the band::

    [INFO DPL-0034] Detailed placement failed on the following 261 instances:
    [ERROR DPL-0036] Detailed placement failed.

The stage therefore reads 5_2_route.odb, from before the fill, as the lane's does. The second
attempt stopped in the router's first pass on a pin that the repair had not touched::

    [ERROR DRT-1231] Pin u_permute.g_input\[2\].beat0_q\[21\]$_DFF_P_/SE does not have access point

That pin is on ``net5978``, a leaf of the ``scan_en`` tree with 62 pins. With its wires removed
as well, the third attempt ran through.

Repair and route
----------------

On the extracted top the repair found what the routed wires had taken from the global route's
estimate::

    [INFO RSZ-0034] Found 275 slew violations.
    [INFO RSZ-0039] Resized 110 instances.
    [INFO RSZ-0038] Inserted 144 buffers in 168 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 59 hold buffers.
    eco: 313 new or resized cells, 313 cells moved, 664 nets to route again, 461 of them with wires removed here

The incremental route went from 6,245 violations after its first pass to 765, 470, 45, 8, 8 and 0
in the sixth, in 17.6 minutes. On the wires extracted after the route, no pin is over the slew
or capacitance limit, setup has no negative slack and hold reads +8.5 ps.

Results
-------

``signoff run signoff/vpu_top.toml --only routing,drc,electrical -j 4`` on the final stage of
this database, with lane-eco-4's views and GDS:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-5
     - top-eco-5
   * - routing
     - 3 Rect Only markers on M7 at the ``clk`` pin
     - passes
   * - drc (110 of 550 windows)
     - 16 M6.W.3 and 7 M7.W.3 at the trunk
     - passes
   * - electrical
     - 39 slew pins over, worst 379 ps
     - passes

Each of the three checks failed only on the pending row that had nothing left under it. The
other checks were not run on this database, and its grid is still top-route-5's.
