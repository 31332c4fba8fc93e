# Titicaca-VPU

Titicaca-VPU is the double-precision SIMD vector unit of one core: 128 registers of eight
binary64 elements, four FMA lanes that complete one vector FMA every two cycles, a permute
network, a store queue with load forwarding, and a lane-sparing register port on an
asynchronous management clock. It is built in ASAP7 for a 0.9 GHz core clock as four hardened
lane partitions (`vpu_lane`) around a top-level band (`vpu_top`). The specification is in
`doc/spec.rst`, the port and register behaviour in `doc/interface.rst`, and the review table in
`doc/design_review.rst`.

![vpu_top routed, M3 to M7 with the four lanes (run clean-1)](runs/clean-1-top.png)

Both levels are **signed off**. Run clean-1 is `make signoff` from a clean checkout of commit
`13829d7`, whose flow files are the same as in the commits after it: it built both levels to GDS, wrote the
hand-off views, and ended SIGNOFF PASS on `vpu_lane` (28 checks passed). On `vpu_top` it passed 29
checks and failed only on a stale pending row, since the top built with the minimum-width H-tree
trunk routes clean. With the row removed, the recorded run of the top ends SIGNOFF PASS (29 checks
passed). The lane came out byte for byte equal to run lane-eco-5's netlist and views. The run
was stopped and started again on the way, and the top's first repair round stopped once on a pin
without an access point (DRT-1231), whose net `13829d7` names (see the run record). The full-size
RTL passes all testbench runs on both levels, with mutants and coverage in CI. CI passed on commit
`6020ad2` (7 passed, 0 failed, 16 minutes); later commits change only documents and run records.
The RTL is frozen at commit `b0cd4a7`, with a lane outline of 117.855 x 78.57 um and a die outline
of 247.87 x 211.30 um (a 52 um band, see the specification's floorplan section).

What is closed: every sign-off check on both levels in both modes at SS, TT and FF, and every own
target of the lane (utilization, hold share, SLVT share, scan shift). At the top the tap spread,
hold-buffer and SLVT shares, the 20-chain scan shift, insertion delay, skew at FF and flat timing
in both modes at SS and FF pass. Open: skew across both levels at SS (110.9 ps against 100), which
the lane's own sink spread of 108 ps sets, and two of the specification's clock budgets, the lane's
internal latency (296.3 ps against 250 at SS) and the band's leaf offset (10.8 ps against 10 at
FF). A lane whose late clock gates moved nearer the root (trial run lane-eco-6) brought the lane's
spread to 91.4 ps but failed sign-off on slew, and that rule is not in the flow.

## Targets and results

