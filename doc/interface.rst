Titicaca-VPU interface
======================

Titicaca-VPU executes decoded vector operations for one core. Each operation names up to three
source registers and one destination among 128 vector registers of eight binary64 elements.
This document gives everything that is seen at the ports and through the register port. The
unit behaves as if every accepted operation were executed alone and in the order of acceptance,
except where a section below says that the order is free.

Ports
-----

Every functional input is registered at the band edge nearest its pin, and every functional
output comes from a register, except the ready and valid outputs, which are also gated by the
asserted core reset (see Resets).

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``op_valid``
     - 1
     - in
     - clk
     - an operation is offered
   * - ``op_ready``
     - 1
     - out
     - clk
     - the unit takes the offered operation on this edge
   * - ``op_code``
     - 4
     - in
     - clk
     - operation, see Operations
   * - ``op_vd``, ``op_vs1``, ``op_vs2``, ``op_vs3``
     - 7 each
     - in
     - clk
     - destination and source register numbers
   * - ``op_mask``
     - 8
     - in
     - clk
     - bit i enables destination element i
   * - ``op_rm``
     - 2
     - in
     - clk
     - rounding mode: 0 nearest even, 1 toward zero, 2 down, 3 up
   * - ``op_sel``
     - 24
     - in
     - clk
     - bits 3i+2 to 3i select the source element of destination element i (shuffle)
   * - ``op_tag``
     - 6
     - in
     - clk
     - returned with the completion
   * - ``op_scalar``
     - 64
     - in
     - clk
     - scalar operand, or the address of a load or store in bits 47 to 0
   * - ``cmp_valid``
     - 1
     - out
     - clk
     - one operation has completed
   * - ``cmp_tag``
     - 6
     - out
     - clk
     - its tag
   * - ``cmp_flags``
     - 5
     - out
     - clk
     - invalid, division by zero, overflow, underflow, inexact (bit 4 to bit 0)
   * - ``ld_req_valid``, ``ld_req_ready``
     - 1 each
     - out, in
     - clk
     - load request handshake
   * - ``ld_req_addr``
     - 48
     - out
     - clk
     - byte address of a 64-byte line (bits 5 to 0 are zero)
   * - ``ld_valid``, ``ld_ready``
     - 1 each
     - in, out
     - clk
     - load return handshake, one beat per transfer
   * - ``ld_data``
     - 256
     - in
     - clk
     - one half line, element j of the beat in bits 64j+63 to 64j
   * - ``st_valid``, ``st_ready``
     - 1 each
     - out, in
     - clk
     - store handshake, one beat per transfer
   * - ``st_addr``
     - 48
     - out
     - clk
     - byte address of the half line (bit 5 is the beat, bits 4 to 0 are zero)
   * - ``st_data``
     - 256
     - out
     - clk
     - one half line, element j of the beat in bits 64j+63 to 64j
   * - ``st_strb``
     - 4
     - out
     - clk
     - bit j enables element j of the beat
   * - ``mgmt_clk``
     - 1
     - in
     -
     - management clock, 10 ns, asynchronous to clk
   * - ``mgmt_rst_n``
     - 1
     - in
     - async
     - management reset, active low
   * - ``mgmt_req``, ``mgmt_we``
     - 1 each
     - in
     - mgmt_clk
     - register request and its direction (1 is a write)
   * - ``mgmt_addr``
     - 4
     - in
     - mgmt_clk
     - register address
   * - ``mgmt_wdata``
     - 32
     - in
     - mgmt_clk
     - write data
   * - ``mgmt_ack``
     - 1
     - out
     - mgmt_clk
     - the request is answered
   * - ``mgmt_err``
     - 1
     - out
     - mgmt_clk
     - the request was refused
   * - ``mgmt_rdata``
     - 32
     - out
     - mgmt_clk
     - read data
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 20 each
     - in, out
     - clk
     - scan chains

Handshakes
----------

A transfer on a valid/ready pair takes place on a rising clk edge at which both are high. The
sender must hold valid and the payload steady until the transfer. The unit never makes its own
valid depend on the other side's ready in the same cycle, and a receiver of the unit may raise
ready without waiting for valid. ``cmp_valid`` has no ready: the core must take every completion.

Operations
----------

Element i of register r is written r[i]. Lane sparing, bank conflicts and the store queue change
only timing, never a result. In the table, a, b and c are the multiplicands and the addend as the
FMA sees them, and fma(a, b, c) is a*b+c rounded once in the mode ``op_rm``.

