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

![vpu_top routed, M3 to M7 with the four lanes (run clean-6)](runs/clean-6-top.png)

Release 1.3 is run clean-6. It builds the RTL of commit `ebd7975`, which mends two faults of the
lane-disable crossing: each handshake toggle now flips only while its own side's reset is
released, so flags at their power-up values send nothing, and a taken field equal to the field
applied on that edge no longer waits. The change lies in `vpu_mgmt`, in the band, so the lane's
RTL and layout are unchanged. Every figure below comes from that run. Release 1.3 is **signed
off**: both levels end SIGNOFF PASS with `--record` (29 passed each), both with `--release`
(30 passed each), and every target script and flat timing passes, flat hold at FF
included (+8.2 ps in func and shift against +8.0 ps). The die takes 103.99 mW at the workload (estimate), against
120 mW, and sign-off's `power_mw` reads 36.90 mW for the lane and 184.74 mW for the top against
42 mW and 200 mW.

Run clean-6 was not one untouched `make`. Its build folder began empty on a new machine. The
lane's stages (`make views-lane`) and the top's synthesis (`make synth-top`) ran from `ebd7975`
while the tests were written, and `make signoff SIGNOFF_FLAGS=--record` from `25f58fb`, which adds
tests and documents only. The lane passed sign-off, with figures equal to clean-5's records. The
top's first sign-off failed one item of the `clocks` check (64.4 ps of clock slew at TT on
`u_lanes.g_lane[3].ro_held[42]`, against 60 ps), so the make was stopped before the target
scripts. Commit `39294d9` adds a clock stage to the top (`make clock-top`, below). It was run on
the routed database, with the last rounds' database `5_5_last.odb`, which the last stage now
saves, copied by hand from `5_4_eco_finish.odb` (the database that the last rounds had left
standing). Then `make views`, the top's sign-off with `--record`, the target scripts, flat
timing and `make report-power` ran on the result, and the top's `--release` run on the records'
commit `51dbb5c`. A clean build of `39294d9` or later has not been run. The record of the run is
run record clean-6. Release 1.3 rebuilds from an empty `build/` with `git checkout 51dbb5c`, `make
signoff SIGNOFF_FLAGS=--record` and then `make signoff SIGNOFF_FLAGS=--release`.

The top's clock stage runs after its last repair rounds. It hangs the far sinks of any leaf net
with a register clock pin over 50 ps of slew at SS on a copy of the leaf buffer, on that buffer's
own input net, and then repairs hold on the extracted wires. In clean-6 the tree stage had hung
`ro_held[42]` on a leaf net whose buffer and seven other sinks stood 60 um away; one copy took it,
and 21 hold buffers restored the top's +10.0 ps of hold after the copy moved the clock of the
neighbouring leaves.

Tests for the crossing mend: the testbench's `reset_both` run starts with a power-up with both
resets asserted before either clock's first edge and released at their minimum lengths, and its
`spare` run writes the applied field back over a waiting one. The crossing test
(`tests/crossing/run.sh`) runs the power-up from all 2,048 start values of the crossing's flags,
toggles and synchronisers and replays the model's counterexample, and the model of the crossing
now starts from any flag values. The four-state check now fails unless every operation that it
offers completes and every register request is answered, with the crossing's un-reset state
given seeded known start values.

Release 1.2 is run clean-5, built from `ea52b18` (resumed at `2512b93`) and signed off at
`35df46b`, with the RTL before the crossing mend. It stays buildable from an empty `build/` with
`git checkout 35df46b`, `make signoff SIGNOFF_FLAGS=--record` and then `make signoff
SIGNOFF_FLAGS=--release` (run record clean-5).

Release 1.2 gates each register-file macro's read and write clock by that port's enable
(specification, Register file and Clocking), after release 1.1's power report showed the 20
macros taking 99.5 mW of the die's 170.2 mW whatever they did. The gates hang beside their macro
pins on the banks' branch of each level's tree, so the banks keep their lead. The band's tree is
built of SLVT buffers, which scale between the corners as the lanes' wire-heavy latency does, and
the band stands within 1.4 ps of the lanes' register mean at both corners. The flow repairs the
hold of the top's inputs on clk against a minimum delay of -5 ps, because flat timing takes the
input budgets from a reference register 3.5 ps earlier at FF than the top alone (run record
flat-hold-1, where run clean-4 read +6.6 ps of flat hold at FF). The repair rounds on the routed
database name no net or pin by hand: a round whose router stops on a pin without an access point
runs again with that pin's neighbourhood rerouted, and a last round on the top repairs the slews
that the second round's own routing leaves.

