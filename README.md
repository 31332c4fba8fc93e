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
PASS, with `--record` and then with `--release`, but the lane's latest sink lies 289.7 ps after
its clock pin at SS against the specification's 250 ps, so release 1.0 is **not signed off**.
It stays buildable: `git checkout 00782a7` and `make signoff SIGNOFF_FLAGS=--record` rebuild it
from an empty `build/`. The RTL is frozen at commit `b0cd4a7`, with a lane outline of 117.855 x
78.57 um and a die outline of 247.87 x 211.30 um (a 52 um band, see the specification's floorplan
section).

Release 1.1 is in progress and has no release run yet. Its flow reaches the lane's clock gates
through two placed levels instead of the tree builder's four (specification, Clocking, Lane
tree), balances the lane's clock branches again on the routed wires toward the registers' mean,
lets the first repair round split only the nets that break a limit, sweeps each lane's tap over
the 15 ps tap limit in the neighbour-hold script and times the lanes' launches early in the top's
hold repair, and writes hand-off views whose clock-tree latency is checked against a latency file
beside each view. Development runs lane-clock-5 and top-clock-2 built both levels with it:

- The lane ends SIGNOFF PASS, and its latest sink lies 242.6 ps after the clock pin at SS.
- Neighbour hold holds over the whole tap limit (the neighbour class keeps +12.1 ps at FF with a
  tap 15 ps early), and flat timing keeps +8.1 ps of hold at FF.
- The top misses three things. Its sign-off fails on two nets 10.4 and 0.1 ps over the slew
  limit. The skew across both levels reads 142.2 ps at SS against 100 ps, because the clock
  repair round held the lane's banks 40 ps ahead at FF, which put them 88 ps ahead at SS. The
  lane clock pins see 8 to 9 ps more slew than the lane's views were timed with.

Commit `7311b77` aims the banks 40 ps ahead at SS only and times the views with the routed taps'
slew. Run lane-clock-6 rebuilt the lane with it: the banks stand 41.8 ps ahead at SS, the latest
sink 244.0 ps after the pin, but the lane's sign-off now misses hold at FF by 2.1 ps on one input
port path. No top has been built on it. The run records are `runs/lane-clock-5.rst`,
`runs/top-clock-2.rst` and `runs/lane-clock-6.rst`.

## Targets and results

The figures come from the development runs lane-clock-5 and top-clock-2 (commit `75a0ac6`, the
top with the eco settings of `7311b77`), their sign-off runs and target scripts, except where a
row names release 1.0's run clean-2. CI passed on commit `a88b2fe` (7 passed, 0 failed, 13
minutes); the commits after it change only the README and the design review. Every timing, hold-share, SLVT, IR-drop and power figure rests on the register-file
macro's abstract and typical-only views, so it is an estimate; the tap spread, rates and latencies
do not.

