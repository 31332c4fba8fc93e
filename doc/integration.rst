Titicaca-VPU integration notes
==============================

Titicaca-VPU is delivered to chip integration as one hard block, ``vpu_top``, a rectangle of
247.87 x 211.30 um in ASAP7. It holds four hardened ``vpu_lane`` partitions and the band between
them, and has one supply pair, two clocks, two asynchronous resets and 20 scan chains. Its
function and port behaviour are given in the specification (Titicaca-VPU specification) and the
interface document (Titicaca-VPU interface). Every figure below comes from run clean-3, release
1.1 (built by commit ``61b0150``), unless another run is named. Release 1.0 is run clean-2
(built by commit ``27d6345``, signed off at ``00782a7``). The register-file macro
``fakeregfile_64x64`` has a typical-only timing view and an assumed power of 4 mW, so every
timing, power and drop figure here is an estimate.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/handoff``, one folder for each level,
with their checksums in ``SHA256SUMS``, and checks the clock latency of every timing view (see
Clock latency of the views). Chip integration needs those of ``vpu_top``. The lane's views are
the ones that the top was built and timed with, and the lane's LEF and Liberty views of run
clean-3 are also committed in ``views/vpu_lane`` (``make abstract-lane``).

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

Run clean-3 wrote every file of the table, and its view check ended ``check_views PASS: 6
views``. Against release 1.0, the timing views of release 1.1 carry the ``clk`` latency of their
own corner through both levels, the latency files carry the views' clock-tree paths, and the
lane's views are timed with the slew of the tap at the lane clock pin.

Outline and layers
------------------

The block is built in R0 with its origin at the lower-left corner. The lanes sit in a 2x2
arrangement around a central band, the north pair in R0 and the south pair in MX, so that every
lane's pin edge faces the band. The two vertical channels between the lanes of a pair are 9.87 um
wide and hold no standard cells. The positions below were read from the hand-off GDS of run
clean-3, and they are the same as in release 1.0.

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
its run. The layers and positions below were read from the hand-off LEF of run clean-3, and they
are the same as in release 1.0.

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
     - y 79.76 to 107.72
   * - ``op_ready``
     - west
     - M4
     - y 107.24
   * - ``cmp_valid``, ``cmp_tag``, ``cmp_flags``
     - west
     - M4, M6
     - y 117.14 to 126.73
   * - ``rst_n``
     - west
     - M6
     - y 117.01
   * - ``ld_req_valid``, ``ld_req_addr``, ``ld_req_ready``
     - east
     - M4, M6
     - y 79.79 to 131.47
   * - ``ld_valid``, ``ld_data``, ``ld_ready``
     - east
     - M4, M6
     - y 80.36 to 127.21
   * - ``st_valid``, ``st_addr``, ``st_data``, ``st_strb``, ``st_ready``
     - east
     - M4, M6
     - y 79.69 to 131.22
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
     - 14.0 fF
     - 1.111 ns
     - 10 ns
   * - ``mgmt_clk``
     - M7
     - 20.6 fF
     - 10 ns
     - 10 ns

The latencies below are late arrivals from the pin, with 5% derates, extracted parasitics and
the pin driven by ``BUFx4_ASAP7_75t_L``. The port references are the exception, explained below
the table. The tap, band, lane and hierarchy rows come from ``make targets-top``, and the port
references from the sign-off run of ``vpu_top``. The band's sinks include the store-queue
macros' clock pins, which are clocked ahead of the band's registers by design. The ``mgmt_clk``
register row was read in sta from the hand-off netlist, SPEF and func SDC, because neither the
target scripts nor sign-off report it.

.. list-table:: Clock latency (ps, run clean-3)
   :header-rows: 1

   * - path
     - SS
     - FF
   * - ``clk`` to the four lane clock pins (H-tree taps)
     - 141.2 to 145.4
     - 86.4 to 90.1
   * - ``clk`` to the band's sinks, registers and macros
     - 334.8 to 397.2
     - 202.3 to 239.9
   * - ``clk`` to the band's registers, mean
     - 372.8
     - 225.7
   * - ``clk`` to the lanes' registers, mean
     - 363.2
     - 229.6
   * - ``clk`` to any flop or macro clock pin (insertion delay)
     - 397.2
     - 257.6
   * - skew across both levels
     - 86.7
     - 61.9
   * - ``clk`` port reference
     - 347.4
     - 211.1
   * - ``mgmt_clk`` to its registers
     - 369.1 to 372.6
     - 243.3 to 246.5
   * - ``mgmt_clk`` port reference
     - 350.3
     - 231.1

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
     - 251.1 mW
     - sign-off of ``vpu_top``
   * - current of each rail
     - 359 mA
     - 251.1 mW at 0.70 V
   * - mean current of each bump
     - 10.0 mA
     - 36 bumps of each rail
   * - power and current of one lane alone
     - 49.5 mW, 70.6 mA
     - sign-off of ``vpu_lane``

