.. ============================================================================
.. specification.rst  Dholak-OD block specification
.. ============================================================================

==============================
Dholak-OD specification
==============================

1. Overview
===========

Dholak-OD is the 3D-LUT overdrive engine of a 4K 120 Hz LCD timing
controller. It sits between the receiver's video pipeline and the
panel-link transmitter. Every frame is compressed to 12 bits a pixel and
written to external memory, and the two previous frames are read back.
Each output pixel is the input pixel plus an offset that is interpolated
from a per-channel 9 x 9 x 9 transition table, indexed by the pixel's value
in frames N-2, N-1 and N, and then blended with the input.

The block is one flat level, ``dholak_od``, in ASAP7 with 22 SRAM macros.
Release 4.0 runs ``core_clk`` at 1.25 GHz (SS, 0.63 V, 100 C), and
release 4.1 signed the same layout off at 1.25 GHz and on its own at
1.125 GHz, the grade of releases 1.0 to 3.0 (section 7.5). Release 5.0
keeps the function and both grades and clocks every SRAM macro pin only
when it is read or written (sections 5.4, 9.3 and 9.10). Ports,
registers and packets are given in the interface document, and the design
review in its own document.

2. Function
===========

2.1 Data flow
-------------

The core takes one pixel per ``core_clk`` cycle from the input FIFO. The
path is:

1. ``vin_fifo`` carries words of two pixels and four flags from
   ``pix_in_clk`` to ``core_clk``.
2. ``input_ctrl`` splits words into pixels, counts lines and frames, and
   sends configuration words to ``cfg_decoder``.
3. ``codec_encoder`` codes each block of eight pixels and reconstructs the
   current pixel N as a later frame will decode it.
4. ``stream_writer`` packs blocks into beats and writes them to memory.
   ``stream_reader`` reads the lines of frames N-1 and N-2 ahead into the
   prefetch buffers, and two ``codec_decoder`` units decode them.
5. ``history_align`` lines up the raw pixel with reconstructed N and
   decoded N-1 and N-2.
6. ``lut_address`` forms four bank addresses per channel, ``lut_banks``
   reads the eight cell corners, and three ``interp_channel`` units
   interpolate, clamp and blend.
7. ``vout_fifo`` carries the output from ``core_clk`` to ``pix_out_clk``,
   where ``output_ctrl`` releases each line.

2.2 Modes
---------

In bypass mode (``MODE`` = 0) every output pixel equals its input pixel and
no memory traffic is issued. In overdrive mode each channel whose bit of
``CHANNEL_ENABLE`` is set is processed as in sections 3 to 5, and the other
channels leave unchanged. Pixels beyond the configured width or height
leave unchanged in both modes.

2.3 Status flags
----------------

The eight sticky flags of the interface (section 1.5) are flops in
``status_flags`` on the ungated ``core_clk``. Each flag is set by its
event and keeps its value until a clear selects it. A register packet that
writes ``STATUS_CLEAR`` selects the flags whose bits of its payload [7:0]
are 1 (interface, section 3.4) and leaves the others as they are. The
event wins, so an event in the cycle of a clear still sets the flag. Core
reset clears every flag. The next value of a flag depends only on its own
event, its own mask bit and the clear, so no flag affects another.

``cfg_decoder`` runs on the input region's gated clock, a gated branch of
``core_clk`` (section 9.1). It keeps each register packet's payload words
in eight payload slots, by register address, packed to 24 bits, so slot 5
holds bits [23:0] of the ``STATUS_CLEAR`` word. LUT packets use the same
slots for their data words. When the checksum of a register packet that
writes ``STATUS_CLEAR`` is accepted, a clear toggle flips in the decoder's
clock. Its follower on ``core_clk`` makes ``status_clear`` high for exactly
one ``core_clk`` cycle, the cycle after acceptance, also when the input
region's clock stops after the checksum. In that cycle each flag whose bit
of slot 5 [7:0] is 1 is cleared.

Slot 5 is written only by a payload word. The word after an accepted
checksum is at the earliest the next packet's header, which writes no
slot, so slot 5 still holds the accepted packet's mask in the cycle where
the clear acts. This holds with a second packet, register or LUT, right
behind at the highest word rate. The clear therefore needs no mask
register of its own.

The events of ``stat_axi_error``, ``stat_vout_underrun``,
``stat_vout_overflow``, ``stat_wr_overflow`` and ``stat_rd_late`` come
from the memory, stream and output sides, whose timing does not depend on
the configuration words, and can fall in the cycle of a clear. The other
three events come from the input region, where one word a cycle leaves the
input FIFO, either active or configuration. The event of
``stat_cfg_error`` never meets a clear. A clear starts only on an accepted
checksum word, and a configuration error only on a rejected header, a
rejected checksum or a packet open at a frame start. A frame start comes
from an active word, so it reaches the decoder in a cycle without a
configuration word.

The event of ``stat_size_error`` never meets a clear either. A
configuration word leaves the input FIFO only while the word register of
``input_ctrl`` is empty, and the decoder takes it in the next cycle, in
which no active word leaves the FIFO, since active words wait while the
decoder holds a word. No pixel is therefore taken, and no active word
dropped, in the cycle where a checksum is accepted. A configuration word
that finds a line open ends that line before it leaves the FIFO
(interface, section 2.2), so its size error comes in an earlier cycle.
Release 3.0 let configuration words pass a word in the register, and
there a size error on the second pixel of an active word inside a packet
could meet the clear of that packet.

The event of ``stat_vin_overflow`` can meet a clear. A word that carries
the lost flag can leave the FIFO in the cycle where the decoder takes the
checksum.

The testbench makes an event in the cycle of a clear for
``stat_axi_error``, ``stat_vout_overflow`` and ``stat_vout_underrun``. The
other flags rest on the unbounded proof of ``status_flags`` (``make
status_proof``), which covers every flag and every input sequence.
``make status_meet`` proves that neither a configuration error nor a size
error meets a clear, and reaches a clear together with an input overflow.
``make status_meet_fault`` runs the same proof on a copy with the pop rule
of release 3.0 and must fail on the size-error assertion.

3. Frame codec
==============

3.1 Encoding
------------

A block is eight horizontal pixels, starting at a multiple of 8. Each
channel of a block is coded separately. For the channel values p0 to p7
(10 bits each):

==========================  ==================================================
Quantity                    Definition
==========================  ==================================================
lo (8 bits)                 min(p) >> 2
hi (8 bits)                 min(255, (max(p) + 3) >> 2)
L, H (10 bits)              {lo, lo[7:6]} and {hi, hi[7:6]}
D                           H - L
Levels V0, V1, V2, V3       L, L + ((D x 85) >> 8), L + ((D x 171) >> 8), H
Thresholds T1, T2, T3       L + ((D x 43) >> 8), L + ((D x 128) >> 8), L + ((D x 213) >> 8)
Index of pixel n            (pn >= T1) + (pn >= T2) + (pn >= T3)
Reconstructed pixel n       V[index]
==========================  ==================================================

A block that a short line cuts off holds fewer than eight pixels. Its
minimum and maximum are taken over the pixels present, and the missing
pixels' indexes are 0.

3.2 Block and beat format
-------------------------

A coded channel is 32 bits: lo in [7:0], hi in [15:8] and the index of
pixel n in [17 + 2n : 16 + 2n]. A block is 96 bits, red in [31:0], green in
[63:32] and blue in [95:64]. Four blocks, the first in the low bits, form
384 bits, sent as three beats from the low end. The last group of a line is
filled with zero blocks.

3.3 Decoding
------------

The decoder forms L, H and the levels exactly as the encoder does and
returns V[index] for each pixel. A still picture therefore decodes in
frames N-1 and N-2 to the same values as reconstructed N, and lands on the
table's diagonal whatever the coding error.

4. History
==========

4.1 Frame slots
---------------

In overdrive mode each frame is written to the next of three slots. A
frame that writes nothing, in bypass or while the memory side is in reset,
takes no slot. Slot validity is kept per slot. A slot becomes valid once
its frame has ended with every line written, every B response to its
bursts OKAY, no write-buffer overflow, no input overflow and no size
error. It becomes
invalid when a new frame starts writing to it, on any read response error
while it is read, and for every slot on a change of ``FRAME_SIZE``,
``BASE`` or ``MODE`` at a frame start, on any reset, in bypass mode, and
at the start of a frame that interface section 2.2 processes without
history. An error on a beat that arrives after its frame has ended leaves
the slot valid, and still sets ``stat_axi_error``. A reset of
``pix_in_clk`` or ``pix_out_clk`` alone reaches the slots through the
core's reset notice within 100 ns of the reset's assertion. From then on
no new read burst is issued until the next frame start, and bursts
already issued complete.

4.2 Substitution
----------------

