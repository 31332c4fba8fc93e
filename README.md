# Titicaca-VPU

Titicaca-VPU is the double-precision SIMD vector unit of one core: 128 registers of eight
binary64 elements, four FMA lanes that complete one vector FMA every two cycles, a permute
network, a store queue with load forwarding, and a lane-sparing register port on an
asynchronous management clock. It is built in ASAP7 for a 0.9 GHz core clock as four hardened
lane partitions (`vpu_lane`) around a top-level band (`vpu_top`). The specification is in
`doc/spec.rst`, the port and register behaviour in `doc/interface.rst`, and the review table in
`doc/design_review.rst`.

![vpu_top routed, M3 to M7 with the four lanes (run top-route-7)](runs/top-route-7.png)

The lane is **signed off**: run lane-eco-5 ends SIGNOFF PASS with 27 checks passed. The top is
**not signed off**: run top-route-7, on lane-eco-5's views and GDS and built by the committed
flow from the tree stage, ends SIGNOFF OPEN with 28 checks passed and routing open on 23 M6
spacing markers between the three-width H-tree trunk and signal wires. The router keeps signal
wires 0.064 um from the trunk where the spacing table wants 0.072 um, with either rule spacing
tried (2 markers in run top-route-6, 23 in top-route-7). The flow now builds the trunk at the
minimum width with double spacing (commit `131a361`). Tried on top-route-7's database by a
scratch step (run top-eco-7), that trunk routed clean and every routing item passed, but a top
built by the flow with it has not been run. The full-size RTL
passes all testbench runs on both levels, with mutants and coverage in CI (7 passed, 0 failed on
commit `f7c0179`, 14 minutes). The RTL is frozen at commit `b0cd4a7`, with a lane outline of
117.855 x 78.57 um and a die outline of 247.87 x 211.30 um (a 52 um band, see the
specification's floorplan section).

What is closed: the lane passes every sign-off check and every own target (utilization, hold
share, SLVT share, scan shift). The top passes slack at SS, TT and FF in both modes, clocks,
slew and capacitance, DRC on the deck's 110 sampled windows, LVS, IR drop on both rails, levels,
rtl, structure, crossings, equivalence, grid, power, bench, gate-level simulation, mutants and
coverage. Its tap spread, hold-buffer and SLVT shares, the 20-chain scan shift and flat timing in
both modes at SS and FF pass, and so does skew across both levels at FF. Open: the top's routing
markers, and skew across both levels at SS (110.8 ps against 100), which the lane's own sink
spread of 108 ps sets. Not run: `make views` and `make signoff` from a clean checkout. The runs
were made stage by stage.

## Targets and results

The layout figures are from runs lane-eco-5 and top-route-7 and their sign-off runs, recorded in
`runs/signoff.csv`. The lane was built by the flow of commit `f1127c0` from lane-eco-4's repaired
database (only the second repair round, the final stage and the views ran), and the top by the
flow of `618dac2` from the tree stage, on top-route-6's placement and lane-eco-5's views (see the
run records). Testbench,
mutant and coverage figures are from those sign-off runs and CI on `f7c0179`. Every timing
figure uses the register-file macros' abstract, typical-only views, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained independent FMA rate | at least 95% of peak | 100% | testbench `workload` |
| rate with one lane disabled | two-thirds of peak | 66.7% | testbench `spare` |
| register read to FMA operand | 5 cycles | 5 (design), port latency 22 edges asserted | testbench `chains` |
| result to dependent operand | 6 cycles, own-lane bypass 1 | chain spacings 11 and 6 asserted (L = 5) | testbench `chains` |
| mutants caught | 85% of 30, 70% of 20 control | top 28/30, 19/20; lane 29/30, 19/20 | top-route-7, lane-eco-5 |
| line and branch coverage | 90% | top 100% and 99.7%; lane 100% and 100% | top-route-7, lane-eco-5 |
| lane setup at SS, hold at FF | 0 | +42.4 ps, +8.2 ps | lane-eco-5 |
| lane slew | 320 ps | none over, worst 312.7 ps | lane-eco-5 |
| lane port skew, clock slew | 55.6 ps, 60 ps | 51.6 ps, 49.7 ps | lane-eco-5 |
| lane routing, LVS, DRC, equivalence | pass | pass | lane-eco-5 |
| lane static IR drop | 1% (lane share of 3%) | 0.59% | lane-eco-5 |
| lane utilization | 56% within one point | 56.88% | lane-eco-5, `make targets-lane` |
| lane outline | 3:2 | 117.855 x 78.57 um | lane-eco-5 |
| lane hold-buffer share | under 10% of cell area | 3.53% | lane-eco-5, `make targets-lane` |
| SLVT share of cells | at most 32% | lane 14.1%, top 8.2%, die 12.8% | lane-eco-5, top-route-7 |
| lane scan chains | shift through every chain | 4 chains of 673 and 674 flops pass | lane-eco-5, `make targets-lane` |
| chain balance at the top | within 10% | 20 chains of 950 to 952 flops | top-route-7, `make targets-top` |
| lane cells | about 28,000 | 26,661 synthesised, 29,275 routed | lane-eco-5 |
| top own cells | about 17,000 (sign-off ceiling 34,000) | 30,902 synthesised, 36,049 routed; 125,608 on all levels | top-route-7 |
| top setup at SS, hold at FF | 0 | +28.7 ps, +9.2 ps | top-route-7 |
| top slew, clock slew, port skew | 320 ps, 60 ps, 55.6 ps | none over (worst 260 ps); 44.6 ps; 20.2 ps | top-route-7 |
| top routing, DRC, LVS | pass | 23 M6 spacing markers at the trunk; DRC and LVS pass | top-route-7 |
| top static IR drop | 2% | 1.66% VDD, 1.59% VSS | top-route-7 |
| tap spread at SS and FF | 15 ps | 2.8 ps and 2.2 ps | top-route-7, `make targets-top` |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 444.8 ps and 110.8 ps at SS, 297.9 ps and 88.3 ps at FF | top-route-7, `make targets-top` |
| top hold-buffer share | under 10% | 2.62% | top-route-7, `make targets-top` |
| top scan shift | every chain | 20 chains shift through, longest 952 flops | top-route-7, `make targets-top` |
| flat timing across both levels | every target | func at SS: setup +33.2 ps, hold +18.2 ps; func at FF, shift at SS and FF pass | top-route-7 on lane-eco-5, `make flat-timing` |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Top routing: 23 M6 spacing markers between the three-width trunk and signal wires (run
  top-route-7). The router keeps signal wires 0.064 um from the trunk where the spacing table
  wants 0.072 um for wires over 0.033 um, whether the rule's spacing is 0.064 um (2 markers in
  top-route-6) or 0.072 um. The flow now builds a minimum-width trunk with double spacing, which
  passed routing when tried on top-route-7's database (run top-eco-7); the top must be rebuilt
  from the place stage with it and signed off.