The power is the mean over the testbench's workload run, a sustained stream of independent FMAs.
Sign-off adds the specification's 4 mW for each of the 20 register-file macros to the 4.98 mW that
the macro's Liberty view already gives, so each macro counts at about 9.0 mW, and the power,
current and drop figures here are higher than the specification's assumption would give. No
peak or transient current has been computed.

The specification shares the static drop limit of 3% of each rail as 2% in the top's grid and 1%
inside a lane, because the two drops add at a lane's cells. The top's figure is the drop from the
bump feed points to the lanes' supply pins and the band's cells, and the lane's figure the drop
from its own supply pins to its cells. Whatever the bumps, the package and the chip's own
distribution add lies outside the 3%.

.. list-table:: Static drop at 0.70 V (run clean-3)
   :header-rows: 1

   * - rail
     - top grid, limit 2%
     - lane grid, limit 1%
     - sum, limit 3%
   * - VDD
     - 1.67% (11.7 mV) at ``u_lane3``
     - 0.59% (4.1 mV) at bank 2
     - 2.25%
   * - VSS
     - 1.59% (11.1 mV) at ``u_lane1``
     - 0.57% (4.0 mV) at bank 2
     - 2.16%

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
     - a request can be taken 11 ``mgmt_clk`` cycles after release

The minimum lengths count cycles of a running clock, ``clk`` for ``rst_n`` and ``mgmt_clk`` for
``mgmt_rst_n``. After ``rst_n`` the core side fetches the lane-disable field from the register
port, so the recovery needs ``mgmt_clk`` running and ``mgmt_rst_n`` released. The L1's load
return path must be reset together with ``rst_n``, because loads that the L1 has accepted are
lost. ``op_ready``, ``cmp_valid``, ``ld_req_valid``, ``ld_ready`` and ``st_valid`` fall with
``rst_n`` through logic, without a clock edge (within about 0.5 ns at SS in the timing view),
and ``mgmt_ack``, ``mgmt_err`` and ``mgmt_rdata`` likewise with ``mgmt_rst_n``. The constraints
bound the path from each reset pin to one cycle of its clock and leave its hold untimed.

Scan
----

Every flop is a scan flop except the first stage of each synchroniser. There are 20 chains, each
from ``scan_in[i]`` to ``scan_out[i]``. Chain i, for i from 0 to 15, runs through a segment of
band flops into chain i mod 4 of lane i / 4 (rounded down). Chains 16 to 19 hold the rest of the
band. Chain 16 starts with the 34 ``mgmt_clk`` flops, followed by the lockup latch
``scan_lockup``, which holds their data through the high phase of ``mgmt_clk``.

.. list-table:: Scan chains (run clean-3)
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
the kit's cell models) and compares a pseudo-random pattern at every ``scan_out``. In run clean-3
all 20 chains shift through, the longest of 952 flops. Flat timing in shift passes at SS (setup
+4477.6 ps, hold +12.9 ps) and at FF (hold +8.1 ps), with all 19,053 register clock pins timed.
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
the register nearest the mean arrival as the reference of each port budget. In run clean-3 the
func SDC names ``u_sched.u_exec_fifo.entry[161]$_DFF_P_/CLK`` for ``clk``, the shift SDC
``u_sched.load_pending[24]$_SDFF_PN0_/CLK``, and both name
``u_mgmt.u_port.answer_field[0]$_DFFE_PP_/CLK`` for ``mgmt_clk``.

What the views leave out:

- The derates. The tool leaves out the 5% derates and times every input with an ideal
  transition. Each input's setup and hold arcs are therefore moved by what the derates and a
  slower input take from the slack of the paths behind it, as tables over the input transition
  from 5 to 320 ps. Hold keeps its ideal-transition value where a slower input would ease it. In
  run clean-3 this moved 1,724 arcs of 458 inputs of the top and 1,372 arcs of 344 inputs of the
  lane, at every corner. The clock-to-output and combinational arcs are not corrected, so the
  chip must derate them itself. In the SS view ``op_ready`` follows ``clk`` by about 856 ps at
  10 fF. In run clean-1 the view gave about 863 ps against 907.6 ps with the derates in a session
  set up as the view's on the same database, and that session has not been repeated since.
