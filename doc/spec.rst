Titicaca-VPU specification
==========================

Titicaca-VPU is the double-precision vector unit of one core, one of 64 on the processor. It
executes decoded vector operations on 128 registers of eight binary64 elements, with four FMA
lanes that together complete one vector FMA every two cycles. It is built in ASAP7 for a 0.9 GHz
core clock (1.111 ns) as four identical hardened lane partitions around a top-level band, about
129,000 cells and 20 register-file macros in all. What is seen at the ports and registers is
given in the interface document (Titicaca-VPU interface), which is part of this specification.

Partitioning
------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``vpu_top``
     - 1
     - issue control, permute crossbar, store queue (four macros), load and store ports, register
       port and its crossing, reset synchronisers
   * - lane partition
     - ``vpu_lane``
     - ``u_lane0`` (north-west), ``u_lane1`` (north-east), ``u_lane2`` (south-west), ``u_lane3``
       (south-east)
     - one FMA, the lane's register-file slice in four banks, write bypass, scoreboard and mask
       merge, load write path, spare paths

Lane L holds elements L and L+4 of every register. An operation is processed in two beats of
four elements, beat 0 holding elements 0 to 3. Every lane port is registered on both sides, so a
path between a lane and the band is a flop-to-flop path over a wire. The band's synthesis keeps
every flop that the RTL writes. Left free, it merged the four lanes' copies of equal control
registers into one flop that drove all four lanes across the die (run top-route-2).

Register file
-------------

Each lane has four banks, each a ``fakeregfile_64x64`` (1R1W, 64 words of 64 bits, read data
registered) behind the wrapper ``vpu_regfile_bank``. Beat b of register r lies in bank
(r + b) mod 4 at word {r[6:2], b}. The two beats of one register therefore lie in neighbouring
banks, and three sources whose register numbers are distinct mod 4 are read in two cycles with no
bank read twice in a cycle. Any bank conflict stretches the read to three cycles. Because each
bank holds at most three of the six reads of an operation, ranking the reads of each bank gives a
three-cycle schedule for every conflict. A read on the edge that writes the same word returns the
old word from the macro, and the bank's write bypass supplies the new one.

The wrapper gates the macro's read clock (``rclk``) and write clock (``wclk``) with two
instances of ``vpu_clock_gate``: ``u_read_gate``, enabled by ``read_enable``, and
``u_write_gate``, enabled by ``write_enable``. The same enables drive ``ren_in`` and ``wen_in``.
In a lane, a bank's read enable is its bit of the registered ``ctl_rd_en``, which the issue
control asserts only for a bank that holds a source of the read stage, and its write enable
comes from the result stage, which writes each bank at most once a cycle. The store queue's four
macros share one read enable, asserted for a forwarding read of a load or a drain read
(``load_read | read_current | read_next``), and one write enable (``stq_data_valid``). The macro
captures its read address and returns data only on an enabled read edge, and a disabled edge
leaves it unchanged, so the gates change neither the function, the latencies nor the throughput.
rst_n clears every register that an enable comes from (the lane's read-enable registers, the
result stage's valid bits, the store queue's valid and pointer state, and the band's store-data
valid), so after the first reset edge both gates of every macro stay closed until traffic
starts. The macro contents are not reset.

Floorplan
---------

The lanes stand in a 2x2 arrangement around a central horizontal band that holds the top's own
logic and its four macros. The north pair is placed R0 and the south pair MX, so every lane's
pin edge faces the band. Every lane signal pin lies on that edge, on M3 and M5, with the clock pin
at its middle. The core interface enters at the band's west end, the L1 at its east end, and the
register port and test ports on the south edge. ``clk`` enters at the north edge and reaches the
root of the clock tree down the north channel.

Lane outline. The outline follows from the cell area at trial synthesis and the fixed lane
utilization of 56%, macros included, with a 3:2 aspect ratio. The first estimate, at
0.12 um2 a cell, was

.. math::

   A_{lane} = (28000 \times 0.12 + 4 \times 8.36 \times 28.0) / 0.56 = 7672\ \mathrm{um^2},
   \quad W = \sqrt{1.5 A_{lane}} = 107\ \mathrm{um}, \quad H = 72\ \mathrm{um}.

The outline that is built is given under Sizes, from the measured area.

Bank macros. The macro's signal pins all lie on M4 along one 28 um edge. Rotated to face the lane
edge, four macros would need over 112 um of a 107 um edge, and their M4 supply stripes would run
parallel to the lane's M5 straps. They are therefore placed unrotated, as two mirrored pairs (MY
and R0), each pair's pin edges facing a shared channel of 12 um. A macro blocks M1 to M4 over its
whole area, so the 144 signal nets of each bank (its 64 write-mask pins are tied) can leave only
through the ends of its channel, on M3 and M5. At about 36 usable vertical tracks per um, the 288
nets of a pair need 8 um, and the rest of the channel holds their hold buffers and tie cells. A
6 um gap separates the pairs, and the block of about 63 x 28 um stands 10.8 um back from the pin
edge, so the nets that pass the banks have room. A first floorplan with 5 um channels, abutting
pairs and a 5.4 um strip overflowed by 5,051 global-routing edges, all at the banks (run
lane-route-1).

Die. Two lanes side by side with a vertical channel of 10 um, and a band of 52 um between the
pairs, give a die of 247.87 x 211.30 um. With a 40 um band, sign-off gave a utilization of
90.2%, and routing, the deck and the drop analysis failed at the band's east end (run
top-route-2), so the band was made 12 um taller. The channels hold no standard cells.
The band holds, west to east: the operation queue, issue control and completion; the permute
crossbar at the centre; the store queue with its four macros and the L1 load and store registers
at the east end. The register port and its synchronisers sit at the south side of the centre,
next to the register port's pins in the south channel.

Routing layers. Lanes route on M1 to M5 and the top on M1 to M7. The clock H-tree runs on M6
(horizontal) and M7 (vertical). M8 and M9 carry power only.

Clocking
--------

``clk`` runs everything but the register port. ``mgmt_clk`` runs only the register block at the
band's south side, and is asynchronous to ``clk``.

H-tree. A root buffer at the band's centre drives an M6 trunk west and east to the two pairs'
vertical midlines, and M7 branches north and south from there to the four lane clock pins, with
buffers placed symmetrically and a non-default rule of double spacing at the minimum width on M6
and M7. The plan's double width breaks the deck's ban on widths that are even multiples of the
minimum (M6.W.3 and M7.W.3), and a trunk of three widths falls under the spacing table's 0.072 um
for wide wires, which the router did not keep from signal wires. The ``clk`` pin on M7 has the
trunk's width. The four branches
are equal in length by construction (about 59 um on M6 and 20 um on M7 from the root for the first
die), so the taps are matched by symmetry rather than by tuning. The band's own registers and
macros get a conventional tree from the same root, built with the H-tree nets listed so that they
are not buffered again, and balanced to the lane's mean register latency, which the lane's views
stage writes beside each timing view (``vpu_lane_CORNER.clock``). The band's tree is built of
``BUFx4``, ``BUFx8`` and ``BUFx12f`` in SLVT, and each band branch is padded with
``BUFx24_ASAP7_75t_SL`` until its registers' mean arrival meets the lanes' register mean at SS
less 9.5 ps at the tree stage. The lanes' latency is largely wire delay and keeps about 0.63 of
its SS value at FF. SLVT cells keep about 0.64 and LVT cells less, so a band tree of LVT buffers
stood 13.3 ps further ahead of the lanes at FF than at SS at the tree stage, and one of SLVT
buffers 1.5 ps (trial band-slvt-1). With the LVT tree, routing and repair raised the offset by
10.6 ps at SS and 9.7 ps at FF (run clean-3), which the 9.5 ps aim allows for. The
specification's 10 ps budget is aimed at within 6 ps of the lanes' mean at both corners.

.. list-table:: Clock budgets
   :header-rows: 1

   * - item
     - limit
   * - insertion delay, clk port to any flop or macro clock pin
     - 600 ps
   * - clk port to the lane taps
     - about 150 ps
   * - lane clock pin to any lane sink
     - 250 ps
   * - skew across the hierarchy
     - 100 ps
   * - spread of the four tap arrivals, at SS and at FF
     - 15 ps
   * - band leaf latency against lane leaf latency, at SS and at FF
     - 10 ps

The bank macros are clocked about 40 ps ahead of the flops that drive them. This absorbs most
of their 50 ps hold time at every corner, and gives the read path the same time back. The lead
is measured at the macro clock pins, through the macros' clock gates, so the gate's own delay
is part of the banks' branch, and fewer delay buffers are needed ahead of it. An ``ICGx5``
driving one macro clock pin takes 53.4 to 54.3 ps at SS and 28.2 to 28.9 ps at FF, with 52 ps and
26 ps of slew at the pin, in the routed lane of run clean-7 (that of runs clean-4 to clean-6). In
the band, the gate of each store-queue macro pin is an ``ICGx5_ASAP7_75t_L`` placed beside that
pin, and the eight gates hang on one trunk buffer at the macros
(``clock_banks_cell``), which is padded until the pins reach the lead.