The figures are from run clean-1 (commit `13829d7`) and its sign-off runs, recorded in
`runs/signoff.csv`, with CI on commit `6020ad2`. Every timing figure uses
the register-file macros' abstract, typical-only views, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained independent FMA rate | at least 95% of peak | 100% | testbench `workload` |
| rate with one lane disabled | two-thirds of peak | 66.7% | testbench `spare` |
| register read to FMA operand | 5 cycles | 5 (design), port latency 22 edges asserted | testbench `chains` |
| result to dependent operand | 6 cycles, own-lane bypass 1 | chain spacings 11 and 6 asserted (L = 5) | testbench `chains` |
| mutants caught | 85% of 30, 70% of 20 control | top 28/30, 19/20; lane 29/30, 19/20 | clean-1 |
| line and branch coverage | 90% | top 100% and 99.7%; lane 100% and 100% | clean-1 |
| lane setup at SS, hold at FF | 0 | +42.4 ps, +8.2 ps | clean-1 (as lane-eco-5) |
| lane slew | 320 ps | none over, worst 312.7 ps | clean-1 (as lane-eco-5) |
| lane port skew, clock slew | 55.6 ps, 60 ps | 51.6 ps, 49.7 ps | clean-1 (as lane-eco-5) |
| lane routing, LVS, DRC, equivalence | pass | pass | clean-1 |
| lane static IR drop | 1% (lane share of 3%) | 0.59% | clean-1 (as lane-eco-5) |
| lane utilization | 56% within one point | 56.88% | clean-1, `make targets-lane` |
| lane outline | 3:2 | 117.855 x 78.57 um | clean-1 |
| lane hold-buffer share | under 10% of cell area | 3.53% | clean-1, `make targets-lane` |
| SLVT share of cells | at most 32% | lane 14.1%, top 8.2%, die 12.7% | clean-1, `make targets-lane targets-top` |
| lane scan chains | shift through every chain | 4 chains of 673 and 674 flops pass | clean-1, `make targets-lane` |
| chain balance at the top | within 10% | 20 chains of 950 to 952 flops | clean-1, `make targets-top` |
| lane cells | about 28,000 | 26,665 synthesised, 29,275 routed | clean-1 |
| top own cells | about 17,000 (sign-off ceiling 34,000) | 30,910 synthesised, 36,241 routed; 125,608 on all levels | clean-1 |
| top setup at SS, hold at FF | 0 | +31.8 ps, +7.1 ps | clean-1 |
| top slew, clock slew, port skew | 320 ps, 60 ps, 55.6 ps | none over (worst 281 ps); 44.2 ps; 18.7 ps | clean-1 |
| top routing, DRC, LVS | pass | 0 violations; DRC (110 of 550 windows) and LVS pass | clean-1 |
| top static IR drop | 2% | 1.66% VDD, 1.59% VSS | clean-1 |
| tap spread at SS and FF | 15 ps | 2.8 ps and 2.1 ps | clean-1, `make targets-top` |
| insertion and skew across the hierarchy | 600 ps, 100 ps | 434.7 ps and 110.9 ps at SS (skew fails), 283.7 ps and 87.6 ps at FF | clean-1, `make targets-top` |
| lane clock pin to any lane sink | 250 ps | 296.3 ps at SS (fails), 198.6 ps at FF | clean-1, `make targets-top` |
| band against lane register latency | 10 ps | +4.9 ps at SS, -10.8 ps at FF (fails) | clean-1, `make targets-top` |
| top hold-buffer share | under 10% | 2.81% | clean-1, `make targets-top` |
| top scan shift | every chain | 20 chains shift through, longest 952 flops | clean-1, `make targets-top` |
| flat timing across both levels | every target | func at SS: setup +45.4 ps, hold +17.3 ps; func at FF (hold +7.1 ps), shift at SS and FF pass | clean-1, `make flat-timing` |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Skew across both levels at SS is 110.9 ps against 100 ps. The lane alone spreads its sinks over
  108 ps after its clock pin. Its banks are clocked early by design, and four clock gates whose
  routed output wires detour over the banks, and one behind three delay buffers, clock their
  registers up to 49 ps after the mean.
  Moving three of those gates nearer the root on the routed lane (trial run lane-eco-6) brought
  the spread to 91.4 ps at SS, but added 60 hold buffers and failed sign-off on 16 slew pins.
- The lane's latest sink is 296.3 ps after its clock pin at SS, against the specification's
  budget of 250 ps. Its registers average 242.2 ps, so a faster lane tree is needed besides a
  tighter spread.
- The band's registers are clocked 10.8 ps ahead of the lanes' at FF, against 10 ps. The band
  tree's target is set at SS, and the band gains 15.7 ps on the lanes from SS to FF.
- Five surviving mutants change nothing at the ports and are listed with their reasons.

Weaknesses found and not yet mended:

- The second repair round (`eco_finish.tcl`) measures a routed wire from its driver through
  pieces that meet end to end, and misses pieces that branch from the middle of another. In
  lane-eco-6 it read 3.2 um and 0 um for two wires of 113 um and 194 um, placed no repeater on
  them, and their 16 pins stayed over the slew limit. In lane-eco-5 and clean-1 no pin is over it.
  A scratch copy of the round that splits the pieces at T-junctions placed repeaters on both and
  passed the slew, slack, routing and DRC checks on lane-eco-6's database (trial lane-eco-8 in
  that run's record); it is not in the flow yet.
- The H-tree and band balance name each buffer after the net that it drives, and the final stage
  renames them. Until then the extracted parasitics that the top's two repair rounds read hold
  instance and net names alike. OpenSTA then drops the nodes of those clock nets' wires
  (STA-1652, past its limit of 1,000 messages), so those rounds time the band's clock nets
  without part of their parasitics. Sign-off and the final report read the renamed database.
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
