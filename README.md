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

![vpu_top routed, M3 to M7 with the four lanes (run clean-7)](runs/clean-7-top.png)

## Release

Release 1.4 is run clean-7 and is **signed off**. One `make signoff SIGNOFF_FLAGS=--record`, in a
fresh clone of commit `999e825` with an empty `build/`, built both levels to GDS with every repair
round and the top's clock stage, wrote the hand-off views and ended SIGNOFF PASS at both levels
(29 passed each), with every target script and flat timing passing. With its records committed as
`71aa3fc`, `make signoff SIGNOFF_FLAGS=--release` in the same checkout rebuilt no stage and ended
SIGNOFF PASS at both levels (30 passed each), again with every target script and flat timing
passing. Every figure below comes from that run (run record clean-7). The commits after `71aa3fc`
change only documents, the run record and the tests (the lint check and the four-state check's
FMA cases), not the design, its constraints or the flow.

The RTL of `999e825` mends the register port of the lane-disable crossing: the port captures the
core side's report only from the second request after its own reset, so `LANE_STATUS` never shows
a field that was never written, even while the core side is held in reset from power-up. The
change lies in `vpu_mgmt`, in the band, so the lane's RTL and layout are unchanged.

Since the RTL freeze at `b0cd4a7` the RTL has changed three times: release 1.2 gates each
register-file macro's read and write clock by that port's enable, release 1.3 lets each handshake
toggle of the crossing flip only while its own side's reset is released and lets a taken field
equal to the applied one end a wait, and release 1.4 holds back the first report after a
management reset. The lane outline is 117.855 x 78.57 um and the die outline 247.87 x 211.30 um.

Release 1.3 (run clean-6) was not one `make signoff` from a clean checkout (run record clean-6),
so it is not signed off. Release 1.4 replaces it.

| release | run | RTL | built and recorded | sign-off |
|---|---|---|---|---|
| 1.4 | clean-7 | `999e825` | one make from `999e825`; records `71aa3fc` | signed off: SIGNOFF PASS at both levels with `--record` and `--release` |
| 1.3 | clean-6 | `ebd7975` | in steps from `ebd7975` and `25f58fb`, clock stage added by hand; records `51dbb5c` | SIGNOFF PASS at both levels, not from one make |
| 1.2 | clean-5 | `51ee7a5` | `ea52b18`, resumed at `2512b93`; records `35df46b` | SIGNOFF PASS at both levels, resumed once |
| 1.1 | clean-3 | `b0cd4a7` | one make from `61b0150`; records `fb82b3a` | signed off under its own limits, over release 1.2's power limits |
| 1.0 | clean-2 | `b0cd4a7` | `27d6345`; records `00782a7` | not signed off (lane sink latency 289.7 ps against 250 ps) |

Each release rebuilds from an empty `build/` with `git checkout` of its records commit, `make
signoff SIGNOFF_FLAGS=--record` and then `make signoff SIGNOFF_FLAGS=--release`. Its run record
in `runs/` gives its figures and how it ran.

## Targets and results

Every figure comes from run clean-7: its sign-off runs, the target scripts and flat timing of the
same make, and `make report-power` on the same databases. The lane's LEF and Liberty views equal the
committed abstract, and its sign-off figures equal those of runs clean-5 and clean-6. CI passed on
commit `2630027` (9 passed, 0 failed, 18 minutes). Every timing, hold-share, SLVT, IR-drop and power figure rests on the register-file
macro's abstract and typical-only views, so it is an estimate; the tap spread, rates and latencies
do not.

