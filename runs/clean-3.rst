clean-3: release 1.1, make signoff from a clean checkout
========================================================

Run clean-3 is ``make views``, ``make abstract-lane`` and ``make signoff SIGNOFF_FLAGS=--record``
at 7 threads in a fresh clone of commit ``61b0150`` whose ``build`` folder began empty. It built
both levels from the committed files to GDS, wrote the hand-off views, copied the lane's
abstract into the checkout, ran the ``signoff`` command on ``vpu_lane`` and on ``vpu_top`` with
``--record`` (``-j 4``), and then the project's target scripts and flat timing. The lane's
abstract and the record were committed as ``fb82b3a``, and the ``signoff`` command ran on both
levels again with ``--release`` in the same checkout at that commit. ``make report-power`` ran
on the same databases in a folder of its own.

.. image:: clean-3-top.png

The picture is the top's GDS drawn by ``flow/scripts/layout_png.py`` with M3 to M7 shown only.
The lane's is ``clean-3-lane.png``.

How it ran
----------

No commit landed in the checkout while it ran. The lane's netlist and DEF, and the top's, are
byte for byte those of development runs lane-clock-7 and top-clock-3, whose flow files are the
same; their SPEF differ only in the date line. The lane starts from its own synthesis here, so
the release shows that the routed tree of lane-clock-5, on which the development runs were
built, comes out of this commit's flow as well.

Stages
------

.. list-table::
   :header-rows: 1

   * - level and stage
     - figures
     - time
   * - lane, synthesis to placement
     - 26,661 cells
     - 7 minutes
   * - lane, tree
     - ``branches balanced with 152 buffers: means 186.8 to 210.3 ps``; ``mean flop arrival
       198.9 ps, banks 150.3 ps``
     - 2 minutes
   * - lane, global and detailed routing
     - 0 violations
     - 25 minutes
   * - lane, repair rounds
     - ``eco: 89 branches (1 of banks) balanced to 229.5 ps: 23 delay buffers taken out, 34
       added``; banks 41.8 ps ahead of the registers' mean at SS and 25.2 ps at FF; 83 and 20
       hold buffers; two drivers upsized in the second round; ``eco: after: setup 20.5 ps, hold
       8.1 ps``
     - 25 minutes
   * - top, synthesis to placement
     - 30,902 cells
     - 8 minutes
   * - top, tree
     - ``FLW-0931 clock: 66 band branches padded with 114 buffers``; ``FLW-0943 clock: band
       registers -1.0 ps from the lanes' at SS and -13.6 ps at FF``
     - 6 minutes
   * - top, routing
     - no overflow; 0 violations
     - 26 minutes
   * - top, repair rounds
     - 108 hold buffers and 680 nets routed again, then 15 drivers upsized, 2 repeaters and 17
       hold buffers; ``eco: after: setup 24.8 ps, hold 10.0 ps``
     - 23 minutes

From the empty folder to the written views took 2 hours 14 minutes, and the whole run, with
both record runs, the target scripts and flat timing, 3 hours 40 minutes.

Sign-off
--------

::

    SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the record committed, the release runs (``--release``, ``-j 4``) at ``fb82b3a`` ended::

    SIGNOFF PASS vpu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their record checks passed (16 and 17 figures), and so did the lane's ``rebuilt`` check against
the committed abstract and the top's ``levels`` check on the lane's run. The figures of both
release runs equal those of the record runs, and those of development runs lane-clock-7 and
top-clock-3, except the simulation time.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-2
     - clean-3
   * - lane setup at SS, hold at FF
     - +22.9 ps, +3.5 ps
     - +20.5 ps, +7.2 ps
   * - top setup at SS, hold at FF
     - +24.4 ps, +10.1 ps
     - +24.9 ps, +10.0 ps
   * - lane slew, port skew, clock slew
     - 285.7 ps, 32.6 ps, 35.3 ps
     - 289.4 ps, 21.3 ps, 56.5 ps
   * - top slew, port skew, clock slew
     - under 320 ps, 22.7 ps, 37.1 ps
     - 286.3 ps, 29.4 ps, 40.2 ps
   * - top IR drop VDD, VSS
     - 1.66%, 1.58%
     - 1.67%, 1.59%
   * - lane and top cell area
     - 3,990.2 um2, 5,922.5 um2
     - 3,994.5 um2, 5,834.2 um2

