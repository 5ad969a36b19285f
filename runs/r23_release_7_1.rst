.. ============================================================================
.. r23_release_7_1.rst  Run R23, release 7.1, frame start kept at output
.. ============================================================================

====================================================================
R23: release 7.1, a frame start lost at the output FIFO, new layouts
====================================================================

1. Change
=========

In release 7.0 the output FIFO dropped any word that found it full, the
word that carries the frame start included, and a word that arrived in
the cycle in which the owed abort marker was written was merged into the
marker with its flags cleared. Nothing kept the frame's later words out,
and the read side released them as ordinary lines, since it aligns only
once after a restart. With ``pix_out_clk`` stopped across a frame start,
a later line of the new frame therefore left the block without
``vout_sof``, as one more line of the frame before.

The write side of ``vout_fifo`` now notes a frame start that it cannot
store, whether the FIFO is full or the start meets the owed marker, and
discards every later word of that frame up to the next word that carries
a frame start. An owed marker is still written as soon as there is room,
so the stored part of the line before it is released as in 7.0.
Interface section 5, row "Output FIFO full", states the rule. The change
adds one flop on the output region's clock and a few gates.

2. Tests and proof
==================

The bench's ``fifo_limits`` run ends with two new cases at 168 x 5 in its
``panel_stops`` task. Frame B follows frame A 40 to 200 idle cycles
behind, and ``pix_out_clk`` stops either in the cycle of A's ``vin_sof``
(restart after 1.5 to 2 us) or inside A's lines 3 and 4, so that A alone
fills the FIFO. In both, B's ``vin_sof`` word is dropped and the clock
starts again while B's later lines arrive. A plain frame follows, which
must start with ``vout_sof``, keep its history and leave only
``stat_vout_overflow`` set. The output sink now also holds every word with
``vout_eol`` to the last word of a line of the frame whose ``vout_sof``
came last, in line order.

On the RTL of 7.0 (commit 4bfa2b8) with this bench, ``fifo_limits``
fails at both core periods and the eleven other runs pass:

::

    0.8 ns     BENCH FAIL 162064.634 ns: output line without a frame start of its own: word ac77ab96b1dea80 at vout_* is frame 19 line 3 x 126, sent inside frame 18
    0.8888 ns  BENCH FAIL 162824.994 ns: output line without a frame start of its own: word ffd4374fff58673 at vout_* is frame 19 line 4 x 106, sent inside frame 18

On the RTL of 7.1 the simulator passes 12 of 12 runs at 0.8 ns and at
0.8888 ns (``make bench_period``), and ``fifo_limits`` ends with
``run fifo_limits: 24 frames, 44549 output words`` and ``BENCH PASS``.
The run grows from 160.2 to 172.0 us of simulated time at 0.8 ns.

The bench hits the case of a start that finds the FIFO full, but no run
makes a start meet the owed marker, a window of one cycle. A trial run
with a display on each case counted two starts dropped on a full FIFO in
``fifo_limits`` and no start meeting the marker in ``fifo_limits``,
``reset_min`` or ``config_errors``. The proof ``make start_kept``
(``formal/start_kept.sv``) covers both cases: from any state after the
write side is cleared, behind a frame start offered to the FIFO that did
not reach its RAM with the start flag, only an abort word or the next
frame start is written. It passes on 7.1, fails on the 7.0
``vout_fifo.sv`` at step 3, and ``make start_kept_fault`` fails it on a
copy without the discard and on a copy that loses the start only on a
full FIFO, both at step 5.

3. Layout
=========

Both layouts were built again from the new netlist with the flow of 7.0.
The first release run of the derivative (section 6) found one miss that
the flow's own figures had not shown, and the derivative's tree stage
changed for it:

* The derivative's clock report failed at the slow corner with an
  insertion delay of 353.1 ps at ``g_bank[3]`` of the LUT (limit 350 ps),
  and the LUT bank clocks arrived up to 55.9 ps after their earliest
  corner register. The rows around the LUT bank clock gates are full, and
  legalization had pushed the buffer that the tree builder places behind
  each of these gates up to 44 um away, so the clock ran out to the
  buffer and back to the macro pin beside the gate.
* A gate that drives a single macro clock pin is now left without a
  buffer where the settings ask for it (``single_pin_gate_buffered 0``),
  and the derivative's settings do. The main line keeps its buffers, and
  its layout is byte-identical to the one built before the change.

The following table gives the flow's own figures of the final layouts.

