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

![vpu_top routed, M3 to M7 with the four lanes (run clean-5)](runs/clean-5-top.png)

The RTL of commit `ebd7975` mends two faults of the lane-disable crossing (a field applied from
power-up flags with both resets asserted, and a write back to the applied field that waited), and
commit `39294d9` adds the top's clock stage. Run clean-6, which builds them, is in sign-off; until
its record lands, every figure below is run clean-5's, built from the RTL before the mend.

Release 1.2 is run clean-5: `make signoff SIGNOFF_FLAGS=--record` at 7 threads from an empty
`build/` in a fresh clone of `ea52b18`, resumed once at `2512b93` (below), with the records at
`35df46b` and the `--release` runs on that commit. Every figure below comes from that run.
Release 1.2 is **signed off**: both levels end SIGNOFF PASS with `--record` (29 passed each)
and with `--release` (30 passed each), and every target script and flat timing passes, flat hold
at FF included (+8.2 ps in func and shift against +8.0 ps). The die takes 103.98 mW at the
workload (estimate), against 120 mW and release 1.1's 170.2 mW, and sign-off's `power_mw` reads 36.90 mW for the lane and 184.49 mW for the top
against 42 mW and 200 mW.

The run was not one untouched `make`. The top's second repair round left no net near the slew
limit, so the last slew round took its early exit for the first time, copied the database but
not its extraction, and the setup round after it stopped on the missing file. Commit `2512b93`
mends that exit. The checkout was fast-forwarded to it and the same `make` started again, which
redid only the top's last stage and what follows it, since no other stage key had changed. The
lane's netlist, DEF and views rebuilt bit for bit the same as in run clean-4 (its GDS and SPEF
differ only in their dates), so a clean build of `2512b93` is expected to give the same
databases, but none was run. The record of the release run is run record clean-5. Release 1.2
rebuilds from an empty `build/` with `git checkout 35df46b`, `make signoff
SIGNOFF_FLAGS=--record` and then `make signoff SIGNOFF_FLAGS=--release`.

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
release 1.2 is the one change to the RTL since, made for power.

## Targets and results

Every figure comes from run clean-5: its sign-off runs, the target scripts and flat timing that
`make signoff` runs after them, and `make report-power` on the same databases. CI passed on commit
`35df46b` (7 passed, 0 failed, 14 minutes); the commits after it change only documents and run
records. Every timing, hold-share, SLVT, IR-drop and power figure rests on the register-file
macro's abstract and typical-only views, so it is an estimate; the tap spread, rates and latencies
do not.

| target | limit | measured |
|---|---|---|
| die power at the workload's activity, TT (`make report-power`) | at most 120 mW | 103.98 mW, estimate (release 1.1: 170.2 mW) |
| sign-off `power_mw`, 4 mW a macro added | lane 42 mW, top 200 mW | lane 36.90 mW, top 184.49 mW (release 1.1: 49.45 and 251.07 mW) |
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
| SLVT share of cells | at most 32% | lane 16.0%, top 13.1%, die 15.3% |
| lane scan chains | shift through every chain | 4 chains of 673 and 674 flops pass |
| lane cells | about 28,000 | 26,514 synthesised, 28,165 placed |
| top own cells | about 17,000 (sign-off ceiling 34,000) | 30,748 synthesised, 36,325 placed; 148,985 on all levels |
| top setup at SS, hold at FF | 0 | +29.5 ps, +9.9 ps (SIGNOFF PASS with `--record` and `--release`) |
| top slew, clock slew, port skew | 320 ps, 60 ps, 55.6 ps | none over, worst 297.0 ps; 44.6 ps; 32.6 ps |
| top routing, DRC, LVS | pass | 0 violations; DRC and LVS pass |
| top static IR drop | 2% | 1.24% VDD, 1.19% VSS |
| tap spread at SS and FF | 15 ps | 1.4 ps and 0.8 ps |
| tap slew at the lane pins against the views' figure | 5 ps | 32.5 to 33.2 ps at SS against 34 ps, 21.9 to 22.6 ps at FF against 24 ps |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 383.5 ps and 86.5 ps at SS, 247.4 ps and 57.3 ps at FF |
| lane clock pin to any lane sink | 250 ps | 218.3 ps at SS, 145.2 ps at FF |
| band against lane register latency | 10 ps, aimed within 6 ps | +0.8 ps at SS, +1.4 ps at FF |
| top hold-buffer share | under 10% | 3.13% |
| die hold-buffer share | under 10% | 2.31% (lane 2.00%, top 3.13%) |
| neighbour hold by path class, any one tap moved by up to 15 ps | 0 | every class positive at SS and FF; the neighbour class keeps +11.6 ps at FF with `u_lane0` 15 ps early |
| lane port budgets in all four placements | each group within its share | every group in both modes at SS and FF; worst hold budget +14.6 ps at FF (`u_lane3` `xo_*`) |
| hand-off views' clock-tree latency against the latency files | 0.01 ps | all six views agree (`make views`) |
| top scan shift | every chain | 20 chains shift through, longest 952 flops |
| flat timing across both levels | every target, hold at FF at least +8.0 ps | func at SS: setup +29.5 ps, hold +24.5 ps (+57.6 ps across the lane boundary); func at FF: hold +8.2 ps; shift hold +21.6 ps at SS and +8.2 ps at FF; all 19,053 register clock pins timed (clean-4: +6.6 and +7.8 ps at FF, run record flat-hold-1) |

