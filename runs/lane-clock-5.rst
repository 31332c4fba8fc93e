lane-clock-5: the two-level lane clock distribution in the flow
===============================================================

Run lane-clock-5 built ``vpu_lane`` from clean-2's placement with the flow's new tree stage
(specification, Clocking, Lane tree), routed it, ran the clock repair round and the two repair
rounds, wrote the views and ran the lane's sign-off (``signoff run signoff/vpu_lane.toml -j 4``,
no ``--record``). It is a development run of the working tree that became release 1.1's flow, at 7
threads. The top of run top-clock-2 is built on it.

.. image:: lane-clock-5.png

The picture is the GDS of lane-clock-5 drawn by ``flow/scripts/layout_png.py``.

Changes against lane-clock-4
----------------------------

- The distribution's nets are named ``NAME_net``. In lane-clock-4 each root, spread and head net
  had its buffer's name, so the SPEF reader took the net's internal nodes for pins of that
  instance and left 22 nets without their wires (STA-1652). lane-clock-4's routed figures and
  its repair round's balance missed the wire delay of the two upper levels.
- The chains are reordered by clock net after the gate copies and heads are made (design review
  L4). The four chains change net 40, 36, 43 and 21 times, each time between groups.
- ``flow/scripts/clock_branches.tcl`` holds the branch walk, the delay chain, the clock arrival
  and the mean arrival for both the tree stage and the clock repair round, which had a walk each.
  It takes the banks' macro pins for sinks, which the repair round's walk had not, so the banks'
  branch was never moved there.
- The clock repair round balances each branch toward the registers' mean arrival at SS, and gives
  the banks the delays that keep at least 40 ps of lead at both SS and FF (review L1).
- The banks' branch hangs on a ``BUFx16f`` root of its own beside the clock pin, with its delays
  beside it.
- The long-hop split of lane-clock-4, which split nothing there, is gone.
- The first repair round splits only the nets that break a limit on the extracted wires and holds
  the others (``eco_repair.tcl``). In clean-2 its slew margin had split 64 routed nets that met
  their limits, and the round's incremental global route, which takes the routed wires for
  blockages, sent ``net5546`` 475 um round the banks for 86 um between its pins, which left a
  clock gate's enable at -383.1 ps before the second round.

A first attempt stopped twice. The clock repair round's router stopped at the scan enable pin of
``u_operand.xo_data[62]`` with DRT-1231, and that net (``net3682``) is now named in
``ECO_CLOCK_REROUTE_NETS``. On the second start its repair round left the banks 118.3 ps ahead of
the registers' mean at SS: a single ``BUFx2`` had driven the long wire to the bank buffers and
took about 90 ps, too coarse a step, so the bank root was added. That attempt's first repair round
then stopped with STA-0341, because its script was being edited as the stage began. The run
recorded here restarted from the tree stage.

Clock figures
-------------

The figures are the registers' clock arrivals after the lane clock pin, with the 5% late derate,
from ``flow/scripts/clock_latency.tcl`` or the same timing per branch. The ideal-pin rows have no
slew at the pin; the target rows take the tap's 27 ps at SS and 16 ps at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - SS
     - FF
   * - tree stage, wires estimated at 45.5 ohm and 0.225 fF per um, ideal pin
     - branch means 184.7 to 213.0 ps, sinks 169.5 to 215.5 ps, registers 199.9 ps on average
     - branch means 117.8 to 141.7 ps, sinks 98.7 to 142.6 ps
   * - routed, before the clock repair round, ideal pin
     - branch means 167.6 to 246.3 ps, registers 164.5 to 249.8 ps
     -
   * - after the repair rounds, ideal pin
     - branch means 189.8 to 233.8 ps, registers 187.1 to 234.8 ps
     - branch means 114.4 to 161.8 ps, registers 111.5 to 163.0 ps
   * - after the repair rounds, target (``clock_lane_latency``)
     - sinks 113.6 to 242.6 ps, registers 215.8 ps on average
     - sinks 76.3 to 166.6 ps, registers 137.7 ps on average

Routing spread the branches over 78.7 ps against 28.3 ps on the estimate, since the estimate's
per-um values, taken from the builder's tree, do not tell a far cluster's long root wire from a
near one. The clock repair round (``eco: 89 branches (1 of banks) balanced to 229.5 ps: 24 delay
buffers taken out, 33 added``) brought the latest branch down from 246.3 to 233.8 ps and the
registers' spread from 85.3 to 47.7 ps, and raised their mean by 7.1 ps in its own timing. One
added ``BUFx2`` moved its branch by 31 to 42 ps there, against 15 ps for one taken out. The banks
ended 88.4 ps ahead of the registers' mean at SS and 52.1 ps at FF (``eco: banks ... ahead``).

The latest sink, 242.6 ps at SS against the specification's 250 ps, is a register of
``u_result.u_ro_gate.u_icg``: 64 registers, two builder levels and no delay in its chain, so the
balance cannot bring it earlier. The margin is 7.4 ps.

Sign-off and targets
--------------------

``signoff run signoff/vpu_lane.toml -j 4``: ``SIGNOFF PASS vpu_lane: 30 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-2
     - lane-clock-5
   * - setup at SS, hold at FF (sign-off)
     - +22.9 ps, +3.5 ps
     - +21.1 ps (``u_fma.stage_valid[4]`` to a bank's ``wdata_in[23]``), +0.5 ps
       (``ctl_rd_addr[10]`` to ``rd_addr_q[10]``)
   * - flow's slack after the second round
     - +22.9 ps, hold +8.0 ps
     - +21.1 ps, hold +7.0 ps
   * - worst setup before the second round
     - -383.1 ps
     - +23.0 ps
   * - clock slew, port skew (sign-off, TT and FF)
     - 35.3 ps, 32.6 ps
     - 56.6 ps (limit 60), 25.9 ps
   * - signal slew, worst (SS)
     - 285.7 ps
     - 298.3 ps
   * - lane clock pin to latest sink (SS, target)
     - 289.7 ps
     - 242.6 ps
   * - hold-buffer share, SLVT share, utilization
     - 2.20%, 14.4%, 56.36%
     - 1.99%, 14.4%, 56.36%
   * - cells synthesised, placed
     - 26,661, 28,688
     - 26,661, 28,590
   * - static IR drop, power
     - 0.59%, 49.2 mW
     - 0.59%, 49.4 mW
   * - mutants caught
     - 29/30, 19/20
     - 29/30, 19/20

``make targets-lane`` passes: hold share 1.99% (1,087 hold buffers), SLVT 14.4%, utilization
56.36%, and the four chains shift through (673 and 674 flops).

Not checked here, and weaknesses
--------------------------------

- The lane's own hold at FF is +0.5 ps in sign-off, on an input port path that sign-off times
  with its port budget and the flow with the SDC's input delay, which read 6.5 ps apart.
- The clock slew at ``g_bank[1].u_bank.bypass_addr[1]`` reads 56.6 ps at TT against the limit
  of 60 ps.
- The latest sink keeps 7.4 ps of the 250 ps budget. ``LANE_GATE_LIMIT`` at 32 would halve the
  64-register gates that set it; that was not tried.
- The tree stage's wire values misjudge this tree per branch (above), so the routed balance does
  most of the work, with coarse added steps.
- Flat timing, neighbour hold and the hierarchy's clock figures belong to run top-clock-2.