Clock gates (``ICGx2_ASAP7_75t_L`` behind ``vpu_clock_gate``, with SE tied to ``scan_en``) gate
the FMA stages, the permute registers and the store-queue entries on their valid bits, and the
read and write clock pins of every register-file macro on that port's enable.

A gate's latch captures its enable while ``clk`` is low, so the enable must settle before the
gate's own clock edge. A macro's gate sees that edge earlier than the macro pin by the gate's
delay, and earlier than the registers by the lead and that delay, about 95 ps at SS and 50 ps at
FF.
Every macro enable is launched by a flop (the read-enable registers in the lane, and the store
queue's state registers and the write-data valid in the band). The setup of the gating check
therefore has about one period less that advance and the enable logic. Its hold is met by the
same advance, because the launching flops are clocked later than the gate. In the routed lane of
run clean-7 the bank gates' enables keep at least 224.7 ps of setup at SS and 101.8 ps of hold
at FF.

In scan shift ``scan_en`` opens every gate, so the macros are clocked on every shift edge. Their
contents are in no chain, and a shift edge may write whatever the write inputs carry. In capture
(``scan_en`` low) and in functional mode the gates follow their enables.

Lane tree. The lane's clock reaches its clock gates through two placed levels, and the tree
builder builds only below the gates. The builder's own tree had four levels from the clock pin to
each gate, and up to four more below it, which put the latest sink 289.7 ps after the pin at SS
(run clean-2).

- Gates. The placer leaves a clock gate by its enable logic, up to 60 um from its registers, and
  many gates clock registers on both sides of a bank column. Each gate whose registers lie between
  different bank columns is therefore copied once for each such group (a group under 16 registers
  joins its neighbour), and each group is then halved along its longer side while it holds more
  than 64 registers, or 32 or more over more than 24 um. Every copy stands at the centre of its
  registers, is an ``ICGx5_ASAP7_75t_L``, and shares the gate's clock, enable and test enable.
- Heads. The ungated registers are grouped in the same way, each group behind a
  ``BUFx12f_ASAP7_75t_L`` head at its centre.
- Distribution. The gate and head inputs are clustered from a 4 by 2 grid of seeds over the core.
  Each cluster hangs on a ``BUFx16f_ASAP7_75t_L`` spread buffer at its centre, and each spread
  buffer on a root buffer of the same cell beside the clock pin, so that no root net branches. The
  lane clock pin drives the eight roots and the banks' branch.
- Scan. The chains are reordered by clock net once every copy and head has its own net, so that a
  chain changes clock net only between groups.
- Balance. After the tree is built, each branch (a gate or a head) gets a chain of ``BUFx2`` ahead
  of it until its registers' mean arrival lies within half a buffer of the latest branch's. This
  is timed with the H-tree's tap buffer driving the lane clock pin and with clock wires of
  45.5 ohm and 0.225 fF per um, the values of the lane's routed clock nets (run lane-clock-3).
- Banks. The banks' clock gates are taken off the clock net before the tree is built, and are
  neither copied nor balanced with the other gates. After the tree is built, each gate is placed
  beside the macro clock pin that it alone drives (about 25 fF), and the gates hang on a branch of
  their own from the clock port: one ``BUFx12f_ASAP7_75t_L`` for each bank pair in the channel
  that their pins face, behind a ``BUFx16f`` root beside the clock pin and its ``BUFx2`` delays,
  to 40 ps ahead of the registers' mean at the macro pins. Like every lane gate, each is an
  ``ICGx5_ASAP7_75t_L``.
- Routed balance. On the routed lane, each branch gives up delay buffers or gains more, one for
  each 20 ps that it lies from the registers' mean arrival at SS, and the banks' branch aims 40 ps
  ahead of that mean. The banks' ``BUFx2`` chain keeps about 0.6 of the lead at FF, and the
  lane's hold repair at FF covers their inputs. A lead kept at 40 ps at FF as well would be about
  70 ps at SS, which the skew budget across the hierarchy, which counts the banks, does not allow
  (run top-clock-2).

The bank gates lie inside the lane, so the lane's timing views keep their ports and arcs. Their
clock arcs (clock pin to outputs, setup and hold of inputs) are of the same kind, with the
latencies of the built tree.

The clock report of the top (``make targets-top``) reads the insertion delay and skew across both
levels, the latency from the lane clock pin to its latest sink, and the band's mean register
arrival against the lanes', each against the budgets above at SS and at FF.

Power
-----

The supplies are VDD and VSS. The lane grid is M1 followpins and M2, with M5 straps that form the
lane's supply pins. The top has an M8 and M9 mesh with via stacks through M6 and M7 onto the lane
straps. For each rail the mesh has M9 straps at 5.4 um and, over the band and the channels, M8
straps at 10.8 um, both 1.6 um wide. The band has M5 straps at 5.4 um for each rail. The static
drop limit of 3% of the supply is shared as 1% inside a lane and 2% at the top, because the drops
of the two levels add.

Over each lane the M8 straps are the lane's own, 1.0 um wide at 4.0 um for each rail, so that a
stack of each rail stands 1.0 um either side of the lane's horizontal centre line. The top's drop
analysis draws a lane's current from each of its straps at that line, and the lane straps are
0.12 um wide (3.9 ohm/um), so the distance from the centre line to the nearest stack sets most
of the lanes' drop. Over each store-queue bank three pairs of M5 straps, 0.408 um wide at 2.6 um,
cross the bank's M4 stripes and carry stacks of five cut columns and six cut rows. The stacks
take at most six cut rows because a taller stack lands on M6 wider than its 0.64 um maximum.

Each register-file macro is taken at 4 mW. In the top's drop analysis each lane's power, taken
from the workload run with its four macros at 4 mW each, is applied at the lane's supply pins, and
the analysis fails if a lane has no power.

.. list-table:: Static drop at the top, 249 mW (estimates)
   :header-rows: 1

   * - rail
     - grid of run top-route-5
     - this grid
   * - VDD
     - 2.54% (17.8 mV) at store-queue bank 1
     - 1.66% (11.6 mV) at ``u_lane3``
   * - VSS
     - 2.72% (19.1 mV) at ``u_lane0``
     - 1.59% (11.1 mV) at ``u_lane1``

The first column is the sign-off of run top-route-5, the second an ir check on the top-route-5
database with this grid. Both are estimates, because the banks have typical-only views. The
sign-off of run top-route-6, routed with this grid, reads the same: 1.66% (11.6 mV) on VDD at
``u_lane3`` and 1.59% (11.1 mV) on VSS at ``u_lane1``.

The band keeps five M8 rows of each rail, so the grid blocks as many M6 tracks there as before.
Its via stacks block 463 vertical M7 tracks of the band, against 602 in run top-route-5, which had
0.12 um band straps at 2.7 um. Of these, 218 lie over the banks, against 118. Over the lanes the
stacks stand in 38 rows instead of 14, where the top routes little.

The top is fed from bumps of 16 um. VDD and VSS bumps alternate on a 27 um grid, so that each
rail's bumps are 38.2 um apart on the diagonals. The grid stands within half a strap pitch of the
die's centre, where three M9 straps of each rail lie under every bump, and each bump feeds those
straps. With one rail's bumps on a 54 um square grid, and one M9 strap under most
VDD bumps, the drop reached 8.9% on VDD and 4.9% on VSS (run top-route-2).

The macro's Liberty view charges about 1.345 pJ at every edge of ``rclk`` and of ``wclk``,
whatever the enables. With both pins gated (see Register file), a port's clock runs only in
cycles that use that port, and the macros' power follows the read and write duty of the
workload. In the lane's workload activity (run clean-3) the read enables are asserted in 46 to
64% of cycles and each bank's write enable in 19.5%. The gates were added because the power
report of release 1.1 (run clean-3) gave the die 170.2 mW at the workload at TT, 99.5 mW of it in
the 20 macros, whose pins then ran on the free core clock (estimates).

.. list-table:: Power goals
   :header-rows: 1

   * - figure
     - limit
   * - sign-off ``power_mw`` of ``vpu_lane``, with 4 mW added for each macro
     - 42 mW
   * - sign-off ``power_mw`` of ``vpu_top`` with its four lanes, with 4 mW added for each macro
     - 200 mW
   * - die at the workload, TT (``make report-power``)
     - 120 mW

The figures of the release run are given in the reports document (Titicaca-VPU reports, Power).
They rest on the macro's typical-only Liberty view and are therefore estimates.

Timing
------

Setup is timed at SS (0.63 V, 100 C) with 5% derates and 30 ps of uncertainty, and hold at SS and
FF with 8 ps. With about 60 ps of flop overhead and the 5% derate, a stage has about 950 ps for logic and wire,
and the RTL aims at about 850 ps of logic so that scan muxes, clock gating and placement fit.
LVT is the main threshold. SLVT is used only where placed timing needs it, and stays at or below
32% of cells. At placement, with scan flops and clock gates in, the worst slow-corner slack must
be within 5% of the period (-55 ps) before routing starts.

.. list-table:: Port budgets (percent of the clk period unless stated)
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``op_*`` (decoded operations)
     - 40%
     - 40% (``op_ready``)
   * - ``op_scalar``
     - 45%
     -
   * - ``cmp_*``
     -
     - 40%
   * - ``ld_*``, ``st_*``
     - 50%
     - 50%
   * - ``mgmt_*``
     - 4 ns against mgmt_clk
     - 4 ns against mgmt_clk
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 40% of the shift period
     - 40% of the shift period

Port budgets count from the mean clock arrival at the port registers, because the core and the
L1 are clocked from the same chip tree. Minimum input and output delays are 0 ns, so a port
register needs only its own hold time and the 8 ps uncertainty. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs see 10 fF.

Lane timing views. The top and its sign-off time each lane through the lane's Liberty view, one
file a corner, written from the routed lane in a session of its own for that corner. The view is
written from the lane constraints without driving cells, since ``write_timing_model`` would count
a driving cell's delay into every arc, the clock pin's too. The tool also leaves out the 5% derates
and times each input with an ideal transition. Each input's setup and hold arcs are therefore moved
by the slack that the derates and a slower input take from the paths behind it, as tables over the
input transition (5 to 320 ps), and hold keeps its ideal-transition value where a slower input
would ease it. Without this, the top read the reset into lane 0 at +42.9 ps while flat timing read
-30.2 ps (run top-route-5). With it, that path reads -45.1 ps on the same database and every other
lane input at least +27.3 ps.

Hold between lanes and band. Even with perfect balance, 5% derates on about 200 ps of unshared
clock path at FF leave a crossing bit a few picoseconds short, so the hold budget allows about
two BUFx2 on each of the roughly 2,100 crossing bits (about 300 um2) plus the macro inputs.
Hold buffers must stay under 10% of cell area.

Scan
----

Every flop is a scan flop except the first stage of each synchroniser. The flops are stitched
after the first global placement along a serpentine over 10 um strips, and each chain is
reordered by clock net before the clock tree is built. Each lane has four chains of 673 or 674
flops, from the lane's ``scan_in[3:0]`` to its ``scan_out[3:0]``.

The top has 20 chains, which must be balanced to within 10%. Chain i, for i from 0 to 15,
runs from ``scan_in[i]`` through a segment of band flops into chain i mod 4 of lane i / 4
(rounded down), and leaves that lane at ``scan_out[i]``. The segment holds the band flops
nearest to that lane's scan input pin. The rest of the band's flops form chains 16 to 19. The
``mgmt_clk`` flops head chain 16, followed by the lockup latch ``scan_lockup``, which holds
their data through the high phase of ``mgmt_clk``. With B band flops and lane chains of L
flops, each segment holds round((B + 16 L) / 20 - L) flops, so that a segment and its lane
chain are as long as a band chain. The lane's views carry no chain lengths, so the stitch
script takes L as 674, and the floorplan check measures every chain through the lane's own
chain report.

.. list-table:: Scan chains at the top (8,250 band flops, 34 of them on ``mgmt_clk``)
   :header-rows: 1

   * - chains
     - band flops
     - lane flops
     - length
   * - 0 to 15
     - 278
     - 673 or 674
     - 951 or 952
   * - 16 to 19
     - 950 or 951
     -
     - 950 or 951

The last flop of a segment drives the lane's scan input, so that link is a band-to-lane path
like the functional crossings.

FMA
---

The FMA computes round(a*b + c) in binary64 with one rounding, in a pipeline of five stages
(``LATENCY`` of ``vpu_fma``, equal to ``FMA_LATENCY`` of ``vpu_pkg``). The operand registers are
loaded at edge 0 and the result register at edge 5, and a new operation can enter every cycle.
The data registers of each stage are clocked through one clock gate, enabled by the valid bit
that enters the stage, so idle stages hold. The valid pipeline is reset by ``rst_n`` and is not
gated.

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at edge
     - work
   * - 1
     - 1
     - Unpack and classify the operands and form the special results (NaN, infinity, invalid).
       Normalize subnormal a and b. Compute the addend alignment shift (0 to 161) and the base
       exponent. Recode b into 27 radix-4 Booth digits.
   * - 2
     - 2
     - Select 27 partial products and reduce them in a seven-level carry-save tree, modulo
       2^110. Shift the addend into a 161-bit field with a sticky bit, inverted for subtraction.
       The low 109 addend bits join the tree at level 4. Form the subnormal limit on the
       normalization shift.
   * - 3
     - 3
     - Add the two rows in a 110-bit adder that gives both the sum and the sum plus one, add the
       carry into the 53 high addend bits, select magnitude and sign, and count leading zeros of
       both polarities over 161 bits.
   * - 4
     - 4
     - Shift left to normalize, stopping at the minimum exponent for subnormal results, and form
       the mantissa, guard, round and sticky bits and the exponent.
   * - 5
     - 5
     - Round in the selected mode, detect overflow and tininess after rounding, select special
       results, and form the flags.

The multiplier is a hand-written radix-4 Booth carry-save tree. Measured alone with its digits
registered, it took 10,260 cells and 1,250 ps with its final adder, against 17,123 cells and
1,215 ps for Yosys's Booth mapping of ``*`` and 15,446 cells and 1,459 ps for plain ``*``, and
only the hand-written tree gives the carry-save output that lets the addend join before a single
carry-propagate adder. The flow keeps hand-written prefix adders as written (empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS`` of ``-noabc``), because the stock adder mapping turns them
into ripple chains and put stage 3 at 2.2 ns.

After synthesis the unit alone has 18,808 cells (862 flip-flops and five clock gates) and
2,450 um2 of cell area. Placed alone at 56% utilization with estimated wires, LVT cells and 30 ps
of uncertainty at SS, every stage meets 1.111 ns, the worst being stage 3 at 981 ps of arrival
(93 ps of slack). These figures are from a placed, unrouted unit without derates or scan flops.
Stage 1 assumes 60 ps from the operand registers, so the lane's ``xi`` registers, which sit at the
lane's pin edge, must be placed so that this wire stays short. The result register has no reset
and holds an unknown value until the first result, which ``out_valid`` qualifies.

The unit test (``tb/vpu_fma_unit_tb.sv``, run by ``tests/unit/run_vpu_fma_unit.sh``) checks
11,556 vectors from ``tests/cases/gen_fma_vectors.py`` in bursts with random gaps, the exact
latency, the hold of the result while idle, and a reset in mid-traffic.

Micro-architecture
------------------

The issue control decides the whole timing of an operation on one edge, its decision edge D,
from registered state only. Every later step in the band and in the lanes happens at a fixed
offset from D. The lanes are datapaths driven by per-cycle commands on their ``ctl_*`` buses,
and the issue control always knows which bank of which lane is read or written on which edge.
L is the FMA latency, counted from the edge that loads the FMA operand registers to the edge
that loads its result register. It is ``FMA_LATENCY`` in ``vpu_pkg`` and must equal the
``LATENCY`` of ``vpu_fma`` (5 at present). The operand registers of beat 0 are loaded on
X = D + 9.

Operation timeline
~~~~~~~~~~~~~~~~~~

Edges of an FMA-class operation without a bank conflict, counted from its decision edge. Each
beat-1 step follows its beat-0 step one edge later.

.. list-table::
   :header-rows: 1

   * - edge
     - step
     - place
   * - D
     - decision: the operation leaves the queue and its tag enters the result queue
     - band
   * - D+3
     - read command of beat 0 in the lane's input register
     - lane
   * - D+4
     - bank read, beat 0 (D+3 to D+5 with a bank conflict)
     - lane
   * - D+5
     - lane output register ``xo``, beat 0
     - lane
   * - D+6
     - band input register, beat 0
     - band
   * - D+7
     - band input register, beat 1, and beat 0 copied to the hold register
     - band
   * - D+8
     - permute output register, beat 0
     - band
   * - X = D+9
     - operand registers (the ``xi`` register and the addend register), beat 0
     - lane
   * - R = X+L
     - result register, beat 0
     - lane
   * - R+1
     - bank write, beat 0
     - lane
   * - R+2
     - ``sts_valid`` with the flags of the operation (after the beat-1 result)
     - lane

Lane control and status buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bus is registered in the band and again at the lane's input. A command that the lane
registers on edge E-1 acts on edge E. The read group drives the bank macros straight from the
lane's input register. All four lanes get the same read and ``xo`` commands, except the addend
pair of a disabled lane. The per-lane fields carry the lane's mask bits and spare role, so the
lane itself has no lane number.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ctl_rd_en``
     - 4
     - bank k reads on the next edge
   * - ``ctl_rd_addr``
     - 24
     - word address of bank k, in bits 6k+5 to 6k
   * - ``ctl_rd_dest``
     - 12
     - destination of the word read from bank k, in bits 3k+2 to 3k: 0 none, 1 and 2 source a
       beat 0 and beat 1, 3 and 4 source b beat 0 and beat 1, 5 addend stage 1, 6 addend
       stage 2
   * - ``ctl_xo_mode``
     - 2
     - ``xo`` loads: 1 beat 0 of a and b, 2 beat 1 of a and b, 3 the addend pair (c0 low,
       c1 high)
   * - ``ctl_xo_mulzero``
     - 1
     - addend stage 1 takes a zero with the sign of a times b of the beat being sent
       (``vfmul``)
   * - ``ctl_fma_valid``
     - 1
     - the FMA takes the slot
   * - ``ctl_side_valid``
     - 1
     - the side path takes the slot (``vshuf``, ``vbcast``, reserved codes)
   * - ``ctl_slot_enable``
     - 1
     - the slot's element is enabled by ``op_mask``
   * - ``ctl_slot_remote``
     - 1
     - the slot computes a borrowed element, whose result leaves on ``ro``
   * - ``ctl_slot_last``
     - 1
     - last slot of the operation, reported on ``sts_valid`` after its result
   * - ``ctl_slot_vd``, ``ctl_slot_beat``
     - 7, 1
     - destination register and beat of the slot
   * - ``ctl_rm``
     - 2
     - rounding mode of the slot
   * - ``ctl_addend_sel``
     - 2
     - source of the addend register: 0 addend stage 4, 1 the lane's own result (own-lane
       bypass), 2 the ``wi`` register
   * - ``ctl_addend_neg``
     - 1
     - the addend's sign is inverted
   * - ``ctl_ld_vd``, ``ctl_ld_beat``
     - 7, 1
     - destination of the load element on ``li``, whose ``li_valid`` is the write enable
   * - ``ctl_wi_write``
     - 1
     - ``wi`` carries a borrowed result for this lane, to be written
   * - ``ctl_wi_vd``, ``ctl_wi_beat``
     - 7, 1
     - its destination register and beat
   * - ``sts_valid``
     - 1
     - the lane has finished the last slot of one operation
   * - ``sts_flags``
     - 5
     - OR of the flags of the lane's enabled elements of that operation, borrowed elements
       included, and zero while ``sts_valid`` is low