.. list-table::
   :header-rows: 1

   * - ``op_code``
     - name
     - result element i
     - sources read
   * - 0
     - ``vfmadd``
     - fma(vs1[i], vs2[i], vs3[i])
     - vs1, vs2, vs3
   * - 1
     - ``vfmsub``
     - fma(vs1[i], vs2[i], -vs3[i])
     - vs1, vs2, vs3
   * - 2
     - ``vfnmsub``
     - fma(-vs1[i], vs2[i], vs3[i])
     - vs1, vs2, vs3
   * - 3
     - ``vfnmadd``
     - fma(-vs1[i], vs2[i], -vs3[i])
     - vs1, vs2, vs3
   * - 4
     - ``vfmul``
     - vs1[i] * vs2[i], rounded once
     - vs1, vs2
   * - 5
     - ``vfadd``
     - vs1[i] + vs3[i], rounded once
     - vs1, vs3
   * - 6
     - ``vfsub``
     - vs1[i] - vs3[i], rounded once
     - vs1, vs3
   * - 7
     - ``vfmadd.s``
     - fma(op_scalar, vs2[i], vs3[i])
     - vs2, vs3
   * - 8
     - ``vcmul.re``
     - fma(vs1[i & 6], vs2[i], vs3[i])
     - vs1, vs2, vs3
   * - 9
     - ``vcmul.im``
     - fma(vs1[i | 1], s(i), vs3[i]) with s(i) = -vs2[i + 1] for even i and vs2[i - 1] for odd i
     - vs1, vs2, vs3
   * - 10
     - ``vshuf``
     - vs1[op_sel[3i+2:3i]], bit for bit
     - vs1
   * - 11
     - ``vbcast``
     - op_scalar, bit for bit
     - none
   * - 12
     - ``vld``
     - element i of the 64-byte line at ``op_scalar[47:6]``
     - none
   * - 13
     - ``vst``
     - writes vs1[i] to element i of the line at ``op_scalar[47:6]``; no register is written
     - vs1
   * - 14, 15
     - reserved
     - no register or memory is written; the operation completes with zero flags
     - none

A complex vector holds the real part of value k in element 2k and the imaginary part in element
2k+1. ``vcmul.re`` followed by ``vcmul.im`` on the same vs1 and vs2, with the first result as the
second's vs3, gives vs1 * vs2 + vs3 in complex arithmetic, with two roundings per part.

Negation changes the sign bit only, so ``vfmsub`` and the negated forms round exactly as
fma(a, b, c) with the changed signs, and a signalling NaN stays signalling. ``vfmul`` returns the
IEEE product in every rounding mode, including the sign of a zero product. ``vfadd`` and
``vfsub`` return the IEEE sum and difference, including the signs of zero sums.

Masks. An element whose ``op_mask`` bit is 0 keeps the old value of vd, and its flags are not
counted. For ``vst`` the mask bit gates the element's write to memory (``st_strb``). For
``vld`` a masked-off element keeps the old register value. ``op_mask`` of zero is legal and
leaves every register and memory element unchanged. The operation still completes, a ``vld``
still sends its load request and takes both beats, and a ``vst`` still sends both beats, with
zero strobes. ``st_data`` carries the element of vs1 whether or not its strobe is set.

Arithmetic
----------

The arithmetic is IEEE 754-2008 binary64 with a single rounding, subnormal inputs and results
in hardware, and no traps.

.. list-table::
   :header-rows: 1

   * - case
     - result
     - flags
   * - any NaN result
     - the canonical quiet NaN ``7FF8000000000000``
     - invalid if the NaN arose from an invalid case below
   * - a signalling NaN among a, b and c
     - canonical quiet NaN
     - invalid
   * - infinity times zero, whatever c is
     - canonical quiet NaN
     - invalid
   * - an infinite product plus an infinity of the other sign
     - canonical quiet NaN
     - invalid
   * - a finite result above the largest number
     - infinity, or the largest finite number where the mode rounds toward zero from it
     - overflow, inexact
   * - a nonzero result that is tiny after rounding and inexact
     - the rounded result, which may be a subnormal or zero
     - underflow, inexact
   * - an exact zero sum of terms of opposite signs, zero terms included
     - +0, or -0 in round down
     - none

Tininess is detected after rounding. Division by zero (bit 3) is always 0. The flags of an
operation are the OR over its enabled elements. ``vshuf``, ``vbcast``, ``vld``, ``vst`` and the
reserved codes complete with zero flags, and never change a NaN.

Completion
----------

Every accepted operation completes exactly once, with ``cmp_valid`` for one cycle and its tag.
Arithmetic operations, ``vshuf`` and ``vbcast`` complete when their results are written to the
register file. A load completes when both beats are written. A store completes when both beats
of its data are in the store queue, before they leave on the store port. Operations may
complete out of order, and at most one completes in a cycle. The unit does not check that tags
in flight are distinct.