=====================================  ====================  ====================
Item                                   Main line (800 ps)    Derivative (888.8 ps)
=====================================  ====================  ====================
Synthesized cells                      39,191                39,191
Design area after placement            18,545 um2 (57 %)     18,563 um2 (68 %)
Global placement overflow              0.0998                0.0986
Router violations, first pass          3, closed by one      3, closed by one
                                       reroute round of one  reroute round of one
                                       net                   net
Setup after routing, slow corner       +39.73 ps             +33.42 ps
Hold after routing, fast corner        +12.60 ps             +15.19 ps
Hold after the ECO stage               +19.07 ps             no repair needed
Spare flops moved by the touch-up      0                     0
=====================================  ====================  ====================

The project's clock report reads 0 misses on both final layouts at both
corners, the main line at 800 and 888.8 ps. The following table sets its
figures beside 7.0 and beside the derivative's first 7.1 tree.

=====================================  ====================  ====================  ====================  ====================
Item                                   Main line 7.1,        Main line 7.0,        Derivative 7.1,       Derivative 7.1,
                                       SS / FF               SS / FF (R22)         SS / FF               first tree, SS
=====================================  ====================  ====================  ====================  ====================
Trunk to the branch point              84.6 / 50.6 ps        83.5 / 49.8 ps        93.4 / 56.4 ps        95.1 ps
``core_clk`` insertion delay           310.0 / 185.6 ps      307.0 / 184.0 ps      328.1 / 196.1 ps      353.1 ps (miss)
``core_clk`` skew, flops and SRAMs     27.4 / 17.2 ps        26.6 / 17.6 ps        27.6 / 23.5 ps        71.1 ps
Flops behind a regional gate           97.3 %                97.3 %                97.3 %                97.3 %
Regional gate enables                  +364.6 ps (800 ps),   +362.3 ps (800 ps),   +436.7 ps             +474.9 ps
                                       +453.4 ps (888.8 ps)  +451.1 ps (888.8 ps)
SRAM gate enables                      +151.1 ps (800 ps),   +143.1 ps (800 ps),   +158.5 ps             +199.0 ps
                                       +239.9 ps (888.8 ps)  +231.9 ps (888.8 ps)
LUT bank clock after corner registers  11.0 to 22.8 ps (SS)  -7.1 to 22.0 ps (SS)  6.8 to 16.8 ps (SS)   15.9 to 55.9 ps
=====================================  ====================  ====================  ====================  ====================

The LUT bank clock still arrives later than the 12.5 ps of 4.1 that the
plan holds as a bound (``tb/pending``), with the LUT read at +292.7 ps of
slack or more at 800 ps and +373.3 ps on the derivative.

4. Sign-off
===========

The three configurations were recorded on the project build with
``signoff run ... --record``, the derivative again after its tree change
(``--only size,placement,routing,power,ir,slack,constrained,exceptions,corners``),
which wrote their figures to ``runs/signoff.csv``. The whole sign-off of
all three ran in the release run of section 6:

::

    SIGNOFF PASS dholak_od: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The following table gives the main figures of that run against 7.0.
Crossings are the bounded ``set_max_delay`` paths between clocks, read
from the sign-off's slow-corner timing as the 700 ps bound less the
slack.

====================================  ====================  ====================  ====================  ====================
Figure                                Main line 7.1         Main line 7.0 (R22)   Derivative 7.1        Derivative 7.0 (R22)
====================================  ====================  ====================  ====================  ====================
Setup, slow corner, 800 ps            +45.1 ps              +53.8 ps              \-                    \-
Setup, slow corner, 888.8 ps          +128.7 ps             +130.9 ps             +41.0 ps              +49.1 ps
Hold, fast corner                     +17.2 ps              +17.9 ps              +14.7 ps              +13.6 ps
Worst bounded crossing                571.3 ps              569.1 ps              552.1 ps              546.0 ps
Power at 1.25 GHz                     81.69 mW              81.74 mW              \-                    \-
Power at 1.125 GHz                    80.54 mW              80.58 mW              80.42 mW              80.55 mW
Static IR drop, VDD / VSS             0.68 % / 0.69 %       0.68 % / 0.69 %       0.71 % / 0.78 %       0.71 % / 0.78 %
Wire length                           328,205 um            339,307 um            336,631 um            338,979 um
Cell area                             7,546.5 um2           7,579 um2             7,563.8 um2           7,585 um2
Router and DRC violations             0                     0                     0                     0
====================================  ====================  ====================  ====================  ====================