Run clean-4 (built from `fe7171f` and `db346a6`) was the first build of release 1.2. Both its
levels passed sign-off with `--record` and `--release`, but its flat hold at FF read +6.6 ps and
its top's last repair rounds were run by hand (run record clean-4).

Release 1.1 is run clean-3: `make signoff` from a clean checkout at 7 threads, built by commit
`61b0150` and signed off at `fb82b3a`. It stays buildable from an empty `build/` with `git
checkout fb82b3a`, `make signoff SIGNOFF_FLAGS=--record` and then `make signoff
SIGNOFF_FLAGS=--release`. Its limits files are those of that commit, since the power goals of
release 1.2 came after it, and it does not meet them (lane 49.45 mW, top 251.07 mW).

Release 1.0 is run clean-2, built by commit `27d6345` and signed off at `00782a7`. Both levels
passed sign-off, but the lane's latest sink lay 289.7 ps after its clock pin at SS against the
specification's 250 ps, so release 1.0 was not signed off. It stays buildable: `git checkout
00782a7` and `make signoff SIGNOFF_FLAGS=--record` rebuild it from an empty `build/`. The RTL
was frozen at commit `b0cd4a7`, with a lane outline of 117.855 x 78.57 um and a die outline of
247.87 x 211.30 um (a 52 um band, see the specification's floorplan section). The clock gating of
release 1.2, made for power, and the crossing mend of release 1.3 are the changes to the RTL
since.

## Targets and results

Every figure comes from run clean-6: its sign-off runs, the target scripts and flat timing run
after them on the same databases, and `make report-power`. The lane's layout is clean-5's, so its
figures are those of run clean-5 as well. CI passed on commit `2fd2625` (8 passed, 0 failed, 18
minutes); the commits after it change only documents. Every timing, hold-share, SLVT, IR-drop and power figure rests on the register-file
macro's abstract and typical-only views, so it is an estimate; the tap spread, rates and latencies
do not.

| target | limit | measured |
|---|---|---|
| die power at the workload's activity, TT (`make report-power`) | at most 120 mW | 103.99 mW, estimate (release 1.2: 103.98 mW, release 1.1: 170.2 mW) |
| sign-off `power_mw`, 4 mW a macro added | lane 42 mW, top 200 mW | lane 36.90 mW, top 184.74 mW (release 1.1: 49.45 and 251.07 mW) |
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
| SLVT share of cells | at most 32% | lane 16.0%, top 12.7%, die 15.2% |
| lane scan chains | shift through every chain | 4 chains of 673 and 674 flops pass |
| lane cells | about 28,000 | 26,514 synthesised, 28,165 placed |
| top own cells | about 17,000 (sign-off ceiling 34,000) | 30,817 synthesised, 36,815 placed; 149,475 on all levels |
| top setup at SS, hold at FF | 0 | +29.5 ps, +10.0 ps (SIGNOFF PASS with `--record` and `--release`) |
| top slew, clock slew, port skew | 320 ps, 60 ps, 55.6 ps | none over, worst 283.9 ps; 38.2 ps; 21.4 ps |
| top routing, DRC, LVS | pass | 0 violations; DRC and LVS pass |
| top static IR drop | 2% | 1.24% VDD, 1.19% VSS |
| tap spread at SS and FF | 15 ps | 4.1 ps and 3.7 ps |
| tap slew at the lane pins against the views' figure | 5 ps | 32.4 to 35.1 ps at SS against 34 ps, 21.6 to 25.0 ps at FF against 24 ps |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 373.9 ps and 75.3 ps at SS, 237.9 ps and 46.3 ps at FF |
| lane clock pin to any lane sink | 250 ps | 218.3 ps at SS, 145.2 ps at FF |
| band against lane register latency | 10 ps, aimed within 6 ps | +0.2 ps at SS, +0.2 ps at FF |
| top hold-buffer share | under 10% | 3.49% |
| die hold-buffer share | under 10% | 2.41% (lane 2.00%, top 3.49%) |
| neighbour hold by path class, any one tap moved by up to 15 ps | 0 | every class positive at SS and FF; the neighbour class keeps +11.4 ps at FF with `u_lane2` 15 ps early |
| lane port budgets in all four placements | each group within its share | every group in both modes at SS and FF; worst hold budget +14.0 ps at FF (`u_lane0` `xo_*`) |
| hand-off views' clock-tree latency against the latency files | 0.01 ps | all six views agree (`make views`) |
| top scan shift | every chain | 20 chains shift through, longest 952 flops |
| flat timing across both levels | every target, hold at FF at least +8.0 ps | func at SS: setup +29.5 ps, hold +29.1 ps (+57.5 ps across the lane boundary); func at FF: hold +8.2 ps; shift hold +23.1 ps at SS and +8.2 ps at FF; all 19,053 register clock pins timed (clean-4: +6.6 and +7.8 ps at FF, run record flat-hold-1) |

## Open items

Release 1.3 is signed off, with the departures from one untouched `make` described above. Five
mutants survive; each stands in `signoff/pending` with the reason why no test can catch it (four
change only power or an internal value that is never used, and one moves `op_ready` within the
interface's bound). No better test for them was written with the crossing mend, which asked for
no other work.

Weaknesses found and not yet mended:

- Release run clean-6 was not one untouched `make` (see above): its top's first sign-off failed
  the clock slew of one pin, the clock stage was added and run on the routed database, and
  `5_5_last.odb` was copied by hand. A clean build of `39294d9` or of a later commit has not been
  run. The departures of runs clean-4 and clean-5 are in their records.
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
  covered. It chooses one set of flag values for each answer or report that they can load, and its
  safety run takes 249 s with three threads.
- The register port can capture the core side's powered-up report at its first request while
  `clk` has not started, so `LANE_STATUS` read before both recoveries could show a field that was
  never written. The interface asks for reads only after both recoveries; this was found by
  reading the RTL and was not simulated.
- The four-state check cannot see the crossing's power-up fault: Icarus takes the else branch of
  an unknown condition, so unknown flags never act. It runs the RTL alone, one reset sequence and
  one clock phase, and its `clk` period is 1.112 ns (1 ps rounding of the half period).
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
  Clean-6 did not stop. The one-site padding of new cells in the repair rounds has no evidence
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
  shift). Its worst endpoint was not traced in clean-6; in clean-5 it was a path inside each lane
  (`u_fma.s2_special[3]` to `u_fma.s3_special[3]`, +8.21 ps), and the lane's hold repair keeps
  8 ps, the target itself.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: model self-test, case-file check, FMA unit test, four-state check, crossing test, `signoff --only lock,design,bench,mutants,coverage` at the top and `lock,design,mutants,coverage` in the lane, and the lane flow through global placement with its constraint, floorplan and early checks |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-lane`, `make final-top` | each level through its clock tree, routing, repair on the routed database in two rounds (the lane with its clock repair first, the top with a last slew round and its setup round after, then its clock stage), fill and GDS |