## Open items

Release 1.2 is signed off, with the departure from one untouched `make` described above. Five
mutants survive; each stands in `signoff/pending` with the reason why no test can catch it (four
change only power or an internal value that is never used, and one moves `op_ready` within the
interface's bound). Their better tests come after this release, since the testbench is locked for
it.

Weaknesses found and not yet mended:

- Release run clean-5 was not one untouched `make`: it stopped at the top's last repair stage on
  the flow bug that `2512b93` mends, and was resumed at that commit (see above). A clean build of
  `2512b93` or of a later commit has not been run. Run clean-4's departures are in its record.
- Stage keys hash whole scripts, comments included, so a comment change in a repair script makes
  make redo that stage.
- No recovery beyond the macro clock gating was taken. What remains, ranked by the power report's
  columns, is in the reports document (Power).
- Sign-off adds the `power.macro_mw` figure of 4 mW to each register-file macro on top of what the
  macro's Liberty view already gives, so power and IR drop count each macro at 4 mW more than its
  view.
- Skew across both levels reads 86.5 ps at SS against 100 ps (93.2 ps in clean-4, 86.7 ps in
  release 1.1). Run record flat-hold-1 traced clean-4's growth to the lanes' earliest sink, 13.3 ps
  earlier with their shorter tree, and to a band tail about 17 ps longer through one loaded band
  leaf buffer (53.5 ps of slew) ahead of store-queue gates and pad buffers. Why the tree loads
  that leaf so was not traced, and nothing was changed for it.
- The cause of the router stops on a pin (DRT-1231) was traced only for the stop of trial
  top-band-2 (an old wire ending on the pin's M2 bar at a boundary of the router's work areas).
  Clean-4 stopped once and ran that round again; clean-5 did not stop. The one-site padding of new
  cells in the repair rounds has no evidence behind it.
- The design review of the gating ran while run clean-4 was in synthesis and placement, not
  before every run.
- The lane alone keeps +7.5 ps of hold at FF in sign-off, under the 8 ps margin of its repair, on
  the input path from `li_data[4]` to `li_q[4]`. Flat timing, where the band drives that input,
  reads no lane endpoint under +8.21 ps.
- The launch advance of the top's hold repair (36 ps at SS, 27 ps at FF) comes from release 1.0's
  views and was not traced.
- Neighbour hold counts the hold buffers on the worst path of each endpoint only.
- The limit-report guards of the first repair round (FLW-0951, FLW-0952) have not been seen to
  fire.
- Flat hold at FF keeps only 0.2 ps over its +8.0 ps target, on a path inside each lane
  (`u_fma.s2_special[3]` to `u_fma.s3_special[3]`, +8.21 ps). The lane's hold repair keeps 8 ps,
  the target itself, so a lane rebuilt with other changes can fall under it in flat timing.
- Run clean-4's flat hold in shift at FF read +7.8 ps, also under the +8.0 ps target, and its
  README did not mark it as a miss.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: model self-test, case-file check, FMA unit test, four-state check, crossing test, `signoff --only lock,design,bench,mutants,coverage` at the top and `lock,design,mutants,coverage` in the lane, and the lane flow through global placement with its constraint, floorplan and early checks |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-lane`, `make final-top` | each level through its clock tree, routing, repair on the routed database in two rounds (the lane with its clock repair first, the top with a last slew round and its setup round after), fill and GDS |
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
