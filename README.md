# Titicaca-VPU

Titicaca-VPU is the double-precision SIMD vector unit of one core: 128 registers of eight
binary64 elements, four FMA lanes that complete one vector FMA every two cycles, a permute
network, a store queue with load forwarding, and a lane-sparing register port on an
asynchronous management clock. It is built in ASAP7 for a 0.9 GHz core clock as four hardened
lane partitions (`vpu_lane`) around a top-level band (`vpu_top`). The specification is in
`doc/spec.rst`, the port and register behaviour in `doc/interface.rst`, and the review table in
`doc/design_review.rst`.

![vpu_top routed, with the four lanes (run top-route-2)](runs/top-route-2.png)

The design is **not signed off**. Both levels now reach GDS and have had whole `signoff` runs:
the lane (run lane-route-3b) ends SIGNOFF OPEN with three pending items, and the top (run
top-route-2) ends SIGNOFF FAIL on ten checks. The full-size RTL passes all testbench runs on
both levels, with mutants and coverage in CI (7 passed, 0 failed on commit `569bea9`, 20 minutes). The RTL is
frozen at commit `b0cd4a7`, with a lane outline of 117.855 x 78.57 um (56.86% utilization on the
routed lane) and a die outline of 247.87 x 199.30 um.

What is closed: the lane passes equivalence, LVS, routing, DRC, the grid, IR drop (0.59%),
crossings, power, gate-level simulation and its own target scripts (hold-buffer share,
SLVT share, utilization, scan shift). Not run this session: `make views` and `make signoff` from a
clean checkout; the runs above were made stage by stage. What is open in the lane: setup -8.0 ps and hold -18.2 ps
after detailed routing, 74 pins over the slew limit, port skew 80.8 ps and clock slew 160 ps
behind the clock gates. The top reached GDS without repair after its clock tree and with 162
router violations left, so it misses slack, slew, clock skew, IR drop (8.89%), routing, DRC and
LVS, and its sign-off configuration lacks allowances and the routed netlist's crossing names.

## Targets and results