- Skew across both levels at SS is 110.8 ps against 100 ps. The lane alone spreads its sinks over
  108 ps after its clock pin, with its banks clocked early by design and its port registers on
  delayed branches, so the top can't bring it under 100 ps.
- Five surviving mutants change nothing at the ports and are listed with their reasons.
- Repeated code not yet folded into shared procedures: the placement and reroute steps of the
  two repair rounds (`eco_repair.tcl`, `eco_finish.tcl`), and the segment and chain stitching
  loops of `scan_stitch.tcl`.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: model self-test, case-file check, FMA unit test, four-state check, `signoff --only lock,design,bench,mutants,coverage` at the top and `lock,design,mutants,coverage` in the lane, and the lane flow through global placement with its constraint, floorplan and early checks |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-lane`, `make final-top` | each level through its clock tree, routing, repair on the routed database in two rounds (the lane with its clock repair first), fill and GDS |
| `make views-lane` | the lane's LEF and Liberty for the top, from the routed lane, one corner a session |
| `make views`, `make signoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC), and every level to GDS with the `signoff` command, the target scripts and flat timing |
| `make targets-lane`, `make targets-top`, `make flat-timing`, `make targets-selftest` | the project's own target scripts, flat timing, and their checks on damaged inputs |
| `signoff run signoff/vpu_lane.toml` | the whole sign-off run of the lane (about 20 minutes with `-j 4`); the top's takes about 35 with `-j 6` |
| `make model` | the reference model's self-test and the Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |

Stages are redone when the content of their inputs changes. `build/` may be a link to a folder
elsewhere.
