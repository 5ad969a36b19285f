.. ============================================================================
.. r09_bench.rst  Run R09, bench for survivors and review cases
.. ============================================================================

=========================================================
R09: bench for the mutant survivors and two review cases
=========================================================

1. Runs
=======

The RTL was that of commit bcb3ce8 (16 AW command entries, the four-entry
slot table) throughout. The mutant check ran first with the bench as it
stood, then ``--only design,bench`` and ``--only mutants`` ran on the bench
of commit 0432c1b, all with ``-j 4``.

2. New checks
=============

The bench changes are listed in the following table.

========================  =====================================================
Where                     Check
========================  =====================================================
``axi_stall``, width 8    Lines of 8 pixels back to back, so the core codes a
                          pixel every cycle. One AW refused for 100 ns and W
                          refused for 100 ns leave every flag clear, and the
                          memory model's longest AW and W waits must reach
                          that length. An AW refused for 250 ns sets
                          ``stat_wr_overflow``, the frame loses bursts, and the
                          next two frames lose it as N-1 and N-2.
``axi_stall``, width 8    ARREADY held 300 ns as the prefetch starts, which
                          fills the AR command FIFO (421 core cycles full).
``settings_change``       New run. ``BASE``, then ``FRAME_SIZE``, changed after
                          an 800 ns blank, with 768-beat frames whose prefetch
                          is still running. The changed frame has no history,
                          N-1 returns in the next and N-2 in the one after.
Model, every run          An AR of a frame that a change of settings dropped
                          from history fails after 100 ns. The first AW of a
                          frame and every AR must decode under their own
                          frame's ``BASE`` and size. A prior frame's read beats
                          may exceed the beats that the served frame's input
                          has passed by 512 (the prefetch buffer) and no more.
========================  =====================================================

Four of the checks were seen to fail on a scratch copy of the RTL with a
fault put in, built in the work folder and not kept:

==========================================  ==================================
Fault in the scratch copy                   First failure
==========================================  ==================================
AR FIFO ``write_ready`` always high         ``axi_stall``: AR out of order
AW command FIFO of 8 entries                ``axi_stall``: ``stat_wr_overflow``
                                            after the 100 ns AW stall
Reader not stopped by a quiet frame         ``settings_change``: AR of frame 2
                                            106.1 ns after the change
Prefetch limit of 560 beats                 ``workload``: 520 beats of slot 0
                                            requested
==========================================  ==================================

3. Mutants
==========

The draw is that of the present RTL. The previous draw's AR FIFO survivor
(``write_ready`` stuck at 1) is not in it, and it is the first fault of the
table above.

=========================  ==================  ======================
Figure                     Bench before        Bench 0432c1b
=========================  ==================  ======================
All modules, caught        27 of 30            27 of 30
Control logic, caught      19 of 20            18 of 20
Survivors                  17, 19, 30, 96      17, 19, 30, 96, 106
=========================  ==================  ======================

Mutant 106 was proved equivalent in the first run (the property check
finished in 15.6 s) and replaced by mutant 112, which the bench caught. In
both later runs the same check was cut off by the command's 17 s CPU
limit, so 106 stayed in the draw as a survivor. That alone lowers the
control count by one. No bench change bears on it.

4. Survivors
============

No input sequence at the ports shows any of the five, for these reasons.