- The corners of the register-file macro. ``fakeregfile_64x64`` is characterised at TT only. The
  constraints use its view at every corner with derates of 10% in place of 5%. The store-queue
  paths of the top and every bank path of the lanes rest on it.

The lanes inside the top's views are timed through the lanes' own views, which carry the same
correction of their input arcs. Flat timing (``make flat-timing``) reads both levels' routed
netlists with their extracted parasitics and no view, so it covers what the views leave out at
the lane boundary. In run clean-3 it gives setup +16.1 ps and hold +9.6 ps in func at SS
(+187.5 ps and +32.8 ps across the lane boundary), and hold +8.1 ps in func at FF (+23.9 ps
across the lane boundary).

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
in either mode at SS or FF. The shift files of release 1.0 (run clean-2) left 10,517 endpoints of
the top and 4,040 of the lane unconstrained at SS. In func the timer lists ``rst_n`` and
``mgmt_rst_n`` as inputs without an input delay, and their paths are bounded by
``set_max_delay``. The lanes are timed through their views here, and flat timing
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
slew lies more than 5 ps from that figure. In run clean-3 the routed taps give 31.0 to 31.4 ps at
SS and 20.3 to 20.8 ps at FF.

``write_timing_model`` picks the earliest and the latest sink with a lane's own tree path added,
but writes only the arrival at that lane's clock pin, so a lane sink that came first or last lost
the lane's tree. In run clean-3 the tool's values cut every minimum path, and every maximum path
but the rising one at SS, where a band flop is the latest sink, down to the arrival at a lane's
clock pin. ``write_views.tcl`` therefore finds the paths itself over the sinks that the tool
uses, and writes them over the tool's values where the two differ by more than 0.005 ps
(``FLW-0949`` logs both). The lane's views keep the tool's values.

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

The figures below are those of run clean-3's views and latency files. The minimum path ends at a
lane's bank macros, which are clocked ahead of its flops. Release 1.0's views (run clean-2) held
the tool's values.

.. list-table:: ``clk`` latency of the top's views, rising edge (ps, run clean-3)
   :header-rows: 1

   * - corner
     - tree paths as the tool wrote them
     - tree paths in the view
     - registers, earliest to latest
     - registers, mean
   * - SS
     - 103.25 to 350.67
     - 257.04 to 350.67
     - 297.50 to 350.67
     - 322.25
   * - TT
     - 81.33 to 88.26
     - 200.63 to 274.15
     - 225.43 to 274.15
     - 248.19
   * - FF
     - 69.15 to 75.09
     - 168.58 to 234.60
     - 184.39 to 234.60
     - 206.25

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
arm B / 2, less the distance from the band edge to the tap's row. For the outline of releases
1.0 and 1.1 these are 63.9 um and 24.7 um, the tap rows standing 1.2 um inside the band because
the rows stop 1 um short of the lanes. As routed in run clean-3, ``clock_root`` has 126.0 um of
M6 and the two branches 49.5 um (west) and 45.8 um (east) of M7. The feed from the ``clk`` pin
to the root is 103.4 um of M7. It is shared by all four taps, so it adds to every latency but not
to the spread. The four paths are equal by construction and are not tuned. The tap spread is
4.2 ps at SS and 3.7 ps at FF against the 15 ps budget (``make target-top-taps``), with the east
taps the later.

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
  corridor, and removes them all. In run clean-3 it logged
  ``clock: 7 buffer sites and 5 trunk corridors released``.
- Each buffer goes to the site nearest its point, centred on the site and snapped to the site grid
  of the row under it that is nearest the point, with that row's orientation.
- The ``clk`` net's sinks are sorted by master. The lanes go to the taps, the store-queue macros'
  clock pins are held off the tree, and every other sink moves to ``clock_band``. In run clean-3
  it logged ``1727 band sinks on clock_band, 8 bank clock pins held off the tree``.