Targets
-------

The top's clock report (``flow/targets/hierarchy_clock.tcl``) in clean-3:

::

    tap slew at the lane clock pins 31.0 to 31.4 ps, lane latencies timed with 34.0 ps
    clock_insertion 397.2 ps at slow (limit 600)
    clock_skew 86.7 ps at slow (limit 100)
    clock_lane_latency 244.1 ps at slow (limit 250)
    clock_leaf_offset +9.6 ps at slow, band registers 372.8 ps against lane registers 363.2 ps (limit 10)
    tap slew at the lane clock pins 20.3 to 20.8 ps, lane latencies timed with 24.0 ps
    clock_insertion 257.6 ps at fast (limit 600)
    clock_skew 61.9 ps at fast (limit 100)
    clock_lane_latency 167.5 ps at fast (limit 250)
    clock_leaf_offset -3.9 ps at fast, band registers 225.7 ps against lane registers 229.6 ps (limit 10)

.. list-table::
   :header-rows: 1

   * - target
     - clean-2
     - clean-3
   * - skew across both levels, SS and FF
     - 83.9 ps, 81.0 ps
     - 86.7 ps, 61.9 ps
   * - insertion delay, SS and FF
     - 429.8 ps, 276.0 ps
     - 397.2 ps, 257.6 ps
   * - lane clock pin to its latest sink, SS
     - 289.7 ps (fails)
     - 244.1 ps
   * - band leaf offset, SS and FF
     - +8.5 ps, -2.8 ps
     - +9.6 ps, -3.9 ps
   * - tap spread, SS and FF
     - 0.1 ps, 0.8 ps
     - 4.2 ps, 3.7 ps
   * - tap slew against the views' figure, SS and FF
     - not checked
     - 2.6 ps and 3.2 ps under (limit 5 ps)
   * - lane port budgets
     - every group passes; worst hold budget +15.4 ps at FF
     - every group passes; worst hold budget +7.0 ps at FF (``u_lane3`` ``xo_*``)
   * - neighbour class at FF, nominal taps and worst over the ±15 ps sweep
     - +13.2 ps, fails with a tap 13.2 ps early
     - +23.9 ps, +8.9 ps with ``u_lane0`` 15 ps early
   * - hold buffers (lane, top, die)
     - 2.20%, 3.07%, 2.43%
     - 2.07%, 2.76%, 2.25%
   * - SLVT share (lane, top, die)
     - 14.4%, 8.8%, 13.1%
     - 14.4%, 8.4%, 13.0%
   * - scan
     - 4 lane chains, 20 top chains of 950 to 952 flops
     - the same
   * - flat timing
     - pass; func setup +22.9 ps at SS, hold +8.0 ps at FF
     - pass; func setup +16.1 ps at SS, hold +8.1 ps at FF

``make signoff`` ended with exit status 0: every target script and flat timing passed. The
skew across both levels, which counts the banks, is within its limit at SS again (142.2 ps in
development run top-clock-2), the lane's latest sink is within 250 ps, and the neighbour class
keeps positive hold at both corners over the whole tap limit, where clean-2 failed it at FF with
one tap 13.2 ps early. ``make report-power`` gives 170.20 mW for the die at the workload's
activity at TT (clean-2 171.06 mW, estimates).

Not checked
-----------

- The band's register mean keeps only 0.4 ps of the 10 ps window at SS. The band was not aimed at
  the middle of the window from routed figures, as the release asked.
- Where flat setup at SS lost 6.8 ps against clean-2 was not traced.
