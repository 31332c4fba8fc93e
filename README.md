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

![vpu_top routed, M3 to M7 with the four lanes (run clean-3)](runs/clean-3-top.png)

Release 1.1 is run clean-3: `make signoff` from a clean checkout at 7 threads, built by commit
`61b0150` and signed off at `fb82b3a`, whose flow files are the same. Both levels end SIGNOFF
PASS, with `--record` and then with `--release`, every target script and flat timing pass, and
`signoff/pending` holds only the five surviving mutants, so release 1.1 is **signed off**. It
rebuilds from an empty `build/` with `git checkout fb82b3a`, `make signoff
SIGNOFF_FLAGS=--record` and then `make signoff SIGNOFF_FLAGS=--release`.

Release 1.1 reaches the lane's clock gates through two placed levels instead of the tree
builder's four (specification, Clocking, Lane tree), balances the lane's clock branches again on
the routed wires, sources the SDC again in the repair rounds on the routed database so that the
port budgets count from the routed tree's mean, upsizes the drivers of slow short wires, sweeps
each lane's tap over the 15 ps tap limit in the neighbour-hold script, times the lanes' launches
early in the top's hold repair, and writes hand-off views whose clock-tree latency is checked
against a latency file beside each view. The record of the release run is `runs/clean-3.rst`.

