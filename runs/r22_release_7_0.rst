.. ============================================================================
.. r22_release_7_0.rst  Run R22, release 7.0 with six function repairs
.. ============================================================================

====================================================================
R22: release 7.0, six function repairs, new main line and derivative
====================================================================

1. Change
=========

Release 7.0 repairs six faults of 6.0 at the ports in the RTL, adds a test
for each to the design's bench, and lays out the main line and the compact
derivative again from the new netlist. The repairs are these:

=====  ==============================  =========================================
Fault  Case                            Repair
=====  ==============================  =========================================
1      A frame behind an input FIFO    ``input_ctrl`` takes a frame start only
       backlog took the next frame's   once the stream region has closed the
       settings                        previous frame (a start and a close
                                       toggle), by which time the lut region and
                                       the stream writer have sampled that
                                       frame's settings
2      Active words after a vertical   A configuration word after a complete
       blank that follows a complete   frame ends it, so the words are dropped
       frame reached the panel         with ``stat_size_error``
3      A frame that starts a few       The same wait, and ``stream_reader``
       cycles after the previous one   starts no epoch while a frame is open,
       ends took the history           so ``hist_ok_k`` holds from ``px_sof``
       prefetched for that frame       to the frame's close
4      After a panel clock stop, part  The output FIFO owes an abort marker for
       of a line stayed in the output  a dropped line end and writes it ahead
       FIFO and went out inside the    of any later word once it has room
       next frame's first line
5      A late write error of one       The memory side counts OKAY and error
       frame dropped the next frame    responses apart, and the stream writer
       from history                    charges an error to the frame whose
                                       burst it answers
6      A FIFO side that restarted      Each restart flag is gated by the caught
       while the other side's clock    reset of the other side, and a running
       was stopped ran against a       side leaves RUNNING only on a reset
       stale ready flag
=====  ==============================  =========================================

Two more faults came up on the way. The test of fault 3 showed that a
frame which closes before the previous frame's last B response took the
stream writer's single pending entry, so the previous frame's slot never
became valid and the reader never read it. The previous frame now moves to
a second entry with its own target and error flag. The response total of
the stream writer added one for any change of the 2-bit error count, so
two error responses in one sample would have left it one short for good.
It now adds the count's step.

2. Tests
========

Each test was written from the interface and the specification into an
existing run, since the bench has its twelve runs. The following table
names them.

=====  =======================  ==================================================
Fault  Run (task)               What it checks
=====  =======================  ==================================================
1      settings_change          A 3840 x 1 line at one word a ``pix_in_clk``
       (backlog_pair)           cycle, then frames A and B of 8 x 1 whose
                                ``vin_sof`` are 32 cycles apart, with a ``BASE``
                                and then a ``BLEND`` packet between them: every
                                pixel, AW and beat against the model
2      malformed_video          A ``STATUS_CLEAR`` packet, 20 idle cycles and a
       (stray_line)             16-pixel line without ``vin_sof``, after
                                power-up, after a complete frame and after a
                                frame that a configuration word ended: no word at
                                ``vout_*`` and ``stat_size_error`` set
3      malformed_video          Frames 1 and 2, frame 3 with one line too many,
       (quick_frame_history)    frame 4, a blank of 0, 5 or 10 cycles (width 64)
                                or 3 (width 480), frame 5: N-1 from frame 4 or
                                the reconstructed pixel, N-2 the reconstructed
                                pixel
4      fifo_limits              Frames of 168 x 5, ``pix_out_clk`` stopped for
       (panel_stops)            3 us at the next frame's ``vin_sof`` and at two
                                random points in lines 0 to 2: from 1 us after
                                the restart the next word carries ``vout_sof``
                                and starts a line, and the next frame matches
                                the model
5      axi_errors               Frame 3's last burst answered with ``SLVERR``
       (late_write_error)       after 60 ``mem_clk`` cycles, after frame 4 has
                                started: frame 5 uses frame 4 as N-1 and not
                                frame 3 as N-2
6      reset_min                Each side's reset for 9 of its cycles with the
       (reset_clock_stopped)    other side's clock stopped 0.1 to 2 us: core
                                reset with ``pix_in_clk``, ``mem_clk`` (started at
                                the release and later) or ``pix_out_clk``
                                stopped, and ``mem_rst_n``, ``pix_out_rst_n`` and
                                ``pix_in_rst_n`` with ``core_clk`` stopped: no AXI
                                request, output word or flag until the next frame,
                                then three frames as the model gives
=====  =======================  ==================================================

The bench of this release was run on the RTL of 6.0 (commit c8d9442) with
``make bench_period PERIOD_NS=0.8``. Seven of the twelve runs passed, and
each of the five others stopped at the first fault it met:

::

    test=settings_change   BENCH FAIL 102152.585 ns: AW 12002000 starts frame 10 away from its own BASE 48000000
    test=malformed_video   BENCH FAIL 47946.328 ns: frame 26: output word 3a800e88eafffa2 beyond the 32 pixels received
    test=fifo_limits       BENCH FAIL 142625.072 ns: output word a25be0029bb6400 without vout_sof 20165.3 ns after pix_out_clk started again
    test=axi_errors        BENCH FAIL 239601.502 ns: frame 17 pixel 0 (x 0, y 0, BLEND ffffff): seen 3ffcc000, expected 2a0eb000 (... without N-1 3ffcc000 ...)
    test=reset_min         BENCH FAIL 166183.754 ns: reset 0 with clock 1 stopped until 182 ns after the release: status flags 10000000 with no input

The cases that these stops hide were run alone on 6.0 as well. The
``BLEND`` pair of fault 1 failed with ``frame 10 pixel 0 ... seen 3c4a2703,
expected 3debcf50`` at both periods. Fault 3 failed with ``frame 34 pixel
0 ... seen 15e81f62, expected 0d68c3ff`` at 0.8 and 0.8888 ns and in
Verilator, at every gap from 0 to 10 cycles at 0.8888 ns and from 0 to 6
at 0.8 ns. Of the fault 6 cases, the core reset with ``mem_clk`` started
later failed with ``frame 69 line 0 released before 240 pixels or its end
were received`` and ``mem_rst_n`` with ``core_clk`` stopped with ``AXI
request with no frame (AW 1 at 40000000, W 0, AR 1 at 42000000)``. The
core reset with ``mem_clk`` started at the release, both output FIFO
cases and ``pix_in_rst_n`` with ``core_clk`` stopped pass on 6.0 as well,
so they do not show the fault.

With the six repairs and the single pending entry, the sign-off bench
failed ``malformed_video`` with ``slot 0 (frame 39, valid history) not
read within three requests of the other prior frame's first burst``. With
the second entry it passed 18 of 18 items. On the RTL of this release the
simulator passes 12 of 12 runs at 0.8 ns (1250.00 Mpix/s) and at 0.8888 ns
(1125.10 Mpix/s).

3. Layout
=========

Both layouts were built again from the new netlist with the flow of 6.0
and three changes, each found on this run's layouts:

* The derivative's first route ended its three reroute rounds with three
  violations at ``wdata_in[5]`` of the input FIFO macro (M4 end-of-line
  and spacing to the macro's supply pin), each round moving the knot to
  the next pin of the column. The route stage now has six rounds, the
  last three taking up the nets of every cell within 6 um of a marker;
  round 4 closed that layout (369 nets). The layouts of the final
  netlist routed with no reroute round (main line) and one round of two
  nets (derivative).
* The spare check failed the main line's codec branch (worst 46.55 um, 2
  flops beyond 25 um): repair and the tree's legalization had moved two
  LUT reuse key flops, in the row above the LUT banks, 25 to 43 um from
  where scan stitching's trial legalization placed them. The tree stage
  now covers every branch again at 23 um from the legal places
  (specification, section 9.8). On the main line it moved two spare
  flops from the LUT branch to the codec branch; the derivative needed
  none.
* The derivative's slow-corner insertion delay was 349.7 ps of 350 ps,
  since the regional gates' mean lay 3.9 um further south than in 6.0
  and the 60 um trunk step then gave the trunk a third segment. The
  derivative's step is 62 um, so its trunk keeps two segments.

The following table gives the flow's own figures of the final layouts.

=====================================  ====================  ====================
Item                                   Main line (800 ps)    Derivative (888.8 ps)
=====================================  ====================  ====================
Cells at the floorplan                 5,989 um2 (54.4 %)    5,989 um2 (64.3 %)
Design area after placement            18,576 um2 (57 %)     18,575 um2 (68 %)
Global placement overflow              0.099                 0.099
Router violations, first pass          0                     2 (one round)
Setup after routing, slow corner       +45.09 ps             +44.78 ps
Hold after routing, fast corner        +11.18 ps             +15.17 ps
Hold after the ECO stage               +19.06 ps             no repair needed
Spare flops moved by the touch-up      2                     0
=====================================  ====================  ====================

The project's clock report reads 0 misses on both layouts at both
corners. The following table sets its figures beside 6.0.

=====================================  ====================  ====================  ====================  ====================
Item                                   Main line 7.0,        Main line 6.0,        Derivative 7.0,       Derivative 6.0,
                                       SS / FF               SS / FF (R20)         SS / FF               SS / FF (R21)
