lane-finish-1: the second repair round with a slew margin, on lane-clock-2
===========================================================================

Run lane-finish-1 ran the lane's second repair round (``flow/scripts/eco_finish.tcl``) of commit
``b901600`` with 7 threads on a copy of lane-clock-2's database after its first repair round
(``5_4_eco_repair.odb``), then the final stage with 4 threads, and sign-off's electrical and
timing groups (``--only``, so not a sign-off). Everything before the second round is
lane-clock-2's.

.. image:: lane-finish-1.png

The picture is the GDS of lane-finish-1 drawn by ``flow/scripts/layout_png.py``.

Cause
-----

Lane-clock-2 failed sign-off on six pins of one net, ``net5528``, at 324.0 ps against 320 ps at
SS. A repair buffer (``wire5533``, ``BUFx2_ASAP7_75t_L`` at x = 57 um) drives six loads at
x = 105 to 108 um; the banks block M2 to M4 between them, and the net carries 29.65 fF of wire.
The second round puts repeaters only on wires over the limit, and this net was not over it after
the round's edits: the round's own list before routing named four other pins. Routing the
round's 286 nets then took it over.

Fix
---

- Wires within ``ECO_FINISH_SLEW_MARGIN`` (10%) of the limit get repeaters too. On lane-clock-2's
  routed lane two nets read over 288 ps, ``net5528`` among them.
- The first try with the margin stopped the round: ``[WARNING RSZ-3015] insertBufferBeforeLoads:
  no loads specified`` and ``[ERROR STA-2204] get_property NULL is not an object``. A load named
  ``g_bank\[0\].u_bank.bypass_data\[31\]$_DFF_P_/D`` matched no pin in ``get_pins``, which reads
  the escaped brackets as a pattern. The round now takes the loads from the timing graph's pins
  of the net, and skips a step past which no load leaves the wire.

Results
-------

::

    eco: eco_repeater_155688 on net5528 at 84.2 72.0 um, step 1 of 2 along 169.4 um of wire, 6 of 6 loads behind it
    eco: eco_repeater_245697 on net5513 at 31.9 66.0 um, step 1 of 2 along 147.3 um of wire, 1 of 2 loads behind it
    eco: 73 new or resized cells, 73 cells moved, 288 nets to route again, 228 of them with wires removed here
    [INFO DRT-0199]   Number of violations = 0.
    eco: after: setup 22.9 ps, hold 8.0 ps, cell area 4044.6 um2

The round placed 27 repeaters (23 in lane-clock-2). Sign-off's groups on the result::

    PASS  electrical   13 of 13 items passed, 141 s
    PASS  slack        36 of 36 items passed, 142 s
    slew/func/SS pass 0 pins over; worst place3005/A 0.2857 ns (at most 0.32)
    slack setup/func/SS pass 0.022945 ns
    slack hold/func/FF pass 0.003537 ns (at least 0), ctl_rd_en[0] to rd_en_q[0]$_SDFF_PN0_/D

The clock tree is lane-clock-2's (sinks 207.9 to 289.3 ps at SS). The round went into the release
run's flow.
