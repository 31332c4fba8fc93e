clean-1: make signoff from a clean checkout
===========================================

Run clean-1 is ``make signoff NUM_CORES=7 SIGNOFF_THREADS=4`` in a second checkout whose ``build``
folder began empty. It builds both levels from the committed files to GDS, writes the hand-off
views, runs the ``signoff`` command on ``vpu_lane`` and then on ``vpu_top``, and runs the project's
target scripts and flat timing. The lane is the same as lane-eco-5 and the top is the first top
built by the flow with the minimum-width H-tree trunk. The top's sign-off was then run once more
with ``--record`` on a copy of the same database (``-j 5``), after the routing pending row had
been removed.

.. image:: clean-1-top.png

The picture is the top's GDS drawn by ``flow/scripts/layout_png.py`` with M3 to M7 shown only.
The lane's is ``clean-1-lane.png``.

How it ran
----------

The run was stopped and started again four times, and make's content keys carried every stage
whose inputs had not changed. The lane's stages up to its repair stage were made with 6 threads by
the flow of commit ``7a71134``, and its final stage and views with 7 threads by ``d5bb1dc``; the
lane's flow files are the same in both and at ``13829d7``. The top began at ``8166c08``, which
moved the band tree's target (see the specification's clock budgets), and its first repair round
stopped 20% into its detailed route::

    [ERROR DRT-1231] Pin u_stq.g_entry\[0\].mask_q\[2\]$_DFF_P_/SE does not have access point

``13829d7`` names that pin's net, the scan enable ``net5891`` of 40 store-queue flops, in
``ECO_REROUTE_NETS``, and make ran on from the repair stage. Every stage's key at the end equals the
one that ``13829d7`` gives, so the run stands for a clean build of that commit. The flow files of
the head at the time of this record are the same.

The lane's netlist and its three timing views came out byte for byte equal to lane-eco-5's.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis
     - 30,910 cells
     - 0.5 minutes
   * - tree
     - taps 160.4 to 161.2 ps on estimated wires; 66 band branches padded with 187 buffers, branch
       means 386.7 to 407.6 ps against a target of 398.5 ps; banks 41.3 ps ahead
     - 6.4 minutes
   * - global route
     - no overflow; M6 20.1% and M7 1.1% used
     - 6.4 minutes
   * - detailed route
     - 0 violations after 7 passes (18,141, 3,223, 2,897, 116, 1, 1, 0)
     - 31.5 minutes
   * - first repair round
     - 319 new or resized cells, 647 nets routed again; setup -70.1 ps after it
     -
   * - second repair round
     - 4 cells resized, 6 nets, 0 violations; setup +27.6 ps, hold +10.0 ps (flow's extraction)
     -

The first round again left the reset into the lanes short once its new nets were routed, and the
second round's setup repair mended it by resizing, as in top-route-7.

Sign-off
--------

::

    SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL vpu_top (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults
            fail pending/*: nothing fails under the pending row vpu_top:routing: remove the row

With the row removed, the recorded run of the top ended::

    SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` itself ended with an error, as it must, since the top's first sign-off failed and
two of the clock targets below missed.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-7
     - clean-1
   * - verdict
     - OPEN, routing
     - PASS
   * - setup at SS, hold at FF
     - +28.7 ps, +9.2 ps
     - +31.8 ps (reset into lane 2), +7.1 ps
   * - clock slew, port skew
     - 44.6 ps, 20.2 ps
     - 44.2 ps, 18.7 ps
   * - slew
     - none over, worst 260 ps
     - none over, worst 281 ps
   * - routing
     - 23 M6 spacing markers
     - 0 violations, no open, no short
   * - DRC (110 of 550 windows), LVS, IR drop
     - pass, pass, 1.66% and 1.59%
     - pass, pass, 1.66% and 1.59%
   * - mutants, coverage
     - 28 of 30, 19 of 20; 100% and 99.7%
     - 28 of 30, 19 of 20; 100% and 99.7%
   * - cells, cell area, utilisation, power
     - 36,049; 5,807.3 um2; 85.4%; 248.9 mW
     - 36,241; 5,825.7 um2; 85.4%; 248.9 mW

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - target
     - clean-1
   * - lane hold-buffer share, SLVT share, utilization, scan
     - pass: 56.88%; 4 chains of up to 674 flops shift through
   * - tap spread, SS and FF
     - 2.8 ps, 2.1 ps
   * - insertion and skew across both levels, SS
     - 434.7 ps, 110.9 ps (skew fails)
   * - insertion and skew across both levels, FF
     - 283.7 ps, 87.6 ps
   * - lane clock pin to its latest sink, SS and FF
     - 296.3 ps (fails the 250 ps budget), 198.6 ps
   * - band registers against lane registers, SS and FF
     - +4.9 ps, -10.8 ps (fails the 10 ps budget at FF)
   * - top hold-buffer share, SLVT share of top and die
     - 2.81%; 8.2%, 12.7%
   * - top scan shift
     - 20 chains, longest 952 flops
   * - flat timing, func at SS
     - setup +45.4 ps, hold +17.3 ps; across the lane boundary +45.9 ps and +42.8 ps
   * - flat timing, func at FF, shift at SS and FF
     - pass (func FF hold +7.1 ps, shift FF hold +9.4 ps)

The band tree's target moved from 4 to 12 ps after the lanes' at SS (commit ``8166c08``). The
band's registers moved from 2.5 ps early to 4.9 ps late at SS and from 14.2 ps to 10.8 ps early at
FF, so the budget's 10 ps is still missed at FF by 0.8 ps. The padded band gains 15.7 ps on the
lanes from SS to FF here, against 11.7 ps in top-route-7.
