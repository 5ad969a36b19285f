.. ============================================================================
.. design_review.rst  Dholak-OD design review findings
.. ============================================================================

==============================
Dholak-OD design review
==============================

1. Findings
===========

The plan was reviewed by working concrete cases through it: ordinary
operation, limits and errors, and budgets. Each fault that could be shown
is listed below with its failing case, its severity, the fix or the reason
for none, and the test or run that covers it. The result column names the
run that produced it. The faster core grade of release 4.0 (``core_clk`` at
1.25 GHz on the same layout) was reviewed the same way, at the faster core,
at limits and mode changes, and against the budgets. Rows R26 to R28 are
its findings, and row R29 covers a case that release 3.0 left unsimulated.
The power recovery of release 5.0 (a clock gate on every SRAM clock pin and
LUT read reuse) was reviewed by working cases in ordinary operation, at
resets, writes and mode changes, and against the budgets. Rows P1 to P3
are its findings. The compact derivative of release 6.0 (the 5.0 netlist in
a smaller outline at 1.125 GHz, the main line unchanged) was reviewed by
recomputing its geometry with the floorplan script's strip rules and by
working the data flow, the clock, the budgets and the blank check. Rows C1
to C7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 20 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - On a 212 x 163 um die the 84 um LUT rows and the 84 um prefetch
       pair share a column: 84 + 84 = 168 um > 163 um.
     - high
     - Macro columns drawn to scale on the outline; prefetch pairs stacked
       on the west edge, LUT banks north-east, interpolators below them.
       The floorplan script derives places from LEF sizes.
     - Floorplan check (overlaps with macros, keep-out and die edge), seen
       to fail on a deliberately overlapping place; layout picture.
     - pass: floorplan check, 0 misses (R01); seen to fail on an overlapping macro
   * - R2
     - Enable flops clocked at their gate's early tap lead the gated leaves
       by 170 to 230 ps, which breaks the 80 ps skew target.
     - high
     - Enable flops are ordinary balanced leaves of the ungated tree; the
       enable path is budgeted after the leaf-to-gate difference.
     - Clock report of the routed layout: skew over all ``core_clk`` flops
       and SRAM clock pins, and each gate enable's setup at the gate's own
       clock arrival.
     - pass: skew 17.5 ps SS, enable slack +464 ps at the gate's clock (R05)
   * - R3
     - Output release at 224 pixels leaves 0.2 pixel a line: 221.9 pixels
       are needed and the pointer synchronizer's spread costs 1.9.
     - medium
     - Release at 240 pixels or the line's last pixel; peak about 246 of 256.
     - Testbench run ``out_rate``: 597 and 591 MHz output with a forced core
       bubble a line, no underrun, every pixel checked.
     - pass: ``out_rate`` (commit 543a27e)
   * - R4
     - A core reset inside an accepted write burst flushed the FIFO and
       WLAST never came; reads were left with RREADY low.
     - high
     - The memory side completes accepted bursts, keeps RREADY high and
       discards read data, issues nothing new, then reports idle before
       the pointers restart.
     - Testbench run ``reset_axi``: a core reset at every beat of a write
       and a read burst with WREADY and RVALID stalls.
     - pass: ``reset_axi`` (commit 543a27e)
   * - R5
     - The synchronous reset never reached gated regions, so the input
       FIFO's read pointer came out random.
     - medium
     - Every regional enable is forced on while the core reset is asserted;
       minimum reset length given.
     - Four-state reset simulation; testbench run ``reset_min`` (minimum
       length in vertical blank and at power-up from a random start).
     - pass: ``reset_min`` and the four-state reset simulation (commit 543a27e)
   * - R6
     - A still picture was overdriven because N was indexed by the raw
       value and N-1, N-2 by decoded values.
     - high
     - N is indexed by its reconstructed value; the offset is added to the
       raw pixel.
     - Reference model and testbench run ``still``: output equals input
       over four frames with zero diagonal offsets.
     - pass: ``still`` (commit 543a27e)
   * - R7
     - A 360-beat line is 22.5 bursts of 16, so with whole-burst AWs each
       line waited for the next and the frame's last line deadlocked.
     - medium
     - Each line is 22 bursts of 16 beats and one of 8.
     - Assertions in every testbench run: AW and AR address and length
       against the line addresses, including each line's last burst.
     - pass: assertions in all eleven runs (commit 543a27e)
   * - R8
     - The write FIFO was said to cover 600 ns of fabric stall; with a burst
       waiting for its AW only 48 beats (about 455 ns) remain.
     - medium
     - 48 beats, about 455 ns, stated in the specification.
     - Testbench run ``axi_stall``: AW held off 400 ns (no loss) and 600 ns
       (overflow flagged, frame dropped from history, no protocol error).
     - pass: ``axi_stall`` (commit 543a27e)
   * - R9
     - A LUT packet with a bad checksum is rejected only after its payload
       has overwritten the table, since the payload cannot be buffered.
     - high
     - LUT packets carry at most eight words, held in flops and written
       only after the checksum passes.
     - Testbench run ``config_errors``: a corrupted LUT packet leaves the
       output unchanged against the old table.
     - pass: ``config_errors`` (commit 543a27e)
   * - R10
     - After a core reset with no configuration the stream writer could
       write frames at an unconfigured base, and random LUT contents could
       be applied.
     - high
     - Core reset selects bypass with no AXI traffic; overdrive is refused
       until ``FRAME_SIZE`` and ``BASE`` have been written.
     - Testbench run ``power_up``: no AXI traffic and output equal to input
       until configured; ``config_errors``: ``MODE`` written first is
       dropped.
     - pass: ``power_up`` and ``config_errors`` (commit 543a27e)
   * - R11
     - Late prior-frame data had no defined behaviour: waiting overflows
       the input FIFO, and continuing shifts the history for the frame.
     - medium
     - Pixels never wait for history. A missing block replaces that prior
       frame by reconstructed N to the frame's end, its late beats are
       discarded and ``stat_rd_late`` is set.
     - Testbench run ``axi_errors``: long R stall, one switch point per
       prior frame accepted, flag checked.
     - pass: ``axi_errors`` (commit 543a27e)
   * - R12
     - A minimum-length core reset could leave the input FIFO's pointers
       apart, since the other side's pointer returns after the core has
       left reset.
     - medium
     - Each side of every two-clock FIFO also takes the other side's raw
       reset through a synchronizer of its own, so both sides clear
       together, and a ready handshake restarts them.
     - Testbench run ``reset_min``: each reset at minimum length in each
       phase of a transfer, words checked in order.
     - pass: ``reset_min`` (commit 543a27e)
   * - R13
     - The first handshake for R12 deadlocked when the two resets were
       released a few ns apart: one side waited for a low flag while the
       other waited for a high one, so a FIFO never started after power-up.
     - high
     - The handshake of R12 (commit db5c70d).
     - FIFO tests with overlapping resets, 20 seeds; testbench
       ``reset_min`` with staggered releases.
     - pass (commit 543a27e)
   * - R14
     - The first frame after a change of size, base or mode was never
       kept as history, because its own validity was taken from its
       history-use flag.
     - medium
     - A separate flag carries the frame's own faults to the stream
       writer (commit e12a59f).
     - Testbench ``workload`` and ``power_up``: the second configured
       frame uses the first as N-1.
     - pass (commit 543a27e)
   * - R15
     - A burst commit moved the write FIFO's Gray pointer by up to 16 steps
       at once, so the memory side could see uncommitted beats.
     - high
     - The crossing pointer follows the commit pointer one step a cycle
       (commit 0564c03).
     - By construction the pointer advances one step a cycle; all eleven
       runs pass. A scratch probe of the workload, not kept, saw 0 of 6,480
       changes touch more than one bit.
     - pass (commit 543a27e)
   * - R16
     - A reset inside a frame's extra lines left half a pixel pair and an
       open line, which corrupted the next frame's first pixel.
     - medium
     - An abort marker is sent while such a line is open (commit 055edbc).
     - Testbench ``malformed_video``.
     - pass (commit 543a27e)
   * - R17
     - ``BASE`` or ``FRAME_SIZE`` written in a short blank while the
       prefetch still reads the two old frames. Every slot becomes invalid
       at the next frame start, but nothing says that the old slots' reads
       stop there, so a reader that kept fetching would fill the new
       frame's buffers from the old base.
     - low
     - No RTL change. The reader stops at the frame that carries the
       change, and the requests already queued reached the port within
       27 ns of ``vin_sof``. The testbench allows 100 ns, a bound that the
       specification does not give.
     - Testbench run ``settings_change``: ``BASE``, then ``FRAME_SIZE``,
       changed after an 800 ns blank. Every AW and AR is checked against
       its frame's own settings, no read of a dropped frame is allowed,
       and the output is checked against the model: no history in the
       changed frame, N-1 back in the next and N-2 in the one after. Seen
       to fail on a scratch copy of the RTL whose reader does not stop.
     - pass: ``settings_change`` (commit 0432c1b)
   * - R18
     - The write-stall room of 48 beats (about 455 ns) assumes three
       16-beat bursts behind the waiting one. With a line's 8-beat burst
       among them only 40 beats fit, about 340 ns of stall. At the
       narrowest width the 16 AW entries hold 16 lines of 3 beats, about
       100 ns.
     - medium
     - Fixed. Room is counted in beats: beats enter while the FIFO has
       room, and a beat that finds it full drops the frame. Behind a
       waiting 16-beat burst 50 beats fit at every alignment, and the
       interface gives the tolerance at both widths (section 4.4).
     - Testbench run ``axi_stall``: at full width an AW refused for 430 ns
       inside a line passes (the previous RTL failed it) and one refused
       for 800 ns drops the frame.
       At width 8, AW and W each refused for 100 ns pass, and an AW
       refused for 250 ns sets ``stat_wr_overflow`` and drops the frame.
     - pass: ``axi_stall`` (commit f04570c)
   * - R19
     - ``BLEND`` at 255 on a 1023-code transition: a pixel that steps from
       0 in frame N-1 to 1023 in frame N, with a table that asks for the
       full offset of -512, has the table value 511, and release 1.0
       outputs 513. A panel's calibration cannot apply its table in full.
     - medium
     - Release 1.1: a weight of 255 acts as 256, so the output is the
       table's value (specification, section 5.3). Made as a functional
       ECO on the 1.0 layout (run R14); in the main line from release 2.0.
     - Testbench run ``test=still,then=blend_full``: weights 254 and 255
       on every channel, at full swings both ways and at both clamp
       limits, checked against the model and against the rule directly.
       Seen to fail on the 1.0 RTL.
     - pass on 1.1 (run R14) and 2.0 (run R15)
   * - R20
     - The 1.1 fix added 63 cells in filler space, which changes the base
       layers: on silicon a full mask set for a two-code fix. With no
       spare cells on the die, the next fix of a few gates costs the same.
     - medium
     - Release 2.0 carries 33 groups of 26 spare cells and 4 ties, every
       logic cell within 25 um of a whole group, the flops scan twins on
       their region's gated clock and in the chains (specification,
       section 9.8). Groups, cells and reach are held on the final
       database by ``make check_spares``.
     - ``make check_spares`` on the 2.0 layout, and ``make
       check_spares_fault``, which removes group ``spare_g15`` and must
       see the check fail on missing cells and on reach (290 logic cells
       then lie beyond 25 um). The functional ECO of ``make eco_gds`` run
       on the 2.0 layout with a trial patch leaves every spare cell as
       planned.
     - pass (run R15); in 3.0, 37 groups of 30 spare cells and 4 ties,
       every logic cell within 22.95 um of a whole group, 812 logic
       cells beyond 25 um with ``spare_g15`` removed (run R17)
   * - R21
     - Each spare flop is put on the regional gate that clocks most flops
       within 25 um of it. The spare-cell map of release 2.0 (integration
       notes, section 11) gives 16 groups on the codec gate, 11 on the LUT
       gate, 4 on the stream gate and 2 on the input gate (``spare_g20``
       and ``spare_g21``), so 32, 22, 8 and 4 of the 66 spare flops. None
       is on the output gate, none on ungated ``core_clk``, and none in
       ``pix_in_clk``, ``pix_out_clk`` or ``mem_clk``. A metal-only change
       that needs a register there finds no spare flop on its clock. It
       must move a spare flop's clock pin in metal onto a nearby leaf net
       of that clock, which changes the tree's sinks so that the clock
       report's insertion delay and skew must be judged again, or change
       the base layers.
     - medium
     - Release 3.0 plans the spare flops by clock branch: six flops a
       group, assigned after global placement so that every flop of each
       of the nine branches (five regional gates, ungated ``core_clk``,
       ``pix_in_clk``, ``pix_out_clk``, ``mem_clk``) lies within 25 um of
       a spare flop on its own branch, with at least two a branch, each on
       ``scan_en`` and in a chain of its clock (specification, section
       9.8).
     - ``make check_spares`` prints each branch's spare flops and worst
       distance and fails on a branch with fewer than two or a flop
       beyond 25 um. ``make check_spares_branch_fault`` puts the six
       flops of ``spare_g12`` on the codec clock and must fail. Scan shift
       through all 16 chains on the final netlist.
     - pass (run R17): worst distances 20.79 to 23.19 um, 2 to 97 spare
       flops a branch, 222 in all; the fault run fails on the flops'
       branch, on ``pix_out_clk`` (one spare flop left) and on reach; SCAN
       PASS
   * - R22
     - Release 2.1 makes ``STATUS_CLEAR`` write-one-to-clear with no new
       register: the mask is read from payload slot 5 [7:0] of the
       decoder, which LUT packets share and which is clocked by the gated
       input clock, while the clear acts one ``core_clk`` cycle after the
       checksum, behind the clear toggle and its ``core_clk`` follower. If
       the next packet wrote the slot before that cycle, the accepted
       packet's clear would act with another mask. Firmware of 2.0 that
       wrote ``STATUS_CLEAR`` with a value other than 0xFF now clears fewer
       flags, or none for 0x00.
     - medium
     - The slot is written only by a payload word, and the word after an
       accepted checksum is at the earliest the next packet's header, so
       the slot holds the accepted mask in the cycle where the clear acts
       (specification, section 2.3). The compatibility case is stated for
       firmware in the integration notes, section 10.
     - Test ``status_clear`` of the testbench (run after
       ``config_errors``): single, several, 0x00 and 0xFF masks; a clear
       dropped for its checksum; ``STATUS_CLEAR`` with other registers in
       one packet; a second ``STATUS_CLEAR`` and a LUT packet right behind
       the clearing one at one word a ``pix_in_clk`` cycle and at one word a
       ``core_clk`` cycle, where the flag ports must step through the
       accepted masks alone; events in the clear's cycle for
       ``stat_axi_error``, ``stat_vout_overflow`` and
       ``stat_vout_underrun``; core reset. Equivalence of the 2.1 netlist
       with the patched RTL (sign-off equiv and ``make equivalence_2_1``
       at the 2.1 commit).
       ``make status_proof``: unbounded proof (k-induction) on
       ``status_flags`` that each of the eight flags is set by its event,
       also in the cycle of a clear that selects it, is cleared by a
       selecting clear without an event, holds under a clear whose mask
       bit is 0, and is cleared by core reset. ``make status_proof_fault``
       runs the same proof on a copy in which the clear beats the event.
       ``make status_meet`` on the input region (specification, section
       2.3), and from release 4.0 its fault run ``make
       status_meet_fault`` (row R28).
     - pass (runs R16 and R17). ``status_proof`` passes and ``status_proof_fault``
       fails with a counterexample, as it must. ``status_meet`` passes. In
       release 3.0 a configuration error never met a clear, and a size
       error and an input overflow could, so the proof stood for
       ``stat_vin_overflow``, ``stat_wr_overflow``, ``stat_rd_late`` and
       ``stat_size_error``. From release 4.0 a size error never meets a
       clear either, and the proof stands for ``stat_vin_overflow``,
       ``stat_wr_overflow`` and ``stat_rd_late`` (run R18)
   * - R23
     - ``core_clk`` at 1.25 GHz (0.8 ns) with ``pix_out_clk`` at 591 MHz:
       the core follows the input at 1188 Mpix/s, faster than the
       1182 Mpix/s drain, so after a release at 240 pixels the output FIFO
       rises by 19.5 pixels a line to about 263 of 256. Testbench run
       ``out_rate`` failed at 36585 ns (frame 3 pixel 2534) with
       ``stat_vout_overflow``. No release level serves both core clocks
       with margin: 1.125 GHz needs 222 pixels banked and 1.25 GHz allows
       at most 230, so the best level leaves 2 to 3 words on each side.
     - high
     - Release stays at 240 pixels. The output FIFO's write side holds
       the input controller back while it sees 124 words or more and its
       read pointer moves, and the pixels wait in the input FIFO
       (specification, section 7.2). At 1.125 GHz the hold acts only
       after an output overflow, when a stopped ``pix_out_clk`` starts
       again with the FIFO full, and while the clock is stopped it
       lapses, so the output FIFO overflows as before.
     - ``make bench_period PERIOD_NS=0.8``, run ``out_rate`` at 597 and
       591 MHz; the same at 0.8888 ns. Levels read from the simulation:
       margin to overflow at least 4 words at 0.8 ns and 6 words at
       0.8888 ns, margin to underrun at least 8 words.
     - pass: 12 of 12 runs at 0.8 and at 0.8888 ns (run R17)
   * - R24
     - ``core_clk`` at 1.25 GHz: the throughput figure of run ``workload``
       read 1188 Mpix/s, not 1250. The core is faster than the input, so
       the input FIFO runs dry, and each word that then arrived cost one
       cycle to load the word register before its first pixel was taken.
       That cycle counted on ``stat_in_stall`` (3586 stall cycles over
       69120 pixels, against 19 at 1.125 GHz), although the interface
       defines a stall as a cycle with an active pixel at the head.
     - medium
     - The first pixel of a word that finds the word register empty is
       taken from the input FIFO's head register in the cycle it is
       popped. The pop and the register enables keep their former logic,
       and the head is a flop, not the macro's read data.
     - ``make bench_period PERIOD_NS=0.8``, run ``workload``; the same at
       0.8888 ns.
     - pass: 1250.00 Mpix/s (0 stall cycles) at 0.8 ns and 1125.10
       Mpix/s (1 stall cycle) at 0.8888 ns (run R17)
   * - R25
     - ``core_clk`` at 1.25 GHz, found by a probe after release 3.0: the
       output FIFO hold (R23) can keep the last word of a line in the
       word register, popped while the hold is high, and configuration
       words still pop past it. After a short last line of 8m + 2
       pixels the encoder's block is closed, so ``codec_busy`` falls, and
       a LUT packet right behind the word is written while its two
       pixels still wait in ``input_ctrl``. They are then interpolated
       with the new table. A scratch bench at 0.8 ns showed it with
       ``pix_out_clk`` at 591 MHz, a 3,738-pixel last line after an
       input gap of 17 ``pix_in_clk`` cycles and a red LUT packet behind
       it (frame 0 pixel 7576 wrong in red), and with 540 MHz for the
       line's last 140 words; 1 of 324 and 3 of 228 swept cases at 591
       MHz failed. Only malformed video (which raises
       ``stat_size_error``) meets it. At 1.125 GHz the hold acts only
       after an output overflow.
     - low
     - None in release 3.0. Release 4.0: a configuration word leaves the
       input FIFO only while the word register of ``input_ctrl`` is
       empty, so a LUT write never passes a held pixel (interface,
       section 2.2).
     - ``make grade_lut_behind_hold``: the short last line after the
       input gap and the red LUT packet behind it, at 0.8 ns with
       ``pix_out_clk`` at 591 MHz, every output pixel checked against
       the model. It fails on the 3.0 RTL and passes on 4.0.
     - Closed. Fails on 3.0 (frame 0 pixel 7576 with
       the new table), passes on 4.0 (run R18)
   * - R26
     - Hang after a truncated line. A line ends without ``vin_eol`` after
       8m + 2 pixels, so the encoder's block stays open and
       ``codec_busy`` stays high. A LUT packet in vertical blank then
       waits in WRITE for the codec to drain, and while it waits no word
       leaves the input FIFO, so the next ``vin_sof`` word, whose early
       start would abort the line and close the block, never reaches the
       core. The input FIFO overflows until a reset. Present in release
       3.0 at both core clocks.
     - medium
     - A configuration word that reaches the input FIFO's head while a
       line is open first ends the line as an early ``vin_sof`` does
       (abort marker, ``stat_size_error``, frame kept off history), and
       leaves the FIFO after that (interface, section 2.2).
     - ``make grade_truncated_line``: the truncated line, a LUT packet and
       ``vin_sof``, then further frames, at 0.8 and at 0.8888 ns. One
       output pixel per input pixel, the status flags, the table and the
       following frames are checked against the model. It hangs on the
       3.0 RTL and passes on 4.0.
     - Closed. Hangs on 3.0 at both core clocks,
       passes on 4.0 with one output pixel per input
       pixel (run R18)
   * - R27
     - Crossing bound equal to the new core period. A Gray pointer
       launched in ``core_clk`` can step in consecutive cycles. With an
       800 ps bound at an 800 ps core, a bit changed at edge k may take
       790 ps and a bit changed at edge k + 1 only 45 ps from a flop
       clocked 70 ps earlier, so a ``mem_clk`` edge between them samples
       a code two steps from either (Gray 17 for a commit pointer at 16).
       At 888.8 ps the bound still held: 755 < 888.8 - 80.
     - low
     - Crossing bounds at 700 ps, derived from the source period less the
       skew limit less the clock-to-output: 655 ps against 720 ps
       (specification, section 7.4). The criterion is the period of the
       clock that launches the crossing.
     - Sign-off timing of every bounded crossing at 700 ps on the 4.0
       layout, with the worst crossing reported.
     - Closed. Worst bounded crossing 554.2 ps of
       700 ps (run R18)
   * - R28
     - Size-error meeting made unreachable by the new pop rule. With
       configuration words leaving the input FIFO only while the word
       register is empty (R25), no size error arises in a cycle where the
       decoder accepts a word, so the reach of ``make status_meet`` for a
       size error meeting a clear can no longer be reached, and ``make
       signoff`` fails on it.
     - low
     - The size-error meeting becomes a never-meets assertion like the
       configuration error's (specification, section 2.3), and row R22
       follows.
     - ``make status_meet`` with the new assertion, and ``make
       status_meet_fault``, the same proof on a copy with the 3.0 pop
       rule, which must fail on that assertion.
     - Closed. ``status_meet`` PASS, its fault run
       FAIL as it must (run R18)
   * - R29
     - Resets during the output FIFO hold. At 0.8 ns the hold acts in
       normal operation, and a reset of one domain can fall while it is
       asserted. Release 3.0 argued the outcome from the RTL and did not
       simulate it (run R17, section 9).
     - low
     - The hold itself needs no change. A core reset clears it, a
       ``pix_out_clk`` reset restarts the output FIFO and clears its
       level, and a ``pix_in_clk`` or ``mem_clk`` reset ends the frame
       while the hold follows the output FIFO's level (specification,
       section 8.1). The test showed another fault, present in 3.0 at
       both core clocks: after a ``pix_in_clk`` or ``pix_out_clk`` reset
       the frame slots stayed valid until the next frame start, so the
       stream reader kept prefetching them (13 read bursts in the first
       microsecond, reads for more than 7 us), where section 4.1 makes
       every slot invalid on any reset. Fixed in 4.0: the core's reset
       notice makes every slot invalid at once and stops new read bursts.
     - ``make grade_reset_in_hold``: each of the four resets alone, at its
       minimum length, in the middle of a hold at 0.8 ns with
       ``pix_out_clk`` at 591 MHz, with an access in the first cycle
       after it ends. ``make grade_reset_in_blank``: ``pix_in_clk`` and
       ``pix_out_clk`` resets at eight points of vertical blank while
       the next frame's prefetch runs. The model judges every read and
       write burst and the frames after each reset.
     - Closed. pix_in and pix_out runs fail on 3.0
       (read bursts after the reset), all pass on 4.0
       (run R18)
   * - P1
     - Reuse decided per channel and checked per bank. Pixel A at
       (N-2, N-1, N) = (300, 400, 520) is cell (2, 3, 4) and pixel B at
       (390, 400, 520) is cell (3, 3, 4). The odd-i banks keep their
       words and the even-i banks change, so a per-channel decision reads
       all four and the odd-i banks repeat their last read, which a
       per-bank check rejects on a correct design.
     - high
     - The decision is made for each bank: a bank skips its read when its
       own address repeats and it was not written or reset since
       (specification, section 5.4). The check exempts a core reset and a
       write to that bank.
     - ``tb/od_macro_checks.sv``, bound to every macro model, in ``make
       macro_checks`` (all twelve bench runs at 0.8 and 0.8888 ns) and as
       an extra bench of the sign-off's coverage and mutants; ``make
       fault_lut_reuse_off`` (the skip never taken) must fail on the
       repeated-read check; the sustained run's repeated-read share by
       ``make lut_reuse``.
     - Closed. 37.8 % of reads repeat on 4.1's RTL, none on 5.0's; the
       fault run fails as it must (run R20)
   * - P2
     - The equal flag alone. After a LUT packet rewrites the table in
       blank, the first black pixel of the next frame compares equal with
       the address left by the last black pixel of the frame before, so
       the read is skipped and the border uses the old table's corners.
       In four-state simulation the address register is unknown after
       reset, and so are the compare and the bank's gate enable.
     - high
     - A last-read-valid flop per bank, cleared by a core reset and by any
       write to that bank and set by a read. A read is skipped only while
       it is set and the address is equal.
     - ``make reuse_rewrite`` (``tb/od_reuse_tb.sv``): a flat field, a LUT
       packet that changes that cell's points, then the same field, every
       pixel judged by the model; ``make fault_reuse_rewrite`` with a
       write that leaves the flop set must fail. ``make reset_x`` and
       ``make reset_x_netlist`` with ``tb/gate_enable_x.sv``: no clock
       gate enable unknown after reset; ``make fault_read_valid_reset``
       without the flop's reset must fail.
     - Closed. Directed run passes, its fault run fails on the first
       pixel; 24 macro gate enables known on the RTL and the final
       netlist (run R20)
   * - P3
     - Some gates cannot sit at their pins. The prefetch pairs fill 33.44
       of 44 um, so one pin of each pair faces a strip under 14 um or the
       die edge, both without rows, and the nearest row is about 27 um
       away. A gate fixed at the pin coordinates lies off every row and
       legalization fails. The LUT columns are alike.
     - low
     - Each gate goes to the free row site nearest its pins, found by a
       query over the rows, and is fixed before the tree is built
       (``flow/cts.tcl``). Its output net may run over the neighbouring
       macro on M5 and above. The tree builder balances the gate and its
       net as the sink's delay.
     - ``make clock_report`` and ``make clock_report_1125``: every SRAM
       pin within the insertion and skew limits, each macro gate's output
       net length and enable slack at its own clock arrival, the gating
       levels of every SRAM pin.
     - Closed. See run R20 for the figures
   * - C1
     - Room for cells overstated. 5.0 placed 6,691 um2 of cells at global
       placement and 7,131 um2 after the clock tree, and at a width of
       159.84 um the halos, taps and blocked strips leave about
       8,300 um2 of rows, 80 % full, above any density that placement
       takes.
     - high
     - Rows recovered before width: the prefetch pairs' inner channel at
       14 um holds cells, the AXI pairs stand 14 um clear of the prefetch
       pins, the LUT block is flush east. First cut 165.456 x 174.960 um;
       the derivative sets its own placement density (0.70).
     - First placed run of the derivative: rows, placed area and density
       from the floorplan and placement logs, ``make congestion`` and the
       worst paths.
     - Closed. 10,593 um2 of rows, 6,691 um2 of cells at global placement
       (minimum feasible density 0.66), no overflow on a trial global
       route, +70.7 ps with ideal clocks (run R21)
   * - C2
     - The blank check as first planned fails a correct design. The codec
       enable follows the input enable and the output enable follows the
       lut enable, so a configuration word in blank clocks the codec
       region two cycles later and the output region three cycles later,
       and a core reset opens every gate.
     - high
     - The specification states which regions follow which (section 9.1).
       The check covers only blank spans after the frame has drained,
       with no configuration word, LUT write or reset, plus the enable
       latency.
     - ``tb/od_blank_sleep.sv`` in every bench run of ``make
       macro_checks`` at 0.8 and 0.8888 ns; ``make fault_blank_sleep``
       with the output region's busy flag inverted must fail.
     - Closed. 24 runs pass, 974 codec and 768 output spans at 0.8 ns;
       the fault run fails on the output region's clock, and mutant 19
       of the sign-off draw is caught (run R21)
   * - C3
     - The outline goal departs from the sheet's 53 % starting
       utilization: 29,000 um2 gives about 64 %, and at 53 % the core would
       be larger than 5.0's.
     - high
     - Not changed in kind. The derivative is an addition for area; the
       main line keeps the sheet's outline and utilization and stays
       signed off at both grades. The README gives the derivative's
       utilization beside the sheet's 53 % and says that it departs by
       design.
     - The main line's ``make signoff`` at both grades; the derivative's
       floorplan check reports its own utilization.
     - Closed. Derivative 64.2 % at the floorplan; main line unchanged at
       54 % with byte-identical netlists and DEF against 5.0 (run R21)
   * - C4
     - The AXI FIFO pairs, centred on the keep-out as the script placed
       them, face the N-1 prefetch pins across a 9.2 um strip that takes
       no cells, and the 70 um ``m_axi_`` span leaves 43 um with no rows
       north of it for 56 um.
     - high
     - The AXI pairs stand at least 14 um east of the prefetch pins
       (``axi_prefetch_clearance``); the ``m_axi_`` span is 40 um.
     - The derivative's floorplan check (pin sides and order, strips,
       macro places) and its router's pin access.
     - Closed. 14.38 um of rows between the N-1 prefetch pins and the AXI
       pair, 354 south pins in 40 um, 0 router violations (run R21)
   * - C5
     - Every flow script reads ``flow/settings.tcl`` at a fixed path with
       no override; the derivative also needs no trunk channel, no pin
       frame of 1.1, its own outline, utilization and density, and feed
       points of its own, since 24 of the main line's lie off its die.
     - high
     - One settings file, ``flow/settings_compact.tcl``, read last by
       ``flow/settings.tcl`` when ``LAYOUT_SETTINGS`` names it; the
       derivative's own sign-off common file with feed points from
       ``scripts/feed_points.py``. With the variable unset the main line's
       netlists and DEF are byte-identical to 5.0's.
     - ``make signoff`` compares nothing by itself; run R21 compares the
       main line's synthesized netlist, floorplan, placed and final DEF
       and final netlist with 5.0's, and its ``frozen`` check.
     - Closed. Byte-identical, ``frozen`` 5 of 5 (run R21)
   * - C6
     - The fallback of 14 um LUT pin channels needs 92.16 um east of the
       keep-out, where 81.73 um is left.
     - medium
     - Dropped; 14 um channels do not fit east of the keep-out at this
       width, and the channels take what is left (11.36 to 11.74 um).
     - None needed.
     - Closed
   * - C7
     - The ``vin_`` pins' span reaches the west column at the strip beside
       the keep-out, so their nets detour; and the strip rule leaves an
       island of rows between the prefetch column and the keep-out, too
       short for taps.
     - medium
     - The ``vin_`` pins are centred on the band north of the keep-out and
       route over the prefetch column; rows shorter than 5 um beside a
       macro halo or the keep-out are removed with their taps and blocked,
       and the floorplan check fails on any left.
     - ``make check_floorplan`` on the derivative, and ``make
       check_floorplan_short_row_fault``, whose floorplan keeps the island,
       must fail; ``vin_`` port timing in sign-off.
     - Closed. 10 short rows removed, the fault run fails on 10 rows
       (run R21)