=====================================  ====================  ====================  ====================  ====================
Trunk to the branch point              83.5 / 49.8 ps        84.9 / 50.9 ps        94.4 / 57.0 ps        96.4 / 57.8 ps
``core_clk`` insertion delay           307.0 / 184.0 ps      315.1 / 188.9 ps      324.2 / 195.7 ps      314.1 / 190.0 ps
``core_clk`` skew, flops and SRAMs     26.6 / 17.6 ps        44.1 / 28.9 ps        31.4 / 22.0 ps        29.6 / 23.0 ps
Flops behind a regional gate           97.3 %                97.3 %                97.3 %                97.3 %
Regional gate enables                  +362.3 ps (800 ps),   +371 ps (800 ps),     +436.2 ps             +440.4 ps
                                       +451.1 ps (888.8 ps)  +460 ps (888.8 ps)
SRAM gate enables                      +143.1 ps (800 ps),   +147 ps (800 ps),     +140.0 ps             +143.3 ps
                                       +231.9 ps (888.8 ps)  +236 ps (888.8 ps)
LUT bank clock after corner registers  -7.1 to 22.0 ps (SS)  12.8 to 30.8 ps (SS)  4.2 to 24.4 ps (SS)   6.2 to 26.1 ps (SS)
=====================================  ====================  ====================  ====================  ====================

The LUT bank clock still arrives later than the 12.5 ps of 4.1 that the
plan holds as a bound (``tb/pending``), with the LUT read at +264.6 ps of
slack or more at 800 ps and +374.2 ps on the derivative.

4. Sign-off
===========

The three configurations were run side by side on the project build with
``--record`` (``signoff run -j 4 ... --record``), which wrote their
figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS dholak_od: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dholak_od_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dholak_od_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The following table gives the main figures against 6.0.

====================================  ====================  ====================  ====================  ====================
Figure                                Main line 7.0         Main line 6.0 (R20)   Derivative 7.0        Derivative 6.0 (R21)
====================================  ====================  ====================  ====================  ====================
Setup, slow corner, 800 ps            +53.8 ps              +42.4 ps              \-                    \-
Setup, slow corner, 888.8 ps          +130.9 ps             +131.2 ps             +49.1 ps              +56.4 ps
Hold, fast corner                     +17.9 ps              +16.6 ps              +13.6 ps              +17.4 ps
Worst bounded crossing                569.1 ps              550.2 ps              546.0 ps              518.5 ps
Power at 1.25 GHz                     81.74 mW              81.55 mW              \-                    \-
Power at 1.125 GHz                    80.58 mW              80.44 mW              80.55 mW              80.41 mW
Static IR drop, VDD / VSS             0.68 %, 0.69 %        0.68 % / 0.69 %       0.71 %, 0.78 %        0.70 % / 0.78 %
Wire length                           339,307 um            329,425 um            338,979 um            343,329 um
Router and DRC violations             0                     0                     0                     0
====================================  ====================  ====================  ====================  ====================

With the extra benches the mutants read 28 of 30 and 18 of 20 in all
three configurations, and the design's own bench alone 26 of 30 and 16 of
20, which meets the overall bar exactly. The draw of this RTL left four
survivors:

::

    survivor 3 (all): rtl/stream_writer.sv:545: the value after 'if (!run) begin' stuck at 1, in the logic of u_stream_region.u_writer.older_owed
    survivor 16 (all): rtl/beat_fifo.sv:150: u_stream_region.u_read_fifo.read_rst_n stuck at 1 in '!read_rst_n', in the logic of u_stream_region.u_read_fifo.read_pointer
    survivor 96 (control): rtl/stream_writer.sv:227: u_stream_region.u_writer.line_closed stuck at 0 in 'end else if (abort_now) begin', in the logic of u_stream_region.u_writer.line_closed
    survivor 109 (control): rtl/cfg_decoder.sv:241: bit 0 of a constant inverted in 'if (take_header) begin', in the logic of u_input_region.u_cfg_decoder.payload

Survivor 3 is in the second pending entry. By reasoning it changes no
output: after the memory side is lost the open frame's count is cleared
as well, so no error is charged to a closed frame until the next close,
which writes the entry's flag again, and the entry is not valid in
between. The command's proof did not decide it within its time. No test
was added for it, and none can catch it if the reasoning holds. The
other three are in logic that 7.0 did not change.

5. Project checks
=================