Line coverage is 99.7 % and branch coverage 99.5 % in every
configuration. With the extra benches the mutants read 28 of 30 and 18
of 20, as in 7.0, and the design's own bench alone 26 of 30 and 17 of 20
(7.0: 16 of 20). The survivors with the extra benches are the four of
7.0, in logic that 7.1 did not change:

::

    survivor 3 (all): rtl/stream_writer.sv:545: the value after 'if (!run) begin' stuck at 1, in the logic of u_stream_region.u_writer.older_owed
    survivor 16 (all): rtl/beat_fifo.sv:150: u_stream_region.u_read_fifo.read_rst_n stuck at 1 in '!read_rst_n', in the logic of u_stream_region.u_read_fifo.read_pointer
    survivor 96 (control): rtl/stream_writer.sv:227: u_stream_region.u_writer.line_closed stuck at 0 in 'end else if (abort_now) begin', in the logic of u_stream_region.u_writer.line_closed
    survivor 109 (control): rtl/cfg_decoder.sv:241: bit 0 of a constant inverted in 'if (take_header) begin', in the logic of u_input_region.u_cfg_decoder.payload

The draw holds four mutants in ``vout_fifo`` (lines 160, 171, 320 and
331), all caught, and none in the lines that 7.1 changed, so the
mutation score says nothing about the repair. Its test and proof stand
for it.

5. Project checks
=================

The release run's ``make signoff`` (section 6) ran every project check.
On each layout the clock report read 0 misses at both corners (the main
line at 800 and 888.8 ps), the floorplan check passed (the derivative's
short row fault run failing as it must), and the spare check passed with
both of its fault runs failing as they must. Scan shift passed, and the
four-state reset run on the RTL and on the final netlist left no control
output and no clock gate enable unknown. The Vt mix is 3.39 % SLVT on
the main line and 2.55 % on the derivative, and blank power 9.24 % and
8.68 % of active power (limit 15 %). Once for the RTL: the status-flag,
status-meeting, interpolator, hold-flag and ``start_kept`` proofs passed
with their fault runs failing, the directed tests of the faster grade
passed 11 of 11 with the faults of 3.0 failing, the output restart fault
failed ``reset_min``, the macro and blank clock checks held on every
bench run at both periods (12 of 12 at 0.8 and at 0.8888 ns), the LUT
rewrite test passed, and the fault runs of the macro gates, LUT reuse,
blank clock check, LUT rewrite and read-valid reset each failed as they
must. The spare check reads:

::

    dholak_od: reach                        ok   46631 logic cells, worst 22.98 um (u_codec_region.u_encoder.block_min\[0\]\[1\]$_DFFE_PP_), 0 beyond 25.0 um
    dholak_od: branch codec                 ok   4352 flops, 85 spare flops, worst 22.14 um (u_codec_region.u_encoder.block_min[0][7]$_DFFE_PP_), 0 beyond 25.0 um
    dholak_od: spare share                  ok   2.63 % of the 47891 standard cells (1.5 to 3.0 %)
    dholak_od: SPARE CHECK PASS
    dholak_od_compact: reach                        ok   46896 logic cells, worst 22.52 um (_48257_), 0 beyond 25.0 um
    dholak_od_compact: branch codec                 ok   4352 flops, 119 spare flops, worst 22.19 um (u_codec_region.u_encoder.s2_entry[32]$_DFF_P_), 0 beyond 25.0 um
    dholak_od_compact: spare share                  ok   2.62 % of the 48156 standard cells (1.5 to 3.0 %)
    dholak_od_compact: SPARE CHECK PASS

On the project build, ``make port_hold`` reads 19.09 ps of hold slack at
the ports of the main line with the source constraints and 19.07 ps with
the hand-off SDCs at both grades, and 15.19 ps on the derivative. The
pictures (``doc/layout.png``, ``doc/layout_compact.png``) and spare maps
(``doc/spare_map.rst``, ``doc/spare_map_compact.rst``) were drawn from the
final layouts, the derivative's after its tree change.

6. Release
==========

Release 7.1 is commit a487b18. A fresh clone of it beside the locked set,
with an empty build folder, ran ``make signoff``, which exited 0 after
123 minutes:

::

    SIGNOFF PASS dholak_od: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration passed ``record`` (20 of 20), ``frozen`` (5 of 5) and