For each pixel, N-1 is the decoded pixel of the previous frame if its slot
is valid, and N-2 likewise for the frame before. Otherwise the
reconstructed current pixel stands in. Validity is taken at the frame's
first pixel and holds for the whole frame, so a frame that starts before
the previous frame's B responses are in runs without that frame. A prior frame whose block is not in
the prefetch buffer when ``history_align`` asks for it is replaced in the
same way from that block to the end of the frame (interface, section 5).
Read data that comes with an error response is used as received. The
response marks the slot invalid for later frames.

4.3 Prefetch
------------

Each prior frame has a prefetch buffer of 512 beats (1.42 lines at full
width) in two 256 x 128 macros, with even beats in one and odd beats in the
other. ``stream_reader`` starts a frame's first lines once the previous
frame has ended and its slot has every B response, in vertical blank, and
keeps each buffer as full as the whole-burst rule allows.

5. Transition table and interpolation
=====================================

5.1 Indexing
------------

For each channel, the reconstructed values n2 (N-2), n1 (N-1) and n0 (N)
give the cell indexes i = n2[9:7], j = n1[9:7] and k = n0[9:7], and the
fractions fi, fj and fk, which are bits [6:7-F] of each value, where F is
the fraction width (section 9.2). The table holds signed 10-bit offsets
P(i, j, k) for i, j and k from 0 to 8.

5.2 Banking
-----------

Each channel has four 256 x 32 banks, one for each parity of (i, j). A
bank word holds the points (i, j, k) in [9:0] and (i, j, k + 1) in [19:10],
at address ((i >> 1) x 5 + (j >> 1)) x 8 + k. The largest bank, (0, 0),
holds 200 words. A cell's four (i, j) corners lie in four different banks,
so one read of each bank gives all eight corners. The corner-rotate
crossbar orders the four words by corner, from the low bits of i and j.

5.3 Interpolation
-----------------

With lerp(a, b, f) = a + floor((b - a) x f / 2^F):

