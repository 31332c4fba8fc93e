clean-2: release 1.0, make signoff from a clean checkout
========================================================

Run clean-2 is ``make signoff`` with 7 threads in a second checkout whose ``build`` folder began
empty. It built both levels from the committed files to GDS, wrote the hand-off views, and ran
the project's target scripts and flat timing. The ``signoff`` command then ran on ``vpu_lane`` and
on ``vpu_top``, first with ``--record`` and then with ``--release`` (``-j 8``).

.. image:: clean-2-top.png

The picture is the top's GDS drawn by ``flow/scripts/layout_png.py`` with M3 to M7 shown only.
The lane's is ``clean-2-lane.png``.

How it ran
----------

The run began at commit ``06c0728``. Three commits landed while the lane was being built, and the
checkout took them before any stage of the top had started: the band's offset of ``27d6345``,
which only the top reads, run records, and the lane abstract of ``db6bd2a``, copied as ``make
abstract-lane`` does from this run's lane once its views were written, so that sign-off's
``rebuilt`` check compares the committed abstract with this build. Every stage's key at the end
equals the one that ``27d6345`` gives, so the run stands for a clean build of that commit.

``make signoff`` first passed ``--release --record`` to both sign-off runs, which the command
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``). The record and release runs were therefore made by hand on the same build, and
``SIGNOFF_FLAGS`` now takes one of them at a time (``00782a7``, which also commits the record).

The lane came out byte for byte equal to lane-finish-1's (netlist and DEF), since its placement,
tree and repair rounds are the same.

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
     - ``the builder's delay buffers taken out: 18``; ``branches balanced with 54 buffers: means
       205.8 to 228.5 ps``; banks 174.5 ps against 215.1 ps
     - 2 minutes
   * - lane, routing
     - 0 violations
     - 30 minutes
   * - lane, repair rounds
     - ``eco: 54 branches balanced to 266.3 ps: 3 delay buffers taken out, 39 added``; 27
       repeaters in the second round; ``eco: after: setup 22.9 ps, hold 8.0 ps``
     - 32 minutes
   * - top, synthesis to placement
     - 30,902 cells
     - 9 minutes
   * - top, tree
     - ``FLW-0931 clock: 66 band branches padded with 235 buffers``; ``FLW-0943 clock: band
       registers +0.4 ps from the lanes' at SS and -11.6 ps at FF, pads at FF 0.65 of their SS
       delay``
     - 6 minutes
   * - top, routing
     - no overflow; 0 violations after 8 passes
     - 29 minutes
   * - top, repair rounds
     - 393 new or resized cells and 798 nets routed again, then 6 cells; ``eco: after: setup 26.6
       ps, hold 10.1 ps``; no ``STA-1652`` in the rounds' logs
     - 22 minutes

Sign-off
--------

::

    SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the record committed, the release runs (``--release``) ended::

    SIGNOFF PASS vpu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their record checks passed (16 and 17 figures within 2% of ``runs/signoff.csv``), and so did the
lane's ``rebuilt`` check against the committed abstract.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-1
     - clean-2
   * - lane setup at SS, hold at FF
     - +42.4 ps, +8.2 ps
     - +22.9 ps, +3.5 ps
   * - top setup at SS, hold at FF
     - +31.8 ps, +7.1 ps
     - +24.4 ps, +10.1 ps
   * - lane slew, port skew, clock slew
     - 312.7 ps, 51.6 ps, 49.7 ps
     - 285.7 ps, 32.6 ps, 35.3 ps
   * - top IR drop VDD, VSS
     - 1.66%, 1.59%
     - 1.66%, 1.58%
   * - lane and top cell area
     - 4,036.2 um2, 5,825.7 um2
     - 3,990.2 um2, 5,922.5 um2

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - clean-1
     - clean-2
   * - skew across both levels, SS and FF
     - 110.9 ps (fails), 87.6 ps
     - 83.9 ps, 81.0 ps
   * - insertion delay, SS and FF
     - 434.7 ps, 283.7 ps
     - 429.8 ps, 276.0 ps
   * - lane clock pin to its latest sink, SS
     - 296.3 ps (fails)
     - 289.7 ps (fails)
   * - band leaf offset, SS and FF
     - +4.9 ps, -10.8 ps (fails)
     - +8.5 ps, -2.8 ps
   * - tap spread, SS and FF
     - 2.8 ps, 2.1 ps
     - 0.1 ps, 0.8 ps
   * - lane port budgets
     - ``rst_n`` fails by 153.3 ps
     - every group passes; worst hold budget +15.4 ps at FF
   * - neighbour hold at FF, and the tap offset at which it fails
     - +37.0 ps, +22.0 ps with a tap 15 ps off
     - +13.2 ps, 13.2 ps early
   * - hold buffers (lane, top, die)
     - 3.53%, 2.81%, 3.34%
     - 2.20%, 3.07%, 2.43%
   * - SLVT share (lane, top, die)
     - 14.1%, 8.2%, 12.7%
     - 14.4%, 8.8%, 13.1%
   * - flat timing
     - pass
     - pass; func setup +22.9 ps at SS, hold +8.0 ps at FF (clean-1 +7.1 ps)

From the tree stage to the routed and repaired top the band's offset rose by 8.1 ps at SS and
8.8 ps at FF, against 6.0 and 7.6 ps on the routed trial top-band-1 before its repair rounds, so
SS keeps 1.5 ps of its 10 ps. The lane's latency is lane-clock-2's tree and misses by 39.7 ps; it
is the one target that clean-2 misses. The neighbour class at FF keeps 13.2 ps, against 37.0 ps in clean-1
and 13.0 ps in top-clock-1, so a lane tap 13.2 ps early takes it to zero; its cause was not
traced.