- The tree builder gets only the band's nets: ``clock_band``, the ``mgmt_clk`` net and each clock
  gate's output (66 nets in run clean-3). Its clock wires are estimated on M5.
  ``flow/scripts/top_post_cts.tcl`` then pads each branch of the band tree with
  ``BUFx24_ASAP7_75t_SL`` to the lanes' mean register arrival at SS less 5.0 ps
  (``BAND_LEAF_OFFSET``), from the tap arrivals and the lane's register latency file
  (``vpu_lane_slow.clock``, see Clock latency of the views), logs the offset at SS and FF
  (``FLW-0943``), and hangs the store-queue macros about 40 ps ahead of the band's registers. In
  run clean-3 it logged ``66 band branches padded with 114 buffers`` and ``band registers -1.0 ps
  from the lanes' at SS and -13.6 ps at FF``, and the routed top reads +9.6 ps and -3.9 ps.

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
  clean-3, the same as for the register latency of its lane files) and an offset that allows for
  the rise from the tree stage to the routed and repaired top. In run clean-3 the padded band
  stood 4.0 ps later than its 5.0 ps aim at the tree stage, and the offset then rose by 10.6 ps at
  SS and 9.7 ps at FF, which leaves 0.4 ps of the 10 ps budget at SS (8.1 and 8.8 ps in release
  1.0). Another lane tree or pad cell needs that offset checked again on a routed top.

Open items
----------

Release 1.1 is signed off. The sign-off of run clean-3 with ``--release``, a second run of the
``signoff`` command on the same build at commit ``fb82b3a`` that compares each level with the
figures that the ``--record`` run wrote to ``runs/signoff.csv``, ended SIGNOFF PASS on
``vpu_lane`` and on ``vpu_top`` with 30 checks passed on each.

In the ``--record`` run of clean-3 both levels end SIGNOFF PASS with 29 checks passed (the
``record`` check does not apply to that run), and every target script and flat timing pass in
both modes at SS and FF. The lane's latest sink, which missed its 250 ps in release 1.0
(289.7 ps at SS), lies 244.1 ps after the lane clock pin. The misses of development runs
top-clock-2 and lane-clock-6 are met as well. No pin of the top is over the slew limit (worst
286.3 ps against 320 ps at SS), the skew across both levels is 86.7 ps at SS against 100 ps, the
routed taps' slew lies 2.6 ps (SS) and 3.2 ps (FF) below the figures that the lane's views were
timed with, and the lane's own hold at FF is +7.2 ps. What stays open is listed below, and none
of it is a miss of a target.

.. list-table:: Open items of release 1.1
   :header-rows: 1
   :widths: 24 22 54

   * - item
     - figure
     - cause or status
   * - surviving mutants
     - top 28 of 30 and 19 of 20 caught, lane 29 of 30 and 19 of 20
     - Four of the five change no port, and the fifth (``mutant_top_28``) lets ``op_ready`` rise
       one ``mgmt_clk`` cycle earlier after ``rst_n``, within the interface's bound of 125
       ``clk`` cycles. ``signoff/pending`` gives the reason for each. Both levels are above
       sign-off's bars of 85% and 70%.
   * - band against lane register latency at SS
     - +9.6 ps against 10 ps (-3.9 ps at FF)
     - Routing and repair raised the band's offset by 10.6 ps at SS after the tree stage (see
       Limitations), so the band is not centred in the window. A band aimed about 3 ps earlier
       would centre it (an estimate from these two figures).
   * - lane clock pin to its latest sink at SS
     - 244.1 ps against 250 ps (167.5 ps at FF)
     - Met with 5.9 ps to spare. In development run lane-clock-5 the latest sink was a register
       of the 64-register gate ``u_result.u_ro_gate.u_icg``, whose branch has no delay to give
       up. Halving such gates (``LANE_GATE_LIMIT`` of 32) has not been tried.
   * - lane clock slew at TT
     - 56.5 ps against 60 ps
     - Met with 3.5 ps to spare.
   * - power of each register-file macro
     - about 9.0 mW against the specification's 4 mW
     - Sign-off adds ``power.macro_mw`` (4 mW) to the 4.98 mW that the macro's Liberty view
       already gives, so the power, current and drop figures above are high.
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
   * - nets and pins that stop the router in the repair rounds
     - ``ECO_REROUTE_NETS``, ``ECO_CLOCK_REROUTE_NETS``, ``ECO_REROUTE_PINS``
     - Named by hand after a stop, so a build that stops on another net needs a new entry.
   * - limit-report guards of the first repair round
     - ``FLW-0951``, ``FLW-0952``
     - Never seen to fire.

The lanes' reset input, which missed its budget in clean-1 (597.7 ps against 444.4 ps), has a
branch of its own since run top-clock-1 and meets the budget in clean-3 with 17.0 ps to spare
(``u_lane1``).