``xo_data`` carries a in bits 63 to 0 and b in bits 127 to 64, and ``xi_data`` the same
multiplicands after the crossbar. ``ro_data`` is a borrowed result, ``wi_data`` a borrowed
addend (helper lane) or a borrowed result (disabled lane), and ``li_data`` the lane's element
of a load beat.

Register reads
~~~~~~~~~~~~~~

An operation reads up to six words: beats 0 and 1 of source a (``vs1``), b (``vs2``) and c
(``vs3``, the addend). The reads fall in three read slots, on D+3, D+4 and D+5, and the last
slot always closes the window, so the two beats of a and b leave the lane on D+5 and D+6 in
every case.

.. list-table::
   :header-rows: 1

   * - case
     - slot D+3
     - slot D+4
     - slot D+5
   * - sources in distinct banks
     -
     - a0, b0, c0
     - a1, b1, c1
   * - bank conflict
     - a and b reads of rank 0
     - a and b reads of rank 1
     - c0, c1

With a conflict, a bank holds at most one read of each source. The a and b reads of a bank are
ranked beat 0 first and a before b, so every beat-0 word is read by D+4 and every word by D+5.
A word read before its ``xo`` edge waits in one of four hold registers (a0, a1, b0, b1). The
addend words enter a four-stage addend pipeline that ends in the addend register on X. Without
a conflict c0 and c1 enter stage 1 on D+5 and D+6, with one c0 enters stage 2 and c1 stage 1,
both on D+6.