Release 1.0 is run clean-2, built by commit `27d6345` and signed off at `00782a7`. Both levels
passed sign-off, but the lane's latest sink lay 289.7 ps after its clock pin at SS against the
specification's 250 ps, so release 1.0 was not signed off. It stays buildable: `git checkout
00782a7` and `make signoff SIGNOFF_FLAGS=--record` rebuild it from an empty `build/`. The RTL is
frozen at commit `b0cd4a7`, with a lane outline of 117.855 x 78.57 um and a die outline of
247.87 x 211.30 um (a 52 um band, see the specification's floorplan section).

## Targets and results

Every figure comes from run clean-3: its sign-off runs, the target scripts and flat timing that
`make signoff` runs after them, and `make report-power` on its databases. CI passed on commit
`0f193b3` (7 passed, 0 failed, 13 minutes), and on `fb82b3a`; the commits after `0f193b3` change
only the README. Every timing, hold-share, SLVT, IR-drop and power figure rests on the register-file
macro's abstract and typical-only views, so it is an estimate; the tap spread, rates and latencies
do not.

| target | limit | measured |
|---|---|---|
| sustained independent FMA rate | at least 95% of peak | 100% (testbench `workload`) |
| rate with one lane disabled | two-thirds of peak | 66.7% with each of the four lanes disabled (testbench `spare`) |
| register read to FMA operand | 5 cycles | 5 (design), port latency 22 edges asserted (testbench `chains`) |
| result to dependent operand | 6 cycles, own-lane bypass 1 | chain spacings 11 and 6 asserted, L = 5 (testbench `chains`) |
| mutants caught | 85% of 30, 70% of 20 control | top 28/30, 19/20; lane 29/30, 19/20 |
| line and branch coverage | 90% | top 100% and 99.7%; lane 100% and 100% |
| lane setup at SS, hold at FF | 0 | +20.5 ps, +7.2 ps |
| lane slew | 320 ps | none over, worst 289.4 ps |
| lane port skew, clock slew | 55.6 ps, 60 ps | 21.3 ps, 56.5 ps |
| lane routing, LVS, DRC, equivalence | pass | pass |
| lane static IR drop | 1% (lane share of 3%) | 0.59% |
| lane utilization | 56% within one point | 56.41% |
| lane outline | 3:2 | 117.855 x 78.57 um |
| lane hold-buffer share | under 10% of cell area | 2.07% |
| SLVT share of cells | at most 32% | lane 14.4%, top 8.4%, die 13.0% |
| lane scan chains | shift through every chain | 4 chains of 673 and 674 flops pass |
| chain balance at the top | within 10% | 20 chains of 950 to 952 flops |
| lane cells | about 28,000 | 26,661 synthesised, 28,639 placed |
| top own cells | about 17,000 (sign-off ceiling 34,000) | 30,902 synthesised, 35,951 placed; 150,507 placed on all levels |
| top setup at SS, hold at FF | 0 | +24.9 ps, +10.0 ps |
| top slew, clock slew, port skew | 320 ps, 60 ps, 55.6 ps | none over, worst 286.3 ps; 40.2 ps; 29.4 ps |
| top routing, DRC, LVS | pass | 0 violations; DRC and LVS pass |
| top static IR drop | 2% | 1.67% VDD, 1.59% VSS |
| tap spread at SS and FF | 15 ps | 4.2 ps and 3.7 ps |
| tap slew at the lane pins against the views' figure | 5 ps | 31.0 to 31.4 ps at SS against 34 ps, 20.3 to 20.8 ps at FF against 24 ps |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 397.2 ps and 86.7 ps at SS, 257.6 ps and 61.9 ps at FF |
| lane clock pin to any lane sink | 250 ps | 244.1 ps at SS, 167.5 ps at FF |
| band against lane register latency | 10 ps | +9.6 ps at SS, -3.9 ps at FF |
| top hold-buffer share | under 10% | 2.76% |
| die hold-buffer share | under 10% | 2.25% (lane 2.07%, top 2.76%) |
| neighbour hold by path class, any one tap moved by up to 15 ps | 0 | every class positive at SS and FF; the neighbour class keeps +8.9 ps at FF with `u_lane0` 15 ps early |
| lane port budgets in all four placements | each group within its share | every group in both modes at SS and FF; worst hold budget +7.0 ps at FF (`u_lane3` `xo_*`) |
| hand-off views' clock-tree latency against the latency files | 0.01 ps | all six views agree (`make views`) |
| power at the workload's activity, TT | (reported) | sign-off, 4 mW a macro added: lane 49.5 mW, die 251.1 mW; `make report-power`: die 170.2 mW |
| top scan shift | every chain | 20 chains shift through, longest 952 flops |
| flat timing across both levels | every target | func at SS: setup +16.1 ps, hold +9.6 ps (+32.8 ps across the lane boundary); func at FF hold +8.1 ps; shift hold +12.9 ps at SS and +8.1 ps at FF, all 19,053 register clock pins timed |

## Open items

Nothing of the specification is open in release 1.1. Five mutants survive; each stands in
`signoff/pending` with the reason why no test can catch it (four change only power or an
internal value that is never used, and one moves `op_ready` within the interface's bound).

Weaknesses found and not yet mended:

- Sign-off adds the `power.macro_mw` figure of 4 mW to each register-file macro on top of the
  4.98 mW that the macro's Liberty view already gives, so power and IR drop count each macro at
  about 9 mW rather than the specification's 4 mW.
- The band's register mean lies +9.6 ps from the lanes' at SS, 0.4 ps inside the 10 ps window,
  and -3.9 ps at FF. The band was not aimed at the middle of the window from routed figures.
  Trial top-band-2, with the band aimed 3.5 ps earlier, moved it by 3.3 ps at both corners on the
  routed database before repair, so about 2.2 ps earlier would put both near 6.5 ps (an
  estimate); that trial stopped in its first repair round on a router stop (DRT-1231) at another
  store-queue scan enable pin, which the manual list below did not name.
- The lane's latest sink keeps 5.9 ps of its 250 ps budget. It is a register of the 64-register
  `ro` gate, whose branch has no delay to give up; halving such gates (`LANE_GATE_LIMIT` 32) was
  not tried.
- The tree stage's clock wire values, taken from the tree builder's routed nets, misjudge the
  two-level tree branch by branch: routed, the branches spread over 78.7 ps against 28.3 ps on the
  estimate (run lane-clock-5), and the clock repair round does most of the balancing, where one
  added `BUFx2` moves a branch by 31 to 42 ps.
- The lane alone keeps +7.2 ps of hold at FF in sign-off, under the 8 ps margin of its repair, on
  an input port path, and its clock slew reads 56.5 ps against 60 ps. Flat timing keeps +8.1 ps of
  hold at FF, 0.1 ps over the +8.0 ps that the release asks for.
- The launch advance of the top's hold repair (36 ps at SS, 27 ps at FF) comes from how much later
  clean-2's lane view put the launches than flat timing did, which was not traced.
- Flat setup at SS fell from +31.4 ps (development run top-clock-2) to +16.1 ps; where it went was
  not traced.
- Neighbour hold counts the hold buffers on the worst path of each endpoint only.
- The router-stopping nets and pins of the repair rounds (`ECO_REROUTE_NETS`,
  `ECO_CLOCK_REROUTE_NETS`, `ECO_REROUTE_PINS`) are named by hand after a stop.
- The limit-report guards of the first repair round (FLW-0951, FLW-0952) have not been seen to
  fire.
- The lane port budget script times 5 of the 6 `sts_*` outputs of each lane (it prints 5/6).
  The sixth, `sts_flags[3]` (divide by zero, which an FMA never raises), is driven by a tie cell
  in the lane's netlist and has no path. The script fails a group only when none of its pins is
  timed, so it would also pass a group in which another pin had lost its path.
- The second round's driver upsizing is judged on the extracted wires before its own routing; a
  net whose largest equivalent cell still leaves it over the round's 10% margin (one in the lane,
  292.2 ps on a `BUFx24`) is left to sign-off.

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
| `signoff run signoff/vpu_lane.toml` | the whole sign-off run of the lane (about 13 minutes with `-j 4` in clean-3); the top's takes about 23 |
| `make model` | the reference model's self-test and the Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |

Stages are redone when the content of their inputs changes, and every stage runs at 7 threads
(`NUM_CORES` is pinned), since a run repeats exactly only at one thread count. `build/` may be a
link to a folder elsewhere.
