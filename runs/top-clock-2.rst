top-clock-2: the top on the two-level lane tree
===============================================

Run top-clock-2 built ``vpu_top`` from synthesis to GDS on the views of run lane-clock-5, with the
band aimed 5 ps early, the launch advance in the top's hold repair, and the new hand-off views,
then ran ``make views``, ``signoff run signoff/vpu_top.toml -j 8`` and the target scripts and
flat timing (``make -k targets-lane targets-top flat-timing``). It is a development run of commit
``75a0ac6`` and the eco settings of ``7311b77`` at 7 threads. The lane was rebuilt afterwards
(run lane-clock-6), so this top's lane is lane-clock-5's.

.. image:: top-clock-2.png

The picture is the top's GDS drawn by ``flow/scripts/layout_png.py`` with M3 to M7 shown only.

Router stops
------------

The first repair round's router stopped twice at the scan enable pin of a store-queue flop:

::

    [ERROR DRT-1231] Pin u_stq.g_row\[0\].line_q\[37\]$_DFF_P_/SE does not have access point
    Error: eco_repair.tcl, 112 DRT-1231

Naming its net (``net5827``) in ``ECO_REROUTE_NETS`` did not help. The round now removes the
wires of every net on that cell and on the cells within 2 um (``ECO_REROUTE_PINS``, 162 nets),
and routed clean.

Results
-------

``SIGNOFF FAIL vpu_top (not signed off): 29 passed; failed: electrical``. Two top-level nets into
the lanes' ``wi`` inputs end over the slew limit at SS:

::

    fail slew/func/SS: 2 pins over; worst _36825_/Y 0.3304 ns (at most 0.32), _35913_/Y 0.3201 ns (at most 0.32)

They are ``INVx1_ASAP7_75t_R`` cells driving ``u_lane3/wi_data[19]`` and ``u_lane1/wi_data[29]``
directly (333.8 and 325.2 ps at the lane pins), and were over the limit through both repair
rounds. The second round's repeater search found them, but it places repeaters at steps of at
most 100 um along the routed wire (``ECO_REPEATER_SPACING``), and a wire shorter than that gets
none. A net that is slow for its driver rather than its wire needs the driver upsized there.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-2
     - top-clock-2
   * - top setup at SS, hold at FF (sign-off)
     - +24.4 ps, +10.1 ps
     - +36.0 ps, +10.0 ps
   * - clock slew, port skew (sign-off)
     - 37.1 ps, 22.7 ps
     - 42.4 ps, 24.3 ps
   * - tap spread at SS and FF
     - 0.1 ps, 0.8 ps
     - 3.7 ps, 3.1 ps
   * - tap slew at the lane clock pins, SS and FF
     - 20.3 ps, 12.4 ps
     - 32.9 to 35.4 ps, 22.0 to 25.2 ps (views timed with 27 and 16 ps: fails)
   * - insertion across the hierarchy, SS and FF
     - 429.8 ps, 276.0 ps
     - 398.5 ps, 257.4 ps
   * - skew across the hierarchy, SS and FF
     - 83.9 ps, 81.0 ps
     - 142.2 ps (fails), 93.4 ps
   * - lane clock pin to latest sink, SS and FF
     - 289.7 ps (fails), 192.1 ps
     - 242.6 ps, 166.6 ps
   * - band against lane register latency, SS and FF
     - +8.5 ps, -2.8 ps
     - +8.5 ps, -4.1 ps
   * - neighbour hold, worst class over the tap sweep, FF
     - -1.8 ps (neighbour, ``u_lane0`` 15 ps early)
     - +10.0 ps (band); neighbour +12.1 ps (``u_lane0`` 15 ps early)
   * - flat timing, func at SS, hold at FF
     - setup +22.9 ps, hold +21.4 ps; +8.0 ps
     - setup +31.4 ps, hold +23.2 ps; +8.1 ps
   * - hold-buffer share, top and die
     - 3.07%, 2.43%
     - 2.94%, 2.24%
   * - SLVT share, top and die
     - 8.8%, 13.1%
     - 8.4%, 13.0%
   * - static IR drop, power (estimates)
     - 1.66% and 1.58%, 251.8 mW
     - 1.67% and 1.59%, 251.0 mW
   * - cells synthesised, placed; all levels
     - 30,902, 36,494; 125,608
     - 30,902, 36,133; 125,608
   * - mutants, line and branch coverage
     - 28/30, 19/20; 100%, 99.7%
     - 28/30, 19/20; 100%, 99.7%

The lane port budgets pass in both modes at SS and FF (worst hold budget +8.8 ps at FF,
``u_lane3`` ``xo_*``), the 20 top chains shift through (longest 952 flops), and the hand-off
views pass ``check_views.py`` (6 views).

What it decided
---------------

The skew across both levels counts the lanes' banks. Kept at least 40 ps ahead of the registers at
FF by the clock repair round, the banks stood 88.4 ps ahead at SS in the lane, and the hierarchy's
earliest sink became a bank: 256.3 ps against the band's latest sink at 398.5 ps. Without the
lanes' banks the spread would be set by the band's own sinks, 331.6 to 398.5 ps, about 67 ps
(an estimate from the same figures). The flow now aims the banks 40 ps ahead at SS only, as the tree
stage does, and leaves the bank inputs to the lane's hold repair at FF (commit ``7311b77``, design
review L1).

The tap slew at the lane pins is 8.4 ps (SS) and 9.2 ps (FF) over the figures that the lane's
views were timed with, an estimate from clean-2's taps with 8 fF more on the pin. The flow now
takes the routed figures, 34, 29 and 24 ps.

Neighbour hold now holds over the whole tap limit: every class keeps positive hold at SS and FF
with any one tap moved by 15 ps, the neighbour class 12.1 ps at FF.

Not checked
-----------

- The changes of commit ``7311b77`` (bank lead, tap slew) have not been through a top run. Run
  lane-clock-6 rebuilt the lane with them.
- The two slew misses are not mended.
- The TT corner of the views was not compared with a latency report.

Correction
----------

The results above say that the second round's repeater search found the two slow nets. Its log
shows otherwise: it put repeaters on two other nets (``net5330`` and ``net5223``) and named
neither of these. The search read the slew at input pins only, and the two misses were reported
at the drivers' outputs. From commit ``ec42c14`` it reads driver outputs too, and upsizes the
driver of a slow net that gets no repeater; run top-clock-3 has no pin over the limit.
