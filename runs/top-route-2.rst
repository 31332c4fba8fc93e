top-route-2: the top at its 247.87 x 199.30 um die, first GDS and sign-off run
============================================================================

``vpu_top`` was built from synthesis to GDS at the die of the frozen lane outline, with the views
and GDS of run lane-route-3b (copied to a folder of their own; ``make final-top NUM_CORES=8
LANE_VIEWS=... LANE_GDS=...``, flow of commit ``31156ba``, final stage of ``cef253d``). Global
routing ran without the stage's repair and detailed routing stopped after 13 passes
(``flow/top/config.mk``), so that the top reached GDS in this session. A first start on the views
of lane-route-3a was stopped after placement, since that lane's M5 straps differ from the final
lane's and the top's grid lands on them.

.. image:: top-route-2.png

The picture is the merged GDS (the four lanes and the band) drawn by
``flow/scripts/layout_png.py``; the M8 and M9 straps cover most of it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - tree (4_cts)
     - 2,011 hold buffers after the tree; worst hold -6.5 ps, setup met (estimated wires)
   * - global route
     - 0 overflow after 26 extra rounds, 35 min 51 s; setup -91.2 ps, TNS -1,313.8 ps on global-route wires, no repair
   * - detailed route
     - 34,527 violations after the first pass, 2,382 after the fourth, 166 after the thirteenth; 1 h 41 min at 8 threads
   * - final
     - 35,475 cells, 5,682.5 um2 of cells, 90.2% of the band's free area

The router's last violations sit in the band, around x 95 to 101 um and 177 um, y 90 to 105 um,
where the store queue and the permute meet (77 spacing, 36 shorts, 29 end-of-line keep-outs)::

    41 of them in the 25 um square at (175, 100) on M4

Sign-off
--------

The first sign-off run stopped in six checks on a fault of the flow::

    ERROR: Cannot add cell `\clock_band' because a signal with the same name was already created

The H-tree and band balance scripts name each buffer after the net that it drives, and a Verilog
netlist cannot hold both; 384 nets also read as without parasitics for the same reason. The top's
final stage now renames the 395 buffers (``flow/scripts/top_final.tcl``), and only that stage was
run again. The second run (``signoff run signoff/vpu_top.toml -j 4 --record -D
lane_views=build/views-3b -D lane_gds=build/views-3b/vpu_lane.gds``) took 52 minutes and ended::

    SIGNOFF FAIL vpu_top (not signed off): 18 passed; failed: rtl, structure, crossings, routing,
    ir, drc, lvs, slack, clocks, electrical; open: levels

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -175.7 ps at SS (68 of 17,775 endpoints, ``u_stq.ldb_beat`` to ``u_stq.ld_ready``); hold -88.0 ps at FF (408 endpoints)
   * - electrical
     - 1,145 pins over 320 ps of slew at SS, worst 964 ps; 15 over their capacitance limit
   * - clocks
     - clock slew 126.5 ps at TT on 7 band clock pins; latency 424 ps, skew 167 ps (sign-off's figures)
   * - ir
     - 8.89% on VDD and 4.87% on VSS at the store queue's banks, against 2%
   * - routing, drc, lvs
     - 162 router violations, 572 deck markers, 14 shorts
   * - rtl
     - 2,637 of 8,183 registers differ from the RTL; not diagnosed, while equivalence and gate-level simulation pass
   * - structure, crossings
     - the top's configuration lists no allowances, and its crossing entries name RTL nets that the routed netlist names otherwise
   * - passed
     - lock, placement, grid, size, design, equiv, parasitics, corners, coverage, macros, power, exceptions, constrained, sdc, bench, gatesim, mutants, goals
   * - power (workload)
     - 249.2 mW, banks by their stated power (an estimate)

The project's own scripts on the routed top (``make targets-top flat-timing TARGETS_STAGE=6_final``):

.. list-table::
   :header-rows: 1

   * - target
     - figure
   * - tap spread, SS and FF
     - passes (at most 15 ps)
   * - skew across both levels
     - 261.2 ps at SS and 182.0 ps at FF, against 100 ps
   * - hold-buffer share, SLVT share
     - pass
   * - scan shift
     - 20 chains shift through, longest 2,004 flops

Diagnosis: the top had no repair after its tree. Global routing's overflow rounds lengthened
the band's clock branches, as in top-route-1, and nothing balanced the band again on the
routed wires, so skew and hold miss across both levels. The band holds 90% of its free area,
and its east end, where the store queue's banks and port registers stand, is where routing,
DRC, drop and slew all fail. Next: a band with room at its east end (or the store queue's
banks moved), the band's clock nets routed before the overflow rounds, repair at global route,
and the top's allowances and crossing names.