its goals. The synthesized netlist, every stage's DEF and netlist, and
the final DEF and netlist of both layouts are byte-identical to the
project build's, and the GDS of both differs only in its date records.
``make handoff`` read back the main line's views (HANDOFF CHECK PASS, 50
ports, 4 SDCs) and ``make handoff LAYOUT_SETTINGS=flow/settings_compact.tcl``
the derivative's (HANDOFF CHECK PASS, 50 ports, 2 SDCs, keep-out open).
``signoff lock`` passed (0 of 8 locked files changed, 0 pending rows off
the locked list).

The first release run, of commit a847465, ended after 116 minutes with
``make signoff`` failing on one item, although all three configurations
read SIGNOFF PASS with 30 checks. It was the derivative's clock report:

::

    insertion delay                    FAIL 353.1 ps at u_lut_region.u_banks.g_bank[3].u_bank.u_macro/clk (limit 350)
    skew                               ok   71.1 ps, earliest 282.0 ps at u_stream_region.u_b_error_sync.value[1]$_SDFF_PP0_/CLK (limit 80)
    LUT read clocks                    ok   12 of 12 banks, 0 with no corner register, bank clock at most 55.9 ps after its earliest corner register (g_bank[3])
    Clock report: 1 misses

Section 3 gives the cause and the change of a487b18. Its layout of the
derivative differs from the first from the tree stage on, and its
figures are those of sections 3 to 5. The main line was byte-identical
in both runs.

The release bars were then applied to all three configurations side by
side in the same clone (``signoff run -j 4 ... --release``, 79 minutes,
each exit 0):

::

    SIGNOFF PASS dholak_od: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the bars the design's own bench counts, and in every configuration
it catches 26 of 30 mutants (86.7 %, bar 85 %) and 17 of 20 control
mutants (85 %, bar 70 %), with line and branch coverage of 99.7 % and
99.5 %. The release draw left these survivors:

::

    survivor 3 (all): rtl/stream_writer.sv:545: the value after 'if (!run) begin' stuck at 1, in the logic of u_stream_region.u_writer.older_owed
    survivor 16 (all): rtl/beat_fifo.sv:150: u_stream_region.u_read_fifo.read_rst_n stuck at 1 in '!read_rst_n', in the logic of u_stream_region.u_read_fifo.read_pointer
    survivor 18 (all): rtl/dholak_od.sv:127: output_ctrl_busy inverted in 'output_ctrl_busy | vout_busy', in the logic of u_clock_ctrl.output_busy
    survivor 30 (all): rtl/clock_gate.sv:12: u_stream_region.u_reader.g_frame[0].u_even.u_clock_gate.clk inverted at pin CLK of u_stream_region.u_reader.g_frame[1].u_odd.u_clock_gate.u_icg
    survivor 96 (control): rtl/stream_writer.sv:227: u_stream_region.u_writer.line_closed stuck at 0 in 'end else if (abort_now) begin', in the logic of u_stream_region.u_writer.line_closed
    survivor 104 (control): rtl/lut_address.sv:81: u_lut_region.u_address.skip[1] stuck at 0 in '!skip[BANK]', in the logic of u_lut_region.u_address.bank_ce
    survivor 109 (control): rtl/cfg_decoder.sv:241: bit 0 of a constant inverted in 'if (take_header) begin', in the logic of u_input_region.u_cfg_decoder.payload

Survivors 18, 30 and 104 change when the blocks and macros are clocked,
not what the block computes, and the extra benches of the macro and blank
clock checks catch them in the sign-off of section 4, which the release
draw leaves out.

CI (``.ci/run`` on a clean checkout of a487b18, with an empty HOME)
passed in 18.4 minutes.

7. Not checked
==============

* No bench run makes a frame start meet the owed marker. That case rests
  on the proof, which covers the write side of ``vout_fifo`` alone with
  the FIFO macro as a black box.
* The line check holds only words that carry ``vout_eol``. A foreign line
  whose end word was dropped is caught only by the scoreboard's loose
  match, and a foreign line with the same output values as the owning
  frame's cannot be told apart.
* A frame whose start is lost is discarded whole, so the panel sees no
  part of it. Interface section 5 states this, and the next frame's start
  ends the discard.
* The ``fifo_limits`` run now simulates 172.0 us of the bench's 200 us
  watchdog at 0.8 ns, so one more case of that length would need the
  watchdog raised.
* The derivative's tree change was judged on its own clock report, its
  route and its sign-off. The first layout of a847465 was not signed off
  apart from the first release run of section 6.
