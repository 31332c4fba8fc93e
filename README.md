# Titicaca-VPU

Titicaca-VPU is the double-precision SIMD vector unit of one core: 128 registers of eight
binary64 elements, four FMA lanes that complete one vector FMA every two cycles, a permute
network, a store queue with load forwarding, and a lane-sparing register port on an
asynchronous management clock. It is built in ASAP7 for a 0.9 GHz core clock as four hardened
lane partitions (`vpu_lane`) around a top-level band (`vpu_top`). The specification is in
`doc/spec.rst`, the port and register behaviour in `doc/interface.rst`, and the review table in
`doc/design_review.rst`.

![vpu_lane routed (run lane-route-2)](runs/lane-route-2.png)

The design is **not signed off**. The full-size RTL passes all 12 testbench runs on both levels,
with mutants and coverage in CI (7 passed, 0 failed on commit `ac0b293`). The RTL is frozen at
commit `b0cd4a7`, with a lane outline of 117.855 x 78.57 um (56% utilization on the routed lane)
and a die outline of 247.87 x 199.30 um; the top has not yet been placed at that die.

The lane at that outline reached GDS in run lane-route-3a, whose sign-off run met setup, hold and
slew but failed on three faults of the flow (scan order changing the function, banks cut off
from the grid, a repair stage that lost the router's patches). Those are fixed in the committed
flow, and the run with the fixes (lane-route-3) had not been judged by sign-off at this commit.
The top's clock tree is built (run top-cts-1), but its global routing failed at legalisation
after hold repair (run top-route-1), so the top has no GDS, sign-off run or flat timing yet.

## Targets and results

Testbench, mutant and coverage figures are from `signoff` runs on commit `6628806` and CI on `ac0b293`; lane-route-3a ran the flow of `ba86be7` before its three fixes, and top-cts-1 the top flow of `ba86be7`. The lane's
layout figures are from run lane-route-2 (flow of commit `19398a6`, lane RTL unchanged since
`684bad6`) and its `signoff` run; the top's from run top-place-1 (commit `7584e15`). Every timing
figure uses the register-file macros' abstract, typical-only views, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained independent FMA rate | at least 95% of peak | 100% | testbench `workload` |
| rate with one lane disabled | two-thirds of peak | 66.7% | testbench `spare` |
| register read to FMA operand | 5 cycles | 5 (design), port latency 22 edges asserted | testbench `chains` |
| result to dependent operand | 6 cycles, own-lane bypass 1 | chain spacings 11 and 6 asserted (L = 5) | testbench `chains` |
| mutants caught | 85% of 30, 70% of 20 control | top 27/30, 18/20; lane 29/30, 19/20 | `signoff --only mutants` |
| line and branch coverage | 90% | top 100% and 99.7%; lane 100% and 100% | `signoff --only coverage` |
| lane setup WNS at SS, routed | 0 | +42.4 ps (-137.2 ps in lane-route-2) | lane-route-3a |
| lane hold WNS at FF, routed | 0 | +2.6 ps (-35.2 ps in lane-route-2) | lane-route-3a |
| lane slew | 320 ps | none over, worst 273 ps | lane-route-3a |
| lane port skew, clock slew | 55.6 ps, 60 ps | 58.4 ps (37 of 580 registers), 195 ps on 13 pins | lane-route-3a |
| lane equivalence | proved | 89 registers differ (scan order fault, fixed in the flow) | lane-route-3a |
| lane static IR drop | 1% (lane share of 3%) | 1.07% VDD, 1.17% VSS | lane-route-2 |
| lane clock latency, skew | 600 ps, 100 ps | 243.5 ps, 110.9 ps at the port registers (sign-off's figures) | lane-route-2 |
| lane utilization | 56% within one point | 56.63% | lane-route-3a |
| lane outline | 3:2 | 117.855 x 78.57 um | lane-route-3a |
| lane hold-buffer share | under 10% of cell area | 5.64% | lane-route-2, `make targets-lane` |
| SLVT share of cells | at most 32% | lane 13.4%, top 8.9% (placed) | lane-route-2, top-place-1 |
| lane scan chains | shift through every chain | 4 chains of 673 and 674 flops pass | `make targets-lane` |
| chain balance at the top | within 10% | band chains about 2,003 flops against 674 | top-place-1 |
| lane cells | about 28,000 | 26,661 synthesised, 30,091 routed | lane-route-2 |
| top own cells | about 17,000 (sign-off ceiling 34,000) | 30,452 at `SQ_DEPTH` 16 (35,978 at 32) | top-place-1 |
| tap spread at SS and FF | 15 ps | 0.7 ps and 0.7 ps (estimated wires) | top-cts-1, `make targets-top TARGETS_STAGE=4_cts` |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 426.6 ps and 103.2 ps at SS, 249.4 ps and 55.2 ps at FF (estimated wires) | top-cts-1, same |
| top hold-buffer share, SLVT share | under 10%, at most 32% | 2.9% after the tree, top 7.1% and die 12.3% SLVT | top-cts-1, same |
| top scan shift | every chain | 20 chains shift through, longest 2,004 flops | top-cts-1, same |
| top IR drop, top sign-off | 2% | not run (top not routed) | |
| flat timing across both levels | every target | not run yet | |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Lane: the run with the three flow faults fixed (lane-route-3) has not been judged by sign-off.
  In lane-route-3a, 37 of 580 port registers sat up to 58.4 ps from the mean arrival against
  55.6 ps, and 13 clock pins saw 195 ps of slew, behind ``ICGx2`` clock gates that drive their
  gated trees. IR drop and power did not run there, since the workload failed on that netlist.
- A repair on the routed lane cannot route incrementally here (over a million router violations
  after two hold buffers, run lane-route-3a), so the repair stage changes only hold misses.
- The band's scan chains are about three times as long as a lane's.
- Top: the extra global-route rounds that remove overflow moved the band tree's nets off their
  routes, so hold repair added about 4,970 buffers and legalisation failed at the band's east end
  (run top-route-1). The skew across both levels is 103.2 ps at SS on estimated wires, above
  100 ps. The top's GDS, sign-off run, drop analysis and flat timing have not run, and the top's
  tree stage used the scan order script with the fault found in the lane.
- Seven surviving mutants change nothing at the ports and are listed with their reasons.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: model self-test, case-file check, FMA unit test, four-state check, `signoff --only lock,design,bench,mutants,coverage` at the top and `lock,design,mutants,coverage` in the lane, and the lane flow through global placement with its constraint, floorplan and early checks |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-lane` | the lane through its clock tree, routing, repair on the routed database, fill and GDS |
| `make views-lane` | the lane's LEF and Liberty for the top, from the routed lane, one corner a session |
| `make views`, `make signoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC), and every level to GDS with the `signoff` command, the target scripts and flat timing |
| `make targets-lane`, `make targets-top`, `make flat-timing`, `make targets-selftest` | the project's own target scripts, flat timing, and their checks on damaged inputs |
| `signoff run signoff/vpu_lane.toml` | the whole sign-off run of the lane (about 18 minutes with `-j 4`) |
| `make model` | the reference model's self-test and the Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |

Stages are redone when the content of their inputs changes. `build/` may be a link to a folder
elsewhere.
