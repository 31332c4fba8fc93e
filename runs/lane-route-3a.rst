lane-route-3a: lane at the 56% outline, first routed pass
==========================================================

The lane was built again at the outline that gives 56% utilization on the routed lane
(``LANE_CELL_AREA`` 4000, 117.855 x 78.57 um, core 8,838.2 um2), with the scan chains ordered by
clock net before the tree, repair at global route with margins, tree buffers kept out of the bank
channels, M5 straps of their own over the banks, and a repair stage on the routed database. It
reached GDS, and its whole sign-off run ended SIGNOFF FAIL on three faults of the flow itself,
each fixed for run lane-route-3. The database came from a copy of the work folder, and its
final report had to be run once with the drop analysis turned off on the command line, so this
run cannot be rebuilt by ``make``.

.. image:: lane-route-3a.png

What improved
-------------

Ordering each chain by clock net kept links between registers of one clock branch, so the tree
stage's hold repair had half the work. The stock repair at global route rerouted the nets that it
changed, clock nets among them, on long detours (1,100 ps slews, -190 ps setup). It was replaced
by one repair on the first global route, with 60 ps of setup margin and 25% of the slew and
capacitance limits, after which the unchanged cells are held while the new ones are placed
(``flow/scripts/lane_route_repair.tcl``). The tree's non-default rules are taken off its nets
before global routing, since two earlier attempts stopped with::

    [ERROR GRT-0183] Net net2837: heap underflow during 3D maze routing.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - lane-route-2
     - lane-route-3a
   * - hold endpoints after the tree
     - 1,296
     - 564
   * - hold buffers after the tree
     - 2,232
     - 1,231
   * - setup slack, SS
     - -137.2 ps
     - +42.4 ps
   * - hold slack, FF
     - -35.2 ps
     - +2.6 ps
   * - slew, SS
     - 151 pins over, worst 710 ps
     - none over, worst 273 ps
   * - clock slew, TT
     - 165 ps on 21 sinks
     - 195 ps on 13 sinks (``wi_q[63]``)
   * - port skew, SS
     - 80 ps, 2 of 580 registers
     - 58.4 ps, 37 of 580 registers (limit 55.6)
   * - utilization
     - 60.75%
     - 56.63%
   * - detailed route
     - 0 violations
     - 0 violations reported by the router, 12,454 at sign-off

What failed
-----------

The scan order script walked back from each ``scan_out`` through a buffer that also drove logic,
and moved that buffer's input, so the function changed. Equivalence and the RTL check found it::

    89 of 2694 registers' next states differ from the synthesised netlist: u_fma.s1_align_shift[1], ...

The same 89 registers differ on the tree stage's and the global route's databases. The workload
then fails on the final netlist, so power and IR drop did not run. The script now stops its walk
at a buffer with more than one load. The top's own scan order script has the same walk and has
not been fixed yet.

The banks' own M5 straps cut the lane's straps at the banks, so the banks and their straps were
cut off from VDD and VSS (``grid``: 88 pins and shapes cut off on VDD, 92 on VSS), and the final
report stopped::

    [ERROR PSM-0069] Check connectivity failed on VDD.

The lane's M5 straps are now at a 2.7 um pitch everywhere, three pairs over each bank, in one
grid.

The repair stage on the routed database extracted parasitics before it wrote the database, and
that write lost the detailed router's patches. Sign-off found 7,740 M2 minimum-area and 2,819 M3
corner-spacing violations among others, and the deck found 13,050 markers. The stage now writes
the database first. An incremental detailed route after even small edits (two hold buffers) gave
over a million violations in its first pass, and resizing six clock gates crashed it, so the
stage now repairs only hold misses without margin and writes nothing when nothing changed.

Not checked: IR drop and power (the workload failed on the netlist), and the clock slew on the
gated trees, where the ``ICGx2`` clock gates drive up to 200 ps of slew.