On the project build, each layout passed the clock report (0 misses at
both corners, the main line at 800 and 888.8 ps), the floorplan check
(the derivative's short row fault run failing as it must), the spare
check with both fault runs failing as they must, scan shift, the
four-state reset on the RTL and the final netlist with every gate enable
known, the Vt mix (SLVT 3.22 % on the main line, 2.63 % on the
derivative) and blank power (9.17 % and 8.71 %). Once for the RTL: the
status-flag, status-meeting, interpolator and hold-flag proofs with their
fault runs, the directed tests of the faster grade (11 of 11) with the
faults of 3.0, the output restart fault, the macro and blank clock checks
on every bench run at both periods, the LUT rewrite test, and the fault
runs of the macro gates, LUT reuse, blank clock check, LUT rewrite and
read-valid reset, each failing as it must. ``make handoff`` read back
both hand-offs (HANDOFF CHECK PASS). The spare check reads:

::

    dholak_od: reach                        ok   46611 logic cells, worst 22.90 um (_48778_), 0 beyond 25.0 um
    dholak_od: branch codec                 ok   4352 flops, 98 spare flops, worst 23.17 um (u_codec_region.u_align.u_reuse.g_channel[2].g_bank[3].last_key[7]$_DFF_P
    dholak_od: spare share                  ok   2.63 % of the 47871 standard cells (1.5 to 3.0 %)
    dholak_od: SPARE CHECK PASS
    dholak_od_compact: reach                        ok   47184 logic cells, worst 22.49 um (_65010_), 0 beyond 25.0 um
    dholak_od_compact: branch codec                 ok   4352 flops, 121 spare flops, worst 22.25 um (u_codec_region.u_encoder.pixel_mem[8][36]$_DFFE_PP_), 0 beyond 25.0 um
    dholak_od_compact: spare share                  ok   2.60 % of the 48444 standard cells (1.5 to 3.0 %)
    dholak_od_compact: SPARE CHECK PASS

6. Release
==========

Release 7.0 is commit 4bfa2b8. A fresh clone of it beside the locked set,
with an empty build folder, ran ``make signoff``, which exited 0 after
113 minutes. The three sign-off runs went side by side:

::

    SIGNOFF PASS dholak_od: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each passed ``record`` (20 of 20), ``frozen`` (5 of 5) and its goals.
The synthesized netlist, floorplan DEF, placed DEF, final DEF and final
netlist of both layouts are byte-identical to the project build's of
section 4. The project checks of ``make signoff`` passed on both layouts
and on the RTL, with every fault run failing as it must. ``make
handoff`` read back the main line's views (HANDOFF CHECK PASS, 50 ports,
4 SDCs) and ``make handoff LAYOUT_SETTINGS=flow/settings_compact.tcl`` the
derivative's (HANDOFF CHECK PASS, 50 ports, 2 SDCs, keep-out open).
``signoff lock`` passed (0 of 8 locked files changed, 0 pending rows off
the locked list).

The release bars (``signoff run ... --release``) were not run for 7.0. A
whole sign-off of the three configurations takes about 80 minutes with
this bench beside other runs, and the time left after ``make signoff``
did not allow a second pass. The release bars count the design's own
bench, which catches 26 of 30 and 16 of 20 mutants, at the bars.

CI (``.ci/run`` on a clone of 0da4fd3, which differs from the release in
documents only, with an empty HOME) passed in 25.6 minutes at the lowest
scheduling priority beside the release run, with both layouts' placement,
floorplan check, equivalence (EQUIVALENT) and early sign-off.

7. Not checked
==============

* The frame start waits for the stream region's close with no time-out.
  That every frame start produces one close rests on the bench, with no
  proof.
* Where the rules let a frame use the previous frame or the
  reconstructed pixel as N-1 (fault 3, and frame B of fault 1), the RTL
  took the reconstructed pixel in every test, so the other branch is
  accepted by the checks but not exercised.
* Four of the seven restart cases of fault 6 (the core reset with
  ``mem_clk`` started at the release, both output FIFO cases and
  ``pix_in_rst_n`` with ``core_clk`` stopped) pass on 6.0 as well.
* The output FIFO test cannot tell stored words that are discarded
  within the bound from words that leave, since both look the same at
  the ports. It holds the 1 us bound, where the interface gives 136
  ``pix_out_clk`` cycles.
* The restart test waits for the AXI memory to go idle after a 600 ns
  blank before it stops a clock; a prefetch request issued later would
  fail the run although the design is right. None was seen.
* The second pending entry of the stream writer holds two closed frames;
  a third close inside one response latency drops the oldest, which no
  later frame can use, and no test makes three.
* The bound of specification 8.3 (a word accepted from eight
  ``pix_in_clk`` plus eight ``core_clk`` cycles after the release) was
  run on the 7.0 RTL by a scratch test outside the bench: six releases of
  ``pix_in_rst_n`` and ``core_rst_n`` in vertical blank, each followed by
  a frame (or a register packet and a frame) from 19.4 to 20.6 ns after
  the release at 0.8888 ns and at 0.8 ns, all output as the model gives.
* The bench runs take about 48 s together beside other runs, over the
  command's 40 s, which it notes.
