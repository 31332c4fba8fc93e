Titicaca-VPU integration notes
==============================

Titicaca-VPU is delivered to chip integration as one hard block, ``vpu_top``, a rectangle of
247.87 x 211.30 um in ASAP7. It holds four hardened ``vpu_lane`` partitions and the band between
them, and has one supply pair, two clocks, two asynchronous resets and 20 scan chains. Its
function and port behaviour are given in the specification (Titicaca-VPU specification) and the
interface document (Titicaca-VPU interface). Every figure below comes from run clean-7
(release 1.4), one ``make signoff`` from a clean checkout of commit ``999e825`` with an empty
build folder, unless another run is named. Releases 1.0 to 1.3 are runs clean-2, clean-3,
clean-5 and clean-6. A table or sentence that gives the figures of an older run names it, and
those figures were not read again from clean-7. The register-file macro
``fakeregfile_64x64`` has a typical-only timing view and an assumed power of 4 mW, so every
timing, power and drop figure here is an estimate.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/handoff``, one folder for each level,
with their checksums in ``SHA256SUMS``, and checks the clock latency of every timing view (see
Clock latency of the views). Chip integration needs those of ``vpu_top``. The lane's views are
the ones that the top was built and timed with. ``make abstract-lane`` writes the lane's LEF and
Liberty views into ``views/vpu_lane``, and in run clean-7 the lane's build gave views equal to
them byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``vpu_top.gds``
     - layout, with the lanes' GDS merged in
   * - ``vpu_top.lef``
     - abstract: the outline, the signal pins, the supply grid as VDD and VSS pins, and an
       obstruction over the whole outline on M1 to M9
   * - ``vpu_top_slow.lib``, ``vpu_top_typical.lib``, ``vpu_top_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), see Timing
       views
   * - ``vpu_top_slow.clock``, ``vpu_top_typical.clock``, ``vpu_top_fast.clock``
     - ``clk`` latency beside each timing view, see Clock latency of the views
   * - ``vpu_top.v``
     - routed netlist, with the lanes and the four store-queue macros as instances
   * - ``vpu_top_slow.spef``, ``vpu_top_typical.spef``, ``vpu_top_fast.spef``
     - parasitics of the routed top; the kit has one set of extraction rules, so the three are the
       same extraction
   * - ``vpu_top_func.sdc``, ``vpu_top_shift.sdc``
     - the constraints of each mode with its case analysis and the budgets' reference register
       resolved, in ps and fF as their ``set_units`` line states

The files of the table are written from the final database of each level (``6_final``), after
the top's clock stage. In run clean-7 the view check ended ``check_views PASS: 6 views``.

Outline and layers
------------------

The block is built in R0 with its origin at the lower-left corner. The lanes sit in a 2x2
arrangement around a central band, the north pair in R0 and the south pair in MX, so that every
lane's pin edge faces the band. The two vertical channels between the lanes of a pair are 9.87 um
wide and hold no standard cells. The positions of the lanes and the macros below were logged by
the top's floorplan in run clean-7, and the band lies between the lanes' pin edges.

