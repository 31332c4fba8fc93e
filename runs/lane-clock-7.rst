lane-clock-7: the repair rounds time the input ports from the routed tree's mean
===============================================================================

Run lane-clock-7 repeated lane-clock-6's clock repair round, both repair rounds, the final stage
and the views with the flow of commit ``ec42c14``, at 7 threads. The tree stage and the routed
database it starts from are lane-clock-5's. Two things changed in the repair rounds:

- They source the project's SDC again on the routed tree, after the parasitics, instead of
  reading the SDC that the route stage wrote. That SDC counted the port budgets from
  ``u_result.g_side[4].side_q[37]``, the register nearest the mean clock arrival before the clock
  repair round. On lane-clock-6's final database that register lay 9.4 ps (SS) and 9.2 ps (FF)
  after the mean of the routed tree, so the repair read every input's hold about 9 ps better than
  sign-off does. Loaded the new way, lane-clock-6's ``ctl_rd_addr[10]`` path reads -1.7 ps at FF,
  against sign-off's -2.1 ps.
- The second round reads driver outputs as well as inputs, and upsizes the driver of a slow net
  that gets no repeater (a wire shorter than the 100 um step).

It then ran ``make abstract-lane`` (uncommitted in the development checkout), the lane's
sign-off (``signoff run signoff/vpu_lane.toml -j 4``) and, after the top, ``make targets-lane``.
Top run top-clock-3 was built on its views.

.. image:: lane-clock-7.png

The picture is the GDS of lane-clock-7 drawn by ``flow/scripts/layout_png.py``.

Results
-------

::

    eco: banks 41.8 ps ahead of the registers' mean at slow
    eco: banks 25.2 ps ahead of the registers' mean at fast
    [INFO RSZ-0032] Inserted 83 hold buffers.                      (first round)
    eco: place2650 on net2645 upsized from BUFx10_ASAP7_75t_L to BUFx24_ASAP7_75t_L, slowest pin 304.4 ps before and 292.2 ps after
    eco: _35838_ on _09168_ upsized from INVx4_ASAP7_75t_SL to INVx5_ASAP7_75t_SL, slowest pin 301.2 ps before and 282.1 ps after
    eco: 275 hold buffers removed, 20.0 um2
    [INFO RSZ-0032] Inserted 20 hold buffers.                      (second round)
    eco: after: setup 20.5 ps, hold 8.1 ps, cell area 4049.0 um2

.. list-table::
   :header-rows: 1

   * - figure
     - lane-clock-6
     - lane-clock-7
   * - hold buffers added by the two repair rounds
     - 40 and 17
     - 83 and 20
   * - flow's slack after the second round
     - setup +18.5 ps, hold +6.4 ps
     - setup +20.5 ps, hold +8.1 ps
   * - lane sign-off setup at SS, hold at FF
     - +18.5 ps, **-2.1 ps**
     - +20.5 ps, +7.2 ps (``xi_data[9]`` to ``xi_q[9]``)
   * - lane clock pin to latest sink, SS and FF (target, with the pin slew)
     - 244.0 ps, 167.4 ps
     - 244.1 ps, 167.5 ps
   * - registers' mean, SS and FF
     - 220.0 ps, 141.3 ps
     - 220.0 ps, 141.3 ps
   * - worst slew at SS, clock slew at TT, port skew at SS
     - 300.9 ps, 56.7 ps, 21.1 ps
     - 289.4 ps, 56.5 ps, 21.3 ps
   * - cells placed, utilization, IR drop, power
     - 28,593, 56.37%, 0.59%, 49.4 mW
     - 28,639, 56.41%, 0.59%, 49.5 mW

``SIGNOFF PASS vpu_lane: 30 passed; not applicable: frozen, antenna, levels, faults``. The worst
hold at FF is now +7.2 ps, on an input port path in both modes, and the flow read +8.1 ps: the
two agree within 0.9 ps, against 8.5 ps in lane-clock-6. 29 of 30 and 19 of 20 mutants are
caught.

Not checked
-----------

- The tree stage and the routed database are lane-clock-5's, built with an earlier flow; a clean
  build of this commit's flow is the release run.
