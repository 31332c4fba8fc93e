lane-clock-4: a scripted distribution of two levels to the lane's clock gates
===============================================================================

Run lane-clock-4 built ``vpu_lane`` from clean-1's placement with a tree stage of its own, then
routed it with 7 threads and ran the flow's three repair rounds and final stage. It is a
development run on lane-clock-3's trial b, not part of the flow: its changes are the patch
``runs/lane-clock-4.patch`` against commit ``9ddd109``. No sign-off ran on it.

.. image:: lane-clock-4.png

The picture is the GDS of lane-clock-4 drawn by ``flow/scripts/layout_png.py``.

Change
------

Lane-clock-3 found that the lane's latest sink is set by the depth of the builder's tree, about
four levels from the clock pin to each clock gate. This tree stage builds the upper levels itself
and leaves the builder only the nets below the gates:

- After the copies at the bank columns, a gate group is halved along its longer side while it
  has over 64 registers, or 32 or more spread over 24 um (``LANE_GATE_LIMIT``,
  ``LANE_GATE_SPAN``). The ungated registers are grouped the same way, each group behind a
  ``BUFx12f`` head. This gave 54 gate copies (24 before) and 6 heads.
- The 88 gate and head inputs are clustered on a 4 by 2 grid of seeds. Each cluster hangs on a
  ``BUFx16f`` spread buffer at its centre, and each spread buffer has a ``BUFx16f`` root of its
  own beside the clock pin, so that no root drives a branched wire. With one root for all, the far
  spread buffers saw 100 to 200 ps of clock slew.
- ``clock_tree_synthesis -clk_nets`` gets the 88 nets below the gates and heads, and builds two
  levels below each (``clock distribution: 8 root and spread buffers, 6 heads, builder below 88
  nets``).
- The branch balance takes out a delay that moves its branch away from the target.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - sinks after the clock pin, SS
     - FF
   * - tree stage, routed clock wire values (lane-clock-3)
     - 169.5 to 216.3 ps, registers 202.4 ps on average
     - 98.7 to 142.8 ps
   * - routed, before the repair rounds
     - 119.4 to 197.3 ps, registers 154.9 ps on average
     - 75.1 to 125.9 ps
   * - after the repair rounds
     - 80.3 to 208.4 ps, registers 189.1 ps on average; banks from 80.3 ps
     - 58.7 to 129.7 ps

The routed lane's latest sink before repair, ``wi_q[49]``, lies 197.3 ps after the pin behind
``clock_root_1``, ``clock_spread_1``, three branch delays, ``u_wi_gate.u_icg_part2`` and two
builder levels. The clock repair round then balanced the branches on the routed wires as it does
in the flow (``eco: 83 branches balanced to 215.5 ps: 1 delay buffers taken out, 99 added``),
which raised the mean clock arrival from 183.6 to 243.4 ps in its own timing with the flow's port
driver.

What it decided
---------------

Routed, the distribution holds the lane's latest sink at 197.3 ps before repair and 208.4 ps after
the repair rounds at SS, inside the specification's 250 ps, against 289.7 ps in clean-2. The
routed clock wire values of lane-clock-3 overstated this tree by about 19 ps at the tree stage,
since its upper wires are driven by ``BUFx16f`` roots of their own.

Three things stand in the way of taking it into the flow, and no sign-off has judged it:

- The clock repair round's branch balance, made for the builder's tree, lifted the registers'
  mean by about 35 ps and left the banks' own branch where it was, so the banks now lead the
  registers by about 109 ps instead of 40. Skew across both levels would then exceed 100 ps.
  The balance on routed wires and the banks' lead have to be set again for this tree.
- The flow's setup after the second repair round is +6.3 ps (clean-2: +22.9 ps), and the clock
  pin drives eight root inputs, about 18 fF, which the top's tap must be checked against.
- The gate copies come after the scan reorder, as before, and scan shift, flat timing and the
  top's neighbour hold were not run on this lane.

The row ``clock_lane_latency_ss`` in ``signoff/pending`` stays until a clean run with this tree
passes.

Correction
----------

The root, spread and head nets of this run had the names of their buffers (``clock_spread_2`` was
both an instance and its output net). The SPEF reader took the internal nodes of such a net
(``clock_spread_2:150``) for pins of the instance, warned over a thousand times (STA-1652) and
left those 22 nets without their wires. The routed figures above, and the clock repair round's
balance, therefore miss the wire delay of the two upper levels. On the same routed database the
far gates' registers read 65 to 71 ps earlier than on the tree stage's wire values, the near ones
12 to 16 ps (run lane-clock-5). The distribution's nets are named ``NAME_net`` since.
