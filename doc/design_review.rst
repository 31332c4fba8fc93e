Design review
=============

The implementation plan was reviewed against the requirements before design work began, and a
second set of cases was worked through the plan afterwards. Each row gives the failing case, its
severity, the fix that the specification now carries, and the testbench run or flow run that
covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - v10 = v1*v2 + v3 issues at edge t, and the lanes' registered ready reaches the band at
       t+3, so v11 = v10*v4 + v5 issued at t+2 reads the old v10. Waiting for a fresh ready
       after every issue halves the FMA rate.
     - high
     - The issue control keeps its own exact copy of the pending-write table, set at issue with
       each destination's result edge.
     - testbench run ``chains`` (chain through vs1 against the model) and the throughput figure
       of run ``workload``
   * - R2
     - A dependent released only on the write edge always gets its operand at R+6, so the
       one-cycle own-lane bypass is never used.
     - medium
     - The issue control starts the reads of a dependent early enough that its addend meets the
       own-lane bypass at R+1.
     - run ``chains``, which asserts the completion spacing of an addend-only chain
   * - R3
     - Two shuffles at peak rate: the second operation's beat 0 overwrites the band input
       registers at edge c+4 while the first operation's beat 1 still needs them at c+5, so
       elements 4 to 7 of its result are wrong.
     - high
     - A beat-0 hold register in the band keeps all eight sources for two cycles.
     - run ``shuffle`` (back-to-back shuffles, shuffle then FMA)
   * - R4
     - v12 = v1*v2 + v12 followed by the same operation, with the second read on the first
       write edge. The addend does not pass the lane output register where the bypass was, so
       the old v12 is added.
     - high
     - The write bypass multiplexer sits on the bank read data, ahead of both the lane output
       register and the addend registers.
     - run ``chains`` (accumulation chain at every issue spacing)
   * - R5
     - An FMA writes v8 in bank 0 and a load writes v5 in bank 1 on the same edge, and the next
       operation reads both. A single bypass entry holds only one of them.
     - medium
     - One bypass entry per bank.
     - run ``chains`` (FMA and load writes on one edge, read by the next operation). An
       operation that reads a load's destination waits for the load's last beat, so no read
       meets a load write on its write edge, and the run shows only that neither write is lost.
   * - R6
     - With a plain toggle the clk side cannot fetch the lane-disable field after rst_n: with no
       write since power-up nothing is sent and op_ready never rises, and with fixed reset
       values the hang returns for one parity of the write count.
     - high
     - After rst_n the clk side flips a request toggle and the management side answers with its
       own toggle while it holds the field steady.
     - run ``reset_core`` after odd and even numbers of writes, and the handshake model
   * - R7
     - A management reset alone in mid-traffic with lane 2 disabled clears the field, so lane 2
       computes again, or the status is misreported.
     - medium
     - A management reset clears only the register port's handshake and the management copy,
       which reloads from the core side. A write is answered only once the core side holds it,
       so the reload never drops an answered write.
     - run ``reset_mgmt``, run ``reset_both`` (mgmt_rst_n in each cycle of a write) and the
       handshake model
   * - R8
     - rst_n falls 200 ps before edge N with op_valid high. A synchronously cleared op_ready
       falls only at N, so the core sees the operation taken while the band register is
       cleared, and its tag never completes.
     - medium
     - Ready and valid outputs are gated by the asynchronously asserted internal reset.
     - run ``reset_core`` (op_valid high while rst_n falls at several phases of clk)
   * - R9
     - The L1 accepts load A, then rst_n alone follows. After it, A's beats are written to the
       destination of load B and every later load is shifted by one.
     - medium
     - The interface requires the L1 return path to be reset with rst_n, and the testbench's L1
       model does so.
     - run ``reset_core`` with loads outstanding
   * - R10
     - About 85 mgmt_clk flops against chains of about 1,200 flops cannot form a balanced chain
       of their own.
     - low
     - The mgmt_clk flops head one band chain behind a lockup latch, and the shift mode times
       both clocks with one 10 ns waveform.
     - scan shift simulation and the chain-length report of the top (run clean-7: 20 chains of
       950 to 952 flops, all shift through)
   * - R11
     - The macro's signal pins lie along its 28 um edge. Rotated to face the logic, four macros
       need 112 to 128 um in a 107 um lane, and their M4 supply stripes run parallel to the M5
       straps.
     - high
     - Two mirrored pairs of unrotated macros (R0 and MY) face a shared logic channel.
     - lane floorplan run and the floorplan check of macro orientation
   * - R12
     - A minimum input delay of 0 against a 400 ps clock tree would need about 450 ps of hold
       padding on every input.
     - none
     - Port budgets count from the mean clock arrival at the port registers, so the tree
       latency cancels. The plan already implied it and now says so.
     - sign-off's hold check of the top at the fast corner (run clean-7: +10.0 ps, port budgets
       counted from the mean register arrival)
   * - R13
     - At the fast corner, 5% derates on about 216 ps of unshared clock path leave a lane to band
       bit about 5 ps short of hold, and the macros' 50 ps hold time needs about three buffers
       an input.
     - medium
     - About two BUFx2 per crossing bit are budgeted, the banks are clocked about 40 ps ahead of
       their drivers, the lane tree is held to 250 ps, and band and lane leaf latency are
       matched within 10 ps.
     - flat timing at the fast corner and the hold-buffer share script (run clean-7: func hold
       +8.2 ps, +25.8 ps across the lane boundary, hold buffers 2.00% of the lane's cell area and
       3.46% of the top's). The lane tree reaches 218.3 ps at SS against 250, where run clean-2
       reached 289.7 ps, and the band's leaves lie 0.3 ps from the lanes' at SS and 1.3 ps at FF,
       inside 10.
   * - R14
     - 28,000 cells at 0.12 um2 with four macros at 56% give about 107 x 72 um, not the
       116 x 78 um first written.
     - low
     - The lane outline is derived from the measured cell area at trial synthesis.
     - utilization figure of the placed lane

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Lane 0 disabled, independent FMAs. In three cycles a helper lane needs four multiplicands
       for its own two elements and two multiplicands and the addend of the borrowed element,
       seven words, while xi_data carries six, so the operation would take four cycles.
     - high
     - The borrowed addend reaches the helper lane on its wi_data port, which a healthy lane
       does not otherwise use.
     - run ``spare``, which measures two-thirds rate with each lane disabled
   * - S2
     - Field 0000 applied, 0001 written and waiting behind a load miss, then a management reset
       alone. The management copy reloads 0000 while the core side later applies 0001, and a
       later core reset reloads 0000 and re-enables the failed lane.
     - high
     - After a management reset the copy reloads from the newest field that the core side
       holds, applied or waiting.
     - run ``reset_mgmt`` (this sequence followed by rst_n) and the handshake model
   * - S3
     - The L1 takes beat 0 of store A, then rst_n clears the store queue. An L1 that counts beats
       takes beat 0 of the next store as a second beat, and every later store is shifted.
     - high
     - Each store beat carries its beat number in st_addr[5], so the L1 keeps no beat count.
       The interface states that a reset can leave a store half written.
     - run ``reset_core`` (rst_n between the beats of a store, with an L1 model that does not
       count beats)
   * - S4
     - In the top's database the lanes are abstracts, so a top-level drop analysis with only the
       band's four macros misses the lanes' current, most of the die's.
     - medium
     - Each lane's power from the workload, its four macros at 4 mW included, is applied at the
       lane's supply pins in the top's drop analysis, and the analysis fails if a lane has no
       power.
     - top-level IR drop in sign-off (run clean-7: 1.24% on VDD and 1.19% on VSS, every lane
       with the 36.9 mW of its own sign-off run)

Lane clock distribution review
------------------------------

The lane's two-level clock distribution (specification, Clocking, Lane tree) changes the
specification's clocking, so it was reviewed in the same way before its first flow run, from the
requirements, the specification and the change alone. The figures in the failing cases are the
review's own estimates from the kit's Liberty tables and the development run lane-clock-4.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The banks' lead is set at SS only. Their ``BUFx2`` chain keeps 0.52 of its SS delay at FF
       and the registers' tree about 0.63, so a 40 ps lead at SS shrinks to 23 to 28 ps at FF,
       and hold at a bank input fed by an early port register reads -39 to -34 ps at FF.
     - medium
     - The lane's hold repair at FF covers the bank inputs, and the lead stays 40 ps at SS. A
       routed balance that kept 40 ps at FF as well (run lane-clock-5) left the banks 88.4 ps
       ahead at SS and 52.1 ps at FF, and the skew across both levels, which counts the banks,
       read 142.2 ps at SS against 100 ps (run top-clock-2).
     - lane sign-off hold at FF: the bank inputs pass with the lead at 52.1 ps (run
       lane-clock-5), 25.2 ps (run clean-3) and 20.5 ps (run clean-7, whose lane is that of
       clean-4 to clean-6); the skew across both levels reads 86.7 ps at SS with the lead at
       41.8 ps (run clean-3) and 79.2 ps with the lead at 38.4 ps (run clean-7)
   * - L2
     - A far cluster's root wire (103 um) keeps 0.78 of its SS delay at FF, a near branch padded
       with ``BUFx2`` 0.58 to 0.64, so branches balanced within 10 ps at SS could part by 19 to
       43 ps at FF.
     - medium
     - None. At the tree stage of run lane-clock-5 the branch means spread over 28.3 ps at SS
       and 23.9 ps at FF, so the mixed ratios do not widen the spread at FF.
     - the top's clock report at FF, lane sign-off hold at FF (run lane-clock-5)
   * - L3
     - The clock pin now loads the tap with about 23 fF instead of 5.5 fF, which raises the tap's
       slew to 27 to 36 ps at SS. The lane's views and its clock latency are timed with an ideal
       transition on the pin, so lane sinks read 6 to 9 ps early at SS from the top.
     - medium
     - The lane's views and the lane latency of the top's clock report are timed with the tap's
       slew at the pin, and the top's clock report fails when a routed tap's slew lies more than
       5 ps from it. The first estimate, 27 ps at SS and 16 ps at FF, read 8.4 and 9.2 ps low on
       the routed taps of run top-clock-2 (32.9 to 35.4 ps and 22.0 to 25.2 ps), and the flow now
       takes 34 and 24 ps.
     - the top's clock report at SS and FF: run top-clock-2 failed it, and runs clean-3 and
       clean-7 pass with the routed taps at 31.0 to 31.4 ps and 32.6 to 35.3 ps (SS), and 20.3
       to 20.8 ps and 21.9 to 25.6 ps (FF)
   * - L4
     - The gates are copied after the scan reorder, so a chain hops between copies, and between
       clusters, at many links; with 19 to 43 ps of skew between them such a hop fails hold in
       shift by 8 to 32 ps.
     - low
     - The chains are reordered by clock net after the copies and heads are made, so a chain
       changes net only between groups.
     - lane sign-off hold in the shift mode, scan shift simulation (run lane-clock-5)
   * - L5
     - ``ICGx5`` reaches 60 ps of slew at about 27 fF at SS, so a gate that drove a 64-register
       group directly would read 151 ps, and the span rule never halves a group under 32.
     - low
     - None. The builder builds below every gate and head, so a gate drives only its tree's
       root buffers.
     - lane sign-off slew and the clock repair round's slow-pin report (run lane-clock-5)
   * - L6
     - One ``BUFx2`` is 21.4 ps at SS driving another and 25.9 ps driving an ``ICGx5``, so a chain
       of four sized at 20 ps a buffer overshoots by 10 ps.
     - low
     - None. The tree stage times each round and takes out a buffer that moves its branch away
       from the target, and the routed balance is judged by the lane's clock report.
     - lane clock report (run lane-clock-5)

Register-file clock gating review
---------------------------------

The gating of the register-file macros' clocks, with its flow changes, was reviewed from the
requirements, the specification and the change alone. The review ran while the first flow runs of
the change (release run clean-4 and development run gate-1) were in synthesis and placement, so it
came before any routed result but not before every run. The figures are the review's own estimates
from the kit's LVT Liberty tables at SS and FF and from the specification's budgets, with a lane
register mean of about 200 ps at SS and 130 ps at FF from the lane clock pin, and the macro figures
rest on its typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The specification gives the gate 25 to 35 ps at SS. An ICGx5 driving the 25 fF macro pin
       takes 52 to 57 ps at SS and 28 to 31 ps at FF, with a 70 ps slew at SS. The enable's advance
       on the registers is therefore about 95 ps at SS (not 65 to 75) and 53 ps at FF.
     - low
     - Correct the Clocking section to about 55 ps at SS and 29 ps at FF for the gate, and about 95
       ps and 53 ps for the advance.
     - run clean-7, whose lane is that of clean-4: each lane bank gate takes 53.4 to 54.3 ps
       at SS and 28.2 to 28.9 ps at FF with 52 and 26 ps of slew at the pin, and the Clocking
       section now gives these figures
   * - G2
     - The gate raises the banks' branch floor by about 31 ps at SS (54 ps of gate, less 23 ps that
       the BUFx12f gains driving 4 fF instead of 50 fF), to 115 to 145 ps against a target near 160
       ps. With fewer than two BUFx2 left to shed, the lead falls below 40 ps. At the 24 ps FF lead,
       each macro input is already 9 to 14 ps short.
     - medium
     - None to the design, because the gate keeps 0.54 of its SS delay at FF, close to the 0.53 to
       0.58 of the BUFx2 it replaces, so the FF lead stays near 24 ps. The tree stage should report
       the branch's BUFx2 count and fail when none is left.
     - run clean-7 (the lane of run clean-4): banks 38.4 ps ahead at SS and 20.5 ps at FF after
       the lane's clock repair, lane sign-off hold at FF +7.5 ps, lane hold-buffer share 2.00%
   * - G3
     - Gating setup at SS, with the gate's CLK 95 ps before the register mean and 51 to 57 ps of ENA
       setup: lane read enable (registered ``ctl_rd_en``) +770 ps, lane write enable (300 ps of
       logic) +520 ps, store-queue read enable +630 ps, write enable +750 ps. A ``read_next`` that
       used ``st_ready`` would leave about 360 ps for logic and wire. Hold at FF +85 ps.
     - low
     - None, because every enable is launched by a flop, as the specification states. A
       ``read_next`` found to depend on ``st_ready`` must be registered.
     - run clean-7: the lane's bank gate enables keep at least 224.7 ps of setup at SS and 101.8 ps
       of hold at FF; lane and top sign-off slack pass in both modes
   * - G4
     - The change swaps the store queue's gates to ICGx5 in ``top_clock.tcl`` but none in the lane,
       whose bank gates now skip the copy loop that makes the lane's ICGx5 copies. A bank gate left
       as the synthesised ICGx2 takes about 87 ps at SS, gives a 160 ps slew at the macro pin and
       raises the branch floor by about 64 ps.
     - medium
     - Swap each bank gate to ``ICGx5_ASAP7_75t_L`` in ``lane_post_cts.tcl`` where it is placed, as
       ``hang_banks`` does in the top.
     - None needed: the lane's upsizing step swaps every ICGx2, the bank gates included, and the
       lane of runs clean-4 to clean-7 has ICGx5 on all eight bank pins
   * - G5
     - The bank pins arrive about 40 ps before the register mean (near 160 ps at SS), so neither
       they nor the gates set the lane's latest sink against 250 ps. A report that took every
       sequential cell's clock pin would make the bank gates' CLK pins, about 95 ps ahead, the
       earliest sinks and add about 55 ps to the 100 ps skew.
     - low
     - None while the report counts only flop and macro clock pins, as the budget reads. It should
       name a macro pin as the earliest sink.
     - run clean-7: lane clock pin to its latest sink 218.3 ps at SS; skew across both levels 79.2
       ps at SS and 49.1 ps at FF
   * - G6
     - In shift, ``scan_en`` opens all 40 gates, so every macro is clocked on each 10 ns shift edge
       and written with whatever its write inputs carry, as before the change. ``scan_en`` is
       constant in each mode, so only ENA is timed. The gates are in no chain, and the lane's
       ``scan_en`` gains eight loads of 0.41 fF in the bank channels.
     - low
     - None, because the macro contents are in no chain and the timing at the macro pins in shift is
       unchanged.
     - run clean-7: scan shift through the lane's 4 and the top's 20 chains passes; shift-mode
       sign-off hold passes at both levels
   * - G7
     - The gate's enable is ``ren_in`` itself, so ``rdata_out`` changes on exactly the edges it did
       before. The view's arc from ``rclk`` is unconditional, so the forwarded elements are still
       timed as a one-cycle path from every edge. That no read comes while a forwarded beat waits
       rests on ``load_read | read_current | read_next``, not on the gate.
     - low
     - None, because gating changes neither when ``rdata_out`` holds nor its timing.
     - run clean-7: the testbench passes on the RTL and, in sign-off's gate-level check, on both
       netlists
   * - G8
     - ``lane_post_cts.tcl`` centres each gate on its pin's x, rounded to 1 um, at the pin's y.
       ``rclk`` and ``wclk`` lie 0.096 um apart, so both gates and the group's BUFx12f (same x,
       their mean y) start on one spot, half inside the macro. The legaliser must move 3.35 um of
       cells into the 12 um channel beside the 288 nets and their hold buffers.
     - low
     - Place the two gates on legal sites in adjacent rows beside the pin and the buffer a row away,
       padded by one site like the ECO's new cells, to keep the pin access that the router lost
       before (DRT-1231).
     - run clean-7, whose lane is that of runs clean-4 to clean-6: the lane's tree stage and
       repair rounds placed and routed the gates with no router stop
   * - G9
     - OpenSTA gives a pin in the clock network the clock's activity, two transitions a period,
       unless that pin carries annotated activity. Unannotated, the 40 gated macro pins stay at 2.42
       mW each at TT (96.8 mW), where 46 to 64% reads and 19.5% writes give about 25 to 32 mW. The
       40 gates themselves add about 0.3 mW.
     - medium
     - Annotate the gated nets from the workload activity, and make the power report list each
       ``rclk`` and ``wclk`` pin's activity and its source and fail on a clock-derived one.
     - run clean-7: make report-power reads every gated macro pin from the SAIF, and the die reads
       103.43 mW (estimate); sign-off power_mw 36.90 mW for the lane
   * - G10
     - A macro's ``rclk`` and ``wclk`` now come from two gates, a few ps apart (5% of about 55 ps
       plus load and wire), where one net fed both before. The view has no check between them, so
       nothing times the read on a write edge that must return the old word.
     - low
     - None, because the bank's write bypass supplies the new word on that edge and the macro's word
       is not used there.
     - run clean-7: testbench run chains passes on the gated RTL
   * - G11
     - Until the first reset edge clears the enable registers, each gate's latch holds X and its
       clock goes from 0 to X, which Icarus takes as a rising edge. A macro model that corrupts its
       array on an unknown enable then fills it with X, as with the ungated clock. An enable high as
       ``rst_n`` falls still clocks the macro once, as ``ren_in`` did.
     - low
     - None, because the contents are not reset and no control output depends on them.
     - the four-state check of CI passes on the gated RTL (CI on 965b60e and 489e320)
   * - G12
     - The bank gates lie between registers and macros inside the lane, and every lane port is
       registered, so no view arc reaches a gate. The views keep their clock-pin-to-output and input
       setup and hold arcs. The lane's mean register latency moves by about 0.1 ps even if its eight
       macro pins, 40 ps early among about 2,700 sinks, are counted.
     - low
     - None, because no arc or latency figure changes in kind.
     - run clean-7: the lane views were written again, byte for byte the committed abstract, and
       the views' latency check passes. Flat timing at SS and FF (run clean-7)
   * - G13
     - The Makefile's ``eco_round`` runs ``flow/scripts/eco_attempts.sh``, and both levels' ECO keys
       hash it, but the change does not contain that file. The change also drops the named reroute
       nets and pins (``net5891``, ``u_stq.g_row[0].line_q[37]/SE``) that had let the top's ECO
       rounds finish.
     - medium
     - Commit and review ``eco_attempts.sh`` with the change, and keep the named reroute nets as a
       fallback until a clean-checkout build has passed both ECO stages.
     - eco_attempts.sh came in commit 8eed4f2. Run clean-7 built both ECO stages of each level in
       one make from a clean checkout, and the top's first repair round stopped once (DRT-1231)
       and passed on its second attempt
   * - G14
     - ``BAND_LEAF_OFFSET`` moves from -5.0 to -7.8 ps on one trial, in which 3.5 ps more aim moved
       the band 3.3 ps. Both corners then land about 6.8 ps from the lanes' mean, 3.2 ps inside the
       10 ps budget, while the specification still gives 5.0 ps.
     - low
     - Give 7.8 ps and the runs behind it in the Clocking section.
     - run clean-7: the band tree in SLVT, aimed 9.5 ps early, reads -0.3 ps at SS and +1.3 ps at
       FF; the Clocking section gives the aim