===============  ==============================================================
Step             Result
===============  ==============================================================
Along N          e(a, b) = lerp(P(i+a, j+b, k), P(i+a, j+b, k+1), fk), for a, b in 0, 1
Along N-1        g(a) = lerp(e(a, 0), e(a, 1), fj)
Along N-2        offset = lerp(g(0), g(1), fi)
Add and clamp    v = min(1023, max(0, raw + offset))
Blend            out = raw + floor(((v - raw) x w' + 128) / 256)
===============  ==============================================================

Here raw is the input pixel's channel value. A still picture leaves
unchanged where the eight corners of its cell are zero, and at a multiple
of 128 where P(i, i, i) is zero.

The blend weight w' comes from the channel's weight w in ``BLEND``: w' is
256 when w is 255 and equals w otherwise, so a weight of 255 gives
out = v. This is the function of release 1.1 onwards. Release 1.0 took
w' = w at every weight, and every weight but 255 gives the same output in
all releases. Pipeline depth, throughput and ports are the same in all.

At w = 255 release 1.0 stopped short of the table's value v. The table's
offsets lie in -512 to 511, so v - raw does too, and the shortfall is at
most 2 codes. It is 1 code for a rise of 129 to 384 codes or a fall of 128
to 383 codes, and 2 codes for a rise of 385 codes or more or a fall of 384
codes or more. On a pixel that steps from 0 in frame N-1 to 1023 in frame
N, a table that asks for the full offset of -512 gives v = 511, and
release 1.0 gave 513.

6. Pipeline
===========

The core pipeline runs at one pixel per cycle with no stall. The table
counts its stages in ``core_clk`` cycles from the LUT address register.

======  =======================================================================
Stage   Operation
======  =======================================================================
0       LUT address register: four bank addresses and fractions per channel
1       SRAM read and corner-rotate crossbar to the corner register
2, 3    Four lerps along N, product in carry-save form, then sum
4, 5    Two lerps along N-1, likewise
6, 7    One lerp along N-2, likewise
8       Add to raw pixel and clamp
9, 10   Blend, product with the rounding constant in carry-save form, then sum
11      Output register
======  =======================================================================

The raw pixel, its flags and the fractions are carried by a delay line that
matches these 11 stages exactly. Ahead of stage 0 lie the input split (2
stages, or 1 for the first pixel of a word that finds the word register
empty, section 7.2), the encoder's block gather and compute (about 12 stages) and
``history_align``. The whole latency from ``vin_data`` to ``vout_data``
is set mainly by the output FIFO's release rule.

7. Clocks and rates
===================

7.1 Clocks
----------

The table gives the clocks as constrained for the 1.25 GHz grade. All
four are asynchronous to each other. The 1.125 GHz grade has ``core_clk``
at 888.8 ps with the same uncertainties (section 7.5).

=============  ============  ==========  ==================  ==================
Clock          Frequency     Period      Setup uncertainty   Hold uncertainty
=============  ============  ==========  ==================  ==================
core_clk       1.25 GHz      800 ps      26.7 ps             8 ps
pix_in_clk     594 MHz       1683.5 ps   50.5 ps             8 ps
pix_out_clk    597 MHz       1675 ps     50.3 ps             8 ps
mem_clk        800 MHz       1250 ps     37.5 ps             8 ps
=============  ============  ==========  ==================  ==================

The setup uncertainty of ``core_clk`` stays at 26.7 ps, 3 % of the 888.8 ps
period of the 1.125 GHz grade. That is more than 3 % of 800 ps (24.0 ps),
so one value serves both grades (section 7.5). ``pix_out_clk`` is 594 MHz
with up to 0.5 % centre spread, so its highest frequency is constrained. In
mode ``shift`` every clock is 200 MHz.

7.2 Rates and FIFO sizing
-------------------------

At 4K 120 Hz a line is 2200 ``pix_in_clk`` cycles with 1920 active, so 3840
pixels arrive in 3.232 us at 1188 Mpix/s, and the mean over the line period
of 3.704 us is 1037 Mpix/s. The input has no backpressure, so the mean
throughput of the block equals the input rate at either core clock. The
core takes one pixel a cycle, 1250 Mpix/s at 1.25 GHz and 1125 Mpix/s at
1.125 GHz. At 1.25 GHz the core is faster than the input even inside a
line, so the input FIFO runs nearly empty and the core waits on it. At
1.125 GHz the input FIFO holds up to 3840 x (1 - 1125 / 1188) = 204 pixels
at the end of a line, and the core catches up within the 0.47 us of
horizontal blank. Both FIFOs hold 256 pixels (128 words).

A word that finds the word register empty gives its first pixel in the cycle
it is popped, so an input FIFO that runs dry costs no cycle. The core takes a
pixel in every cycle in which the input FIFO holds one, except while the
output hold below is asserted, in the few cycles in which an early
``vin_sof`` or a reset notice ends a frame, and while a frame start waits
for the stream region to close the previous frame, up to about 20 cycles
after that frame's end: its last pixel, or the configuration word or
``vin_sof`` that ends it early. All three count on ``stat_in_stall``. The
testbench's throughput figure is the core rate over its measuring window
(pixels taken over pixels taken plus stall cycles, interface section 1.5),
not the block's mean rate. On
release 4.0 the testbench measured 1250.0 Mpix/s with a 0.8 ns core period
in the sign-off command and 1125.10 Mpix/s at 0.8888 ns on the simulator,
and passed 12 of 12 runs at each period (run R18; 3.0: 1250.00 Mpix/s at
0.8 ns, run R17).

The output drains at 1182 to 1194 Mpix/s (591 to 597 MHz). A line is
released once the panel side sees 240 pixels of it in the output FIFO, or
its last pixel. The table gives, for a full-width line, the pixels that must
be banked at release with the fastest output, and how the level moves after
release at both ends of the output clock.

===========  =============  =========================  ==============  ==============
Core clock   Written        Banked at 597 MHz          After, 597 MHz  After, 591 MHz
===========  =============  =========================  ==============  ==============
1.25 GHz     1188 Mpix/s    3840 x (1 - 1188 / 1194)   falls 19        rises 19.5
                            = 19
1.125 GHz    1125 Mpix/s    3840 x (1 - 1125 / 1194)   falls 222       falls 185
                            = 222
===========  =============  =========================  ==============  ==============

The 18 pixels above 222 cover the pointer synchronizer's spread of one
cycle, one core bubble and 100 ppm of clock error. The write pointer reaches
the panel side two to three cycles late, so the level at release is about
244 pixels (122 words).

At 1.25 GHz the core passes the input's 1188 Mpix/s straight on, so with
the slowest output the level rises by 3840 x (1188 / 1182 - 1) = 19.5
pixels over a line after its release, to about 263 pixels, beyond the FIFO.
A release level would have to lie between 222 and 230 pixels for both core
clocks, which leaves 2 to 3 words of margin on each side at the best level.
The write side therefore holds the core back: while the level it sees is
124 words or more and the read pointer has moved within the last six core
cycles, ``input_ctrl`` takes no pixel, and the pixels wait in the input
FIFO, which at 1.25 GHz is nearly empty. The hold level lies above the
level at release, so at 1.125 GHz the hold acts only after an output
overflow. With ``pix_out_clk`` stopped the read pointer stands still, the
hold lapses and the output FIFO overflows as without it, so a stopped panel
never reaches the input FIFO. When the clock starts again with the FIFO
full, the reader moves and the hold acts until the level falls below 124
words, for up to about 36 core cycles (runs ``fifo_limits`` and
``config_errors``, which stop the panel, show up to 30 held cycles at
1.125 GHz, each counted on ``stat_in_stall``). The input FIFO takes up to
about 42 more pixels in that time, within its room.

The table gives the margins measured at both core clocks. At 1.25 GHz
they come from the directed run ``hold_margin`` of release 4.0 (``make
grade_tests``, run R18), and at 1.125 GHz from the release 3.0 testbench
(runs ``out_rate`` and ``workload``, run R17). The 3.0 testbench read the
same figures at 1.25 GHz (run R17). The margin to underrun is the least
number of words that the panel side sees stored inside a line before the
line's last word is written. The margin to overflow is 128 words less the
highest level that the write side sees.

===========  ===========  ====================  =============  ====================  ====
Core clock   Output       Margin to underrun    Highest level  Margin to overflow    Run
===========  ===========  ====================  =============  ====================  ====
1.25 GHz     597 MHz      109 words             122 words      6 words               R18
1.25 GHz     591 MHz      111 words             124 words      4 words (8 pixels)    R18
1.125 GHz    597 MHz      8 words (16 pixels)   122 words      6 words (12 pixels)   R17
1.125 GHz    591 MHz      28 words              122 words      6 words               R17
===========  ===========  ====================  =============  ====================  ====

**Hold margin.** The highest level that the write side can see follows
from the hold level, the latency of the hold and the pixels in flight
behind it. It is counted in words as the write side sees them, since the
full flag that drops a word is judged on the same level.

The write pointer moves in the cycle after a write. The level flag
(``level_high``) is a registered compare in ``core_clk``, and
``input_ctrl`` registers it again (``output_hold``). A write in core cycle
w that brings the level to 124 words is therefore seen in cycle w + 1, the
flag is high in cycle w + 2, and cycle w + 3 is the first that takes no
pixel. The pixels taken in cycles w + 1 and w + 2 still enter the pipeline.

A pixel taken in cycle t is written to the output FIFO, as the second
pixel of its word, in cycle t + 28. The following table counts the
registers on the way.

=======================================================  ======
Stage                                                    Cycles
=======================================================  ======
``input_ctrl`` pixel register                            1
Encoder input register, pixel queue, levels and output   13
``history_align`` output register                        1
LUT address register and stages 1 to 11                  12
``output_ctrl`` word register                            1
=======================================================  ======

When the level reaches 124 words, the pixels taken from cycle w - 27 to
cycle w + 2 are still to be written: at most 30 pixels, or 15 words, one
every second cycle up to cycle w + 30. The encoder releases a block's
pixels only once the block has closed, so a block that an earlier hold cut
short can keep up to 7 more pixels in the encoder. They flow behind the
others and make at most 18 words in flight.

The read pointer reaches the write side through a two-stage synchronizer
in ``core_clk``, so a read lowers the level seen two to three core cycles
later (the capture can fall either side of a core edge). Until then the
level seen is too high, which only makes the hold act early, while the
reader goes on removing words. Over any k core cycles the write side sees
at least the reads that fall in k core cycles, less one. Inside a line the
reader takes a word every ``pix_out_clk`` cycle. At a change of line the
read side can see up to 6 words fewer than the write side (4 words written
within its synchronizer's three output cycles and 2 reads within the write
side's synchronizer), so the next line waits for its release only while
the write side sees 124 words or fewer, and then for one output cycle,
which costs one read.

The writes come at 0.5 word a core cycle and the reads at 0.473 word a
core cycle at 591 MHz (0.478 at 597 MHz). Over the in-flight writes the
reads seen fall behind by at most 2 words, for any number of words in
flight up to 18 at 591 MHz and up to 22 at 597 MHz. The table gives the
bound for the 15 words of a full pipeline.

====================================================  ============  ============
Quantity                                              591 MHz       597 MHz
====================================================  ============  ============
Level that raises the hold                            124 words     124 words
Words still to be written, one every second cycle     15            15
Span of those writes                                  30 cycles,    30 cycles,
                                                      24.0 ns       24.0 ns
Reads in the span                                     14.2          14.3
Reads seen by the write side in the span, at least    13            13
Highest level, a read every output cycle              126 words     126 words
                                                      (252 pixels)  (252 pixels)
Highest level with one read lost at a change of line  127 words     127 words
                                                      (254 pixels)  (254 pixels)
Margin to 128 words (256 pixels)                      1 word        1 word
                                                      (2 pixels)    (2 pixels)
====================================================  ============  ============

At 1.125 GHz the level stays near 122 words in normal operation and the
hold is not raised. The directed run ``hold_margin`` measured a highest
level of 124 words at 591 MHz and 122 words at 597 MHz, 4 and 6 words to
overflow, within the bound (run R18; 3.0: at least 4 words at 591 MHz,
run R17).

7.3 Memory bandwidth and write buffer
-------------------------------------

A full-width line is 360 beats of 128 bits. At 4K 120 Hz writes need
11.9 Gb/s and reads 23.9 Gb/s. The write FIFO holds 64 beats, and room in
it is counted in beats, so a line's short last burst wastes none. With a
whole 16-beat burst waiting for its AW, 48 beats of room remain. A beat
holds 10.7 pixels. At 1.25 GHz the beats come at the input's rate of
1188 Mpix/s, one every 9.0 ns, so the room covers about 430 ns of coding,
and at 1.125 GHz, one beat every 10.7 core cycles, about 455 ns. A longer
stall drops the frame from history. The AW command FIFO holds 16 bursts,
which is 48 beats even at the narrowest line's three-beat bursts. The
interface gives the guaranteed tolerance, counted from the first refused
AW, at the narrowest and widest widths.

At narrow widths a line costs a whole group of three beats in each frame,
so the reads of N-1 and N-2 can need more than the read channel carries.
Section 4.5 of the interface derives this envelope and the outcome beyond
it.

7.4 Constraints
---------------

Port budgets are absolute. They count from each clock's mean arrival at
the block's registers, and only the budgets of the ``core_clk`` scan ports
follow the core period. The following table gives the functional budgets
at 800 ps and the time that each leaves inside the block.

============================  ============  ======  ============  ===========
Ports                         Clock         Dir     Outside (ps)  Inside (ps)
============================  ============  ======  ============  ===========
``vin_*``                     pix_in_clk    in      760           923.5
``vout_*``                    pix_out_clk   out     840           835
``m_axi_*``                   mem_clk       both    500           750
``stat_*``                    core_clk      out     440           360
Scan ports, chains 0 to 12    core_clk      both    400 (444.4)   400 (444.4)
Scan ports, chain 13          pix_in_clk    both    840           843.5
Scan ports, chain 14          pix_out_clk   both    835           840
Scan ports, chain 15          mem_clk       both    625           625
============================  ============  ======  ============  ===========

The scan ports carry no data in mode ``func`` and keep half a period of
their chain's clock there, so that their paths stay timed. At 1.125 GHz
that is 444.4 ps for chains 0 to 12 (in parentheses above). Mode ``shift``
is unchanged: every clock at 200 MHz, 2500 ps at the scan ports and the
functional budgets at the others.

Every crossing between clocks is bounded by a maximum delay of 700 ps that
ignores clock latency, with no hold check. The bound keeps the bits of a
Gray pointer in order. A pointer launched in ``core_clk`` can step in
consecutive cycles, and a bit changed at one edge must arrive before a bit
changed at the next. The arrivals of the bits spread from the shortest
path, a clock-to-output of about 45 ps, up to the bound, and their launch
flops differ by up to the 80 ps skew limit. The bits therefore stay in
order when the bound less 45 ps is below the source period less 80 ps:
700 - 45 = 655 ps against 800 - 80 = 720 ps. The 800 ps bound of release
3.0 held at 888.8 ps (755 ps against 808.8 ps) but would not at 800 ps.
The criterion is the period of the clock that launches the crossing, so
the crossings launched in ``pix_in_clk``, ``pix_out_clk`` and ``mem_clk``
have far more room. The worst bounded crossing of the 4.0 layout takes
554.2 ps, 145.8 ps inside the bound (the AW command entries into
``mem_clk``, run R18; 3.0: 642.5 ps against 800 ps, run R17).

7.5 Both grades on one layout
-----------------------------

One layout serves both core grades. A layout that meets setup at 800 ps
meets it at 888.8 ps, since every ``core_clk`` setup check gains 88.8 ps
and the uncertainty is the same 26.7 ps. Hold checks do not depend on the
period. The crossing bounds are absolute and tighter than 1.125 GHz needs
(655 ps against 808.8 ps). The port budgets are absolute as well, except
those of the ``core_clk`` scan ports, which are half the period at each
grade. The function is the same at both grades, and at 1.125 GHz the
output FIFO hold acts only after an output overflow (section 7.2). The
chip therefore takes the 4.0 layout in the place of 3.0 in the same
frame: the outline, pins, pin order and macro places of release 1.1
(section 9.5).

Each grade has its own sign-off. The functional constraints take the core
period from one variable, 800 ps unless the 1.125 GHz grade sets 888.8 ps,
and derive the scan budgets from it, so the two grades' constraints cannot
drift apart. Release 4.1 signed off the 4.0 layout at both grades (run
R19), and release 5.0 signs off its own layout at both (run R20). The
following table gives the main figures of 5.0 at each grade.

=================================  ==============  ==============
Figure                             1.25 GHz        1.125 GHz
=================================  ==============  ==============
``core_clk`` period                800 ps          888.8 ps
Setup slack, SS                    +42.4 ps        +131.2 ps
Hold slack, FF                     +16.6 ps        +16.6 ps
Worst bounded crossing             550.2 ps        550.2 ps
                                   of 700          of 700
SRAM gate enable setup, worst      +147.1 ps       +235.9 ps
Regional gate enable setup         +370.8 ps       +459.6 ps
Power, typical corner              81.55 mW        80.44 mW
Static IR drop, worst rail         0.69 %          0.69 %
Bench throughput                   1250 Mpix/s     1125.1 Mpix/s
=================================  ==============  ==============

The clock trees, the layout and every check that does not depend on the
period give the same results at both grades.

8. Resets
=========

8.1 Each domain alone
---------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. Data flops have no reset. Control flops
take the synchronized reset synchronously. While the core reset is
asserted every regional clock enable is forced on, so the reset reaches
every region.

===============  ==============================================================
Reset            Effect
===============  ==============================================================
core_rst_n       Clears the core side: registers to reset values (bypass, no
                 AXI traffic), status flags, frame state and every slot's
                 validity. The memory side drains as in the interface,
                 section 4.3. Firmware must send the configuration again.
pix_in_rst_n     Clears the input FIFO's write side. The core ends the frame.
pix_out_rst_n    Clears the output FIFO's read side. The core ends the frame.
                 ``vout_valid`` is low during the reset.
mem_rst_n        Clears the AXI manager. AWVALID, WVALID, ARVALID, BREADY and
                 RREADY are low during the reset, and bursts in progress are
                 abandoned (interface, section 4.6). The core ends the frame
                 and every slot becomes invalid. A frame that starts during
                 the reset is not written.
===============  ==============================================================

A frame cut by a reset may use history up to the cut. A frame that starts
within 400 ns before the assertion of ``pix_out_rst_n`` or ``mem_rst_n``
may also run whole and be history for the next frame.

When the core ends a frame it drops active words until the next
``vin_sof``. Configuration words are still decoded.

A reset during the output FIFO hold (section 7.2) needs no rule of its
own. A core reset clears the hold with the rest of the core side. A reset
of ``pix_out_clk`` restarts the output FIFO, whose write side then stops
and clears its level, so the hold lapses at once. A reset of
``pix_in_clk`` or ``mem_clk`` ends the frame, and the hold keeps following
the output FIFO's level until the words already written have drained.

8.2 FIFO restart
----------------

Each FIFO between two clocks restarts both of its sides together. Each side
catches the other side's raw reset through a reset synchronizer of its own,
whose asynchronous clear takes a pulse of any length, so a reset of either
domain clears both sides' pointers. After the resets are released, each
side raises a ready flag, synchronized to the other side, and runs once it
sees the other's flag high. A running side stops and clears its pointer
only on its own reset or the caught reset of the other side, never on the
other's flag. Each side's flag is gated by the caught reset, so it falls
at the other side's reset even while this side's clock is stopped, and
stays low until this side has cleared on its own clock. A side therefore
never runs on a flag from before a reset, and the FIFO restarts once both
sides are out of reset and both clocks run. The AXI FIFOs' memory side
holds its flag low, and keeps its pointers, until the drain of section 4.3
of the interface is complete.

8.3 Minimum reset length
------------------------

A reset must be held low for at least eight cycles of its own clock. This
covers the synchronizer's asynchronous clear, the enable flop, the clock
gate's latch and two edges for the synchronous clear, with two cycles to
spare. Since each FIFO side catches the other's reset asynchronously,
the other domains' clocks do not enter this length. An access in the first cycle after a reset ends
is dropped until the handshake is complete. A word at the video input
from eight ``pix_in_clk`` cycles plus eight ``core_clk`` cycles after the
release of ``pix_in_rst_n`` or ``core_rst_n`` is accepted. No port accepts
a transfer while the logic behind it is in reset.

5.4 Read reuse
--------------

A bank is read only when its word can have changed. Each bank keeps a
last-read-valid flag, which a core reset and any write to that bank clear
and which a read sets. While the flag is set and the bank's address for the
next pixel equals that of its own last read, the bank is not enabled and
its read port still holds the word. The decision is made for each bank
alone, since a pixel whose i or j crosses a cell edge changes the address
of only two of a channel's four banks.

The address compare is made from the values entering the aligned-pixel
register and is registered with it (``lut_reuse``), so the read stage
gains only the flag and a gate. The last read address is kept on the
aligned stage's clock, which is clocked on the edge that follows every
valid aligned pixel, and the flag on the LUT region's clock, which is
clocked for every read and write. After a reset the flag is clear, so each
bank enable is known from the first cycle although the compare registers
have no reset.

On the sustained workload at 0.8 ns, 37.8 % of the LUT bank reads in the
active window (44.3 % over the whole run) repeat the bank's last read
address with no write or reset between (``make lut_reuse``, run R20), and
the same count on the 5.0 RTL finds none.

9. Implementation
=================

9.1 Clock regions
-----------------

The core logic lies in five regions, each behind one regional clock gate.
``clock_ctrl`` holds the five enable flops, which are ordinary leaves of
the ungated tree, and computes each enable a cycle ahead.

=========  ====================================================================
Region     Units
=========  ====================================================================
input      ``vin_fifo`` read side, ``cfg_decoder``, ``input_ctrl``
codec      ``codec_encoder``, two ``codec_decoder``, ``history_align``
stream     ``stream_writer``, ``stream_reader``, core side of the AXI FIFOs
lut        ``lut_address``, ``lut_banks``, three ``interp_channel``, raw delay line
output     ``vout_fifo`` write side, ``output_ctrl`` core side
=========  ====================================================================

Each enable follows its own region's work and that of the region that
feeds it. The following table gives what sets each enable for the next
cycle.

=========  ====================================================================
Enable     Set by
=========  ====================================================================
input      input region busy, or a word in the input FIFO
codec      input region busy, input enable, codec region busy
stream     codec region busy, codec enable, stream region busy, first-line
           prefetch
lut        input region busy, codec region busy, codec enable, lut region busy
output     lut region busy, lut enable, output pairing or output FIFO write
           side busy
=========  ====================================================================

In vertical blank the input region (configuration), the lut region (LUT
writes) and the stream region (first-line prefetch) have work, and the
regions that they feed follow them. A configuration word in vertical blank
clocks the input region one cycle after the input FIFO's read side shows
it, the codec region two cycles after, the lut region three and the output
region four, which is three cycles after the input region. When the work
of a region and of the regions before it ends, the region's clock stops
within the same number of cycles, two for the codec region and four for
the output region. While the core's synchronized reset is asserted every
enable is forced on (section 8.1), so a core reset opens every gate. The
reset synchronizers, the FIFO pointer synchronizers and the enable flops
are always clocked.

A testbench check bound to ``clock_ctrl`` (``tb/od_blank_sleep.sv``) holds
the codec and output regions still in vertical blank. A core_clk cycle is
quiet when ``vin_vblank`` is high, every reset is released, the input
FIFO holds no word, none of the input, codec, lut and output regions is
busy and the output FIFO's write side sees it empty. Neither clock may
rise once the quiet cycles reach its region's latency above, and a run
with a vertical blank of 2000 cycles or more after output lines that
checked no span fails. A second form of the check is bound to the clock
gate cells, whose names remain where the design is simulated flat (a
netlist, or the sign-off command's mutant runs). It reads the input and
lut enables and the output FIFO's write enable in place of the busy
flags, since the lut enable is set by input, codec and lut work, and
counts a cycle as quiet only once every reset has been released for 64
cycles. Both forms run on every run of ``make macro_checks`` at both core
periods and as an extra bench of the sign-off command's coverage and
mutants. ``make fault_blank_sleep`` inverts the
output pairing's busy flag where it enters the output enable, which
changes power alone, and the workload run must fail on the output
region's clock.

Inside its region each SRAM macro clock pin has a gate of its own, which
passes only the cycles in which that pin reads or writes (section 9.3).
A macro pin on ``core_clk`` therefore sees two gating levels and a flop
one. The macros on ``mem_clk``, ``pix_in_clk`` and ``pix_out_clk`` see
one level. In vertical blank no macro clock pin toggles on the workload,
where in release 4.1 the ``mem_clk``, ``pix_in_clk`` and ``pix_out_clk``
pins ran throughout.

9.2 Fraction width
------------------

The fraction width F is 7, the largest of the accepted range of 5 to 7,
which gives the most cells. The plan estimated about 48,000 instances. The
1.0 layout (run R13) has 37,264 cells after synthesis, 40,025 standard
cells after placement and 44,455 in the routed layout, with 3,035 tap
cells and the 22 macros besides (47,512 instances). The 2.0 layout (run
R15) has 37,330 cells after synthesis, 41,226 standard cells after
placement and 45,365 in the routed layout, the 990 spare cells among them,
with the same taps and macros (48,422 instances). The 3.0 layout (run
R17) has 37,614 cells after synthesis, 41,747 standard cells after
placement and 46,207 in the routed layout, the 1,258 spare cells among
them, with the same taps and macros (49,264 instances). The 4.0 layout
(run R18) has 38,386 cells after synthesis and 46,761 standard cells in
the routed layout, the 1,258 spare cells among them, with the same taps
and macros (49,818 instances). The planned size is corrected to these
counts. No cell is added to reach the estimate; the spare cells are there
for later changes (section 9.8).

9.3 Memories
------------

The 22 macros are listed in the following table. Their timing views are
typical only, so figures that rest on them are estimates.

=====  ======================  ===============  ===================================
Count  Macro                   Wrapper          Use
=====  ======================  ===============  ===================================
12     fakeram7_256x32         sram_256x32      LUT banks, four per channel
4      fakeram_256x128         sram_256x128     Prefetch, two per prior frame
4      fakeregfile_64x64       fifo_ram_64x64   AXI write and read data FIFOs, two
                                                each
2      fakeregfile_128x64      fifo_ram_128x64  Input and output pixel FIFOs
=====  ======================  ===============  ===================================

Every macro clock pin is clocked through a clock gate (``clock_gate``)
whose enable is that pin's own access enable and which passes every edge
while ``scan_mode`` is high. The two halves of an AXI FIFO share their
enables and so share a gate on each side. There are 24 macro gates, listed
in the following table.

=====  ====================  =============================================
Gates  Clock                 Macro pins
=====  ====================  =============================================
12     ``lut_clk``           LUT banks, enabled by ``ce``
4      ``stream_clk``        Prefetch buffers, enabled by ``ce``
2      ``stream_clk``        AXI FIFO core sides (write FIFO ``wen``, read
                             FIFO ``ren``), two macros each
1      ``input_clk``         Input FIFO read side, ``ren``
1      ``output_clk``        Output FIFO write side, ``wen``
2      ``mem_clk``           AXI FIFO memory sides, two macros each
1      ``pix_in_clk``        Input FIFO write side, ``wen``
1      ``pix_out_clk``       Output FIFO read side, ``ren``
=====  ====================  =============================================

A ``core_clk`` macro pin is therefore behind two gates, its region's and
its own, and a flop behind one. A macro model holds its read data while it
is not enabled, so the gates change no function.

9.4 Scan
--------

Every flop but the reset synchronizers' is a scan flop, stitched after
placement into chains that do not mix clocks. Every clock gate passes its
clock while ``scan_mode`` is high.

9.5 Floorplan
-------------

The outline is a rectangle sized from the synthesized cell area and the
macro area at 53 % starting utilization over the core less the keep-out.
The height is set by the west column, which holds the two stacked
prefetch pairs (2 x 84 um and a gap), and the width by the area. The core
is inset 2.16 um from the die edge, so that the power straps stop short of
the edge pins. The outline was sized in run R01 (5,536 um2 of cells and
11,330 um2 of macros) and fixed at RTL freeze. The 1.0 netlist filled it
to 53.5 % at the floorplan and 56.6 % after placement (run R12), the 2.0
netlist with its spare cells to 53.5 % and 57.0 % (run R15), the 3.0
netlist to 53.6 % and 57.3 % (run R17), and the 4.0 netlist to 54.0 % and
57.8 % (run R18).

=============================  ==============================================
Item                           Value
=============================  ==============================================
Die                            194.40 x 174.96 um (34,012 um2), aspect 1.11
Core                           190.08 x 170.64 um
Keep-out                       24 x 24 um, centred at 40 % of the width and
                               55 % of the height: a placement blockage with
                               M1 to M4 routing blockages, and no grid on M1
                               to M4
Prefetch pairs                 West edge, N-1 pair south, N-2 pair north
Input FIFO macro               North of the codec area, west of the trunk
AXI FIFO macros                South edge, centre, two mirrored pairs
LUT banks                      North-east, two rows of three mirrored pairs
Output FIFO macro              East edge, beside the ``vout_`` pins
Pins                           ``vin_`` west, ``vout_`` east, ``m_axi_`` south,
                               ``core_clk``, ``scan_`` and ``stat_`` north
=============================  ==============================================

Macros are mirrored about the vertical axis where their logic lies to the
east, and never rotated. Each macro is moved along the site grid until its
M4 pin column lies between M5 tracks, since a pin on a track made the
router stack vias and short neighbouring pins. Strips narrower than 14 um
between a macro and another macro or the die edge are blocked, since their
rows would get no taps. The grid has M1 and M2 rails and straps on M5, M6
and M7, and signal routing stays at or below M7.

The chip's floorplan holds the released block's outline, pins and macros,
so a new release keeps them. The pin placer follows the netlist, and a
changed netlist moves pins, so from release 2.0 the floorplan stage first
places the pins as the placer would and then puts every port's pin back
where release 1.1 had it, from the frame ``signoff/frame_1_1.def``
(generated by ``scripts/frame_def.py`` from 1.1's final DEF: outline,
rows, tracks, macros and pins). A port without a frame pin, or a frame pin
without a port, stops the stage. The macros come out of the same
arrangement at the same places. The sign-off configuration's ``[frozen]``
table compares the final layout with the frame: ports, pin shapes, pin
order, outline, and the places of the frame's only cells, the macros.

9.6 Clock tree
--------------

The ``core_clk`` trunk is three placed buffers from the north-edge pin,
routed on M5 to M7, down the channel east of the keep-out to a branch
point level with the mean height of the five regional gates. Each regional
gate is placed at the centre of the clock pins that it drives, with its
enable flop beside it, and the gates and trunk are fixed before the local
trees are built. Below the branch point the tree builder balances the
gated branches, the ungated leaves (the enable flops among them) and the
SRAM clock pins together, with a skew bound of 40 ps. Flops see one gating
level. After the tree the SDC is read again, so that port budgets count
from the built tree, and setup and hold are repaired at both corners.
After routing, the ECO stage repairs hold to 15 ps at the fast corner in
both modes, since the chip reads a block's hold 4 to 6 ps worse than the
block alone. In the 2.0 layout the trunk reaches the branch point in
85 ps at the slow corner, the gates' clocks arrive at 88 to 182 ps, and
the insertion delay is 278 ps with 21.3 ps of skew (run R15; 1.0: 86 ps,
89 to 203 ps, 291 ps and 21.5 ps, run R12). In the 4.0 layout the
figures are 84 ps, 88 to 186 ps, 280 ps and 34.7 ps (run R18; 3.0: 85 ps,
88 to 183 ps, 281 ps and 23.1 ps, run R17). The spare flops are sinks of
their own branches' trees like any other flop: behind a regional gate,
among the ungated leaves, or on the other three clocks (section 9.8).

Each SRAM clock gate is placed before the tree is built, at the free row
site nearest the mean of its macro clock pins, found by a query over the
rows clear of the macros' halos, the blockages, the taps and fixed cells,
and is then fixed. A pin that faces a strip without rows, such as the
west pin of the frame-1 prefetch pair, gets its gate up to 30 um away,
and the gate's clock net runs over the neighbouring macro on M5 and
above. The tree builder takes each gate as a sink that carries the gate's
own delay and its output net, and hangs one buffer below each gate (two
levels below each AXI FIFO gate, one buffer for each macro). In the 5.0
layout the ``core_clk`` tree has 315.1 ps of insertion delay and 44.1 ps
of skew at the slow corner, flops and SRAM pins together (run R20). The
latest sink is a LUT bank's clock pin, and the SRAM pins arrive at 276.5
to 315.1 ps against 271.0 to 293.8 ps for the flops. The longest gate
clock net is 44.3 um. Every SRAM gate enable meets setup at its own clock
arrival with +147.1 ps or more at 800 ps.

The block is flat, so flat timing across a hierarchy does not apply: every
path is timed by the sign-off command on the whole layout.

9.7 Functional ECO
------------------

A released layout is changed by a functional ECO, so that the chip keeps
its floorplan, pins, clock tree and every cell already placed. The RTL and
scripts of the release stay as they are and still rebuild its database.
The RTL, model and testbench changes are a patch in ``eco/``, which the
build applies to a copy of the sources, and the copy is synthesized with
the release's own script.

The changed registers are found by comparing the release's netlist with
the patched one. Every register data pin, macro input and output port is
simulated in both netlists on the same 16,384 random patterns of the
register, macro and port outputs that feed it, and a cone end whose values
differ is changed. The cones of the changed ends are copied from the
patched netlist into the routed database under new names, with their
sources taken from the registers, macros and ports of the same names, and
the ends are moved to them. A logic cell that then drives nothing is
removed, and so in turn are the cells that only it read. A new gate never
loads a flop's output that already drives an inverter: a new inverter on
it is merged into the old one, and any other gate reads the old inverter
through an inverter of its own, since one more pin on an x1 flop's output
cost the paths behind it 6 to 10 ps (run R14). The new cells are placed at
the centre of what they connect to and legalized with every start cell
locked, the nets whose pins changed are routed again, and the post-route
ECO stage of the flow repairs timing and the electrical rules. An ECO that
adds flops is refused by the script, since the scan chains would need new
links, and release 1.1 adds none. The script never removes a spare cell
(section 9.8) or any other dont_touch cell, and places new cells around
them, since they are fixed.

Release 1.1 was made so on the routed 1.0 layout, and had its own sign-off
configuration: the same limits, a ``[frozen]`` table against the release's
routed layout (ports, pins, pin order, outline and placement kept), and
bounds on the cells added and removed and the nets routed again, set from
an estimate written before the sign-off run. It placed its new cells in
filler space, so it changed the base layers. From release 2.0 the layout
carries spare cells, so that a small change can instead be made in the
metal layers alone.

9.8 Spare cells
---------------

From release 2.0 the layout holds groups of spare cells, so that a later
change of a few gates and flops can be made by rewiring them in the metal
layers alone, with the base layers of the release unchanged. The groups
are planned on the floorplan, placed and fixed before global placement,
and kept from repair, resizing, buffering and sweeps through to the final
database. Their cells are named ``spare_gNN_*``.

**Content.** Every group holds the same 35 cells, all of the RVT flavour
that synthesis maps first, so that a patch that synthesis computes maps
onto them as it stands:

===========  =====  ===========================================================
Cell         Count  Why
===========  =====  ===========================================================
INVx1        4      The scan flop has an inverted output only, so nearly every
                    new use of a register needs an inverter; the 1.1 change
                    needed 84 inverters beside 39 gates (60 merged).
INVx2        2      A stronger inverter for several loads or a longer wire.
BUFx2        2      Hold delay on a rewired path, or a second load split off.
BUFx4        1      A stronger buffer, to reach a neighbouring group or a
                    heavy net.
NAND2x1      2      Two-input logic: any small function, an enable on a term.
NOR2x1       2      The dual, for low-active terms on inverted flop outputs.
AND4x1       1      A wide decode of a field or a count; the 1.1 select
                    (all eight weight bits set) needed a 5- and a 4-input
                    gate.
OR4x1        1      The dual of AND4x1 on inverted flop outputs.
AO21x1       1      AND-OR: a term added to a condition.
AO22x1       2      AND-OR: a 2:1 multiplexer with one inverter; two give a
                    2-bit select in one group.
AO32x1       2      AND-OR in the form synthesis gives the blend and select
                    multiplexers (the 1.1 change was 10 AO32 a channel).
OA21x2       1      OR-AND: a bit forced or cleared under two conditions.
OA22x2       1      OR-AND, the dual of AO22.
XOR2x1       1      A comparison with a constant or another field, a parity
                    or a counter bit.
XNOR2x1      1      An equality bit.
SDFHx1       7      New state or pipeline bits, as scan flops so that the
                    chains and their test stay whole. Seven, because up to
                    seven clock branches meet at a group that alone serves
                    its part of the core (below, "Spare flops").
TIELOx1      4      One in each row of the group, holding low the inputs of
                    the cells beside it.
===========  =====  ===========================================================

A group is 31 spare cells and 4 tie cells, 4.70 x 1.08 um in four rows.

**Reach.** Every logic cell of the block (taps, fillers, tie cells and the
clock trunk aside) lies within 25 um, Manhattan, from its centre to the
centre of a group that holds every type, and every flop lies within 25 um
of a spare flop of its own clock branch. A change anywhere thus finds a
whole group, and a state bit on the right clock, within a short wire. The
groups are planned on the rows rather than on the cells as placed, so
that the reach holds for any placement. The rows are covered at 23 um,
2 um inside the reach, because the branches are covered from the groups
at scan stitching and their flops still move in detailed placement and
repair (below). The rows take 14,027 um2, and a 23 um reach covers a
diamond of 1,058 um2, so 14 groups would do on an open core. The macros,
the keep-out and the strips between them leave rows of many shapes, the
narrow channels of the LUT banks and the rows along the edges among them,
and the plan needs 36 groups. It is drawn by ``scripts/spare_plan.py``: in
coordinates u = x + y and v = x - y a Manhattan ball is a square, so the
rows are covered by squares in strips, each group is moved to the nearest
place where its four rows are free, the rows are sampled again at 23 um,
and groups that no point needs are dropped. The cover is tried at reaches
from 23 um down to 20 um, with the strips along u and along v, so that the
moves keep every point in reach, and the plan with the fewest groups is
kept (in run R20 that is 20 um with strips along v). In run R20 every one
of the 46,738 logic cells lies within 22.98 um of a whole group.

The groups therefore follow the row area, which follows the data flow:
the codec, stream and interpolation logic in the middle and south of the
core have most cells near each group, and the groups in the LUT bank
channels and along the north edge serve few cells today but hold the only
rows there, where a change in the LUT read path or the status logic would
land.

**Spare flops.** The spare flops are planned by clock branch. The
branches are the five regional gates' clocks (section 9.1), the ungated
``core_clk``, ``pix_in_clk``, ``pix_out_clk`` and ``mem_clk``. Every
branch that has flops gets at least two spare flops, clocked from that
branch, on ``scan_en`` and stitched into a chain of that clock, so that a
later metal-only change rewires only D and Q and finds the flop on its
own clock, enable and chain, with the tree balanced around it. The chains
still do not mix clocks, and the 16 chain ports are unchanged: the spare
flops on ``pix_in_clk``, ``pix_out_clk`` and ``mem_clk`` lengthen the one
chain of each of those clocks. Their D pins are tied low. The 24 SRAM
clock gates (section 9.3) drive macro pins only, so their branches have no
logic for a spare flop to join and take none.

The branch of a flop is known only after global placement, and the spare
flops must be fixed before it, so the two steps are split. The spare
plan gives every group seven flops and no clock. Scan stitching, after
global placement, assigns each spare flop to a branch by
``scripts/spare_branches.py``, with the following rules:

#. A branch is covered at 23 um, the reach less the 2 um margin, from the
   spare flops to its flops as a trial legalization places them. Global
   placement leaves some flops in the channels between macros, which have
   no rows, and legalization then moves them by tens of microns. The
   stitch therefore legalizes the placement, takes every position, and
   restores the global placement for the stages that follow. The margin is
   kept for detailed placement and repair, which move flops after the
   stitch (in run R20 no branch's worst distance grew by more than
   0.97 um from the stitch to the final database, 4.1: 0.44 um, run R18).
   The rows are covered at the same 23 um, so any branch can be covered
   from the groups, whatever its shape.
#. The branches with the fewest flops are covered first, since they have
   the fewest places to take a spare flop from. Each step takes the spare
   flop that brings the most flops of the branch into reach, and of equal
   ones the one in the group with the fewest branches so far, to keep
   room where branches meet.
#. Where a group has no flop left for a branch that needs it, a branch
   that stays covered without one of its spare flops there, or with a
   free one elsewhere, gives it up.
#. A branch covered by one spare flop takes a second, the one that
   reaches most of its flops, so that a change can add two state bits on
   that clock.
#. Every other spare flop joins the branch with the most flops within
   25 um of it, so that spare state bits are most plentiful where the
   logic is densest. A spare flop with no flop in reach joins the branch
   of the nearest flop.
#. The five enable flops are taken at the centre of their gate's clock
   pins, where the clock tree stage puts them beside the gate.
#. After the tree's last legalization the tree stage covers every branch
   again at 23 um from the legal places (``spare_branches.py --keep``). A
   spare flop moves onto a branch of the same clock whose flops are out
   of reach, where the branch that it leaves stays covered and keeps two,
   spare flops of the previous rule first. It joins the clock leaf of its
   new branch's nearest flop, so its chain keeps its clock. In run R22
   repair and the tree moved two codec flops of the LUT reuse keys, in the
   row above the LUT banks, 25 to 43 um from their trial places, and the
   touch-up moved two spare flops from the LUT branch to the codec branch.

The stitch applies the last rule to every clock gate on ``core_clk``,
the SRAM clock gates included. A macro gate's enable is formed by logic,
and the flop found behind it (``u_cfg_decoder.lw_bank[0]``, for example)
is then taken at the macro's clock pin, where it is not placed. In run
R20 this put three flops of the input region, two of the stream region
and one of the codec region 28.5 to 80.3 um from their branches' spare
flops at the stitch, which reports them as beyond reach. On the final
database every one of them is within reach (below).

The count per branch follows from the area its flops cover and from
where the rows allow the groups. A branch whose flops fill an area A
would need A / 1,058 um2 spare flops if they could stand anywhere. The
groups stand where the rows are free, so the cover takes about twice
that for the large branches, and up to five times for the small ones,
the ungated ``core_clk`` among them, whose flops lie in small clusters
far apart (below). The following table gives the counts of run R20: the
flops of each branch, the area of the 10 um squares that hold them, the
spare flops that the cover takes, the spare flops in all with the
majority ones, and the worst distance from a flop to the nearest spare
flop of its branch on the final database.

===============  =====  ======  =====  ======  =====
Branch           Flops  Area    Cover  In all  Worst
                        (um2)                  (um)
===============  =====  ======  =====  ======  =====
codec            4,352  11,100  23     117     22.14
lut              2,293  6,300   14     66      22.19
stream           1,606  5,300   11     22      21.98
input            688    3,000   8      8       22.25
output           145    700     2      2       19.01
``core_clk``     247    3,300   12     12      20.25
``pix_in_clk``   106    1,400   7      13      21.60
``pix_out_clk``  141    1,100   3      3       18.85
``mem_clk``      607    1,800   5      9       19.98
===============  =====  ======  =====  ======  =====

In run R20, 25 of the 36 groups carry flops of two to five branches
(4.1: 24 of 37, run R18). Six flops a group served releases 3.0 to 4.1,
where six branches met at the one group beside the input FIFO. On the
first layout of release 5.0 the codec encoder flops had moved into the
crossroads at x 110 to 135 um and y 30 to 60 um. Seven branches then met
at group ``spare_g11``, whose six flops had gone to the other six, and
the check found 252 codec flops beyond 25 um (worst 37.7 um), hence
seven. With seven, a later trial failed on one flop only,
``u_codec_region.u_align.al_n2[7]``, which global placement had left in a
LUT bank channel and legalization moved by 86 um, hence the trial
legalization of the first rule.

The ungated ``core_clk`` flops are few and scattered, in four clusters
and beside the gates. The following table gives where they lie in run
R20, as the trial legalization of scan stitching places them.

=====================================================  =====  ===============  ==============
Cluster                                                Flops  x (um)           y (um)
=====================================================  =====  ===============  ==============
AXI FIFO synchronizers, stream error and wake flops    160    96 to 124        14 to 69
Output FIFO read pointer synchronizer, restart, level  38     150 to 178       44 to 60
Status flags, input control, decoder, core reset       20     78 to 137        51 to 123
Input FIFO pointer synchronizers                       24     74 to 102        84 to 158
Enable flops, each beside its regional gate            5      \-               \-
=====================================================  =====  ===============  ==============

The cover still reaches every one of them within 25 um with 12 spare
flops, so the branch is held to the reach like the others, and no branch
needs a figure of its own. The check can hold a named branch to its own
worst distance (``spare_scattered_branch`` in the flow settings) should a
later netlist scatter one beyond the cover's reach. In run R20 the
branch's worst flop, the output FIFO write side's restart flag
(``u_vout_fifo.u_write_restart.ready``), lies 20.25 um from a spare flop
of the branch (4.1: 23.22 um, run R18).

The spare flops cost clock sinks. In run R20, 215 spare flops are behind
the regional gates, 12 on the ungated ``core_clk`` and 25 on the other
three clocks, beside 10,185 other flops (4.1: 185, 11 and 26 beside
10,053, run R18). That leaves 97.3 % of the ``core_clk`` flops (9,299 of
9,558) behind a regional gate, as in 4.1. With the SRAM clock gates, the
``core_clk`` tree has 315.1 ps of insertion delay, at a LUT bank's clock
pin, and 44.1 ps of skew at the slow corner (4.1: 280.3 ps and 34.7 ps,
run R18). The other clocks' trees take their spare flops as ordinary
sinks. The following table gives their trees at the slow corner.

===============  =======  =====  ===============  =========
Clock            Layout   Sinks  Insertion delay  Skew (ps)
                                 (ps)
===============  =======  =====  ===============  =========
``pix_in_clk``   2.0      107    124.0            5.2
``pix_in_clk``   R17      119    123.5            7.5
``pix_in_clk``   R18      114    116.2            4.5
``pix_in_clk``   R20      120    127.1            4.9
``pix_out_clk``  2.0      142    76.5             2.1
``pix_out_clk``  R17      144    78.1             6.7
``pix_out_clk``  R18      144    79.4             6.8
``pix_out_clk``  R20      145    94.4             2.5
``mem_clk``      2.0      611    108.4            7.7
``mem_clk``      R17      626    114.8            6.6
``mem_clk``      R18      628    118.4            7.7
``mem_clk``      R20      620    129.5            8.0
===============  =======  =====  ===============  =========

The 2.0 figures are read by the same report from the released 2.0
layout, which has no spare flops on these clocks. The sinks include the
FIFO macros' clock pins, which in run R20 are behind their own gates.

In the chains, shift tests each spare flop's scan path and clock. Their
tied D pins and the spare gates, whose outputs are open, cannot be
observed, and ATPG would count them as untestable faults. Tied-off flops
outside the chains would cost no clock power, but a later change would
have to connect a clock pin to a balanced leaf, which moves that leaf's
skew, and would leave the new register outside the chains unless two
more links were cut and made.

**Ties and outputs.** Every input of a spare gate and every spare flop's
D pin is on its row's tie net, driven by a ``TIELOx1``, never by a rail.
Spare outputs are open. Gates, ties and tie nets are dont_touch from their
creation. The flops are dont_touch from the end of port buffering, are
freed while the trunk and the trees connect their clock pins (the spare
flops on the ungated ``core_clk`` move below the branch point with the
other leaves), and are held again at once.

**Share.** In run R20 the 1,260 spare cells are 2.63 % of the 47,998
standard cells of the final layout and 2.39 % of their area (4.1: 2.69 %
of 46,761 and 2.32 %, run R18). The share must stay between 1.5 % and
3 %.

**Checks.** ``make check_spares`` reads the final database, the plan and
the branch list after the tree stage (``spare_branches.txt``): every planned
cell present, of its master, at its place and orientation, fixed and
dont_touch; every input on its tie and every gate output open; every
spare flop on its assigned branch, on ``scan_en`` and in a chain of its
own clock; no spare cell outside the plan; the reach over every logic
cell; the share; and for each branch its spare flops and the worst
distance from a flop of the branch to its nearest spare flop of that
branch. It fails where a branch with flops has fewer than two spare
flops, or where a flop lies beyond 25 um (a branch named as scattered
beyond its own figure). A branch below a clock gate that drives only SRAM
clock pins needs no spare flop, and the check lists each such gate by
name (24 in run R20). ``make check_spares_fault`` removes one group
(``spare_g15``) from the database and sees the check fail on the missing
cells and on reach. ``make check_spares_branch_fault`` moves the seven
spare flops of ``spare_g09``, which holds both spare flops of the output
region, one of the three of ``pix_out_clk``, one of the ungated
``core_clk`` and three of the LUT region, onto the codec clock. The check
then fails on the flops' branch, on the ``pix_out_clk`` chain that now
holds a ``core_clk`` flop, on the group, which is no longer whole, and on
the branches that lose spare flops there: the output region with none
left, and ``pix_out_clk``, the LUT region and the ungated ``core_clk`` on
reach. In run R20 both fault runs fail in this way. All three run in
``make signoff``.

9.9 Timing at 800 ps
--------------------

The worst ``core_clk`` path of release 3.0 is an interpolator product
(channel 0, ``edge_n`` to ``product_n1``), with +34.0 ps at 888.8 ps. With
the same uncertainty it would miss 800 ps by 34.0 - 88.8 = -54.8 ps. The
LUT read and crossbar take one cycle, and the pipeline uses all 11 cycles
that the architecture allows from the LUT address register to the blend
output (section 6), so the time is found within the stages:

* Each lerp product and the blend product is kept in carry-save form, as
  a sum vector and a carry vector. The seven shifted operands of a lerp
  product (eight for the blend) are reduced by 3:2 compressors to the two
  vectors, and the carry-propagate addition moves into the following sum
  stage, which adds the two vectors and the low operand through one 3:2
  level and one carry-propagate adder. The blend's rounding constant of
  128 is folded into the compression of stage 9, so that stage 10 also
  adds three operands. The stage count and latency stay as they are, the
  raw-pixel and fraction delay lines still match, and the result is bit
  for bit that of release 3.0.
* SLVT cells are used on the remaining critical cones, within the limit of
  32 % of instances. Release 4.0 uses 4.39 % (2,056 of 46,783 instances,
  run R18), as did 3.0.
* The interpolators are placed against the LUT banks' outputs, since the
  240-bit corner bus and the 21 lerps are the densest logic.
* The path of the output hold's level flag, which had +58.8 ps at
  888.8 ps, is shortened.

The 4.0 layout meets 800 ps with +41.9 ps of setup slack at the slow
corner and +17.4 ps of hold slack at the fast corner in the sign-off
command (run R18; 3.0 at 888.8 ps: +34.0 ps and +17.0 ps, run R17). The
worst ``core_clk`` path is no longer an interpolator product. It lies in
the codec encoder, from a block's low level in the queue to its product
by 43 in the level unit. The following table gives the worst path of each
clock group in mode ``func`` (run R18). The bounded crossing is timed
against its 700 ps bound.

===========  =======================  =========  ===========================================
Check        Clock group              Slack      Path
===========  =======================  =========  ===========================================
Setup, SS    ``core_clk``             +41.9 ps   ``u_encoder.queue_lo`` to ``low_x43`` of
                                                 ``g_levels[1]``
Setup, SS    ``core_clk`` to          +145.8 ps  AW command entries (``u_aw_fifo.entries``)
             ``mem_clk``                         to ``u_axi.w_pending``
Setup, SS    ``mem_clk``              +256.3 ps  ``m_axi_wready`` to the write FIFO's read
                                                 pointer
Setup, SS    ``pix_in_clk``           +613.7 ps  ``scan_in[13]`` to a spare flop
Setup, SS    ``pix_out_clk``          +473.3 ps  ``u_vout_fifo.vout_data`` to ``scan_out[14]``
Hold, FF     ``core_clk``             +17.4 ps   Between two spare flops of ``spare_g18``
Hold, FF     ``mem_clk``              +18.4 ps   ``u_axi.r_data_q`` to ``u_axi.m_axi_wdata``
Hold, FF     ``pix_in_clk``           +18.6 ps   ``u_vin_fifo.capture_word`` to the input FIFO
                                                 macro
Hold, FF     ``pix_out_clk``          +18.8 ps   ``u_vout_fifo.read_ptr`` to the output FIFO
                                                 macro
===========  =======================  =========  ===========================================

9.10 Power and clock limits
---------------------------

Most of the block's power is in the SRAM macros. Their views charge
2.69 pJ for every clock cycle of a pin, with or without an access, so a
macro's power follows its clock edges, and the limits add a fixed
``power.macro_mw`` to every macro for IR drop (1.5 mW for each
``fakeram7_256x32`` and two-clock macro, 3.5 mW for each
``fakeram_256x128``, 41.00 mW in all) whatever the activity. In release
4.1, 106.36 mW of the 125.37 mW at 1.25 GHz was the macros (run R19).

Release 5.0 clocks each macro pin only when it reads or writes (section
9.3) and skips LUT reads that repeat (section 5.4). The sign-off command
measures 81.55 mW at 1.25 GHz and 80.44 mW at 1.125 GHz on the sustained
workload (run R20), against goals of 100 mW and 97 mW. Of the 81.55 mW,
62.49 mW is the macros, 41.00 mW of it the fixed budget and 18.49 mW
their internal power (62.34 mW in 4.1). Registers draw 11.25 mW, the
clock network 4.79 mW and combinational logic 3.03 mW. The macros' clock
pins draw 31.52 mW in the workload's active window and nothing in its
blank window (80.87 mW and 11.81 mW in 4.1). The static IR drop is
0.68 % on VDD and 0.69 % on VSS at either grade, within the 2.5 % limit
(4.1: 1.96 % and 1.98 % at 1.25 GHz).

The standard cells' blank power is 9.16 % of their active power, within
the 15 % limit (4.1: 9.62 %). With the macros' own power and without the
fixed budget, the block draws 54.87 mW active and 4.75 mW in blank on the
workload at 0.8888 ns (4.1: 99.75 mW and 16.66 mW), so a longer blank
from variable refresh costs little. Power and IR drop rest in part on the
SRAM macros' typical views and are estimates.

The clock trees keep their absolute limits: insertion delay at most
350 ps and skew at most 80 ps for ``core_clk``, SRAM pins included, at
both corners, and at most two gating levels. The 5.0 layout has 315.1 ps
and 44.1 ps at the slow corner, the latest sink a LUT bank's clock pin
behind its two gates (run R20; 4.1: 280.3 ps and 34.7 ps). Every SRAM
gate's enable meets setup at its own clock arrival with +147.1 ps or more
at 800 ps, and the regional gates' with +370.8 ps or more.

9.11 Compact derivative
-----------------------

The compact derivative is the main line's netlist laid out in a smaller
outline for a chip that needs the area, and signed off at 1.125 GHz only.
It has the same top level, ports, clocks, modes and function. Every flow
script reads ``flow/settings.tcl``, which reads
``flow/settings_compact.tcl`` last when ``LAYOUT_SETTINGS`` names it, so
the derivative changes settings and no script: outline, utilization, core
period, prefetch channel, trunk channel, AXI place, input pin band, AXI
pin span, pin frame, placement density and trunk step. Its layout is
built in ``build/dholak_od_compact`` and judged by
``signoff/dholak_od_compact.toml``.

The prefetch column still sets the core height (170.64 um), so only the
width is cut, from 190.08 um to 161.136 um. Rows are recovered from the
arrangement before width is spent. The following table gives the sizes
as the floorplan stage derives them (run R21).

=============================  ==============================================
Item                           Value
=============================  ==============================================
Die                            165.456 x 174.960 um (28,948 um2), aspect
                               1.06
Core                           161.136 x 170.640 um
Keep-out                       x 54.162 to 78.162 um, y 84.240 to 108.240 um
                               (40 % of the width, 55 % of the height)
Starting utilization           64.2 %: 5,950 um2 of cells and 11,330 um2 of
                               macros over 26,920 um2 of core less the
                               keep-out
Prefetch inner channel         14.38 um of rows between the west macros'
                               pins and the east macros, for the decoders'
                               read logic (10.8 um and blocked in the main
                               line)
AXI FIFO pairs                 x 64.638 to 81.358 um, 14.38 um of rows east
                               of the N-1 prefetch pins
LUT block                      Flush north and east from x 78.570 um, three
                               pin channels of 11.36 to 11.74 um (a third
                               of the room each, then cleared of the M5
                               tracks), no trunk channel
Input FIFO macro               North edge, east edge at the keep-out's
Output FIFO macro              East edge, y 28.080 um, as in the main line
Rows                           10,593 um2 after taps, 10 rows of 1.9 um
                               beside the keep-out removed
Placement density              0.70
=============================  ==============================================

The 14 um channels are the narrowest strip that keeps its rows (section
9.5). Channels of 14 um between the LUT columns would need 92 um east of
the keep-out, where 85 um is left, so the LUT channels take what remains
and, as in the main line, hold only wires. At global placement the
standard cells take 6,691 um2, 63 % of the rows and 0.66 of the free
area as the placer counts it, and the placement density is set at 0.70
(the main line keeps 0.62 against 0.49). The strip
rule sees only the nearest neighbour on each side, so it left an island
of 1.9 um rows between the east prefetch macros and the keep-out. Rows
shorter than 5 um that end at a macro halo or the keep-out are removed
with their taps and blocked, and the floorplan check fails on any that
remain. The 7 um rows in the LUT block's row gap stay, since the LUT
banks' clock gates sit there.

Pins stay on the same edges in release 1.1's order along each edge.
``vin_`` is centred on the band north of the keep-out (y 140.2 to
148.5 um) and routes over the prefetch column on M6, ``m_axi_`` takes
40 um of the south edge centred on the AXI pairs, and ``core_clk`` is at
the north-edge centre (x 82.716 um), above the LUT block's west column.
Once placed, the derivative's pins, outline and macros were written by
``scripts/frame_def.py`` to ``signoff/frame_compact.def``, which the
floorplan and the ``frozen`` check have held since.

The ``core_clk`` trunk runs from the pin over the LUT block's west column
on M5 to M7, with its three buffers in the free rows west and south of
it: at (66.6, 172.5), (75.4, 114.8) and (83.5, 55.4) um in run R23. Its
step is 62 um, against the main line's 60 um, so that the 121 um from the
pin to the gates' mean stay two segments: with three, the slow-corner
insertion delay of the 7.0 netlist was 349.7 ps of the 350 ps limit. It
branches to
the five regional gates, each at the centre of its registers. The SRAM
clock gates sit within 11.1 um of their pins (the AXI read FIFO's gates
farthest), the LUT banks' gates in the row gap of the LUT block. A gate
that drives a single macro clock pin drives it directly, with no buffer
below it (``single_pin_gate_buffered 0``). The rows around the LUT banks'
gates are full, and legalization pushed those buffers up to 44 um away,
which took the slow-corner insertion delay to 353.1 ps of the 350 ps
limit. Without them it is 328.1 ps, with 27.6 ps of skew (run R23).