Latencies
---------

The figures below hold without contention (no bank conflict, free queues, no lane disabled),
counted in clk edges. L is the FMA pipeline depth given in the specification.

.. list-table::
   :header-rows: 1

   * - path
     - edges
   * - register read to FMA operand register, through the permute
     - 5
   * - FMA result register to the operand register of a dependent operation that reads it as a
       multiplicand or through the permute
     - 6
   * - FMA result register to the operand register of a dependent operation that reads it as its
       addend (own-lane bypass)
     - 1

The port-visible figures that follow from these are given in the specification's latency table:
the edge count from acceptance to completion of an independent FMA, the completion spacing of a
chain dependent through a multiplicand, and of a chain dependent only through its addend.

Throughput. The unit accepts one operation per cycle while its queues have room. It executes one
vector FMA every two cycles, or four element FMAs per cycle. The register file of each lane is
four banks, and beat b of register r lies in bank (r + b) mod 4. An operation whose sources have
distinct register numbers mod 4 reads in two cycles, and any bank conflict among its sources
costs one cycle more. A stream of independent FMAs without bank conflicts reaches at least 95%
of peak.

Loads and stores
----------------

A ``vld`` or ``vst`` moves one 64-byte line, aligned to 64 bytes (``op_scalar[5:0]`` is
ignored), as two beats: beat 0 holds elements 0 to 3 and beat 1 elements 4 to 7.

Load requests. A load sends one request with the line address. The L1 must return the two beats
of every request in request order (beat 0 first), with no tag, and may take any time. The L1
must not make a load return wait for the store port.

Stores. A store's data enter a store queue of ``SQ_DEPTH`` entries (32 at most, set in the
specification) and leave in acceptance order as two beats, each complete in itself with its
address (``st_addr[5]`` is the beat number) and strobes, so the L1 keeps no beat count. Beat 0
is sent first, and both beats of a store are sent before any beat of the next. Both beats are
always sent, with ``st_strb`` of zero where the mask enables no element of a beat.

Ordering of loads and stores (the outcome where requests meet on one address):

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - load after older stores to the same line
     - element by element, the data of the youngest older store whose mask enables that element,
       and the L1's data elsewhere
   * - load before a younger store to the same line
     - never sees the younger store's data, because no store leaves for the L1 ahead of the
       request of an older load
   * - stores to one line
     - reach the L1 in acceptance order
   * - loads to any lines
     - requests leave in acceptance order, and their data are written in the same order
   * - load and store to different lines
     - order free

The L1 must make a store beat visible to every load request that it accepts after that beat,
and must return a load's data as they stood when it accepted the request, without any store beat
that it accepts later.

Register file writes. A load beat and an FMA result that would write the same bank of a lane in
one cycle are resolved in favour of the FMA, and the load beat waits in the band until its bank
is free. The band holds up to three returned beats, and ``ld_ready`` falls when they are all
waiting. This changes timing only.

Register port
-------------

The register port runs on ``mgmt_clk``. A request is taken on an edge at which ``mgmt_req`` is
high, ``mgmt_ack`` is low and no write is waiting for its answer. Each request is answered by
``mgmt_ack`` high for exactly one cycle, with ``mgmt_err`` and, for a read, ``mgmt_rdata``. A read
or a refused request is answered in the cycle after the edge that takes it. A write to
``LANE_DISABLE`` that is not refused is answered only when the core side holds the written
field, applied or waiting, which takes several cycles (see Write answer below). ``mgmt_we``,
``mgmt_addr`` and ``mgmt_wdata`` must be steady from the cycle where ``mgmt_req`` rises to the
ack cycle. A requester that keeps ``mgmt_req`` high through the ack cycle starts a new request,
which is taken on the edge after it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0
     - ``LANE_DISABLE``
     - read, write
     - 3:0 lane-disable field as written (1 disables the FMA of that lane), 31:4 zero
   * - 1
     - ``LANE_STATUS``
     - read
     - 3:0 field applied by the core side, 4 a written field is not yet applied, 31:5 zero
   * - 2 to 15
     - none
     -
     - a read or write is refused with ``mgmt_err``, and a read returns zero

A write to ``LANE_DISABLE`` with two or more of bits 3:0 set is refused with ``mgmt_err`` and
leaves the field unchanged. Bits 31:4 of the write data are ignored (a write of 0x12 sets the field
to 0010). A write to ``LANE_STATUS`` is refused. A refused request is still answered with
``mgmt_ack``. ``mgmt_rdata`` is zero in every cycle but a read's ack cycle, and ``mgmt_err`` is high
only in the ack cycle of a refused request.

