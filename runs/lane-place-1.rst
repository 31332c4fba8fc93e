lane-place-1: lane placement
============================

The first placement of ``vpu_lane`` on its designed floorplan, at the SS corner, with scan flops
swapped in on the floorplan, clock gates, 5% derates and 30 ps of setup uncertainty, ideal
clocks and estimated wires (``make place-lane``).

.. image:: lane-place-1.png

The picture is drawn from the placed DEF by ``flow/scripts/placement_png.py``. The four bank
macros (dark grey) stand in two mirrored pairs at the south edge, which faces the band, with the
shared logic channel between each pair's pin edges. Blue marks the FMA's named registers, grey
every other cell.

From the placement report (``3_place_summary.log``)::

    summary cells 26230
    summary cell_area_um2 3672.1
    summary utilization_pct 56.2
    summary scan_flops 2694
    summary vt_SL_pct 15.1
    tns max 0.00
    wns max 0.00

The worst setup path runs inside the FMA, from a stage-2 carry-save row through the stage-3
adder into ``s3_magnitude``, with 90.7 ps of slack. The outline was first sized for 28,000 cells
at 0.12 um2 and came out at 60.5% utilization, which the floorplan check failed (54 to 58%
allowed). The cell area was then taken from this placement (``LANE_CELL_AREA`` of 3,720 um2),
which gives the 114.21 x 76.14 um outline and 56.2%.

.. list-table::
   :header-rows: 1

   * - figure
     - first outline
     - this run
   * - outline
     - 110.16 x 73.44 um
     - 114.21 x 76.14 um
   * - utilization
     - 60.5%
     - 56.2%
   * - setup WNS at SS
     - 0 (+82.6 ps worst path)
     - 0 (+90.7 ps worst path)

Not checked here: the clock tree, routing, extracted parasitics, hold at FF, and the chain
stitch, which come with the first full pass.