.. list-table:: Placement inside the outline (um from the lower-left corner)
   :header-rows: 1

   * - item
     - orientation
     - x
     - y
   * - ``u_lane0`` (north-west)
     - R0
     - 1.152 to 119.007
     - 131.490 to 210.060
   * - ``u_lane1`` (north-east)
     - R0
     - 128.880 to 246.735
     - 131.490 to 210.060
   * - ``u_lane2`` (south-west)
     - MX
     - 1.152 to 119.007
     - 1.080 to 79.650
   * - ``u_lane3`` (south-east)
     - MX
     - 128.880 to 246.735
     - 1.080 to 79.650
   * - band (the top's own logic)
     -
     - 1.080 to 246.790
     - 79.650 to 131.490
   * - store-queue macros (four ``fakeregfile_64x64``)
     - MY, R0, MY, R0
     - 176.928 to 220.368
     - 91.584 to 119.584

Signals route on M1 to M7 (the lanes on M1 to M5), and the clock H-tree runs on M6 and M7. M8 and
M9 carry power only. The abstract blocks every layer from M1 to M9 over the whole outline, so the
chip routes nothing across the block and connects to its pins alone.

Pins
----

Signal pins lie on the west and east edges within the band's height, and on the south edge
within the channel between ``u_lane2`` and ``u_lane3``. The core interface enters at the band's
west end, the L1 at its east end, and the register port and the test pins in the south channel.
``clk`` stands alone at the middle of the north edge. Pins on the west and east edges are on M4
(0.084 x 0.024 um) and M6 (0.069 x 0.032 um). Pins on the south edge are on M5 (0.024 x
0.084 um) and M7 (0.032 x 0.069 um). Every pin touches the die edge. The pin placer puts each pin
within its edge's range, so positions can move between runs, and the hand-off LEF gives those of
its run. The layers and positions below were read from the hand-off LEF of run clean-4, and
they were not read again from the LEF of later runs.

.. list-table:: Top-level pins
   :header-rows: 1
   :widths: 46 10 12 32

   * - ports
     - edge
     - layers
     - position along the edge (um)
   * - ``op_valid``, ``op_code``, ``op_vd``, ``op_vs1``, ``op_vs2``, ``op_vs3``, ``op_mask``,
       ``op_rm``, ``op_sel``, ``op_tag``, ``op_scalar``
     - west
     - M4, M6
     - y 82.09 to 110.89
   * - ``op_ready``
     - west
     - M4
     - y 110.51
   * - ``cmp_valid``, ``cmp_tag``, ``cmp_flags``
     - west
     - M4, M6
     - y 102.54 to 125.68
   * - ``rst_n``
     - west
     - M4
     - y 120.97
   * - ``ld_req_valid``, ``ld_req_addr``, ``ld_req_ready``
     - east
     - M4, M6
     - y 79.69 to 112.43
   * - ``ld_valid``, ``ld_data``, ``ld_ready``
     - east
     - M4, M6
     - y 80.56 to 127.88
   * - ``st_valid``, ``st_addr``, ``st_data``, ``st_strb``, ``st_ready``
     - east
     - M4, M6
     - y 80.27 to 131.47
   * - ``mgmt_req``, ``mgmt_we``, ``mgmt_addr``, ``mgmt_wdata``, ``mgmt_ack``, ``mgmt_err``,
       ``mgmt_rdata``
     - south
     - M5, M7
     - x 119.05 to 127.38
   * - ``mgmt_clk``
     - south
     - M7
     - x 125.84
   * - ``mgmt_rst_n``
     - south
     - M7
     - x 119.95
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - x 121.74, 121.84
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - south
     - M5, M7
     - x 119.18 to 128.84
   * - ``clk``
     - north
     - M7, 0.032 x 0.300 um
     - x 123.92

Every functional input is registered at the band edge nearest its pin, and every functional output
comes from a register, except the ready and valid outputs that the core reset gates (see Resets).
The port budgets are those of the specification's Timing section. They assume that each input is
driven by ``BUFx4_ASAP7_75t_L`` and that each output sees 10 fF.

Clocks
------

``clk`` runs everything but the register port. It enters on M7 and runs down the north channel
to the root of the H-tree at the band's centre, which drives the four lane clock pins and the
band's own tree (see Clock H-tree script). ``mgmt_clk`` enters in the south channel and clocks
only the register block. The two clocks are asynchronous in functional operation. In scan shift
both must run one 10 ns waveform.

.. list-table:: Clock pins
   :header-rows: 1

   * - pin
     - layer
     - capacitance at SS
     - period, func
     - period, shift
   * - ``clk``
     - M7
     - 14.1 fF
     - 1.111 ns
     - 10 ns
   * - ``mgmt_clk``
     - M7
     - 20.8 fF
     - 10 ns
     - 10 ns

The latencies below are late arrivals from the pin, with 5% derates, extracted parasitics and
the pin driven by ``BUFx4_ASAP7_75t_L``. The port references are the exception, explained below
the table. The tap, band, lane and hierarchy rows come from ``make targets-top``, and the port
references from the sign-off run of ``vpu_top``. The band's sinks include the store-queue
macros' clock pins, which are clocked ahead of the band's registers by design. The capacitances
come from the top's timing views of run clean-4 and were not read again from later views. The
``mgmt_clk`` register row was read in sta from the hand-off netlist, SPEF and func SDC of run
clean-3, because neither the target scripts nor sign-off report it, and it was not read again
since.

.. list-table:: Clock latency (ps, run clean-7)
   :header-rows: 1

   * - path
     - SS
     - FF
     - clean-6, SS / FF
   * - ``clk`` to the four lane clock pins (H-tree taps)
     - 141.3 to 143.1
     - 86.5 to 88.3
     - 143.1 to 147.1 / 88.2 to 91.9
   * - ``clk`` to the band's sinks, registers and macros
     - 315.7 to 376.1
     - 192.3 to 239.0
     - 317.1 to 373.9 / 195.9 to 237.9
   * - ``clk`` to the lanes' sinks
     - 296.9 to 361.3
     - 189.9 to 233.4
     - 298.7 to 365.4 / 191.6 to 237.0
   * - ``clk`` to the band's registers, mean
     - 344.1
     - 217.6
     - 347.6 / 219.2
   * - ``clk`` to the lanes' registers, mean
     - 344.4
     - 216.3
     - 347.4 / 219.0
   * - ``clk`` to any flop or macro clock pin (insertion delay)
     - 376.1
     - 239.0
     - 373.9 / 237.9
   * - skew across both levels
     - 79.2
     - 49.1
     - 75.3 / 46.3
   * - ``clk`` port reference
     - 321.2
     - 203.8
     - 324.6 / 205.4
   * - ``mgmt_clk`` to its registers (run clean-3)
     - 369.1 to 372.6
     - 243.3 to 246.5
     -
   * - ``mgmt_clk`` port reference
     - 343.3
     - 229.3
     - 336.0 / 223.2

The port budgets count from the mean clock arrival at the band's registers, each taken midway
between its early and late arrival (``at_mean_arrival`` of the sign-off command's constraint
helper). This is the port reference in the table. For the budgets to hold on the chip, the core's
and the L1's interface registers must be clocked at that latency after ``clk`` reaches this
block's pin, and the register port's requester likewise for ``mgmt_clk``. The clock-tree paths
of the top's timing views give the earliest and latest ``clk`` sink across both levels without
derates, not this reference (see Clock latency of the views).

Supplies and bumps
------------------

The block has one voltage domain with VDD and VSS. Wells are tied through the kit's tap cells, so
there are no bias pins, power switches or level shifters. The chip connects on M9, whose straps
run north to south, 1.6 um wide at 5.4 um for each rail, 45 of VDD centred at x = 5.03 + 5.4k um
and 46 of VSS at x = 2.43 + 5.4k um. M8 straps below them run east to west.

The top is fed from bumps of 16 um on a 27 um grid. The bumps are not drawn in the GDS. They are
the feed points of sign-off's drop analysis, in ``signoff/vpu_top_bumps.toml``, which
``flow/scripts/bump_sources.py`` writes from the die size. The chip's bump plan must place each
rail's bumps at these positions, or feed the M9 straps at least as densely.

.. list-table:: Bumps
   :header-rows: 1

   * - item
     - value
   * - grid
     - 9 columns and 8 rows at 27 um, 36 bumps for each rail
   * - centres (um)
     - x = 16.835 + 27i for i from 0 to 8, y = 11.15 + 27j for j from 0 to 7
   * - rails
     - VDD where i + j is even, VSS where it is odd, so each rail's bumps are 38.2 um apart on
       the diagonals
   * - feed
     - each bump feeds the three M9 straps of its rail under its pad, at three points 6 um apart
       along each strap (two where a strap ends under the pad)

.. list-table:: Power and current (workload run, TT, 0.70 V)
   :header-rows: 1

   * - figure
     - value
     - source
   * - power of the whole block
     - 184.2 mW
     - sign-off of ``vpu_top``
   * - current of each rail
     - 263 mA
     - 184.2 mW at 0.70 V
   * - mean current of each bump
     - 7.3 mA
     - 36 bumps of each rail
   * - power and current of one lane alone
     - 36.9 mW, 52.7 mA
     - sign-off of ``vpu_lane``
   * - power of the whole block, macros as their Liberty view gives
     - 103.4 mW
     - ``make report-power``

The power is the mean over the testbench's workload run, a sustained stream of independent FMAs. The
block's figure counts each lane with the 36.9 mW of its own sign-off and the band with its macros at
36.6 mW, 184.21 mW in all, against 184.74 mW in run clean-6. Against release 1.1 (251.1 mW for the
block, 49.5 mW for a lane), the power falls mostly in the register-file macros, whose read and write
clocks now run only with their port's enable. Sign-off adds the specification's 4 mW for each of the
20 macros to what the macro's Liberty view gives. The four macros of a lane count at 23.8 mW in all,
16 mW of it added, so each counts at about 5.9 mW, and the four store-queue macros count at 18.0 mW
in all, about 4.5 mW each. The power, current and drop figures here are therefore higher than the
specification's assumption would give.

``make report-power`` annotates the activity of the same workload, run on the routed netlists of
both levels, onto each level at TT with extracted parasitics, and adds nothing to the macros'
Liberty power. In run clean-7 it gives 103.43 mW for the block: 19.88 mW for the band with its
store-queue macros (1.98 mW of it in the macros) and 20.85 to 20.91 mW for each lane (7.74 to 7.75
mW of it in the lane's macros). These are estimates as well, since the macro's view is typical-only.
No peak or transient current has been computed.

The specification shares the static drop limit of 3% of each rail as 2% in the top's grid and 1%
inside a lane, because the two drops add at a lane's cells. The top's figure is the drop from the
bump feed points to the lanes' supply pins and the band's cells, and the lane's figure the drop
from its own supply pins to its cells. Whatever the bumps, the package and the chip's own
distribution add lies outside the 3%.

.. list-table:: Static drop at 0.70 V (run clean-7)
   :header-rows: 1

   * - rail
     - top grid, limit 2%
     - lane grid, limit 1%
     - sum, limit 3%
     - sum, run clean-3
   * - VDD
     - 1.24% (8.70 mV) at ``u_lane3``
     - 0.40% (2.8 mV) at bank 2
     - 1.64%
     - 2.25%
   * - VSS
     - 1.19% (8.31 mV) at ``u_lane1``
     - 0.39% (2.7 mV) at bank 2
     - 1.58%
     - 2.16%

The top's sign-off draws each lane's current at the 36.9 mW of the lane's own run. Its figures
are the same as those of runs clean-4 to clean-6. Against run clean-3, at 251.1 mW for the block,
the top's drop fell from 1.67% and 1.59%.

Resets
------

``rst_n`` resets the core side and ``mgmt_rst_n`` the register port's handshake and its copy of
the lane-disable field. Each is asserted asynchronously and released through a two-flop
synchroniser, so the chip needs no timing relation between a reset and its clock. With
``test_mode`` high both come straight from their pins. The lengths below are the specification's
(Resets section).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum asserted length
     - recovery
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``op_ready`` rises at most 125 ``clk`` cycles after release
   * - ``mgmt_rst_n``
     - 3 ``mgmt_clk`` cycles
     - the earliest request is taken on the 11th ``mgmt_clk`` edge after release

The minimum lengths count rising edges of the reset's own clock while the reset is asserted,
``clk`` for ``rst_n`` and ``mgmt_clk`` for ``mgmt_rst_n``. After ``rst_n`` the core side fetches
the lane-disable field from the register port, so the recovery needs ``mgmt_clk`` running and
``mgmt_rst_n`` released. The L1's load return path must be reset together with ``rst_n``,
because loads that the L1 has accepted are lost. ``op_ready``, ``cmp_valid``, ``ld_req_valid``,
``ld_ready`` and ``st_valid`` fall with ``rst_n`` through logic, without a clock edge (within
about 0.5 ns at SS in the timing view), and ``mgmt_ack``, ``mgmt_err`` and ``mgmt_rdata`` likewise
with ``mgmt_rst_n``. The constraints bound the path from each reset pin to one cycle of its clock
and leave its hold untimed.

Scan
----

Every flop is a scan flop except the first stage of each synchroniser. There are 20 chains, each
from ``scan_in[i]`` to ``scan_out[i]``. Chain i, for i from 0 to 15, runs through a segment of
band flops into chain i mod 4 of lane i / 4 (rounded down). Chains 16 to 19 hold the rest of the
band. Chain 16 starts with the 34 ``mgmt_clk`` flops, followed by the lockup latch
``scan_lockup``, which holds their data through the high phase of ``mgmt_clk``.

.. list-table:: Scan chains (run clean-7)
   :header-rows: 1

   * - chains
     - band flops
     - lane flops
     - length
     - ``scan_out``
   * - 0, 1, 4, 5, 8, 9, 12, 13
     - 278
     - 673
     - 951
     - inverted
   * - 2, 3, 6, 7, 10, 11, 14, 15
     - 278
     - 674
     - 952
     - true
   * - 16
     - 950 (34 on ``mgmt_clk``, then 916 on ``clk``)
     -
     - 950
     - true
   * - 17
     - 950
     -
     - 950
     - true
   * - 18, 19
     - 951
     -
     - 951
     - inverted

Shift procedure:

#. Hold ``test_mode`` high, which takes both resets straight from their pins, and hold
   ``rst_n`` and ``mgmt_rst_n`` high.
#. Hold ``scan_en`` high.
#. Drive ``clk`` and ``mgmt_clk`` with one 10 ns waveform.
#. Change ``scan_in`` after each falling edge of the clocks and sample ``scan_out`` before the
   next rising edge. The constraints give both 40% of the shift period against the ``clk`` port
   reference.
#. A bit taken from ``scan_in[i]`` on a rising edge appears on ``scan_out[i]`` after as many
   rising edges as the chain has flops. It is inverted when that number is odd, because each scan
   flop (``SDFH*``) passes its data on through its QN output.

``make targets-top`` simulates this shift on the routed netlists of both levels (Verilator, with
the kit's cell models) and compares a pseudo-random pattern at every ``scan_out``. In run clean-7
all 20 chains shift through, the longest of 952 flops. Flat timing in shift passes at SS (setup
+4513.5 ps, hold +29.0 ps) and at FF (hold +8.2 ps), with all 19,053 register clock pins timed.
Clean-6 gave +4495.0 ps, +23.1 ps and +8.2 ps.
Sign-off times two modes, func (``scan_en`` and ``test_mode`` low) and shift (both high).
Capture, with ``test_mode`` high and ``scan_en`` low, is timed only by the flow's own
constraints, which leave both pins free. No test pattern or capture cycle has been made or
simulated.

Timing views
------------

Each Liberty view is written by ``flow/scripts/write_views.tcl`` from the routed database and its
extracted parasitics, one corner a session, with ``write_timing_model``. It starts from the func
constraints without driving cells, because the tool would count a driving cell's delay into every
arc. A view holds the clock pins' tree paths, setup and hold arcs of the inputs, clock-to-output
arcs, and the combinational arcs from ``rst_n``, ``mgmt_rst_n`` and ``test_mode`` to the gated
outputs. It holds no power data and no limit on transition or capacitance. The written SDC names
the register nearest the mean arrival as the reference of each port budget. In run clean-4 the
func SDC names ``u_sched.u_exec_fifo.entry[82]$_DFF_P_/CLK`` for ``clk``, the shift SDC
``u_stq.stq_done_tag[2]$_SDFFE_PN0P_/CLK``, and both name
``u_mgmt.u_port.answer_field[1]$_DFFE_PP_/CLK`` for ``mgmt_clk``. The SDC files of later runs
were not read for these names, and their tops were built again from synthesis, so they can
differ.

What the views leave out:

- The derates. The tool leaves out the 5% derates and times every input with an ideal
  transition. Each input's setup and hold arcs are therefore moved by what the derates and a
  slower input take from the slack of the paths behind it, as tables over the input transition
  from 5 to 320 ps. Hold keeps its ideal-transition value where a slower input would ease it. In
  run clean-7 this moved 1,724 arcs of 458 inputs of the top and 1,372 arcs of 344 inputs of the
  lane at every corner (``FLW-0934``). The clock-to-output and combinational arcs are not
  corrected, so the chip must derate them itself. In the SS view of run clean-3 ``op_ready``
  follows ``clk`` by about 856 ps at 10 fF, and this arc was not read again in later runs. In run
  clean-1 the view gave about 863 ps against 907.6 ps with the derates in a session set up as the
  view's on the same database, and that session has not been repeated since.
- The corners of the register-file macro. ``fakeregfile_64x64`` is characterised at TT only. The
  constraints use its view at every corner with derates of 10% in place of 5%. The store-queue
  paths of the top and every bank path of the lanes rest on it.

The lanes inside the top's views are timed through the lanes' own views, which carry the same
correction of their input arcs. Flat timing (``make flat-timing``) reads both levels' routed
netlists with their extracted parasitics and no view, so it covers what the views leave out at
the lane boundary. Flat timing chooses the input budgets' reference register among all the
die's registers, the lanes' included, and that register's clock can arrive a few ps before the
one that the top alone chooses (3.5 ps at FF in run clean-4, run record flat-hold-1). The top's
flow therefore repairs the hold of its inputs on ``clk`` against a minimum delay of -5 ps, while
sign-off's modes, the views and the hand-off SDC keep 0. An integration that times the die flat
against the same budgets sees the flat figure.

.. list-table:: Flat timing in func (ps)
   :header-rows: 1

   * - figure
     - clean-7
     - clean-6
     - clean-5
     - clean-4
     - clean-3
   * - setup at SS
     - +40.9
     - +29.5
     - +29.5
     - +33.4
     - +16.1
   * - setup at SS across the lane boundary
     - +185.7
     - +183.9
     - +182.0
     - +171.9
     -
   * - hold at SS
     - +29.0
     - +29.1
     - +24.5
     - +21.1
     - +9.6
   * - hold at SS across the lane boundary
     - +60.1
     - +57.5
     - +57.6
     - +57.2
     -
   * - hold at FF
     - +8.2
     - +8.2
     - +8.2
     - +6.6
     - +8.1
   * - hold at FF across the lane boundary
     - +25.8
     - +26.4
     - +26.6
     - +26.1
     -

The flat timing log names only the worst paths across the lane boundary, so the endpoint of
clean-7's +8.2 ps at FF was not read for these notes.

The two SDC files are sign-off's modes, written by ``flow/scripts/write_mode_sdc.tcl`` from
``flow/sdc/vpu_top.sdc`` with ``SIGNOFF_MODE`` set to ``func`` or ``shift``. Each begins with
``set_units -time ps -capacitance fF``, the units of the kit's Liberty in which the tool writes
every number. The func file holds ``scan_en`` and ``test_mode`` at 0, and ``mgmt_clk`` runs at
10 ns in both. ``flow/sdc/vpu_top.sdc`` sources the sign-off command's constraint helper for
``at_mean_arrival``.

The shift file holds ``test_mode`` at 1 on its pin, but holds the 1 of ``scan_en`` on the scan
flops' SE pins and leaves the pin itself free with its input delay. With a constant on a clock
gate's SE pin, OpenSTA drops the rising edge of the gated clock, so with the pin held every
register behind a clock gate went unclocked. The shift file also gives ``rst_n`` and
``mgmt_rst_n`` an input delay of 0 against ``clk`` and ``mgmt_clk``. Through the ``test_mode``
bypass they reach the lanes' reset pins and four band flops with no clocked start point, which
the timer counts as unconstrained although the 10 ns bound on each reset covers them. The bound
and the hold false path still decide what is timed there.

To time the netlist of the block alone, an integrator loads the kit's NLDM Liberty of the corner
(AO, INVBUF, OA, SIMPLE and SEQ, each in LVT, RVT and SLVT), ``fakeregfile_64x64.lib`` and the
lane's view of the same corner from ``vpu_lane``, then ``vpu_top.v``, the SDC of the mode and the
SPEF. Timed this way in sta with the hand-off files of run clean-3, no endpoint is unconstrained
in either mode at SS or FF. This session was not repeated on the hand-off files of later runs, so
the table below gives clean-3's figures. The shift files of release 1.0 (run
clean-2) left 10,517 endpoints of the top and 4,040 of the lane unconstrained at SS. In func the
timer lists ``rst_n`` and ``mgmt_rst_n`` as inputs without an input delay, and their paths are
bounded by ``set_max_delay``. The lanes are timed through their views here, and flat timing
covers the lane boundary.

.. list-table:: Worst slack with the hand-off files in sta (ps, run clean-3)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - shift
     - SS
     - +4472.3
     - +16.1
   * - shift
     - FF
     - +4673.0
     - +10.0
   * - func
     - SS
     - +24.7
     - +15.9
   * - func
     - FF
     - +230.7
     - +10.0

Clock latency of the views
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` pin of each view carries a minimum and a maximum clock-tree path for each edge. Both
run from the pin without the derates to every clock sink: the flops, the macros' clock pins and,
in the top, every sink inside the lanes. The top's views take an ideal transition at ``clk``. The
lane's views, and the lane latency in the top's clock report, take the slew that the H-tree's tap
gives the lane clock pin (34 ps at SS, 29 ps at TT and 24 ps at FF), since the lane's root buffers
take 0.29 ps of delay for each ps of it at SS. The top's clock report fails when a routed tap's
slew lies more than 5 ps from that figure. In run clean-7 the routed taps give 32.6 to 35.3 ps at
SS and 21.9 to 25.6 ps at FF (32.4 to 35.1 ps and 21.6 to 25.0 ps in clean-6).

``write_timing_model`` picks the earliest and the latest sink with a lane's own tree path added,
but writes only the arrival at that lane's clock pin, so a lane sink that came first or last lost
the lane's tree. In run clean-7 the tool's values cut every minimum path but the falling one at FF
down to the arrival at a lane's clock pin, and every maximum path kept the tool's value. In runs
clean-4 and clean-5 they cut every minimum path, and in run clean-3 every minimum path and every
maximum path but the rising one at SS. ``write_views.tcl``
therefore finds the paths itself over the sinks that the tool uses, and writes them over the
tool's values where the two differ by more than 0.005 ps (``FLW-0949`` logs both). The lane's
views keep the tool's values.

Beside each view, ``write_views.tcl`` writes ``NAME_CORNER.clock``, a Tcl list of names and values
in ps.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - field
     - content
   * - ``corner``
     - the view's corner: ``slow``, ``typical`` or ``fast``
   * - ``registers``
     - the flops that ``clk`` reaches, clock gates and macros left out; in the top the band's
       flops and every lane's own flops
   * - ``register_mean``, ``earliest``, ``latest``
     - their mean, earliest and latest arrival for a rising edge
   * - ``tree_min_rise``, ``tree_min_fall``
     - the view's minimum clock-tree path for a rising and a falling edge
   * - ``tree_max_rise``, ``tree_max_fall``
     - the view's maximum clock-tree path for a rising and a falling edge

A lane's flops count in the top through the lane's clock pin, as their arrival there plus the
figures of the lane's own file, so the top's file gives the latency across both levels. The top's
tree stage balances the band against ``register_mean`` of the lane's file. ``make views`` compares
the four tree paths of every view with the file beside it (``flow/scripts/check_views.py``) and
fails on a difference over 0.01 ps, or on a missing file, field or Liberty group.
``make check-views-selftest`` shows it failing on a copy of the top's SS view with one path moved
and one group renamed.

The tree paths below are those of run clean-7's views, written from the final database of the
top, as ``FLW-0949`` and the view check logged them. The register arrivals of the latency files
were not read from clean-7's files, so those columns give clean-4's, whose views were written
before the top's last repair round. The minimum path ends at a lane's bank macros, which are
clocked ahead of its flops. Release 1.0's views (run clean-2) held the tool's values.

.. list-table:: ``clk`` latency of the top's views, rising edge (ps, run clean-7)
   :header-rows: 1

   * - corner
     - tree paths as the tool wrote them
     - tree paths in the view
     - tree paths in the view, clean-4
     - registers, earliest to latest, clean-4
     - registers, mean, clean-4
   * - SS
     - 103.10 to 330.40
     - 246.58 to 330.40
     - 247.32 to 344.53
     - 282.48 to 344.53
     - 301.90
   * - TT
     - 81.42 to 255.88
     - 194.35 to 255.88
     - 194.96 to 269.64
     - 216.76 to 269.64
     - 234.34
   * - FF
     - 69.23 to 216.74
     - 164.55 to 216.74
     - 165.14 to 229.88
     - 179.88 to 229.88
     - 196.60

Clock H-tree script
-------------------

``flow/scripts/top_htree.tcl`` builds the ``clk`` tree from the pin to the four lane clock pins
and hands the band's own tree to the tree builder. It runs in the clock tree stage, sourced by
``flow/scripts/top_pre_cts.tcl`` after the scan chains are reordered and before
``clock_tree_synthesis``. The tree is:

.. list-table::
   :header-rows: 1

   * - buffer
     - cell
     - place
     - drives
   * - ``clock_root``
     - ``BUFx16f_ASAP7_75t_L``
     - the band's centre
     - an M6 trunk west and east, and the band's head buffer
   * - ``clock_branch_west``, ``clock_branch_east``
     - ``BUFx16f_ASAP7_75t_L``
     - each pair's clock midline, at the band's middle
     - an M7 trunk north and south
   * - ``clock_tap_u_lane0`` to ``clock_tap_u_lane3``
     - ``BUFx12f_ASAP7_75t_L``
     - the band row nearest each lane's clock pin
     - that lane's ``clk`` pin
   * - ``clock_band``
     - ``BUFx12f_ASAP7_75t_L``
     - next to the root, left to detailed placement
     - every flop and clock gate of the band

Buffers west of the root are mirrored (MY for R0 rows), so that their pins mirror those of the
east side. The nets from the ``clk`` pin to the taps get the rule ``clock_trunk``, which keeps
the minimum width and doubles the spacing on M6 and M7. The rule also sets M4 and M5 to 0.12 um
of width and spacing, so that global routing finds them dearer than M6 and M7 and uses them only
for the via stacks. The H-tree buffers are marked dont_touch. The final stage renames every
buffer that shares its net's name with a ``_cell`` suffix (``clock_root_cell``, and so on).

With lane width W, channel width C and band height B, each M6 arm is (W + C) / 2 long and each M7
arm B / 2, less the distance from the band edge to the tap's row. For this outline these are
63.9 um and 24.7 um, the tap rows standing 1.2 um inside the band because the rows stop 1 um
short of the lanes. As routed in run clean-7, ``clock_root`` has 126.0 um of M6 and the two
branches 47.4 um (west) and 48.1 um (east) of M7 (126.0 um, 49.5 um and 46.8 um in run clean-6).
The feed from the ``clk`` pin to the root is 105.0 um of M7. It is shared by all four taps, so it
adds to every latency but not to the spread. The four paths are equal by construction and are
not tuned. In run clean-7 the tap spread is 1.8 ps at SS and at FF against the 15 ps budget
(``make target-top-taps``), with the west taps the later (4.1 ps and 3.7 ps in run clean-6,
4.2 ps and 3.7 ps in run clean-3).

Objects found by query
~~~~~~~~~~~~~~~~~~~~~~

- The lanes are found by instance name. The band's bottom is the top of ``u_lane2``, its top the
  bottom of ``u_lane0``, and the centre the middle of the channel between ``u_lane0`` and
  ``u_lane1``. The two pairs' clock midlines are the x of the ``clk`` pins of ``u_lane0`` and
  ``u_lane1``.
- The buffer sites and the trunk corridors are made earlier by ``flow/scripts/top_reserve.tcl``
  after the power grid, from the same queries. Each site is a placement blockage of 2.0 x 1.62 um
  at the root, at each branch and next to each lane's clock pin. It slides east in 0.5 um steps
  until it covers no tap or end cap, by 3.5 um at most, or the floorplan stops (FLW-0906). Each
  corridor is an obstruction 0.8 um wide on M7 (down the north channel and across the band at
  each midline) or on M6 (along the band's middle). The H-tree script takes every placement
  blockage of the block as a site and every M6 or M7 obstruction without an instance as a
  corridor, and removes them all. In run clean-7 it logged
  ``clock: 7 buffer sites and 5 trunk corridors released``.
- Each buffer goes to the site nearest its point, centred on the site and snapped to the site grid
  of the row under it that is nearest the point, with that row's orientation.
- The ``clk`` net's sinks are sorted by master. The lanes go to the taps, the clock gates of the
  store-queue macros' ``rclk`` and ``wclk`` are held off the tree, and every other sink moves to
  ``clock_band``. In run clean-7 it logged ``1727 band sinks on clock_band, 8 bank clock gates
  held off the tree``.
- The tree builder gets only the band's nets: ``clock_band``, the ``mgmt_clk`` net and each clock
  gate's output but those of the store-queue macros (66 nets in run clean-7). It builds them of
  SLVT buffers, whose delay scales from SS to FF about as the lanes' latency does, and its clock
  wires are estimated on M5. ``flow/scripts/top_post_cts.tcl`` then pads each branch of the band
  tree with ``BUFx24_ASAP7_75t_SL`` to the lanes' mean register arrival at SS less 9.5 ps
  (``BAND_LEAF_OFFSET``), from the tap arrivals and the lane's register latency file
  (``vpu_lane_slow.clock``, see Clock latency of the views), logs the offset at SS and FF
  (``FLW-0943``), and hangs the store-queue macros' clock gates on the tree so that the macros
  are clocked about 40 ps ahead of the band's registers. In run clean-7 it logged ``66 band
  branches padded with 141 buffers`` and ``band registers -9.9 ps from the lanes' at SS and
  -8.7 ps at FF``, and the routed top reads -0.3 ps at SS and +1.3 ps at FF (+0.2 ps at both
  corners in clean-6). With release 1.1's LVT tree, aimed 5.0 ps early, run clean-3 read
  -1.0 ps and -13.6 ps at the tree stage and +9.6 ps and -3.9 ps routed.

Assumptions about the outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- There are exactly four lanes named ``u_lane0`` to ``u_lane3``, in a 2x2 arrangement with
  ``u_lane0`` north-west, ``u_lane1`` north-east and ``u_lane2`` south-west, around one horizontal
  band. ``u_lane3`` is reached only through its clock pin.
- The south taps use the clock midlines of the north lanes, so the south lanes must stand in the
  same columns and be mirrored about the band (MX), which keeps a pin's x.
- The west and east arms are equal only when the two midlines are symmetric about the channel's
  centre. With both pairs in R0, this holds when the lane's clock pin is at the middle of its edge
  (``flow/scripts/lane_pins.tcl`` puts it there). In releases 1.0 and 1.1 the arms differ by
  0.04 um, because the east pair is rounded down to the 0.144 um track grid.
- The band holds standard cell rows under every site. The tap points lie 0.135 um inside the
  band edges and the band's head buffer starts 0.27 um below the root, which assumes the kit's row
  height of 0.27 um and 1,000 database units per micron.
- The clock pin is at the middle of the north edge, over the channel between the north lanes
  (``flow/scripts/top_pins.tcl`` puts it there), and the M7 corridor down that channel is free.
- The store-queue macros stand with their first channel on ``u_lane1``'s clock midline
  (``flow/scripts/top_macros.tcl``), so the east M7 trunk runs between them.

Rerunning for another outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script holds no dimension of the outline. The die follows from the lane's LEF and three
values in ``flow/top/config.mk``: ``CHANNEL`` (10 um), ``BAND`` (52 um) and ``MARGIN``
(1.08 um). The lane's outline follows from ``LANE_CELL_AREA`` and ``LANE_UTILIZATION`` in
``flow/lane/config.mk``. For another lane size or die outline:

#. Change those values and run ``make final-lane views-lane`` for a new lane, then ``make
   final-top``. The top's floorplan key includes the lane's views, so the top is rebuilt from its
   floorplan. The lanes, the reserved sites, the clock pin and the H-tree all follow from the same
   queries.
#. Check the tree with ``make target-top-taps target-top-clock``, which report the tap spread,
   insertion delay, skew, lane latency and leaf offset at SS and FF.
#. Write the bumps for the new die with ``python3 flow/scripts/bump_sources.py --die WIDTH HEIGHT
   --out signoff/vpu_top_bumps.toml``. ``make`` does not run it, and its strap positions are
   those of ``flow/scripts/top_pdn.tcl``.
#. Change the outline goals (``die_area_um2``) in ``signoff/vpu_top.limits.toml`` and
   ``signoff/vpu_lane.limits.toml``, which hold the outline frozen with the RTL.

``make cts-top`` stops after the tree stage, so the tree can be checked before routing.

Limitations
~~~~~~~~~~~

- A different number or arrangement of lanes needs a new script. The lane names, the four taps
  and the two branches are written into it.
- Nothing checks the symmetry that tap matching rests on. A lane clock pin off the middle of its
  edge, south lanes not mirrored with MX, or a site that slides on one side only because a tap
  cell lies under it, makes the arms unequal without a message. Only the tap spread report shows
  it.
- Every placement blockage, and every M6 or M7 obstruction not owned by an instance, is taken as
  the tree's own. A blockage that another script adds at the top is used as a buffer site or
  removed.
- The cells (``BUFx16f_ASAP7_75t_L``, ``BUFx12f_ASAP7_75t_L``), the row height and the M4 and M5
  values of the rule are those of the ASAP7 kit.
- The band's tree is balanced at SS, with pads chosen for their FF to SS delay ratio (0.64 in run
  clean-7) and an offset that allows for the rise from the tree stage to the routed and repaired
  top. In run clean-7 the padded band stood 0.4 ps earlier than its 9.5 ps aim at the tree stage
  at SS, and the offset then rose by 9.6 ps at SS and 10.0 ps at FF, which left 9.7 ps and 8.7 ps
  of the 10 ps budget (9.8 ps at both corners in clean-6). In run clean-4 the same aim rose by
  12.1 ps and 12.5 ps. In run clean-3, aimed 5.0 ps early with an LVT tree, the offset rose by
  10.6 ps and 9.7 ps and left 0.4 ps at SS. Another lane tree or pad cell needs that offset
  checked again on a routed top.

Open items
----------

In run clean-7 both levels end SIGNOFF PASS with ``--record``, ``SIGNOFF PASS vpu_lane: 29
passed`` and ``SIGNOFF PASS vpu_top: 29 passed``. Every target script and flat timing passes in
both modes at SS and FF. Flat hold at FF in func reads +8.2 ps (see Timing views).

The second repair round of the top checks each net's slew before it routes the nets that it
changed, so its own routing can leave a net over the limit. The top therefore has a last slew
round on its routed database (``flow/scripts/eco_last.tcl``), which repairs every net with a pin
within 5% of the slew limit, because sign-off's extraction can read these pins up to 3 ps slower
than the flow's. A net with more than 16 loads is split by place into groups of at most 16, each
with a buffer at its centre, and the nets are built to half the slew and capacitance limits.
``flow/scripts/eco_setup.tcl`` then times the result on the extracted wires and repairs setup
only where the margin was lost. In run clean-4 the round split the 85 loads of ``net7986`` into
8 groups and resized one cell, nine cells in all. In run clean-7 the second round left no net
within 5% of the limit, so the last round passed the database and its extraction on unchanged,
and the setup round found that setup kept its margin.

The tree stage can hang a register that placement put far from its leaf buffer on that buffer's
net, and the routed branch can then give the register's clock pin more slew than sign-off
allows. The top therefore has a clock stage after its last rounds (``make clock-top``).
``flow/scripts/clock_slew_extract.tcl`` extracts the last rounds' database (``5_5_last.odb``) in
a session of its own. ``flow/scripts/top_clock_slew.tcl`` finds every register clock pin over
50 ps at SS and moves the far pins of its leaf net onto a copy of the leaf buffer, driven from that
buffer's own input net. ``flow/scripts/top_clock_hold.tcl`` then repairs hold on the extracted
wires, because the copy's load moves the clock of the net's other leaves. In run clean-7 the stage
found no register clock pin over 50 ps and the hold round found that hold kept its margin, so the
last rounds' database passed on unchanged. Sign-off reads at most 46.2 ps at a register clock pin
of the top at TT (``u_lanes.g_lane[1].ld_vd_q[6]``), against 60 ps.

On the final database of clean-7 no pin is over the slew limit (worst 288.0 ps at SS), the worst
setup slack in sign-off is +40.9 ps at SS and the worst hold slack +10.0 ps at FF. The lane's
latest sink lies 218.3 ps after the lane clock pin, the skew across both levels is 79.2 ps at SS
against 100 ps, the routed taps' slew lies within 1.4 ps (SS) and 2.1 ps (FF) of the figures that
the lane's views were timed with, and the lane's own hold at FF is +7.5 ps. What stays open is
listed below, and none of it is a miss of a target.

.. list-table:: Open items of release 1.4
   :header-rows: 1
   :widths: 24 22 54

   * - item
     - figure
     - cause or status
   * - surviving mutants
     - top 28 of 30 and 19 of 20 caught, lane 29 of 30 and 19 of 20
     - The same five survive in clean-4 to clean-7. Four of them change no port, and the
       fifth (``mutant_top_28``) lets ``op_ready`` rise one ``mgmt_clk`` cycle earlier after
       ``rst_n``, within the interface's bound of 125 ``clk`` cycles. ``signoff/pending`` gives
       the reason for each. Both levels are above sign-off's bars of 85% and 70%.
   * - band against lane register latency
     - -0.3 ps at SS and +1.3 ps at FF against 10 ps
     - Met with 8.7 ps to spare (+0.2 ps at both corners in clean-6). With the band's tree in
       SLVT and aimed 9.5 ps early, the two corners give offsets within 1.6 ps of each other (see
       Limitations), where release 1.1 left +9.6 ps at SS and -3.9 ps at FF.
   * - lane clock pin to its latest sink at SS
     - 218.3 ps against 250 ps (145.2 ps at FF)
     - Met with 31.7 ps to spare (244.1 ps in release 1.1). In development run lane-clock-5 the
       latest sink was a register of the 64-register gate ``u_result.u_ro_gate.u_icg``, whose
       branch has no delay to give up.
   * - lane clock slew at TT
     - 50.5 ps against 60 ps
     - Met with 9.5 ps to spare in the lane's sign-off (56.5 ps in release 1.1).
   * - power of each register-file macro
     - about 5.9 mW in a lane and 4.5 mW in the store queue, against the specification's 4 mW
     - Sign-off adds ``power.macro_mw`` (4 mW) to what the macro's Liberty view gives, so the
       power, current and drop figures above are high.
   * - lane tree stage's clock wire estimate
     - branches routed over 78.7 ps against 28.3 ps on the estimate (lane-clock-5)
     - The tree stage's wire values, taken from the tree builder's routed nets, misjudge the
       two-level tree branch by branch, and the clock repair round on the routed lane does most
       of the balancing. In lane-clock-5 one added ``BUFx2`` moved a branch by 31 to 42 ps.
   * - launch advance in the top's hold repair
     - 36 ps at SS, 27 ps at FF
     - The 15 ps tap limit plus the most that release 1.0's lane view put the lanes' launches
       later than flat timing did (20.1 ps at SS, 11.5 ps at FF). Why the view reads them later
       has not been traced.
   * - hold buffers of each path class in the neighbour-hold report
     - counted on the worst path of each endpoint only
     - Buffers on the other paths into an endpoint are not counted, so a class can need more
       buffers than the report gives.
   * - router stops on a pin in the repair rounds
     - one stop in run clean-7, at ``u_stq.g_entry[4].line_q[14]$_DFF_P_/SE`` in the top's
       first round, and none in the other rounds of either level
     - A repair round whose router stops on a pin without an access point (``DRT-1231``) runs
       again with the wires of that pin's neighbourhood removed, the nets on the pin's cell and
       on every cell within 2 um of it. The pin is taken from the router's message
       (``flow/scripts/eco_attempts.sh``), so no net or pin is named by hand. A round runs at
       most three times, and a pin that stops it a second time fails the build. In run clean-7
       the top's first round stopped once, at that pin in its first routing pass, and passed on
       the second attempt.
   * - limit-report guards of the first repair round
     - ``FLW-0951``, ``FLW-0952``
     - Not seen to fire in runs up to clean-4 or in run clean-7.

The lanes' reset input has a branch of its own (``FLW-0937``) and meets its budget of 444.4 ps
in clean-7 with 50.4 ps to spare at SS (``u_lane1``, 68.3 ps in clean-6 and 17.0 ps in
clean-3).

The top's levels check reads the lane's sign-off report (``build/signoff/vpu_lane/report.json``).
In run clean-4 a top sign-off that ran while a ``--release`` run of the lane was writing that
folder failed its levels check and counted the lanes with no power. The overlap is the likely
cause but was not traced, so the two sign-offs should not run at the same time.
