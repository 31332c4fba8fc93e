# Titicaca-VPU

Titicaca-VPU is the double-precision SIMD vector unit of one core: 128 registers of eight
binary64 elements, four FMA lanes that complete one vector FMA every two cycles, a permute
network, a store queue with load forwarding, and a lane-sparing register port on an
asynchronous management clock. It is built in ASAP7 for a 0.9 GHz core clock as four hardened
lane partitions (`vpu_lane`) around a top-level band (`vpu_top`). The specification is in
`doc/spec.rst`, the port and register behaviour in `doc/interface.rst`, the review table in
`doc/design_review.rst`, the partition budgets in `doc/budgets.rst`, neighbour hold and tap
mismatch in `doc/neighbour_hold.rst`, the exit-criteria reports in `doc/reports.rst` and the
integration notes in `doc/integration.rst`.

![vpu_top routed, M3 to M7 with the four lanes (run clean-2)](runs/clean-2-top.png)

Release 1.0 is run clean-2: `make signoff` from a clean checkout at 7 threads, built by commit
`27d6345` and signed off at `00782a7`, whose flow files are the same. Both levels end SIGNOFF
PASS, with `--record` and then with `--release`, and the outline goals hold. The design is still
**not signed off**, because one of the project's own targets misses: the lane's latest sink lies
289.7 ps after its clock pin at SS, against the specification's 250 ps. Four recorded attempts
stand behind that row in `signoff/pending`. Every other own target passes in clean-2, among them
skew across both levels (83.9 ps at SS, 81.0 ps at FF) and the band's leaf offset (+8.5 ps at SS,
-2.8 ps at FF), and flat timing meets every target in both modes. The RTL is frozen at commit
`b0cd4a7`, with a lane outline of 117.855 x 78.57 um and a die outline of 247.87 x 211.30 um (a
52 um band, see the specification's floorplan section).

Since clean-1 the lane's clock gates are copied at the bank columns and its branches balanced at
the tree stage and again on the routed wires, the second repair round puts repeaters on wires
near the slew limit, the lanes' reset has a branch of its own, and the band is padded with large
SLVT buffers to the lanes' register latency (runs lane-clock-1, lane-clock-2, lane-finish-1,
top-clock-1 and top-band-1). The record of the release run is `runs/clean-2.rst`.

## Targets and results

The figures are from run clean-2 and its sign-off runs, recorded in `runs/signoff.csv`, and from
`make reports` on the same databases. CI passed on commit `9ddd109` (7 passed, 0 failed, 13
minutes); the commits after it change only run records and the README. Every timing, hold-share,
SLVT, IR-drop and power figure rests on the register-file macro's abstract and typical-only views,
so it is an estimate; the tap spread, rates and latencies do not.

| target | limit | measured | run |
|---|---|---|---|
| sustained independent FMA rate | at least 95% of peak | 100% | clean-2, testbench `workload` |
| rate with one lane disabled | two-thirds of peak | 66.7% with each of the four lanes disabled | clean-2, testbench `spare` |
| register read to FMA operand | 5 cycles | 5 (design), port latency 22 edges asserted | testbench `chains` |
| result to dependent operand | 6 cycles, own-lane bypass 1 | chain spacings 11 and 6 asserted (L = 5) | testbench `chains` |
| mutants caught | 85% of 30, 70% of 20 control | top 28/30, 19/20; lane 29/30, 19/20 | clean-2 |
| line and branch coverage | 90% | top 100% and 99.7%; lane 100% and 100% | clean-2 |
| lane setup at SS, hold at FF | 0 | +22.9 ps, +3.5 ps | clean-2 |
| lane slew | 320 ps | none over, worst 285.7 ps | clean-2 |
| lane port skew, clock slew | 55.6 ps, 60 ps | 32.6 ps, 35.3 ps | clean-2 |
| lane routing, LVS, DRC, equivalence | pass | pass | clean-2 |
| lane static IR drop | 1% (lane share of 3%) | 0.59% | clean-2 |
| lane utilization | 56% within one point | 56.36% | clean-2, `make targets-lane` |
| lane outline | 3:2 | 117.855 x 78.57 um | clean-2 |
| lane hold-buffer share | under 10% of cell area | 2.20% | clean-2, `make targets-lane` |
| SLVT share of cells | at most 32% | lane 14.4%, top 8.8%, die 13.1% | clean-2, `make reports` |
| lane scan chains | shift through every chain | 4 chains of 673 and 674 flops pass | clean-2, `make targets-lane` |
| chain balance at the top | within 10% | 20 chains of 950 to 952 flops | clean-2, `make targets-top` |
| lane cells | about 28,000 | 26,661 synthesised, 28,688 routed | clean-2 |
| top own cells | about 17,000 (sign-off ceiling 34,000) | 30,902 synthesised, 36,494 routed; 125,608 on all levels | clean-2 |
| top setup at SS, hold at FF | 0 | +24.4 ps, +10.1 ps | clean-2 |
| top slew, clock slew, port skew | 320 ps, 60 ps, 55.6 ps | none over (worst 270.5 ps); 37.1 ps; 22.7 ps | clean-2 |
| top routing, DRC, LVS | pass | 0 violations; DRC and LVS pass | clean-2 |
| top static IR drop | 2% | 1.66% VDD, 1.58% VSS | clean-2 |
| tap spread at SS and FF | 15 ps | 0.1 ps and 0.8 ps | clean-2, `make targets-top` |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 429.8 ps and 83.9 ps at SS, 276.0 ps and 81.0 ps at FF | clean-2, `make targets-top` |
| lane clock pin to any lane sink | 250 ps | 289.7 ps at SS (fails), 192.1 ps at FF | clean-2, `make targets-top` |
| band against lane register latency | 10 ps | +8.5 ps at SS, -2.8 ps at FF | clean-2, `make targets-top` |
| top hold-buffer share | under 10% | 3.07% | clean-2, `make targets-top` |
| die hold-buffer share | under 10% | 2.43% (lane 2.20%, top 3.07%) | clean-2, `make reports` |
| neighbour hold by path class, FF | 0, taps within 15 ps | worst class (neighbour) +13.2 ps; it fails with a lane tap 13.2 ps early, so 1.8 ps short of the 15 ps limit | clean-2, `make targets-top` |
| lane port budgets in all four placements | each group within its share | every group in both modes at SS and FF; worst hold budget +15.4 ps at FF (u_lane0 `xi_*`) | clean-2, `make targets-top` |
| power at the workload's activity, TT | (reported) | lanes 33.1 to 33.2 mW each, top 38.4 mW, die 171.1 mW; sign-off adds 4 mW a macro: lane 49.2 mW, die 251.8 mW | clean-2, `make report-power` |
| top scan shift | every chain | 20 chains shift through, longest 952 flops | clean-2, `make targets-top` |
| flat timing across both levels | every target | func at SS: setup +22.9 ps, hold +21.4 ps (+25.8 ps across the lane boundary); func at FF hold +8.0 ps; shift hold +21.4 ps at SS and +8.0 ps at FF, all 19,053 register clock pins timed | clean-2, `make flat-timing` |

