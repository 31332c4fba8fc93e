top-clock-3: the top on lane-clock-7, every level and target met
=================================================================

Run top-clock-3 built ``vpu_top`` from the floorplan to GDS on the views of run lane-clock-7 (the
synthesis stage's key was unchanged), then ran ``make views``, ``signoff run
signoff/vpu_top.toml -j 8`` and the target scripts and flat timing (``make -k -j 2 targets-lane
targets-top flat-timing``). It is a development run of commit ``ec42c14`` at 7 threads, with
``signoff/pending`` holding only the mutant survivors (commit ``61b0150``). It is the first top
built on the flow of commit ``7311b77`` (the banks aimed 40 ps ahead at SS only, the views timed
with the routed taps' slew) and of commit ``ec42c14`` (the repair rounds source the SDC on the
routed tree, and the second round upsizes the drivers of slow short wires).

.. image:: top-clock-3.png

The picture is the top's GDS drawn by ``flow/scripts/layout_png.py`` with M3 to M7 shown only.

Results
-------

The second repair round upsized 15 drivers of slow nets that got no repeater, and put repeaters
on two longer wires:

::

    eco: _29807_ on ctl_xo_mode[6] upsized from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, slowest pin 327.6 ps before and 176.6 ps after
    eco: _35895_ on u_lanes.g_lane[1].wi_q[47] upsized from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, slowest pin 331.8 ps before and 177.9 ps after
    eco: _35916_ on u_lanes.g_lane[1].wi_q[26] upsized from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, slowest pin 331.7 ps before and 178.1 ps after
    eco: u_stq.st_data[96]$_DFF_P_ on _05646_ upsized from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L, slowest pin 292.8 ps before and 162.9 ps after
    eco: edits, before routing: setup 25.0 ps, hold 10.0 ps, cell area 5888.1 um2
    eco: after: setup 24.8 ps, hold 10.0 ps, cell area 5888.1 um2

``SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, and the
lane's own sign-off in lane-clock-7 passed as well. Every target script and flat timing passed
(``targets exit 0``):

::

    tap slew at the lane clock pins 31.0 to 31.4 ps, lane latencies timed with 34.0 ps
    clock_insertion 397.2 ps at slow (limit 600)
    clock_skew 86.7 ps at slow (limit 100)
    clock_lane_latency 244.1 ps at slow (limit 250)
    clock_leaf_offset +9.6 ps at slow, band registers 372.8 ps against lane registers 363.2 ps (limit 10)
    tap slew at the lane clock pins 20.3 to 20.8 ps, lane latencies timed with 24.0 ps
    clock_skew 61.9 ps at fast (limit 100)
    clock_leaf_offset -3.9 ps at fast, band registers 225.7 ps against lane registers 229.6 ps (limit 10)
    tap offset at FF, neighbour: earlier fails from -23.9 ps (u_lane0), later fails from +38.9 ps (u_lane2); 8.9 ps left at -15 ps, 23.9 ps at +15 ps
    flat_timing func fast: setup WNS 229.6 ps TNS 0.0 ps, hold WNS 8.1 ps TNS 0.0 ps, across the lane boundary setup 343.1 ps hold 23.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - top-clock-2
     - top-clock-3
   * - top setup at SS, hold at FF (sign-off)
     - +36.0 ps, +10.0 ps
     - +24.9 ps, +10.0 ps
   * - pins over the slew limit, worst slew at SS
     - **2** (330.4 ps)
     - 0 (286.3 ps)
   * - clock slew at TT, port skew at SS (sign-off)
     - 42.4 ps, 24.3 ps
     - 40.2 ps, 29.4 ps
   * - skew across both levels, SS and FF
     - **142.2 ps**, 93.4 ps
     - 86.7 ps, 61.9 ps
   * - tap slew at the lane clock pins against the views' figure, SS and FF
     - **8.4 and 9.2 ps over**
     - 2.6 and 3.2 ps under
   * - tap spread at SS and FF
     - 3.7 ps, 3.1 ps
     - 4.2 ps, 3.7 ps
   * - insertion at SS and FF
     - 398.5 ps, 257.4 ps
     - 397.2 ps, 257.6 ps
   * - band against lane register latency, SS and FF
     - +8.5 ps, -4.1 ps
     - +9.6 ps, -3.9 ps
   * - neighbour class at FF over the ±15 ps tap sweep
     - +12.1 ps
     - +8.9 ps
   * - flat hold at FF, flat setup at SS
     - +8.1 ps, +31.4 ps
     - +8.1 ps, +16.1 ps
   * - hold share top, die; SLVT share top, die
     - 2.94%, 2.24%; 8.4%, 13.0%
     - 2.76%, 2.25%; 8.4%, 13.0%
   * - cells placed, utilization, IR drop VDD and VSS, power
     - 36,133, 85.45%, 1.67% and 1.59%, 251.0 mW
     - 35,951, 85.43%, 1.67% and 1.59%, 251.1 mW
   * - mutants caught, coverage
     - 28 of 30, 19 of 20; 100% and 99.7%
     - 28 of 30, 19 of 20; 100% and 99.7%

Every target of the requirements holds at both levels in this run, so the five non-mutant rows
of ``signoff/pending`` stay out. The band's register mean lies +9.6 ps from the lanes' at SS,
0.4 ps inside the 10 ps window, and -3.9 ps at FF, so the band is not at the middle of the
window. Trial top-band-2 measured how far an earlier band moves at each corner. Flat setup at SS fell from +31.4 to +16.1 ps, and the neighbour class
keeps 8.9 ps at FF with one tap 15 ps early, against 12.1 ps in top-clock-2.

Not checked
-----------

- The lane under this top was built from lane-clock-5's routed database; the clean build of the
  same commit is the release run.
- Where the flat setup at SS lost 15.3 ps against top-clock-2 was not traced.