| target | limit | measured | run |
|---|---|---|---|
| sustained independent FMA rate | at least 95% of peak | 100% | clean-2, testbench `workload` |
| rate with one lane disabled | two-thirds of peak | 66.7% with each of the four lanes disabled | clean-2, testbench `spare` |
| register read to FMA operand | 5 cycles | 5 (design), port latency 22 edges asserted | testbench `chains` |
| result to dependent operand | 6 cycles, own-lane bypass 1 | chain spacings 11 and 6 asserted (L = 5) | testbench `chains` |
| mutants caught | 85% of 30, 70% of 20 control | top 28/30, 19/20; lane 29/30, 19/20 | top-clock-2, lane-clock-5 |
| line and branch coverage | 90% | top 100% and 99.7%; lane 100% and 100% | top-clock-2, clean-2 |
| lane setup at SS, hold at FF | 0 | +21.1 ps, +0.5 ps | lane-clock-5 |
| lane slew | 320 ps | none over, worst 298.3 ps | lane-clock-5 |
| lane port skew, clock slew | 55.6 ps, 60 ps | 25.9 ps, 56.6 ps | lane-clock-5 |
| lane routing, LVS, DRC, equivalence | pass | pass | lane-clock-5 |
| lane static IR drop | 1% (lane share of 3%) | 0.59% | lane-clock-5 |
| lane utilization | 56% within one point | 56.36% | lane-clock-5, `make targets-lane` |
| lane outline | 3:2 | 117.855 x 78.57 um | lane-clock-5 |
| lane hold-buffer share | under 10% of cell area | 1.99% | lane-clock-5, `make targets-lane` |
| SLVT share of cells | at most 32% | lane 14.4%, top 8.4%, die 13.0% | lane-clock-5, top-clock-2 |
| lane scan chains | shift through every chain | 4 chains of 673 and 674 flops pass | lane-clock-5, `make targets-lane` |
| chain balance at the top | within 10% | 20 chains of 950 to 952 flops | top-clock-2, `make targets-top` |
| lane cells | about 28,000 | 26,661 synthesised, 28,590 placed | lane-clock-5 |
| top own cells | about 17,000 (sign-off ceiling 34,000) | 30,902 synthesised, 36,133 placed; 125,608 on all levels | top-clock-2 |
| top setup at SS, hold at FF | 0 | +36.0 ps, +10.0 ps | top-clock-2 |
| top slew, clock slew, port skew | 320 ps, 60 ps, 55.6 ps | **2 pins over (330.4 and 320.1 ps)**; 42.4 ps; 24.3 ps | top-clock-2 |
| top routing, DRC, LVS | pass | 0 violations; DRC and LVS pass | top-clock-2 |
| top static IR drop | 2% | 1.67% VDD, 1.59% VSS | top-clock-2 |
| tap spread at SS and FF | 15 ps | 3.7 ps and 3.1 ps | top-clock-2, `make targets-top` |
| tap slew at the lane pins against the views' figure | 5 ps | **8.4 ps over at SS, 9.2 ps over at FF** (views at 27 and 16 ps) | top-clock-2, `make targets-top` |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 398.5 ps and **142.2 ps** at SS, 257.4 ps and 93.4 ps at FF | top-clock-2, `make targets-top` |
| lane clock pin to any lane sink | 250 ps | 242.6 ps at SS, 166.6 ps at FF | lane-clock-5 on top-clock-2 |
| band against lane register latency | 10 ps | +8.5 ps at SS, -4.1 ps at FF | top-clock-2, `make targets-top` |
| top hold-buffer share | under 10% | 2.94% | top-clock-2, `make targets-top` |
| die hold-buffer share | under 10% | 2.24% (lane 1.99%, top 2.94%) | top-clock-2 |
| neighbour hold by path class, any one tap moved by up to 15 ps | 0 | every class positive at SS and FF; worst at FF: band +10.0 ps, neighbour +12.1 ps (`u_lane0` 15 ps early) | top-clock-2, `make targets-top` |
| lane port budgets in all four placements | each group within its share | every group in both modes at SS and FF; worst hold budget +8.8 ps at FF (`u_lane3` `xo_*`) | top-clock-2, `make targets-top` |
| hand-off views' clock-tree latency against the latency files | 0.01 ps | all six views agree | top-clock-2, `make views` |
| power at the workload's activity, TT | (reported) | sign-off, 4 mW a macro added: lane 49.4 mW, die 251.0 mW; `make report-power` (clean-2): die 171.1 mW | lane-clock-5, top-clock-2 |
| top scan shift | every chain | 20 chains shift through, longest 952 flops | top-clock-2, `make targets-top` |
| flat timing across both levels | every target | func at SS: setup +31.4 ps, hold +23.2 ps (+30.8 ps across the lane boundary); func at FF hold +8.1 ps; shift hold +23.2 ps at SS and +8.1 ps at FF, all 19,053 register clock pins timed | top-clock-2, `make flat-timing` |

## Open items

Every miss of the latest runs stands in `signoff/pending` with its figure and cause. In short:

- Release 1.1's release run (`make signoff` from a clean checkout, `--record` and then
  `--release`) has not been made.