| target | limit | measured |
|---|---|---|
| die power at the workload's activity, TT (`make report-power`) | at most 120 mW | 103.43 mW, estimate |
| sign-off `power_mw`, 4 mW a macro added | lane 42 mW, top 200 mW | lane 36.90 mW, top 184.21 mW |
| sustained independent FMA rate | at least 95% of peak | 100% (testbench `workload`) |
| rate with one lane disabled | two-thirds of peak | 66.7% with each of the four lanes disabled (testbench `spare`) |
| register read to FMA operand | 5 cycles | 5 (design), port latency 22 edges asserted (testbench `chains`) |
| result to dependent operand | 6 cycles, own-lane bypass 1 | chain spacings 11 and 6 asserted, L = 5 (testbench `chains`) |
| mutants caught | 85% of 30, 70% of 20 control | top 28/30, 19/20; lane 29/30, 19/20 |
| line and branch coverage | 90% | top 100% and 99.7%; lane 100% and 100% |
| lane setup at SS, hold at FF | 0 | +44.1 ps, +7.5 ps |
| lane slew | 320 ps | none over, worst 287.8 ps |
| lane port skew, clock slew | 55.6 ps, 60 ps | 14.8 ps, 50.5 ps |
| lane routing, LVS, DRC, equivalence | pass | pass |
| lane static IR drop | 1% (lane share of 3%) | 0.40% |
| lane utilization | 56% within one point | 55.63% |
| lane outline | 3:2 | 117.855 x 78.57 um |
| lane hold-buffer share | under 10% of cell area | 2.00% |
| SLVT share of cells | at most 32% | lane 16.0%, top 12.9%, die 15.2% |
| lane scan chains | shift through every chain | 4 chains of 673 and 674 flops pass |
| lane cells | about 28,000 | 26,514 synthesised, 28,165 placed |
| top own cells | about 17,000 (sign-off ceiling 34,000) | 31,037 synthesised, 36,595 placed; 149,255 on all levels |
| top setup at SS, hold at FF | 0 | +40.9 ps, +10.0 ps |
| top slew, clock slew, port skew | 320 ps, 60 ps, 55.6 ps | none over, worst 288.0 ps; 46.2 ps; 17.7 ps |
| top routing, DRC, LVS | pass | 0 violations; DRC and LVS pass |
| top static IR drop | 2% | 1.24% VDD, 1.19% VSS |
| tap spread at SS and FF | 15 ps | 1.8 ps and 1.8 ps |
| tap slew at the lane pins against the views' figure | 5 ps | 32.6 to 35.3 ps at SS against 34 ps, 21.9 to 25.6 ps at FF against 24 ps |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 376.1 ps and 79.2 ps at SS, 239.0 ps and 49.1 ps at FF |
| lane clock pin to any lane sink | 250 ps | 218.3 ps at SS, 145.2 ps at FF |
| band against lane register latency | 10 ps, aimed within 6 ps | -0.3 ps at SS, +1.3 ps at FF |
| top hold-buffer share | under 10% | 3.46% |
| die hold-buffer share | under 10% | 2.40% (lane 2.00%, top 3.46%) |
| neighbour hold by path class, any one tap moved by up to 15 ps | 0 | every class positive at SS and FF; the neighbour class keeps +10.8 ps at FF with `u_lane1` 15 ps early |
| lane port budgets in all four placements | each group within its share | every group in both modes at SS and FF; worst hold budget +14.5 ps at FF (`u_lane3` `xo_*`) |
| hand-off views' clock-tree latency against the latency files | 0.01 ps | all six views agree (`make views`) |
| top scan shift | every chain | 20 chains shift through, longest 952 flops |
| flat timing across both levels | every target, hold at FF at least +8.0 ps | func at SS: setup +40.9 ps, hold +29.0 ps (+60.1 ps across the lane boundary); func at FF: hold +8.2 ps; shift hold +29.0 ps at SS and +8.2 ps at FF; all 19,053 register clock pins timed |

## Open items