Testbench, mutant and coverage figures are from `signoff` runs on commit `6628806` and CI on
`569bea9`, and the top's mutant and coverage figures also from its sign-off run in top-route-2.
The lane's layout figures are from run lane-route-3b (the flow of `31156ba` without the clock-gate
swap of lane-route-4, which `make` now builds) and its sign-off run, recorded in
`runs/signoff.csv`; the top's from run top-route-2 (flow of `31156ba`, final stage of `cef253d`)
on lane-route-3b's views. Every timing figure uses the register-file macros' abstract,
typical-only views, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained independent FMA rate | at least 95% of peak | 100% | testbench `workload` |
| rate with one lane disabled | two-thirds of peak | 66.7% | testbench `spare` |
| register read to FMA operand | 5 cycles | 5 (design), port latency 22 edges asserted | testbench `chains` |
| result to dependent operand | 6 cycles, own-lane bypass 1 | chain spacings 11 and 6 asserted (L = 5) | testbench `chains` |
| mutants caught | 85% of 30, 70% of 20 control | top 27/30, 18/20; lane 29/30, 19/20 | `signoff --only mutants`, top-route-2 |
| line and branch coverage | 90% | top 100% and 99.7%; lane 100% and 100% | `signoff --only coverage`, top-route-2 |
| lane setup WNS at SS, routed | 0 | -8.0 ps on 2 endpoints | lane-route-3b |
| lane hold WNS at FF, routed | 0 | -18.2 ps on 106 endpoints | lane-route-3b |
| lane slew | 320 ps | 74 pins over, worst 760 ps | lane-route-3b |
| lane port skew, clock slew | 55.6 ps, 60 ps | 80.8 ps (128 of 580 registers), 160 ps on 13 pins; 69.4 ps and 118 ps with larger clock gates | lane-route-3b, lane-route-4 |
| lane equivalence, LVS, routing, DRC | pass | pass; 0 router violations | lane-route-3b |
| lane static IR drop | 1% (lane share of 3%) | 0.59% | lane-route-3b |
| lane utilization | 56% within one point | 56.86% | lane-route-3b, `make targets-lane` |
| lane outline | 3:2 | 117.855 x 78.57 um | lane-route-3b |
| lane hold-buffer share | under 10% of cell area | 4.06% | lane-route-3b, `make targets-lane` |
| SLVT share of cells | at most 32% | lane 13.9%; top and die pass | lane-route-3b, top-route-2 |
| lane scan chains | shift through every chain | 4 chains of 673 and 674 flops pass | lane-route-3b, `make targets-lane` |
| chain balance at the top | within 10% | band chains about 2,003 flops against 674 | top-route-2 |
| lane cells | about 28,000 | 26,661 synthesised, 29,483 routed | lane-route-3b |
| top own cells | about 17,000 (sign-off ceiling 34,000) | 30,532 synthesised, 35,475 routed; 125,235 on all levels | top-route-2 |
| top setup and hold | 0 | setup -175.7 ps at SS (68 endpoints), hold -88.0 ps at FF (408 endpoints) | top-route-2 |
| top slew, clock slew | 320 ps, 60 ps | 1,145 pins over (worst 964 ps); 126.5 ps on 7 clock pins | top-route-2 |
| top routing, DRC, LVS | pass | 162 router violations, 572 deck markers, 14 shorts | top-route-2 |
| top static IR drop | 2% | 8.89% VDD, 4.87% VSS at the store queue's banks | top-route-2 |
| tap spread at SS and FF | 15 ps | passes at both | top-route-2, `make targets-top` |
| insertion and skew across the hierarchy | 600 ps, 100 ps | skew 261.2 ps at SS, 182.0 ps at FF | top-route-2, `make targets-top` |
| top hold-buffer share | under 10% | passes | top-route-2, `make targets-top` |
| top scan shift | every chain | 20 chains shift through, longest 2,004 flops | top-route-2, `make targets-top` |
| flat timing across both levels | every target | func: setup -175.7 ps and hold -80.2 ps at SS, hold -88.0 ps at FF; shift: hold -3.3 ps at SS, passes at FF | top-route-2 on lane-route-3b, `make flat-timing` |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Lane: setup and hold after detailed routing, 74 slew pins, and port skew and clock slew behind
  the `ICGx2` clock gates (lane-route-3b). Swapping the gates for `ICGx8DC` in the tree stage
  (lane-route-4, now in the flow) cut the port skew to 69.4 ps and the clock slew to 118 ps and
  met hold, but lost setup on the bank read path into `xo_data` (-27.8 ps) and left one router
  short, so it is not the lane in the top.
- The repair on the routed lane now extracts in a session of its own and retries on DRT-1231,
  but its incremental route ended at 266 violations (lane-eco-3), so it is off.
- Top: no repair after the tree, band clock branches lengthened by global routing's overflow
  rounds, and a band at 90% whose east end (the store queue) fails routing, DRC, LVS, IR drop
  and slew. Detailed routing stops after 13 passes with 162 violations. The `rtl` check finds
  2,637 band registers that differ from the RTL, not yet diagnosed, while equivalence and
  gate-level simulation pass. The top's sign-off configuration lacks its allowances and the
  routed netlist's crossing names.
- The band's scan chains are about three times as long as a lane's.
- Seven surviving mutants change nothing at the ports and are listed with their reasons.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: model self-test, case-file check, FMA unit test, four-state check, `signoff --only lock,design,bench,mutants,coverage` at the top and `lock,design,mutants,coverage` in the lane, and the lane flow through global placement with its constraint, floorplan and early checks |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-lane`, `make final-top` | each level through its clock tree, routing, fill and GDS (the lane's repair on the routed database is off, see `flow/lane/eco.mk`) |
| `make views-lane` | the lane's LEF and Liberty for the top, from the routed lane, one corner a session |
| `make views`, `make signoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC), and every level to GDS with the `signoff` command, the target scripts and flat timing |
| `make targets-lane`, `make targets-top`, `make flat-timing`, `make targets-selftest` | the project's own target scripts, flat timing, and their checks on damaged inputs |
| `signoff run signoff/vpu_lane.toml` | the whole sign-off run of the lane (about 20 minutes with `-j 4`); the top's takes about 52 |
| `make model` | the reference model's self-test and the Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |

Stages are redone when the content of their inputs changes. `build/` may be a link to a folder
elsewhere.
