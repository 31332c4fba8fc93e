lane-clock-3: the lane's tree stage on routed clock wire values, and long hops split
====================================================================================

Run lane-clock-3 is a set of tree-stage trials on clean-1's placement of ``vpu_lane`` (the
placement of lane-clock-1), each stopped at ``4_cts.odb`` with 4 threads. None was routed. It
asked why routing adds 35 to 45 ps to the lane's tree (lane-clock-1, lane-clock-2) and whether the
tree stage can see it, so that an attempt on the specification's 250 ps from the lane clock pin
can be judged before routing.

.. image:: lane-clock-3.png

The picture is the placement of the second trial's tree stage drawn by
``flow/scripts/placement_png.py`` (macros dark grey, cells by unit).

Routed clock wire values
------------------------

The tree stage estimates clock wires with M5's values from the kit's ``setRC.tcl`` (19.3 ohm and
0.172 fF a um). On lane-clock-1's routed lane, the 20 clock nets that the tree stage had estimated
at over 20 um read, from the extracted SPEF, 32,929 ohm and 162.5 fF of wire for 723 um of
estimated length: 45.5 ohm and 0.225 fF for each estimated um. The nets route on M4 and M5, but
round the banks' M1 to M4 blockage and through via stacks to the pins. The worst hop,
``clkbuf_1_1__f_clk`` (a BUFx12f driving seven buffers over 88 um), read 26.7 ps from its output
to its farthest load at the tree stage and 61.2 ps routed, with 3,888 ohm on its net.

With those values (``set_wire_rc -clock -resistance 0.0455 -capacitance 0.225``), lane-clock-1's
own tree stage reads 188.6 to 280.9 ps from the clock pin at SS, against 186.0 to 277.5 ps on its
routed lane. The estimate then predicts the routed tree within 3 ps, so the tree stage can judge
the lane's latency.

Trials
------

Both trials use the routed values in ``lane_clock.tcl`` for the builder and the branch balance.
Latencies are from ``flow/targets/clock_latency.tcl`` at SS with the same values.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - sinks at SS
     - log
   * - a
     - routed clock wire values only
     - 227.1 to 288.4 ps, registers 269.8 ps on average
     - ``the builder's delay buffers taken out: 26``; ``branches balanced with 102 buffers: means
       267.2 to 287.1 ps``; the builder made the same tree as with M5's values
   * - b
     - a, and each clock net whose farthest load lies over 25 ps behind its driver split in two
       along its longer side, each half behind a BUFx12f at its centre
     - 227.1 to 289.9 ps, registers 266.3 ps on average
     - ``hop: clknet_1_1__leaf_clk split, 62.9 ps to its farthest of 7 loads`` and three more
       (40.4, 40.5 and 32.3 ps); ``long clock hops split with 8 buffers``; ``branches balanced
       with 116 buffers: means 260.9 to 280.5 ps``

In trial b the branches read, before the balance::

    branch before balance: 269.6 u_fma.u_multiply_gate.u_icg_part1 202
    branch before balance: 259.4 u_fma.u_sum_gate.u_icg 198
    branch before balance: 255.4 u_xi_gate.u_icg 128
    branch before balance: 254.8 u_operand.u_stage4_gate.u_icg_part1 40

(mean arrival in ps with the tap's BUFx12f driving the clock pin, and the gate's register count).
The latest sink, ``fma_valid_q``, sits on the ungated branch behind six ``BUFx2`` branch delays
(about 120 ps), four ``BUFx12f`` levels of the builder's tree and a split hop.

What it decided
---------------

Splitting the long hops shortened them, but the balance lifts every branch to the latest one, and
the latest branch is set by depth, not by wire: from the clock pin to a gate the builder's tree
has four levels (about 120 ps), and the largest gated trees add a gate and three more levels. The
lane's latest sink stays near 290 ps on routed wire values, 40 ps over the budget. The next
attempt needs fewer levels: a scripted distribution of two levels from the clock pin to the
clock gates and the ungated leaf clusters, in the way the top's H-tree is scripted, judged at the
tree stage with the routed wire values above. Neither trial's change is in the flow; the release
run's lane uses M5's values and the clock repair round's balance on routed wires (lane-clock-2).