- The top's sign-off fails its slew check on two nets into the lanes' `wi` inputs (330.4 and
  320.1 ps against 320 ps at SS, top-clock-2). Both are `INVx1` cells driving a lane pin over a
  wire shorter than the second repair round's 100 um repeater step, so that round adds no
  repeater, and it upsizes no driver.
- The skew across both levels read 142.2 ps at SS in top-clock-2 with the banks 88 ps ahead of
  the lane's registers. Commit `7311b77` aims them 40 ps ahead at SS; in lane-clock-6 they stand
  41.8 ps ahead, which would put that skew near 87 ps (an estimate), and no top has been built on
  it.
- The lane's sign-off misses hold at FF by 2.1 ps on `ctl_rd_addr[10]` to `rd_addr_q[10]` in
  lane-clock-6 (+0.5 ps in lane-clock-5). Sign-off times the lane's inputs from their port
  budgets and the flow's repair from the SDC's input delays, 6 to 9 ps apart on this path, more
  than the repair's 8 ps hold margin.
- The tap slew at the lane clock pins read 8.4 ps (SS) and 9.2 ps (FF) over the figures that the
  lane's views were timed with. Commit `7311b77` takes the routed figures; not yet through a top
  run.
- Five surviving mutants change nothing at the ports and are listed with their reasons.

Weaknesses found and not yet mended:

- Sign-off adds the `power.macro_mw` figure of 4 mW to each register-file macro on top of the
  4.98 mW that the macro's Liberty view already gives, so power and IR drop count each macro at
  about 9 mW rather than the specification's 4 mW.
- The lane's latest sink keeps 7.4 ps of its 250 ps budget (lane-clock-5). It is a register of
  the 64-register `ro` gate, whose branch has no delay to give up; halving such gates
  (`LANE_GATE_LIMIT` 32) was not tried.
- The tree stage's clock wire values, taken from the tree builder's routed nets, misjudge the
  two-level tree branch by branch: routed, the branches spread over 78.7 ps against 28.3 ps on the
  estimate, and the clock repair round does most of the balancing, where one added `BUFx2` moves
  a branch by 31 to 42 ps.
- The lane alone keeps +0.5 ps of hold at FF in sign-off (an input port path that sign-off times
  with its port budget), and its clock slew reads 56.6 ps against 60 ps (lane-clock-5).
- The launch advance of the top's hold repair (36 ps at SS, 27 ps at FF) comes from how much later
  clean-2's lane view put the launches than flat timing did, which was not traced.
- Neighbour hold counts the hold buffers on the worst path of each endpoint only.
- The router-stopping nets and pins of the repair rounds (`ECO_REROUTE_NETS`,
  `ECO_CLOCK_REROUTE_NETS`, `ECO_REROUTE_PINS`) are named by hand after a stop.
- The limit-report guards of the first repair round (FLW-0951, FLW-0952) have not been seen to
  fire.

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
| `make views`, `make signoff` | the hand-off views of both levels (GDS, LEF, Liberty, clock latency and SPEF at each corner, netlist, SDC of each mode) with the views' latency check, and every level to GDS with the `signoff` command, the target scripts and flat timing; a release takes `SIGNOFF_FLAGS=--record` and then `SIGNOFF_FLAGS=--release`, in two runs |
| `make check-views-selftest` | the views' latency check on a damaged view, which it must fail |
| `make targets-lane`, `make targets-top`, `make flat-timing`, `make targets-selftest` | the project's own target scripts (the top's include the clock report, neighbour hold with the tap offsets and the lane port budgets), flat timing, and their checks on damaged inputs |
| `make reports`, `make report-power` | the figures of `doc/reports.rst`; the power report simulates the workload on both routed netlists (a Verilator build of about 14 minutes and 5.5 GB) |
| `signoff run signoff/vpu_lane.toml` | the whole sign-off run of the lane (about 8 minutes with `-j 8` in clean-2); the top's takes about 18 |
| `make model` | the reference model's self-test and the Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |

Stages are redone when the content of their inputs changes, and every stage runs at 7 threads
(`NUM_CORES` is pinned), since a run repeats exactly only at one thread count. `build/` may be a
link to a folder elsewhere.