**17**, ``beat_fifo.sv`` line 128, ``u_read_fifo.read_pointer``: the core
reset no longer clears the read FIFO's core-side pointer, and only
``read_clear`` (the restart handshake's ``!core_run``) does. The
synchronized core reset is low for at least two ``core_clk`` edges, even
for a short pulse. At the first edge the handshake goes to IDLE and every
regional enable is set, so from the second edge on the stream clock runs
and ``read_clear`` clears the pointer each cycle until the handshake
restarts after the reset. The pointer differs only between those two edges.
Then ``core_run`` is already low, so ``fifo_read`` is low, the RAM is not
read, and the wake flop takes ``core_run && ...``, which is low in both.
``read_gray`` keeps its reset, and the write side's view of it drives only
an unconnected output.

**19**, ``dholak_od.sv`` line 127, ``output_ctrl_busy`` inverted: the
output region is clocked whenever ``output_ctrl`` is idle, and its own busy
no longer keeps it clocked. It is busy while it holds pixel 0 of a word or
while ``wr_valid`` is high. Both follow an ``out_valid`` or ``out_abort``
at most two edges before, and each of those holds ``lut_busy`` high, which
sets ``output_enable`` through ``lut_busy`` or ``lut_enable`` for the
edges that follow. Pixel 1 of a word follows pixel 0 through the lut
pipeline, so a held pixel keeps ``lut_busy`` high until it is paired. Every
edge at which a flop of the region changes is therefore still enabled. At
the added edges ``out_valid``, ``out_abort`` and ``wr_valid`` are low, so
``output_ctrl`` holds, and the output FIFO's write pointers move only on
``wr_valid``. The added edges can clear those pointers two cycles earlier
while ``write_run`` is low, but that happens only in a core or
``pix_out_rst_n`` reset, whose synchronizer keeps the handshake in IDLE
for longer than that.

**30**, ``clock_gate.sv`` line 12, ``SE`` of ``u_lut_gate`` inverted: the
lut region is clocked every cycle in mode ``func``. An added edge follows a
cycle in which ``lut_enable`` was low, which means that ``codec_busy``,
``codec_enable``, ``input_busy`` and ``lut_busy`` were low one cycle
earlier. ``codec_busy`` covers ``al_valid`` and ``al_abort``, and the codec
region was not clocked, so both are low at the added edge. ``input_busy``
covers the write state and ``lw_valid``, so ``lw_valid`` is low as well.
The twelve banks then see ``ce`` low, the control bits of both delay lines
shift in zeros and stay zero, and the frame settings load only on
``al_valid && al_sof``. The data flops (fractions, parities, corners,
lerp stages, ``out_data``) take new values, but the pipeline is a pure
feed-forward one: a pixel that enters at stage 0 is clocked through every
later stage on consecutive edges, since ``lut_busy`` is high, and each
stage takes only the stage before it. ``out_data`` is read only with
``out_valid``. ``lut_idle`` and ``busy`` depend only on the control bits.

**96**, ``stream_writer.sv`` line 173, ``line_closed`` cleared on an abort:
after ``abort_now`` the frame closes on the next cycle (``beat_valid`` and
``pad_count`` are zero), and a closed frame takes a block only with
``enc_sof``, where ``closed_now`` is 0 and ``line_closed`` is written again
in every branch. The encoder's queue releases the block that a marker cuts
before the marker, and the next block after it belongs to a new frame,
since the input controller drops active words until ``vin_sof``. The value
is therefore never read.

**106**, ``cfg_decoder.sv`` line 240, a constant write enable inverted:
a header word is also written to ``payload`` at the slot of the previous
packet. Every slot that a packet later uses is written by its own payload
words first: a register packet applies only the slots set in
``register_mask``, which the header clears, and a LUT packet reads slots 0
to its count minus one, which its payload fills. Dropped packets write
nothing. This is the case that the command's first proof showed.

5. Write-stall tolerance
========================

The interface's new section 4.4 gives 48 beats (100 ns) at width 8 and
40 beats (340 ns) at full width. Scratch probes, not kept, refused one AW
at a chosen burst, or held WREADY, with the core coding every cycle. The
AW figures are the memory model's measured AW waits, and the W figure is
the length of the hold.

======================================  =================  ==============
Case                                    Longest stall      First overflow
                                        without overflow
======================================  =================  ==============
Width 8, AW                             105.0 ns           107.5 ns
Width 3840, AW, near the 8-beat burst   350.0 to 357.5 ns  355 to 362 ns
Width 3840, AW, mid-line                411 ns             431 ns
Width 8, WREADY                         120 ns             125 ns
======================================  =================  ==============

The specification's section 7.3 still gives 48 beats and about 455 ns,
which holds only away from a line's last burst (review finding R18).

6. Results
==========

Every run passed on the RTL (``design`` 14 of 14, ``bench`` 18 of 18):

===================  ======  ======================================
Run                  Time    Traffic
===================  ======  ======================================
workload             104 us  414 write and 685 read bursts
still                22 us   40 write and 72 read bursts
out_rate             66 us   276 write and 478 read bursts
reset_axi            120 us  130 write and 94 read bursts
reset_min            164 us  305 write and 420 read bursts
axi_stall            154 us  1281 write and 2125 read bursts
config_errors        57 us   46 write and 76 read bursts
axi_errors           234 us  1196 write and 1788 read bursts
fifo_limits          118 us  505 write and 846 read bursts
power_up             41 us   18 write and 30 read bursts
malformed_video      46 us   71 write and 90 read bursts
settings_change      99 us   438 write and 603 read bursts
===================  ======  ======================================

Not run: coverage and the gate simulation with the new bench. The
specification gives no bound on when the reads of dropped frames stop
(review finding R17). The bench's 100 ns is its own.

7. After this run
=================

The 40-beat figure at full width led to an RTL fix (commit 0603634): room
in the write FIFO is now counted in beats, so 50 beats fit behind a
waiting 16-beat burst at every alignment, and the interface gives 430 ns
at full width. The bench's full-width stall now refuses the AW of a line's
eleventh burst for 430 ns, which the previous RTL fails and the present
one passes, and an 800 ns stall must drop the frame (commit f04570c).

settings_change then failed from some starts (seeds 2 and 6, and seed 1 in
the coverage build): a read queued for the old settings reached the port
29 ns after the new frame's ``vin_sof``, inside the model's 100 ns margin,
but was judged against the new frame's settings. The model now judges such
reads by their own frame (commit f76bd1f). All twelve runs then passed
from seeds 2 to 5 with random reset values, and settings_change from seeds
1 to 10. Coverage and the gate simulation with this bench passed in run
R12.
