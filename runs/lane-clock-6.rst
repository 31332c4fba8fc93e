lane-clock-6: the banks 40 ps ahead at SS, the views at the routed taps' slew
=============================================================================

Run lane-clock-6 repeated lane-clock-5's clock repair round, both repair rounds, the final stage
and the views with the flow of commit ``7311b77``: the clock repair round aims the banks 40 ps
ahead of the registers' mean at SS only, and the views and the lane latency are timed with 34, 29
and 24 ps of slew at the clock pin. The tree stage and the routed database it starts from are
lane-clock-5's. It then ran ``make abstract-lane``, the lane's sign-off
(``signoff run signoff/vpu_lane.toml -j 8``) and ``make targets-lane``, at 7 threads. No top was
built on it.

.. image:: lane-clock-6.png

The picture is the GDS of lane-clock-6 drawn by ``flow/scripts/layout_png.py``.

Results
-------

::

    eco: 89 branches (1 of banks) balanced to 229.5 ps: 23 delay buffers taken out, 34 added
    eco: banks 41.8 ps ahead of the registers' mean at slow
    eco: banks 25.2 ps ahead of the registers' mean at fast

.. list-table::
   :header-rows: 1

   * - figure
     - lane-clock-5
     - lane-clock-6
   * - banks ahead of the registers' mean, SS and FF (clock repair round)
     - 88.4 ps, 52.1 ps
     - 41.8 ps, 25.2 ps
   * - lane clock pin to latest sink, SS and FF (target, with the pin slew)
     - 242.6 ps, 166.6 ps (27 and 16 ps)
     - 244.0 ps, 167.4 ps (34 and 24 ps)
   * - sinks from, SS and FF (the banks)
     - 113.6 ps, 76.3 ps
     - 169.2 ps, 109.2 ps
   * - registers' mean, SS and FF
     - 215.8 ps, 137.7 ps
     - 220.0 ps, 141.3 ps
   * - hold buffers added by the two repair rounds
     - 38 and 18
     - 40 and 17
   * - flow's slack after the second round
     - setup +21.1 ps, hold +7.0 ps
     - setup +18.5 ps, hold +6.4 ps
   * - lane sign-off hold at FF
     - +0.5 ps
     - **-2.1 ps** (``ctl_rd_addr[10]`` to ``rd_addr_q[10]``)
   * - hold share, SLVT share, utilization
     - 1.99%, 14.4%, 56.36%
     - 1.99%, 14.4%, 56.37%

The lane's earliest sinks, the banks, now stand 50.8 ps ahead of the registers' mean at SS in the
target's timing, against 102.2 ps in lane-clock-5, and 55.6 ps later after the clock pin. Taken
into top-clock-2's figures, that puts the skew across both levels at SS near 87 ps against the
100 ps limit. That is an estimate until a top is built on this lane.

``SIGNOFF FAIL vpu_lane (not signed off): 29 passed; failed: slack``. Setup is +18.5 ps at SS,
the clock slew 56.7 ps, the port skew 23.5 ps, and 29 of 30 and 19 of 20 mutants are caught. The
sign-off fails hold at FF by 2.1 ps on one input port path in both modes:

::

    fail hold/func/FF: -0.002069 ns (at least 0), ctl_rd_addr[10] to rd_addr_q[10]$_DFF_P_/D; 1 of 5782 endpoints miss, by 0.002069 ns in all

The same path kept +0.5 ps in lane-clock-5. Sign-off times the lane's inputs from their port
budgets and the flow's repair from the SDC's input delays, and the two read this path 6 to 9 ps
apart, more than the repair's 8 ps hold margin covers. The next step is to time the flow's repair
of the input ports as sign-off does, or give them a larger margin. The scan chains shift through
(``make targets-lane``).

Not checked
-----------

- No top was built on this lane, so the skew, the leaf offset, the tap slew check and neighbour
  hold with these views are not known.
- The views were written but not compared with a top's routed taps.
