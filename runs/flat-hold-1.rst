flat-hold-1: where flat hold at FF lost 1.4 ps (trace on run clean-4's databases)
=================================================================================

Run clean-4's flat timing at FF in func read +6.6 ps of hold, under the +8.0 ps target, while the
top's sign-off read +10.0 ps and the lane's +7.5 ps. This trace read the routed databases of
clean-4 (``6_final`` of both levels, with their SPEF) again in ``sta`` at FF, at the same commit,
without changing them, and it decided the change of ``ea52b18``.

.. image:: clean-4-top.png

The picture is clean-4's top (run record clean-4); the trace wrote no layout of its own.

What was run
------------

1. Flat, as ``make flat-timing`` loads it (``flow/targets/flat_load.tcl``, func, FF, both
   netlists and both SPEF files, the top's SDC in sign-off's func mode), then
   ``report_checks -path_delay min -group_path_count 4000 -format end -path_group clk`` and the
   worst path in full.
2. The top alone at FF: the kit's FF Liberty, the committed lane view ``vpu_lane_fast.lib``, the
   top's netlist and SPEF and the same SDC in func mode, with the same reports.
3. Step 2 with the SDC of ``ea52b18`` read in flow mode (no sign-off mode), to see the new minimum
   delay on the inputs.

Findings
--------

The worst flat hold endpoints are all store-queue return registers fed from ``ld_data``: 40
endpoints under +8.0 ps, 35 in ``u_stq.g_return[1].data_q`` and 5 in ``u_stq.g_return[0].data_q``.
No lane-internal endpoint is among them; the worst in a lane reads +8.21 ps flat
(``u_fma.s3_special[3]/D`` in each of the four lanes), so the lane's +7.5 ps alone is a path
through its ports, which flat timing times with the band's real drivers.

.. list-table::
   :header-rows: 1

   * - ``ld_data[65]`` to ``u_stq.g_return[1].data_q[65]/D`` at FF
     - flat
     - top alone
   * - launch: clock network delay of the input's reference register
     - 187.5 ps
     - 191.0 ps
   * - data path (input, three hold buffers, input buffer, one more hold buffer)
     - 59.8 ps
     - 59.9 ps
   * - capture clock, uncertainty, library hold
     - 228.0, 8.0, 4.8 ps
     - 228.0, 8.0, 4.8 ps
   * - slack
     - +6.6 ps
     - +10.1 ps

::

    flat:       187.5  187.5   clock network delay (propagated)
                  0.0  187.5 v input external delay
                               6.6   slack (MET)
    top alone:  191.0  191.0   clock network delay (propagated)
                  0.0  191.0 v input external delay
                              10.1   slack (MET)

The data path and the capture are the same in both. The port budgets count from the register
nearest the mean clock arrival (``at_mean_arrival`` of sign-off's SDC helper). Flat, that mean
takes every register of the die, the four lanes' included, and its register sits 3.5 ps ahead of
the one that the top alone chooses from the band's registers. The flow repaired these paths to
its 10 ps margin against the top's own reference, so flat timing reads them 3.5 ps short.

The capture registers are clocked 37 ps after the top's reference register at FF (228.0 ps
against 191.0 ps), which is why each ``ld_data`` bit already carries four hold buffers.

The band's late sinks and the skew
----------------------------------

The same top database was read at SS in ``openroad`` (``flow/targets/load.tcl``, the top's SPEF
and the lane's slow view), once with clean-3's top for comparison, listing the band's clock sinks
by arrival and printing the full clock paths of two late sinks.

.. list-table::
   :header-rows: 1

   * - at SS
     - clean-3
     - clean-4
   * - latest band sinks
     - ``u_stq.skid_data``, 397.2 ps
     - ``u_stq.g_entry[3].line_q``, 390.4 ps
   * - earliest lane sink (tap plus the lane's earliest sink)
     - 310.5 ps (141.2 + 169.3)
     - 297.2 ps (141.6 + 155.6)
   * - lane register mean after its clock pin
     - 220.0 ps
     - 202.5 ps
   * - band register mean against the lanes'
     - +9.6 ps
     - +1.6 ps
   * - band's latest sink after the band's register mean
     - about 26 ps (the band mean taken from the +9.6 ps)
     - 43.8 ps
   * - skew across both levels
     - 86.7 ps
     - 93.2 ps

The lane's shorter tree of release 1.2 moved its earliest sink 13.3 ps earlier, the band's mean
followed the lanes' down, and the band's tail after its own mean grew by about 17 ps, so the skew grew
by 6.5 ps. Both the tail and the return registers' late clock run through one band leaf buffer:

::

    5   31.3   53.5   58.4 1302.8 ^ clkbuf_leaf_11_clock_band/Y (BUFx8_ASAP7_75t_SL)
    1    1.9   14.9   37.7 1340.5 ^ clock_pad_cell6200/Y (BUFx24_ASAP7_75t_SL)
    1    1.9   11.1   20.3 1360.7 ^ clock_pad_cell6289/Y (BUFx24_ASAP7_75t_SL)
    1    1.5   10.8   19.3 1380.1 ^ clock_pad_cell6320/Y (BUFx24_ASAP7_75t_SL)
    1    2.1   16.6   18.6 1398.7 ^ u_stq.g_entry[3].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)

That leaf drives 31.3 fF at 53.5 ps of slew and takes 58.4 ps with the early derate, while the two
leaves on the launch paths of the same reports take 40.1 and 47.4 ps with the late one; its
store-queue gates sit behind one to three pad buffers.
Why the tree left that leaf so loaded was not traced.

Decision
--------

Commit ``ea52b18`` gives the inputs on clk (the issue, scalar, L1 and scan inputs) a minimum
delay of -5 ps in the flow only: the clock-tree, global-route and routed repairs then hold these
paths 5 ps beyond their margin. Sign-off's modes, the timing views and the hand-off SDC keep 0.
Step 3 read the same path at +5.1 ps in flow mode, that is 10.1 ps less the 5 ps. The change is
built by run clean-5.

Not done: the capture registers' late clock was not moved, and the mean's shift was measured at
FF only (flat at SS read +21.1 ps of hold, far from the target).