A new read window may start when the previous one has closed. Two operations that read
registers are therefore decided at least 2 edges apart, and 3 when the later one has a bank
conflict, which is the one-cycle cost of the conflict.

Band input and permute
~~~~~~~~~~~~~~~~~~~~~~

Each lane's ``xo`` register feeds two band input registers, one per beat. On the beat-1 edge
the beat-0 register is copied to a hold register. The crossbar takes elements 0 to 3 from the
hold registers and 4 to 7 from the beat-1 registers, which stay unchanged for the two output
cycles of an operation (three in sparing) while the next operation's beat 0 arrives. For each
lane and each of a and b it selects one of the eight elements or a constant (``op_scalar`` for
a, +1.0 for b), and can invert the sign. The selects are registered on D+7 and D+8, and the
output registers drive ``xi``. The data of a ``vst`` go from the two band input registers to
the store queue in the cycles after D+6 and D+7.

.. list-table:: Multiplicands of destination element i
   :header-rows: 1

   * - code
     - a
     - b
   * - 0 to 3, 4
     - vs1[i], negated for 2 and 3
     - vs2[i]
   * - 5, 6
     - vs1[i]
     - +1.0
   * - 7
     - ``op_scalar``
     - vs2[i]
   * - 8
     - vs1[i & 6]
     - vs2[i]
   * - 9
     - vs1[i | 1]
     - vs2[i ^ 1], negated for even i
   * - 10
     - vs1[``op_sel`` field i], to the side path
     -
   * - 11
     - ``op_scalar``, to the side path
     -

The addend is negated in the lane for codes 1, 3 and 6. For ``vfmul`` the lane forms the addend
as a zero with the sign of a times b, so a zero product keeps its IEEE sign.

Pending writes and the issue rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue control keeps a history of its decisions, one entry per edge for L+15 edges: whether
the operation writes a register, the register, whether ``op_mask`` is all ones, whether part of
it is written late through sparing, and the mask bits of the disabled lane's elements. Because
every write is a fixed number of edges after its decision, this is the pending-write table with
each destination's write edge. Loads are kept in a separate 128-bit table of registers with a
load in flight, set on the load's decision and cleared when its last beat is taken from the store
queue. The lanes keep only the records of their in-flight slots (destination, beat, enable),
which travel beside the FMA and select each write, so the issue control's table is the only
one consulted for issue.

With age the number of edges between the producer's decision and the consumer's, a consumer is
decided no earlier than:

.. list-table::
   :header-rows: 1

   * - consumer
     - age
   * - reads the register as a or b
     - L+6, or L+8 with a bank conflict
   * - reads the register as c
     - L+6, or exactly L+1 through the own-lane bypass
   * - any of the above, producer partly written through sparing
     - 6 more
   * - ``vld`` whose destination has a pending FMA-class write
     - L+6, or L+12 for a producer written through sparing
   * - reads or writes a register with a load in flight
     - after the load's last beat is taken

Early start. A consumer that needs a producer only as its addend may be decided at exactly age
L+1. Its early read of c travels down the addend pipeline, and on X the addend register takes
the producer's result instead, one edge after the producer's result register. This is allowed
only when the producer enables every element and no lane is disabled. A producer whose
``op_mask`` is not all ones leaves the old value in its disabled elements, and that value may
come from a write later than the consumer's early read, so its consumers wait for the write
bypass at age L+6. If the consumer cannot be decided at exactly L+1 (another operation holds the
slot), it waits until L+6.

Write port and bypasses
~~~~~~~~~~~~~~~~~~~~~~~

Each bank has one write port, shared by the FMA or side-path result (on R+1), a borrowed result
arriving on ``wi`` and a load element arriving on ``li``. The issue control never lets two of
them meet on one bank of one lane. A masked element is merged by not writing its word.
``vshuf``, ``vbcast`` and the reserved codes pass their value through a side path of L
registers, so their writes keep the FMA's result edge. A reserved code runs as a broadcast with
no element enabled, and completes with zero flags.

Each bank keeps the address and data of the word written on the last edge. A read on that edge
takes the new word from this entry, ahead of the hold, ``xo`` and addend registers, so every
source, the addend included, sees a write of the same edge. A load write and an FMA write to
two banks on one edge are both caught.

Load writes
~~~~~~~~~~~

A load beat taken from the store queue on edge T is registered in the band (``li_*``) on T, in
the lane on T+1, and written on T+2. ``ldb_ready`` is low when an FMA-class, side-path or
borrowed-result write to the beat's bank is due on T+2, so the FMA wins and the beat waits. It
is also low while the load completion queue is full. The issue rule above assumes that the store
queue takes a load's first beat no earlier than the third edge after the load's allocation.

Lane sparing
~~~~~~~~~~~~

With lane d disabled, an FMA-class operation has three slots, X, X+1 and X+2, and its next
decision is at least 3 edges later. Lane d reads as usual, sends a and b on D+5 and D+6, and
sends its addend pair (c0, c1) on ``xo`` on D+7. In the third slot lane d+1 (mod 4) computes
element d and lane d+2 element d+4: the multiplicands come on ``xi`` and the addend on ``wi``
(band register on D+9, addend register on D+11). The two results leave on ``ro`` on D+L+12,
are registered in the band, go to lane d on ``wi`` on D+L+14 and D+L+15, and are written on
D+L+16 and D+L+17. Lane d's FMA gets no slot. ``vshuf`` and ``vbcast`` keep two slots and run
in every lane, lane d included. A side-path operation is held back when its write in lane d
would meet a borrowed-result write on one bank, or would precede a borrowed-result write to
the same register. The own-lane bypass is not used in sparing.

Completion
~~~~~~~~~~

The four lanes report ``sts_valid`` for each FMA-class or side-path operation on the same edge,
after its last slot. The band ORs their flags and marks the oldest waiting entry of a 16-entry
result queue, which is written on the decision in decision order. With a lane disabled the mark
is delayed three edges, past lane d's last write. A store completes from ``stq_done``, and a
load with ``cmp_valid`` registered on the edge that writes its last beat. One completion leaves
per cycle: stores first, then loads, then the result queue.

