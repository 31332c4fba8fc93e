# Titicaca-VPU

Titicaca-VPU is the double-precision SIMD vector unit of one core: 128 registers of eight
binary64 elements, four FMA lanes that complete one vector FMA every two cycles, a permute
network, a store queue with load forwarding, and a lane-sparing register port on an
asynchronous management clock. It is built in ASAP7 for a 0.9 GHz core clock as four hardened
lane partitions (`vpu_lane`) around a top-level band (`vpu_top`). The specification is in
`doc/spec.rst`, the port and register behaviour in `doc/interface.rst`, and the review table in
`doc/design_review.rst`.

![vpu_top placed (run top-place-1)](runs/top-place-1.png)

The design is **not signed off**. It is at the trial-netlist stage: the full-size RTL passes 11
of its 12 testbench runs, and both levels are placed on the designed floorplan. Routing, the
clock trees, GDS and the sign-off run have not been made yet.

## Targets and results

The placement runs were made on the RTL of commit `7584e15`, and the testbench figures on the RTL of
the commit that carries this table. Timing at placement
uses ideal clocks and estimated wires, and the register-file macros' abstract, typical-only
views, so every timing figure here is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained independent FMA rate | at least 95% of peak | 100% | testbench `workload` |
| rate with one lane disabled | two-thirds of peak | 66.7% | testbench `spare` |
| register read to FMA operand | 5 cycles | 5 (design), port latency 22 edges asserted | testbench `chains` |
| result to dependent operand | 6 cycles, own-lane bypass 1 | chain spacings 11 and 6 asserted (L = 5) | testbench `chains` |
| lane placed setup WNS at SS | within 5% of the period (-55 ps) | 0 ps (worst path +90.7 ps) | lane-place-1 |
| top placed setup WNS at SS | within 5% of the period (-55 ps) | 0 ps (worst path +58.6 ps) | top-place-1 |
| lane utilization | 56% | 56.2% | lane-place-1 |
| lane outline | 3:2 | 114.21 x 76.14 um | lane-place-1 |
| SLVT share of cells | at most 32% | lane 15.1%, top 8.9% | lane-place-1, top-place-1 |
| lane cells | about 28,000 | 26,665 synthesised, 26,230 placed | lane-place-1 |
| top own cells | about 17,000 | 30,452 at `SQ_DEPTH` 16 (35,978 at 32) | top-place-1 |
| insertion delay, skew, tap spread, hold buffers, IR drop | see the specification | not measured yet | |
| flat timing across both levels | every target | not run yet | |

## Open items

- A `LANE_DISABLE` write acknowledged less than 76 ns before `mgmt_rst_n` falls can be lost with
  the management copy, against the interface's rule, so testbench run `reset_both` fails (listed
  in `signoff/pending`). The specification must settle the rule.
- Mutants, coverage, gate-level simulation, equivalence, crossings and every layout, timing and
  deck check of `signoff` have not been run on a routed design. The lane's mutant run caught 25 of
  30 with only two bench runs, and needs every run passing first.
- The store-queue pipeline model passes only in cut-down runs (one line, at most two entries and
  two load rows); the message model and the lane-disable crossing model pass.
- The band's four scan chains are about 2,000 flops long against 674 in each lane chain, so the
  20 chains are not balanced within 10%.
- The top's own logic is 30,452 cells against the planned 17,000, most of it lane-facing band
  registers and the store queue's compare and selection.
- The stock clock tree in the lane gave 141 to 323 ps of latency and clocked the banks last, with
  3,231 hold buffers (5.7% of cell area); the scripted trees are still to come.
- The RTL is not frozen.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: model self-test, case-file check, FMA unit test, four-state check, `signoff --only lock,design,bench` on both levels, and the lane flow through global placement with its constraint, floorplan and early checks |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of each level |
| `make model` | the reference model's self-test and the Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |

Stages are redone when the content of their inputs changes. `build/` may be a link to a folder
elsewhere.