Release 1.4 is signed off. Five mutants survive; each stands in `signoff/pending` with
the reason why no test can catch it (four change only power or an internal value that is never
used, and one moves `op_ready` within the interface's bound). No better test for them was
written.

Weaknesses found and not yet mended:

- The tree stage hung `ro_held[42]` on a leaf net 60 um away from its buffer. Why its clustering
  did so was not traced; the clock stage mends the slew after routing instead.
- The power-up test in `reset_both` fails on the RTL before the mend only from random start
  values (9 of 40 seeds by hand with Verilator's `+verilator+rand+reset+2`). Sign-off's `bench`
  check starts every flop at zero, where it passes on both; sign-off's `gatesim` (three random
  starts and all ones on both netlists) and the crossing test cover it. The test holds `op_ready`
  low only up to the first `mgmt_clk` edge after `mgmt_rst_n` rises, since the fetch cannot be
  seen at the ports.
- The model of the crossing assumes each reset is asserted before its clock's first edge; a reset
  that falls just before that edge while the other side already has a fresh request is not
  covered. It chooses one set of flag values for each answer or report that they can load, keeps
  of the report's applied field only whether it was ever written, and its safety run took 300 s
  with three threads beside a layout run, at the five-minute limit for a model.
- The four-state check cannot see the crossing's power-up fault: Icarus takes the else branch of
  an unknown condition, so unknown flags never act. It runs the RTL alone, one reset sequence and
  one clock phase, and its `clk` period is 1.112 ns (1 ps rounding of the half period). It judges
  data outputs only in the stores and flags of its eleven FMA operations, each run twice (no
  subnormal, overflow or NaN case), and it uses 60 of the 64 tags, so more cases would have to reuse tags.
- The Verilator runs are two-state and read an undriven net as 0. An undriven net whose right
  value is 0 wherever it is used passes them. The high part of the FMA sum's plus-one total is
  such a net: with its assignment removed, sign-off's `bench` check (16 of 16 items) and the FMA
  unit test pass. The lint check fails on any undriven signal, and the four-state check's FMA
  cases see that one as unknown results, but only those two checks can show such a fault.
- The crossing test's sweeps with `rst_n` held from power-up hold `core_idle` high, run each start
  state at one `mgmt_clk` phase without delays, and draw the answer synchroniser's start value
  from the seed only.
- The Makefile is not safe under `make -j`: the stock flow's stage lists then run side by side,
  and a first try of run clean-7 with `-j2` stopped in the lane's synthesis after a minute.
- Stage keys hash whole scripts, comments included, so a comment change in a repair script makes
  make redo that stage. The top's last and clock stages read and write `5_route.odb` in turn, so a
  clock stage redone alone after an earlier one reads `5_5_last.odb`, which only the last stage
  writes.
- No recovery beyond the macro clock gating was taken. What remains, ranked by the power report's
  columns, is in the reports document (Power).
- Sign-off adds the `power.macro_mw` figure of 4 mW to each register-file macro on top of what the
  macro's Liberty view already gives, so power and IR drop count each macro at 4 mW more than its
  view.
- The cause of the router stops on a pin (DRT-1231) was traced only for the stop of trial
  top-band-2 (an old wire ending on the pin's M2 bar at a boundary of the router's work areas).
  In clean-7 the top's first round stopped once and passed on its second attempt. The one-site padding of new cells in the repair rounds has no evidence
  behind it.
- The design review of the gating ran while run clean-4 was in synthesis and placement, not
  before every run.
- The lane alone keeps +7.5 ps of hold at FF in sign-off, under the 8 ps margin of its repair, on
  the input path from `li_data[4]` to `li_q[4]`.
- The launch advance of the top's hold repair (36 ps at SS, 27 ps at FF) comes from release 1.0's
  views and was not traced.
- Neighbour hold counts the hold buffers on the worst path of each endpoint only.
- The limit-report guards of the first repair round (FLW-0951, FLW-0952) have not been seen to
  fire.
- Flat hold at FF keeps only 0.2 ps over its +8.0 ps target (+8.2 ps in func and in
  shift). In clean-7, as in clean-5, its worst endpoint is a path inside each lane
  (`u_fma.s2_special[3]` to `u_fma.s3_special[3]`, +8.21 ps in all four), and the lane's hold
  repair keeps 8 ps, the target itself.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: model self-test, case-file check, lint check (no undriven or multiply driven signal), FMA unit test, four-state check (control outputs, and the stored results and flags of its FMA cases), crossing test, `signoff --only lock,design,bench,mutants,coverage` at the top and `lock,design,mutants,coverage` in the lane, and the lane flow through global placement with its constraint, floorplan and early checks |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-lane`, `make final-top` | each level through its clock tree, routing, repair on the routed database in two rounds (the lane with its clock repair first, the top with a last slew round and its setup round after, then its clock stage), fill and GDS |
| `make views-lane` | the lane's LEF and Liberty for the top, from the routed lane, one corner a session |
| `make abstract-lane` | copies the lane's abstract into `views/vpu_lane`, which sign-off's `rebuilt` check compares with the one just built |
| `make views`, `make signoff` | the hand-off views of both levels (GDS, LEF, Liberty, clock latency and SPEF at each corner, netlist, SDC of each mode) with the views' latency check, and every level to GDS with the `signoff` command, the target scripts and flat timing; a release takes `SIGNOFF_FLAGS=--record` and then `SIGNOFF_FLAGS=--release`, in two runs |
| `make check-views-selftest` | the views' latency check on a damaged view, which it must fail |
| `make targets-lane`, `make targets-top`, `make flat-timing`, `make targets-selftest` | the project's own target scripts (the top's include the clock report, neighbour hold with the tap offsets and the lane port budgets), flat timing, and their checks on damaged inputs |
| `make reports`, `make report-power` | the figures of `doc/reports.rst`; the power report simulates the workload on both routed netlists (a Verilator build of about 14 minutes and 5.5 GB) |
| `signoff run signoff/vpu_lane.toml` | the whole sign-off run of the lane (about 8 minutes with `-j 8` in clean-7); the top's takes about 17 |
| `make model` | the reference model's self-test and the Murphi models with their negative runs (outside CI, about 40 minutes with three threads) |
| `make pictures` | the layout pictures of the run records |

Make runs without `-j`. Stages are redone when the content of their inputs changes, and every stage runs at 7 threads
(`NUM_CORES` is pinned), since a run repeats exactly only at one thread count. `build/` may be a
link to a folder elsewhere.