Latencies
~~~~~~~~~

Without contention, at the ports, in clk edges. An edge count from acceptance runs from the
edge on which ``op_valid`` and ``op_ready`` are taken to the edge on which the core takes
``cmp_valid``. The figures in parentheses are for L = 5 and were measured in a directed
simulation of ``vpu_top``.

.. list-table::
   :header-rows: 1

   * - path
     - normal
     - one lane disabled
   * - acceptance to completion, independent ``vfmadd``
     - L+17 (22)
     - L+21 (26)
   * - completion spacing, chain dependent through ``vs1``
     - L+6 (11)
     - L+12 (17)
   * - completion spacing, chain dependent only through ``vs3``
     - L+1 (6)
     - L+12 (17)
   * - acceptance to completion, ``vld`` with a 1-cycle L1
     - 7 + q1 + q2 (11)
     - 7 + q1 + q2 (11)
   * - cycles per ``vfmadd``, sustained independent stream
     - 2
     - 3

For the load, the L1 offers beat 0 in the cycle after it takes the request, q1 is the number of
edges from the load's allocation to its ``ld_req`` transfer, and q2 from the ``ld`` transfer of
beat 1 to the ``ldb`` transfer of beat 1. The store queue as built gives q1 = 2 and q2 = 2, an
estimate from its pipeline that the testbench does not assert. The edges that are the issue control's own are the decision (2 after acceptance)
and the write and completion (3 after the last ``ldb`` transfer).

Store queue
-----------

The store queue holds ``SQ_DEPTH`` vector stores, each with its line address, element mask and
tag in flip-flops and its data in four ``fakeregfile_64x64`` macros, macro k holding elements k
and k+4 at word {entry, beat}. It also holds a table of four loads in flight. Stores and loads
are allocated by the issue control in acceptance order, at most one a cycle.

``SQ_DEPTH`` is 16. The first synthesis of the top with a depth of 32 gave 35,978 cells, of which
the store queue alone was about 13,700 (9,500 at a depth of 16). Because the top's own logic is
planned at about 17,000 cells, the smallest accepted depth is used. Throughput does not depend on
the depth.

Forwarding. In the cycle after a load is allocated, its line is compared with every entry that
has not yet left for the L1, all of which are older than the load. For each element the youngest
matching entry whose mask enables it is selected, and the selection is written into the load's
row two edges after allocation. When the L1 returns a beat, the forwarded elements are read from
the macros and merged with the L1's data element by element.

Ordering rules. The message model of the store queue (``model/murphi/stq_messages.m``) fails
when any one of these rules is removed, and each failure is a testbench case:

.. list-table::
   :header-rows: 1

   * - rule
     - failure without it
   * - the forwarding selection is fixed from the entry state of the allocation edge, before the
       load request can leave
     - a store that drains around the load's compare is neither forwarded nor seen by the L1
   * - a load request leaves only when every older store has both data beats in the queue
     - the merge reads store data that have not been written
   * - no store beat is offered to the L1 while an older load's request has not been accepted
     - a load held by ``ld_req_ready`` sees a younger store
   * - a drained entry is not reused while a load in flight forwards from it
     - a new store overwrites data that a waiting load still needs
   * - the load table's occupancy covers the output stage
     - one load more than the table holds is allocated
   * - the L1 returns a load's data as they stood when it accepted the request
     - a store beat accepted after the request is seen by an older load (an L1 obligation,
       stated in the interface)

Timing. A load's request can transfer two edges after its allocation at the earliest. A beat
taken from the L1 on edge T enters a two-entry input buffer and can be handed to the issue
control on T+2. With an L1 that returns in the next cycle, the first beat is handed over five
edges after allocation, which meets the issue control's assumption of at least three. Stores
leave in order through an output register and one spare register, as two beats that each carry
their address and strobes.

The model of the store-queue pipeline (``model/murphi/stq_pipeline.m``), cycle by cycle with
all its tables, passes in three cut-down runs of under five minutes each (two entries and one
load row, one entry and two load rows, and two of each with a prompt issue control and L1 and
one element). It has one line, tracks data at one location per run, and checks deadlock by a
stop mode with a watchdog. No run covers two entries and two load rows with free stalls, more
than two entries or rows, an address mismatch, or four elements per beat. Every rule of the
table above also fails the pipeline model when it is removed (``make -C model/murphi
model-negative``).

Sizes
-----

The lane's utilization (standard cells with taps, and the four banks, over the core area) must be
56% within one point on the routed lane, because the outline sets how many lanes fit on the die.
The outline is therefore sized from the routed lane's cell area, which includes the clock tree,
hold buffers and timing repair.