``LANE_STATUS`` shows the core side as of its latest report across the crossing, which is at most
eight ``mgmt_clk`` cycles older than the edge that takes the read. From the fall of ``rst_n`` until
the first report after the fetch has arrived, it can show the field from before the reset, or 0
with bit 4 set while the core side already runs with the fetched field. From the fall of
``mgmt_rst_n`` until the core side's first report after the management reset has arrived, it reads
0. While the core side runs, that report arrives before the earliest request that may be offered.

Write answer. With T the ``mgmt_clk`` edge that takes a request, ``mgmt_ack`` is high in the
cycle after the edge given below. The bounds hold with ``clk`` running at its period and
``mgmt_clk`` at 10 ns, at any phase between them.

.. list-table::
   :header-rows: 1

   * - request
     - ``mgmt_ack`` high after edge
   * - read, refused request
     - T
   * - write to ``LANE_DISABLE``, core side out of reset and holding a field
     - T+6 to T+10
   * - write waiting while ``rst_n`` is asserted or while the core side fetches the field
       after it
     - at most 10 edges after the later of T and the end of the ``rst_n`` recovery that the
       specification gives

A write waits for its answer while ``rst_n`` is asserted and while the core side fetches the
field after it. Because the answer follows a report that the core side sent before its reset
took effect, ``mgmt_ack`` of a write can still rise on the first five ``mgmt_clk`` edges after
``rst_n`` falls. From the sixth edge on, no write is answered until ``op_ready`` has risen after
the reset.

Lane disable. The field disables the FMA of at most one lane. The registers, loads and stores of
that lane go on as before, and its elements are computed by two healthy lanes, so an FMA-class
operation (codes 0 to 9) then takes three cycles instead of two (two-thirds rate). A written
field that differs from the applied one is applied only when every operation in flight has
completed, so no operation runs partly in each mode. Operations that are offered meanwhile wait
(``op_ready`` low) until the new field is applied, and results never depend on the field. A write
of the applied field waits for nothing, and a field that was still waiting is then never applied.

Resets
------

``rst_n`` resets the core side: every operation in flight, the store queue, the load and store
ports and the applied lane-disable field. Loads that the L1 has accepted are lost, so the L1's
return path must be reset together with ``rst_n``. Stores still in the queue are lost. A store of
which one beat has left may be left half written in the L1. While ``rst_n`` is asserted, and
from the moment it falls, ``op_ready``, ``cmp_valid``, ``ld_req_valid``, ``ld_ready`` and
``st_valid`` are low, so no transfer takes place on the edge at which the reset takes effect.
After ``rst_n`` rises, the core side fetches the lane-disable field from the management side,
and ``op_ready`` stays low until it has arrived. This needs ``mgmt_clk`` running and
``mgmt_rst_n`` released. A write that is waiting for its answer takes effect with this fetch, so
``rst_n`` alone never drops a written field.

``mgmt_rst_n`` resets only the register port's handshake and the management side's copy of the
field. The copy then reloads from the newest field that the core side holds, whether applied or
waiting, so a management reset alone never enables a disabled lane and never drops an answered
write. While ``mgmt_rst_n`` is asserted, and from the moment it falls, ``mgmt_ack`` is low and no
request is taken. A read that has not been answered when ``mgmt_rst_n`` falls is lost. A write
that has not been answered may or may not take effect. The reloaded copy shows which, and the
core side keeps that field, so the requester reads ``LANE_DISABLE`` after the recovery and
writes again if the field is not the one it wrote. Operations on the core side go on
undisturbed.

A reset is alone when the other side's reset and recovery have ended before it falls, and the
other reset stays released until this reset's own recovery has ended. When both resets are
asserted at the same time, at power-up from any state as well as later, the field is cleared to 0.
When one reset falls while the other side is still recovering, the field after both recoveries is
0 or a field that was written before, and ``LANE_DISABLE`` read after both recoveries shows which.

Each reset must stay asserted for at least the length that the specification gives, counted in
rising edges of its own clock while the reset is asserted. After ``mgmt_rst_n`` rises, ``mgmt_req``
must stay low on the first ten ``mgmt_clk`` edges, so that the earliest request is taken on the
eleventh (the specification's earliest request that may be offered).

Scan
----

With ``test_mode`` high, both resets come straight from their ports. With ``scan_en`` high, every
scan flop shifts from its chain's ``scan_in`` to its ``scan_out``. Both are held at 0 in
functional operation.