| `make views-lane` | the lane's LEF and Liberty for the top, from the routed lane, one corner a session |
| `make abstract-lane` | copies the lane's abstract into `views/vpu_lane`, which sign-off's `rebuilt` check compares with the one just built |
| `make views`, `make signoff` | the hand-off views of both levels (GDS, LEF, Liberty, clock latency and SPEF at each corner, netlist, SDC of each mode) with the views' latency check, and every level to GDS with the `signoff` command, the target scripts and flat timing; a release takes `SIGNOFF_FLAGS=--record` and then `SIGNOFF_FLAGS=--release`, in two runs |
| `make check-views-selftest` | the views' latency check on a damaged view, which it must fail |
| `make targets-lane`, `make targets-top`, `make flat-timing`, `make targets-selftest` | the project's own target scripts (the top's include the clock report, neighbour hold with the tap offsets and the lane port budgets), flat timing, and their checks on damaged inputs |
| `make reports`, `make report-power` | the figures of `doc/reports.rst`; the power report simulates the workload on both routed netlists (a Verilator build of about 14 minutes and 5.5 GB) |
| `signoff run signoff/vpu_lane.toml` | the whole sign-off run of the lane (about 12 minutes with `-j 4` in clean-4); the top's takes about 32 |
| `make model` | the reference model's self-test and the Murphi models with their negative runs (outside CI, about 30 minutes with three threads) |
| `make pictures` | the layout pictures of the run records |

Stages are redone when the content of their inputs changes, and every stage runs at 7 threads
(`NUM_CORES` is pinned), since a run repeats exactly only at one thread count. `build/` may be a
link to a folder elsewhere.