The figures below come from the flow's synthesis and placement reports (ASAP7, SS corner),
with the register-file macros as their abstract and typical-only views, so their timing is an
estimate. The lane outline follows from the placed lane's cell area at 56% utilization with its
four macros.

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - cells placed
     - cell area
     - outline
     - utilization
   * - ``vpu_lane``
     - 26,665
     - 26,230
     - 3,672 um2
     - 114.21 x 76.14 um
     - 56.2%
   * - ``vpu_lane`` routed (run lane-route-2)
     - 26,661
     - 30,091
     - 4,048 um2
     - 114.21 x 76.14 um
     - 60.75%
   * - ``vpu_lane`` routed (run lane-route-3a)
     - 26,661
     - 29,280
     - 4,014 um2
     - 117.855 x 78.57 um
     - 56.63%
   * - ``vpu_lane`` routed (run lane-route-3b)
     - 26,661
     - 29,483
     - 4,035 um2
     - 117.855 x 78.57 um
     - 56.86%
   * - ``vpu_lane`` routed and repaired (run lane-eco-4)
     - 26,661
     - 29,534
     - 4,055 um2
     - 117.855 x 78.57 um
     - 57.09%
   * - ``vpu_lane`` repaired in two rounds (run lane-eco-5)
     - 26,661
     - 29,275
     - 4,036 um2
     - 117.855 x 78.57 um
     - 56.88%
   * - ``vpu_top`` own logic, ``SQ_DEPTH`` 32
     - 35,978
     -
     -
     -
     -
   * - ``vpu_top`` own logic, ``SQ_DEPTH`` 16
     - 30,452
     - 31,054
     - 5,118 um2
     - see the top floorplan
     -
   * - ``vpu_top`` own logic routed (run top-route-2)
     - 30,532
     - 35,475
     - 5,683 um2
     - die 247.87 x 199.30 um
     - 90.2% (sign-off's figure)
   * - ``vpu_top`` own logic routed, every band flop kept (run top-route-4)
     - 30,902
     - 36,301
     - 5,824 um2
     - die 247.87 x 211.30 um
     - 85.4% (sign-off's figure)
   * - ``vpu_top`` own logic routed on lane-eco-4's views (run top-route-5)
     - 30,902
     - 35,912
     - 5,793 um2
     - die 247.87 x 211.30 um
     - 85.3% (sign-off's figure)
   * - ``vpu_top`` own logic routed and repaired on lane-eco-5's views (run top-route-6)
     - 30,902
     - 36,047
     - 5,810 um2
     - die 247.87 x 211.30 um
     - 85.4% (sign-off's figure)
   * - ``vpu_top`` own logic, the trunk at the spacing table's spacing (run top-route-7)
     - 30,902
     - 36,049
     - 5,807 um2
     - die 247.87 x 211.30 um
     - 85.4% (sign-off's figure)

The top's own logic is larger than the planned 17,000 cells. Most of it is the lane-facing
registers that the plan requires on the band side (about 5,000 flip-flops of band input, hold,
permute output and lane control registers) and the store queue's address compare and forwarding
selection. It stays under the top's sign-off ceiling of 34,000 cells.

The RTL is frozen at commit ``b0cd4a7``. The lane outline is 117.855 x 78.57 um, sized for a
routed cell area of 4,000 um2 and the four banks at 56% of the core (56.63% on run
lane-route-3a, 56.86% on run lane-route-3b). The die outline follows from it, with 10 um between
the lanes of a pair, a 52 um band and a 1.08 um margin, and is 247.87 x 211.30 um (199.30 um tall
with the 40 um band of run top-route-2). Later RTL changes need a reason from a
report, a review finding or a failing test.

Verification
------------

The top-level testbench (``tb/vpu_top_tb.sv``, module ``vpu_top_tb``) drives ``vpu_top`` through
its ports alone and checks every output against a reference model of the whole unit. It is
written from the interface document and the requirements, not from the RTL, and runs under
Verilator (``--binary --timing``) in the sign-off command's ``bench`` check. It has 12 runs, each
selected by ``+test=NAME`` and ``+seed=N`` (seed 1 unless given), and the command adds
``+period_ns`` for ``clk``. The lane's sign-off configuration runs the same testbench with the
lane's RTL as the design under test in all four lanes.

Testbench
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - file
     - function
   * - reference model
     - ``tb/vpu_model_pkg.sv``, ``tb/vpu_top_tb.sv``
     - 128 registers of eight binary64 elements, a memory of 64-byte lines, the operation table
       with masks and flags, and binary64 FMA with a single rounding in all four modes
       (exact wide-integer sum, subnormals, tininess after rounding, canonical NaN). Each
       operation is executed at its acceptance, in acceptance order.
   * - L1 model
     - ``tb/vpu_l1_model.sv``
     - load requests with random ``ld_req_ready``, returns in request order after a random latency
       with random gaps and random data while ``ld_valid`` is low, store beats placed by
       ``st_addr[5]`` with random ``st_ready``, so it keeps no beat count. A run can stop the
       returns or the store beats after a given count. It counts store beats to a line whose
       request has not returned. The return path is reset with ``rst_n``.
   * - operation driver
     - ``tb/vpu_top_tb.sv``
     - holds ``op_valid`` and the payload until ``op_ready``, never reuses a tag in flight, and
       drives random payloads while idle. An operation that is not taken in 20,000 cycles ends the
       run.
   * - register port driver
     - ``tb/vpu_top_tb.sv``
     - raises each request at a falling edge of ``mgmt_clk`` (10 ns, phase of 1 to 9 ns from the
       seed) and holds it until ``mgmt_ack``, with random ``mgmt_we``, ``mgmt_addr`` and
       ``mgmt_wdata`` while ``mgmt_req`` is low. A queued group of requests is offered back to
       back, with ``mgmt_req`` held high through each ack cycle. No request is offered before the
       recovery after ``mgmt_rst_n``. A request with no answer after 30 ``mgmt_clk`` cycles
       fails, and cycles from ``rst_n`` falling until ``op_ready`` rises are not counted.

A line that the L1 returns is the line as it stood when the request was accepted, before any
store beat taken on the same edge. A line's contents before any store are a function of its
address, shared by the model and the L1 model.

A reset makes the model forget what it cannot know. Every destination element of an operation
in flight at ``rst_n`` is marked unknown, and every memory element of a store still queued
returns to the L1's contents, so a store that was half sent stays half written. Unknown
elements are not compared. The runs that reset the core load fresh lines into the registers
that were left unknown, so their final read-back covers every element again.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - check
   * - completions
     - every accepted tag completes exactly once, with the model's flags (the OR over enabled
       elements). A ``vld`` completes only after both of its beats were taken.
   * - store beats
     - in acceptance order, with the model's address, strobes and data of all four elements
       (``st_data`` carries vs1 whether or not the strobe is set). No beat leaves before its
       ``vst`` has completed, nor ahead of the request of an older ``vld``.
   * - load requests
     - one per ``vld``, in acceptance order, with the line address
   * - register state
     - every run ends by storing all 128 registers with ``vst``, so the store check covers the
       final state
   * - handshakes
     - ``ld_req_valid`` and ``st_valid`` are held with their payload until ready. Outputs change
       only on clk edges (or as rst_n falls), which also shows any path from a ready input to a
       valid output, since the L1 model changes its inputs between edges. The register port's
       outputs change only on ``mgmt_clk`` edges (or as ``mgmt_rst_n`` falls).
   * - register port
     - a request is taken on an edge T at which ``mgmt_req`` is high, ``mgmt_ack`` is low and no
       write waits for its answer. A read or a refused request is answered in the cycle after T. A
       write to ``LANE_DISABLE`` that is not refused is answered after edge T+6 to T+10. When
       ``rst_n`` falls after T, or T lies between ``rst_n`` falling and ``op_ready`` rising, the
       answer comes at most 10 edges after the later of T and the end of the ``rst_n`` recovery,
       and from the sixth ``mgmt_clk`` edge after ``rst_n`` falls no write is answered until
       ``op_ready`` has risen. ``mgmt_ack`` is high for one cycle for each request and at no other
       time. ``mgmt_err`` follows the register table, ``mgmt_rdata`` is zero in every cycle but a
       read's ack cycle (also while a write waits), and ``LANE_STATUS`` bits 31:5 are zero.
   * - lane-disable field
     - from the answer of a write of a field that differs from the applied one, no operation is
       taken while an operation taken before the write is still in flight. Wherever a run checks
       the field, ``LANE_STATUS`` must show it applied within 60 reads and ``LANE_DISABLE`` must
       read it.
   * - resets
     - ``op_ready``, ``cmp_valid``, ``ld_req_valid``, ``ld_ready`` and ``st_valid`` are low from
       1 ps after rst_n falls and at every edge while it is low. ``mgmt_ack`` likewise for
       ``mgmt_rst_n``. ``op_ready`` rises within the recovery of the reset table after the later
       of the two releases. In the reset runs, a request offered at the end of the ``mgmt_rst_n``
       recovery is taken on that edge and answered in the next cycle.
   * - latencies
     - acceptance to completion of an independent ``vfmadd``, and the completion spacing of
       chains through a multiplicand and through the addend alone, equal the latency table
   * - verdict
     - ``BENCH PASS`` is the last line only when no check failed and at least the run's minimum
       number of checks ran. Otherwise ``BENCH FAIL`` and ``$error``. A watchdog ends the run
       after 300 us of simulated time, and a unit that does not drain also ends it.

The latency figures (``LATENCY_FMA``, ``LATENCY_CHAIN_MULTIPLICAND``, ``LATENCY_CHAIN_ADDEND``),
the reset figures (``RESET_MIN_CYCLES``, ``RESET_RECOVERY_CYCLES``, ``MGMT_RESET_MIN_CYCLES``,
``MGMT_RESET_RECOVERY_CYCLES``) and the write answer figures (``MGMT_WRITE_ANSWER_MIN``,
``MGMT_WRITE_ANSWER_MAX``, ``MGMT_WRITE_ANSWER_AFTER_RECOVERY``, ``CORE_RESET_ANSWER_EDGES``)
are local parameters at the head of the testbench, set from the tables of the specification and
the interface.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 14

   * - run
     - stimulus and figures
     - closes
   * - ``workload``
     - 1200 independent ``vfmadd`` with sources in distinct banks, ``op_valid`` held high. The
       FMA rate over the middle 1000 completions is printed as ``FIGURE fma_peak_pct`` and
       must be at least 95.
     - R1 (rate)
   * - ``ieee``
     - the hand-derived cases of ``tests/cases/fp64_known.txt`` against the model, then through
       the unit one element per operation. The stream of ``tests/cases/ieee_ops.hex``, checked
       against ``tests/cases/ieee_expect.hex`` (completions, load requests, store beats, final
       registers) as well as the model. Boundary cases, each in all four lanes: products of
       2^-1074 to 2^-1082 added to 2^-1022 or to the largest subnormal, of like and unlike sign,
       one element per operation in every rounding mode, so that tininess at the smallest normal
       shows in each element's flags. Addends with one bit set, at every subnormal position and at
       2^-1022, far below a product between 2^-20 and 2^20, and at a random position below
       products of 2^-880 to 2^-1010, in every mode. Exact cancellation to every leading position
       from 2 to 104 places below the operands, with the product or the addend the larger.
       Subnormal multiplicands with the leading one at every position, as a and as b, in every
       mode. Addend exponents at every step from 8 below to 120 above the product's. Random
       operands of every class under codes 0 to 9, all modes and random masks.
     -
   * - ``chains``
     - the three latencies of the table, the first in each rounding mode. Dependents at every
       spacing from 0 to 26 cycles after the producer is taken, through vs1, vs2, the addend (in
       place and to another register), ``vst`` and ``vshuf``. An FMA write and a load write in two
       banks, read by the next operation, swept over L1 latencies 1 to 24 and four issue orders.
     - R1, R2, R4, R5
   * - ``shuffle``
     - back-to-back shuffles, dependent shuffles, shuffle and FMA alternating at peak rate with
       the FMA reading the shuffle, FMA then shuffle, ``vcmul.re`` then ``vcmul.im`` in place and
       not, ``vbcast`` read at once, in one pass with full masks and one with random masks
     - R3
   * - ``conflicts``
     - streams of 40 operations with each conflict kind (vs1 and vs2, vs1 and vs3, vs2 and vs3,
       all three, ``vfmul``, ``vfadd`` and ``vfmadd.s`` conflicts), each measured at one cycle
       more than the free stream, and unused fields of ``vfmul`` and ``vfmadd.s``, which must cost
       nothing. A mixed stream with a conflict in every third operation must cost a third of a
       cycle more per operation.
     -
   * - ``memory``
     - forwarding from held stores with partial masks (youngest older store per element), a
       younger store never seen by an older load, stores and loads at full rate against a stalling
       L1, load and FMA writes meeting in one bank over L1 latencies 1 to 20, a stream of two
       loads for each FMA in which ``ld_ready`` must fall, the last load of each row of the load
       table followed by stores through every queue entry, the six cases of the store-queue model
       check (M1 to M6: more loads than the load table holds, a store draining while a load of its
       line is compared, store data that come late, ``ld_req_ready`` held low under a younger
       store, queue entries reused while a forwarding load waits in the L1, store beats to a line
       with a request outstanding, which must be seen), M5 again in 64 trials so that every queue
       entry is the forwarding one in every row of the load table, a random mix on six lines
     -
   * - ``spare``
     - each lane disabled in turn with a random mix and a measured rate of 63.3% to 67.2% of peak
       (printed as ``FIGURE spare_fma_pct``), and at least 95% with no lane disabled, before and
       after. With each lane disabled, groups of four FMAs at the sparing rate, two writing one
       register and the fourth another register of the same bank, so that the disabled lane's
       late writes fall between the writes of later operations. Refused writes (two or more
       bits, ``LANE_STATUS``, addresses 2 to 15). A changed field that waits behind a load held
       for at least 150 cycles, with an FMA offered after the write's answer that must be taken
       only after the load completes. A changed field waiting behind three loads that the L1
       holds for 400 cycles, with ``LANE_STATUS`` showing bit 4, then the applied field written
       back (0000 and 0100), after which ``LANE_STATUS`` must read the applied field with bit 4
       clear and a ``vbcast`` must be taken within 4 cycles, ahead of the loads. Eight requests
       back to back (writes, reads and refused writes), the last seven each taken on the edge
       after the previous ack cycle, the reads returning the fields written. Six mode changes in
       mid-traffic, then the rate with lane 1 disabled.
     - S1
   * - ``reset_core``
     - rst_n alone at seven phases of clk in a random mix, loads outstanding with the L1 reset
       alongside, rst_n between the two beats of a load return and between the two beats of a
       store, rst_n after one to five writes (odd and even numbers). With each lane disabled, a
       stream offered while rst_n is low must keep its completions at least three cycles apart
       from its first operation. rst_n 0 to 10 cycles after a write's answer, with the field
       applied or waiting behind a load, must keep the field. During rst_n, a read and a refused
       write are answered at once and a write waits for the fetch. A write is offered in each of
       the first 14 ``mgmt_clk`` cycles after rst_n rises. An operation held on the port through
       the reset is taken on the first edge with ``op_ready``.
     - R6, R8, R9, S3
   * - ``reset_mgmt``
     - mgmt_rst_n alone in mid-traffic with lane 2 disabled (rate stays two-thirds, the first
       request after the recovery reads 0100). 0000 applied, 0001 written behind loads in flight,
       mgmt_rst_n, then rst_n: lane 0 stays disabled. mgmt_rst_n up to 80 ns after a write's
       answer, with the field applied or waiting behind a load, and half of the trials after an
       earlier rst_n, must keep the written field (12 trials). A request lost to mgmt_rst_n is
       issued again.
     - R7, S2
   * - ``reset_both``
     - power-up from the simulator's start values, with rst_n falling at 50 ps and mgmt_rst_n at
       60 ps, before the first edge of either clock, each released at its minimum length, and the
       first ``mgmt_clk`` edge late in its period (whole clk periods are taken off the seed's
       phase). ``op_ready`` must stay low until a ``mgmt_clk`` edge after mgmt_rst_n rises, and
       ``LANE_DISABLE`` and ``LANE_STATUS`` must then read 0. Both resets together at their minimum
       length from a random state. rst_n in every clk cycle from a write's request to three cycles
       after its answer, with the take at each of the five phases of the field loop, so that the
       answers come after T+6 to T+10 (58 to 95 cycles after the request). Some of these writes are
       answered after rst_n falls and before ``op_ready`` rises, which the register port check
       bounds. rst_n in every clk cycle from 0 to 128 cycles after an earlier rst_n rises, past the
       end of the fetch (about 60 cycles) and the recovery of 125 cycles. mgmt_rst_n after each
       ``mgmt_clk`` edge from before a write's take to T+13, at each phase of the loop (an answered
       write must be kept, an unanswered one leaves the new or the old field), and after rst_n
       rises, before its first ``mgmt_clk`` edge and after each of edges 1 to 17, past the end of
       the fetch (edge 7). The loop phase is set by offering the write 0 to 4 ``mgmt_clk`` cycles
       after an event of known phase (the rise of ``op_ready`` after a fetch, or the answer of a
       write). Each sweep checks that it reached three cycles or edges past the answer or the end of
       the fetch. Both resets released within one ``mgmt_clk`` cycle of each other after varied
       handshake histories (40 trials, the counterexample of the lane-field model).
     - R6, R7
   * - ``random`` (seeds 1, 2)
     - a random mix of every code, reserved ones included, with random masks, modes, register
       pools of 16 and 128 (dependencies and conflicts), L1 behaviour and lane-disable writes
     -

The four-state check (``tests/xcheck/run.sh``, Icarus) starts with every flop unknown except the
toggles of the lane-disable crossing, their held answer and report, and their synchronisers.
These get random known values from a seed (plusarg ``+seed``, 1 by default, printed in the log),
because an unknown toggle stops the crossing in a four-state simulation and any known start value
is harmless (see Resets). Both resets are asserted together. ``mgmt_rst_n`` is released after
three ``mgmt_clk`` edges, and ``rst_n`` half a clk cycle later. A ``vbcast``, a ``vld``, a
``vfmadd`` and a ``vst`` are offered at once. Then ``LANE_STATUS`` is read, 1 is written to
``LANE_DISABLE`` and read back, and a ``vfmadd`` and a reserved operation are offered with lane 0
disabled. The first ``vfmadd`` reads v2, which is never written, and the second reads its result,
so their results, their flags and the store of the first are unknown and are not judged.

The FMA cases then run twice, first with lane 0 disabled and again after 0 is written to
``LANE_DISABLE`` and read back, so that every lane's FMA computes each of them. Registers are
filled by ``vbcast`` and by a ``vld`` of a line whose element i holds 1 + (2i+1)/16 + 2^-30. Each
case writes all eight elements of a register, which a ``vst`` then stores:

.. list-table::
   :header-rows: 1

   * - case
     - operations
     - flags
   * - effective subtraction, product larger, exact
     - 1.5 * 1.5 - 1 (``vfmsub``), x - 1 (``vfsub``)
     - none
   * - effective subtraction, product larger, rounded
     - x * x - 1 (``vfmsub``), x * x + (-1) (``vfmadd``)
     - inexact
   * - effective subtraction, addend larger
     - -(1 * 1) + x (``vfnmsub``), 1 * 1 - x (``vfmsub``)
     - none
   * - exact cancellation
     - 1.5 * 1 - 1.5 to nearest (+0) and rounded down (-0)
     - none
   * - addend shifted out
     - 1.5 * 1.5 - 2^-200 to nearest (2.25) and toward zero (2.25 - 2^-51)
     - inexact
   * - effective addition
     - 1.5 * 1.5 + 1 = 3.25
     - none

Every element of every judged store beat must be known and equal to its binary64 constant in the
testbench, and the flags of every completion but the two that read v2 must be known and equal to
the stated flags. The check fails unless every operation is taken within 500 cycles and completes
once with its tag. Each load must send its request to its line and take both beats, and each store
must send both beats with their addresses and strobes. Every register request must be answered
within 40 ``mgmt_clk`` cycles, without ``mgmt_err``, and each read must return the expected field.
It also fails if ``op_ready``, ``cmp_valid``, ``ld_req_valid``, ``ld_ready``, ``st_valid``,
``mgmt_ack`` or ``mgmt_err`` is unknown at any edge of either clock, from the third edge of its own
clock after its reset falls to the end of the run, if fewer than 1,000 samples are taken, or if
fewer store beats, elements or flags are judged than expected. A passing run judges 44 store
beats with 176 elements and the flags of 58 of its 60 operations.

The lint check (``tests/lint/run.sh``) runs Verilator's lint with every warning on over the RTL
of ``vpu_top`` and fails on any undriven or multiply driven signal, or if Verilator stops on an
error. The other warnings are written to its log and not judged.

Results
~~~~~~~

These figures come from sign-off runs of the ``bench``, ``coverage`` and ``mutants`` checks on
both levels, with the RTL and testbench of commit ``684bad6``. All 12 runs pass on both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vpu_top``
     - ``vpu_lane``
   * - ``fma_peak_pct`` (run ``workload``)
     - 100
     - 100
   * - ``spare_fma_pct`` (run ``spare``)
     - 66.7
     - 66.7
   * - mutants caught, drawn over all modules
     - 27 of 30
     - 29 of 30
   * - mutants caught, drawn in control logic
     - 18 of 20
     - 19 of 20
   * - lines covered
     - 100%
     - 100%
   * - branches covered
     - 99.7%
     - 100%

The branch that is not covered at the top is the ``test_mode`` arm of ``vpu_reset_sync``,
because every run holds ``test_mode`` at 0. The mutants that survive are listed with
the reason for each in ``signoff/pending``.

Not checked
~~~~~~~~~~~

- Unknown values in the Verilator runs, which are two-state, and which read an undriven net as 0.
  Only the four-state check looks for them, on the RTL alone and with a short stimulus: on the
  control outputs throughout, and on the data outputs only in the stores and flags of its FMA
  cases. Icarus takes the
  else branch of an unknown condition, so unknown flags never act there, and the power-up state of
  the crossing's flags is left to the power-up test of ``reset_both``, the crossing test and the
  model of the crossing.
- Pipeline events that do not reach the ports. The own-lane bypass is inferred from the
  completion spacing of an addend chain (five edges shorter than a multiplicand chain), and the
  coincidence of an FMA write and a load write on one edge is reached by a sweep, not observed.
  A read never meets a load write on its write edge, because an operation that reads a load's
  destination waits for the load's last beat, so the bypass of a load-written word is not
  exercised.
- Operations with a tag that is still in flight, which the interface leaves undefined.
- An L1 that returns out of order or shows a store beat to a load request of the same edge.
- The throughput of operations other than FMA-class ones, and the cost of reading one register
  twice, which is printed but not judged.
- Scan: ``scan_en`` and ``test_mode`` are held at 0. Chains are left to the scan shift
  simulation.
- Delays and metastability: the runs are zero-delay, and the crossing is exercised only through
  the phase of ``mgmt_clk``, which follows the seed. Every run but the second ``random`` run
  uses seed 1, so two phases are exercised.
- Resets against the field loop beyond the sweeps of ``reset_both``. The write sweeps cover each
  phase of the loop, but the fetch sweeps meet only the phases of ``mgmt_clk`` at the release that
  the trials happen to give. No sweep places a second rst_n in a fetch while a write waits through
  it. Every swept reset has its minimum length, and rst_n falls at one of seven phases of clk
  chosen by the offset, so each cycle is met at one phase.
- Functional coverage is not collected.

Lane-disable crossing
---------------------

The register block (``vpu_mgmt``) keeps the lane-disable field on both sides of the crossing. The
management side (``vpu_mgmt_port``, on ``mgmt_clk``) holds the copy that ``LANE_DISABLE`` reads
and writes. The core side (``vpu_mgmt_core``, on ``clk``) holds the applied field and, while the
issue control is busy, a waiting one. The two sides exchange them in a loop that never stops
while both are out of reset. The core side loads a report (whether it has taken a field since
its reset, its newest field, the applied field and whether one waits) and flips its request
toggle one edge later. The management side sees the toggle through a two-flop synchroniser,
captures the report, loads its answer (the copy and whether it is valid) and flips its answer
toggle one edge later. The core side sees that toggle through its own synchroniser, captures
the answer, takes its field if the answer is valid and follows a request made after the core
reset, and loads the next report. A taken field that differs from the field applied on that edge
waits until every operation in flight has completed and is then applied. A taken field equal to
it waits for nothing, and a field that was waiting is dropped.

Loop period. With the request event on ``mgmt_clk`` edge e, the answer is loaded on e+1 and its
toggle flips on e+2. The core side's first synchroniser stage takes the new value within two
``clk`` cycles (one where it resolves late), and four more ``clk`` edges give the second stage,
the answer event, the report and the request toggle. The toggle therefore moves at most six
``clk`` cycles (6.7 ns) after e+2, so the management side's first stage takes it on e+3, its
second on e+4, and the next request event is on e+5. The loop takes exactly five ``mgmt_clk``
cycles while six ``clk`` cycles are shorter than one ``mgmt_clk`` cycle.

Write answer. A write to ``LANE_DISABLE`` that is not refused is taken on edge T and sets the
copy. The port takes no further request until the write is answered. The first answer that
carries the copy is loaded at the next request event after T, on one of the edges T+1 to T+5.
The report that the core side loads after it takes that answer reaches the management side at
the following request event, five edges later. When that report shows the field taken and the
copy as the newest field, ``mgmt_ack`` rises on the next edge, so a write is answered after edge
T+6 at the earliest and T+10 at the latest. When the report shows another field, because
``rst_n`` cleared the core side in between, the port waits for the next report. A management
reset after the answer therefore reloads the written field, and a core reset after it fetches
the field again from the copy.

.. list-table:: Write answer
   :header-rows: 1

   * - case
     - ``mgmt_ack`` high after edge
     - derivation
   * - read, refused request
     - T
     - registered answer on the edge that takes the request
   * - write, core side holding a field
     - T+6 to T+10
     - 1 to 5 edges to the next answer load, 4 more to the next request event, 1 for
       ``mgmt_ack``
   * - write across ``rst_n``
     - at most 10 edges after the later of T and the end of the ``rst_n`` recovery
     - the core side takes the field at the end of its fetch, and its report reaches
       ``mgmt_ack`` within 5 edges of that; a write taken later meets the running loop
   * - last answer after ``rst_n`` falls
     - on the fifth ``mgmt_clk`` edge after the fall at the latest
     - the internal reset falls with ``rst_n``, so the request toggle last moves before the
       fall, and 2 + 1 + 1 + 1 edges of synchroniser (one where it resolves late), request event
       and ``mgmt_ack`` follow

Resets
------

Each reset clears only its own side. No reset touches a handshake toggle, the data that a toggle
qualifies, or the synchronisers of the toggles, because every design that cleared them left a
race through a stale view of the other side in the model of the lane-disable crossing
(``model/murphi/lane_field.m``). Instead each side clears its own flags: the core side applies
an answer only to a request made after its reset, and the management side never captures the
report of the first request after its reset and answers that request with a valid field only
when a write has set the copy since the reset. Each toggle flips only while its own
side's synchronised reset is released, so flags at their power-up values send nothing before the
first edge under reset clears them. A management reset also drops a write that waits for its
answer. That write may already have reached the core side, and the copy that reloads from the
second report after the reset shows whether it did.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - minimum length of ``rst_n``
     - 4 clk cycles
     - two edges for the reset synchroniser and the pipelines' synchronous clear, with margin
   * - minimum length of ``mgmt_rst_n``
     - 3 mgmt_clk cycles
     - one clean edge for the register port's flags plus the two synchroniser stages, which are
       not reset and must flush
   * - recovery, ``rst_n`` rising to ``op_ready``
     - 125 clk cycles at most
     - the field fetch takes at most 12 mgmt_clk and 11 clk cycles (132 ns, about 119 clk
       cycles) after the internal reset rises, which is up to 3 clk edges after ``rst_n``, and
       ``op_ready`` follows ``field_ready`` on the next edges
   * - earliest request that may be offered after ``mgmt_rst_n`` rises
     - the 11th mgmt_clk edge
     - 2 edges of reset synchroniser, 1 to the first request event, 2 to its invalid answer's
       toggle, 3 to the next request event, 1 for the reload and 1 for the request, plus 1 where
       the release is sampled late

These bounds, like the write answer, assume that six clk cycles are shorter than one mgmt_clk
cycle, which the model does not check. The write answer's two flags are cleared with the
register port's other flags, so they add nothing to the reset lengths.

The model of the crossing runs both clocks edge by edge at any ratio. It starts with both resets
asserted and every flop of the crossing at any value: the toggles, their data, the synchronisers
and the flags that the resets clear. Each reset is taken to be asserted ahead of its clock's first
edge, so the flags keep their power-up values only up to that edge, where the model chooses them.
Resets then fall and rise at any edge, and flop groups may miss a reset assertion on the next
edge. The model checks that no field that was never written reaches either side or
``LANE_STATUS``, that a waiting
field differs from the applied one, that an answered write is never lost to a reset alone, that
the field after a management reset alone is the one that the reload shows, and that a settled
field is the last write, or what a reset may leave of an unanswered write or of overlapping
resets. An answer or report captured while it changes is an error. The exception is the core
side's first capture of an answer after its reset, which is never used, since the management side
captures no report for its first request. Of the report's applied field the model keeps only
whether it is a field that was never written, to hold its run under five minutes. A second run
without the missed
assertions checks that the field settles and every write is answered once resets and writes
stop. Its requester may offer a write on the edge after an answer, one edge earlier than the port
takes it, and it leaves out reads, refused writes and the timing bounds above. Both runs are part
of ``make model`` (300 s and 257 s with three threads beside a layout run, the second mostly in
its single-threaded liveness pass), which also runs ``model-negative``. That includes a run in
which a write is answered on the edge that takes it, one in which a toggle flips while its side's
reset is asserted, one in which a taken field equal to the applied one still waits, and one in
which the management side captures the report of its first request after its reset, and each of
them fails.

The crossing test (``tests/crossing/run.sh``, Icarus, part of the test command) simulates
``vpu_mgmt`` from every power-up value of the two toggles, the four synchroniser stages, the four
event and armed flags and a valid answer that holds an unwritten field. Both resets are asserted
before the first edges for their minimum lengths, ``mgmt_clk``'s first edge comes at five phases,
and in a second sweep ``clk`` starts only after the management recovery. ``field_ready`` must rise
only after the invalid answer and the fetch that follow the management reset, with the field 0.
The test also replays the model's counterexample edge by edge, and checks that a write back to the
applied field while another field waits ends the wait at once.

A further sweep of the crossing test holds ``rst_n`` asserted throughout, releases ``mgmt_rst_n``
after its minimum length and reads ``LANE_DISABLE`` and ``LANE_STATUS`` in turn from the 11th
``mgmt_clk`` edge for about 60 cycles. It starts from every value of the two toggles, the request
synchroniser and the core side's report registers, with the rest of the crossing drawn from seed 1
(16,384 runs), and from 16,384 more states in which every flop of the crossing is drawn from the
seed. Every read must give ``LANE_DISABLE`` 0 and a ``LANE_STATUS`` field of 0. The answer
synchroniser is drawn only from the seed, because it cannot change a read while the core side is
in reset.