## Open items

Every miss stands in `signoff/pending` with its figure, its cause and its attempts. In short:

- The lane's latest sink lies 289.7 ps after its clock pin at SS in clean-2, against the
  specification's 250 ps. Four attempts are recorded (lane-eco-6, lane-clock-1, lane-clock-2 and
  lane-clock-3). The latest branch is set by the depth of the tree builder's tree: four levels
  from the pin to each clock gate and three more below the largest gates. A scripted distribution
  of two levels to the gates gave 208.4 ps after routing and the repair rounds in development run
  lane-clock-4 (its patch is `runs/lane-clock-4.patch`). It has not been through sign-off, and the
  clock repair round's branch balance left its banks 109 ps ahead of the registers, so it is not
  yet in the flow.
- The neighbour paths keep 13.2 ps of hold at FF in clean-2 and fail with one lane's tap 13.2 ps
  early, so the 15 ps tap limit does not cover them by 1.8 ps. The taps themselves lie within
  0.8 ps of each other.
- Five surviving mutants change nothing at the ports and are listed with their reasons.

Weaknesses found and not yet mended:

- Sign-off adds the `power.macro_mw` figure of 4 mW to each register-file macro on top of the
  4.98 mW that the macro's Liberty view already gives, so power and IR drop count each macro at
  about 9 mW rather than the specification's 4 mW.
- The hand-off SDC files hold the kit's units (ps, fF) with no `set_units` line, and timing the
  lane's shift SDC with the plain kit Liberty leaves 4,040 endpoints unconstrained, because of the
  conditions on the clock gates' arcs.
- The top's Liberty views disagree on the clock-tree latency of `clk`: the SS view's longest tree
  path is 381.7 ps, near the band registers, while the TT and FF views give 78 to 82 ps and 66 to
  69 ps, near the lane pins' arrival (clean-2). A chip tree balanced on the views alone would
  clock the block off at TT and FF; the integration notes give the latency to use.
- Neighbour hold counts the hold buffers on the worst path of each endpoint only.
- The lane's tree stage (`lane_post_cts.tcl`) and its clock repair round (`eco_clock.tcl`) each walk a
  branch down to its registers with a procedure of their own; the two are alike and not yet shared.
- Before its second round, the lane's repair reads -383.1 ps on an enable path into the hold
  gates, with 740 ps on one buffer driving 35 loads (lane-clock-2 and clean-2); the round repairs
  it, and its cause was not traced.
- The band's offset keeps 1.5 ps of its 10 ps at SS in clean-2. The tree stage aims it from the
  rise that routing gave on one routed trial (top-band-1, 6.0 ps at SS), and the repair rounds
  that trial did not run added about 2 ps more.
- The lane alone holds only +3.5 ps of hold at FF in sign-off (flat timing reads +8.0 ps at FF
  across both levels).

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
| `make abstract-lane` | copies the lane's abstract into `views/vpu_lane`, which sign-off's `rebuilt` check compares with the one just built |
| `make views`, `make signoff` | the hand-off views of both levels (GDS, LEF, Liberty, register clock latency and SPEF at each corner, netlist, SDC of each mode), and every level to GDS with the `signoff` command, the target scripts and flat timing; a release takes `SIGNOFF_FLAGS=--record` and then `SIGNOFF_FLAGS=--release`, in two runs |
| `make targets-lane`, `make targets-top`, `make flat-timing`, `make targets-selftest` | the project's own target scripts (the top's include the clock report, neighbour hold with the tap offsets and the lane port budgets), flat timing, and their checks on damaged inputs |
| `make reports`, `make report-power` | the figures of `doc/reports.rst`; the power report simulates the workload on both routed netlists (a Verilator build of about 14 minutes and 5.5 GB) |
| `signoff run signoff/vpu_lane.toml` | the whole sign-off run of the lane (about 8 minutes with `-j 8` in clean-2); the top's takes about 18 |
| `make model` | the reference model's self-test and the Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |

Stages are redone when the content of their inputs changes, and every stage runs at 7 threads
(`NUM_CORES` is pinned), since a run repeats exactly only at one thread count. `build/` may be a
link to a folder elsewhere.
