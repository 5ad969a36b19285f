.. ============================================================================
.. interface.rst  Dholak-OD ports, registers and packets
.. ============================================================================

===========================
Dholak-OD interface
===========================

1. Ports
========

Dholak-OD has four clocks and four active-low resets. Every reset is
asserted asynchronously and released through a synchronizer in its own
clock domain. The ports are listed below by interface.

1.1 Clocks and resets
---------------------

The clock and reset ports are listed in the following table.

================  =====  ==========  ==========================================
Port              Dir    Edge        Function
================  =====  ==========  ==========================================
core_clk          in     north       Core clock, 1.25 GHz or 1.125 GHz
pix_in_clk        in     west        Video input clock, 594 MHz
pix_out_clk       in     east        Panel output clock, 594 MHz with 0.5 % spread
mem_clk           in     south       Memory fabric clock, 800 MHz
core_rst_n        in     north       Core reset, active low
pix_in_rst_n      in     west        Video input reset, active low
pix_out_rst_n     in     east        Panel output reset, active low
mem_rst_n         in     south       Memory fabric reset, active low
================  =====  ==========  ==========================================

1.2 Video input (``pix_in_clk``)
--------------------------------

The input carries two pixels a cycle and has no backpressure. A word is
taken on every rising edge of ``pix_in_clk`` at which ``vin_valid`` is high.

================  =====  ======  ==============================================
Port              Dir    Width   Function
================  =====  ======  ==============================================
vin_valid         in     1       Word valid
vin_data          in     60      Two pixels, pixel 0 (left) in [29:0]
vin_sof           in     1       First active word of a frame
vin_eol           in     1       Last active word of a line
vin_vblank        in     1       Vertical blank: a valid word is a configuration word in [31:0]
================  =====  ======  ==============================================

A pixel holds red in [29:20], green in [19:10] and blue in [9:0]. The
signals ``vin_sof`` and ``vin_eol`` are read only on active words
(``vin_valid`` high and ``vin_vblank`` low). On a configuration word the
bits [59:32] are ignored.

1.3 Panel output (``pix_out_clk``)
----------------------------------

The output has no backpressure. A released line is sent as one word on
every cycle from its first word to the word that carries ``vout_eol``.

================  =====  ======  ==============================================
Port              Dir    Width   Function
================  =====  ======  ==============================================
vout_valid        out    1       Word valid
vout_data         out    60      Two pixels, pixel 0 (left) in [29:0]
vout_sof          out    1       First word of a frame
vout_eol          out    1       Last word of a line
================  =====  ======  ==============================================

A core reset or a reset of ``pix_out_rst_n`` restarts the output FIFO
(specification, section 8.2), and the words that it holds are lost.
``vout_valid`` goes low within three ``pix_out_clk`` cycles of the reset's
assertion. It stays low until a word that carries a frame start reaches
the head of the FIFO, and the words ahead of that word, such as the rest of
a frame that the reset cut short, are discarded. The output therefore
resumes with ``vout_sof``. A restart inside a line may set
``stat_vout_underrun``.

1.4 Memory manager (``mem_clk``)
--------------------------------

The memory interface is an AXI4 manager with 128-bit data. Only the
signals in the table are ports. The missing signals have fixed values
that are tied at integration: AxSIZE is 4 (16 bytes), AxBURST is INCR,
WSTRB is all ones, AxID is 0 for writes and 1 for reads, and AxCACHE,
AxPROT, AxLOCK and AxQOS are 0.

================  =====  ======  ==============================================
Port              Dir    Width   Function
================  =====  ======  ==============================================
m_axi_awaddr      out    32      Write burst address, 256-byte aligned
m_axi_awlen       out    8       Write burst length minus one (15 or less)
m_axi_awvalid     out    1       Write address valid
m_axi_awready     in     1       Write address ready
m_axi_wdata       out    128     Write data
m_axi_wlast       out    1       Last beat of a write burst
m_axi_wvalid      out    1       Write data valid
m_axi_wready      in     1       Write data ready
m_axi_bresp       in     2       Write response; 2 and 3 are errors
m_axi_bvalid      in     1       Write response valid
m_axi_bready      out    1       Write response ready, always high outside reset
m_axi_araddr      out    32      Read burst address, 256-byte aligned
m_axi_arlen       out    8       Read burst length minus one (15 or less)
m_axi_arvalid     out    1       Read address valid
m_axi_arready     in     1       Read address ready
m_axi_rdata       in     128     Read data
m_axi_rresp       in     2       Read response; 2 and 3 are errors
m_axi_rlast       in     1       Last beat of a read burst
m_axi_rvalid      in     1       Read data valid
m_axi_rready      out    1       Read data ready
================  =====  ======  ==============================================

1.5 Status (``core_clk``)
-------------------------

Every status output is driven by a flop in ``core_clk``. The eight error
flags are sticky. Core reset clears all of them. An accepted register
packet that writes ``STATUS_CLEAR`` clears the flags whose bits are 1 in
its payload and leaves the others as they are (section 3.4). A dropped
packet clears nothing. An event in the cycle of a clear still sets its
flag, so no error is lost.

==================  =====  ==================================================
Port                Dir    Set by
==================  =====  ==================================================
stat_axi_error      out    A write or read response of 2 or 3
stat_vin_overflow   out    An input word lost to a full input FIFO
stat_vout_underrun  out    The output FIFO empty inside a released line
stat_vout_overflow  out    A pixel word lost to a full output FIFO
stat_cfg_error      out    A configuration packet dropped (section 3.5)
stat_wr_overflow    out    A frame dropped from history for lack of write-buffer room
stat_rd_late        out    Prior-frame data not in the prefetch buffer when needed
stat_size_error     out    An input line or frame that does not match ``FRAME_SIZE``
stat_in_stall       out    Not sticky: high one cycle after each core cycle in which
                           the input FIFO held an active pixel and the core took none
==================  =====  ==================================================

``stat_in_stall`` serves the chip's performance counters. The core's
throughput over a window is the ``core_clk`` rate (1250 Mpix/s at
1.25 GHz, 1125 Mpix/s at 1.125 GHz) times the pixels taken over the pixels
taken plus the stall cycles. A cycle in which the core is held back by a
high output FIFO (specification, section 7.2), or in which a frame start
waits for the previous frame to close (section 2.1), is a stall cycle.

1.6 Scan
--------

The scan ports are used in mode ``shift`` only. In mode ``func``
``scan_mode`` and ``scan_en`` are low.

================  =====  ======  ==============================================
Port              Dir    Width   Function
================  =====  ======  ==============================================
scan_mode         in     1       Test mode: every clock gate passes its clock
scan_en           in     1       Shift enable
scan_in           in     16      Chain inputs
scan_out          out    16      Chain outputs
================  =====  ======  ==============================================

Chains 0 to 12 are clocked by ``core_clk``, chain 13 by ``pix_in_clk``,
chain 14 by ``pix_out_clk`` and chain 15 by ``mem_clk``. The chains invert
between flops, since the scan flop has only an inverted output.

``scan_mode`` and ``scan_en`` must be changed only while all four clocks
are stopped. The constraints of both modes hold them constant, so no
path from either port is timed.

The four resets must be held high (deasserted) while the chains shift and
capture. Shifting itself does not depend on them, since only the reset
synchronizers, which are in no chain, see the reset inputs. A reset
asserted during a test pattern clears the registers at the next capture
edge, so the captured state is not the pattern's. The scan shift test
holds every reset high.

2. Video stream rules
=====================

2.1 Frames and lines
--------------------

A frame is ``FRAME_SIZE.height`` lines of ``FRAME_SIZE.width`` pixels. The
first active word of a frame carries ``vin_sof`` and the last word of each
line carries ``vin_eol``. Between frames ``vin_vblank`` is high, and every
valid word is a configuration word. Words with ``vin_valid`` low are
ignored, so the source may insert gaps anywhere. The core takes a frame
start only once the previous frame has been closed in its stream region,
about 20 core cycles after that frame's end: its last pixel, or the
configuration word or ``vin_sof`` that ends it early. This way every unit
takes each frame's own settings and history. The words that arrive in the
meantime wait in the input FIFO. Two ``vin_sof`` words must therefore be at
least 32 ``pix_in_clk`` cycles apart, so that these waits do not add up.

The output repeats the input's frame and line structure with a latency. A
frame's first output word carries ``vout_sof``, and every line ends with
``vout_eol``, except one cut short at the input (section 2.2) or by an
output FIFO overflow (section 5). A line is released to the output once
the output FIFO holds 240 pixels of it or its end. The first word follows
within four ``pix_out_clk`` cycles, and the rest of the line follows
without a gap.

2.2 Malformed input
-------------------

The table gives the outcome of input that does not match ``FRAME_SIZE``.
Each case sets ``stat_size_error`` and marks the frame unusable as
history. Output pixels are produced one for one with input pixels in every
case.

===============================  ==============================================
Case                             Outcome
===============================  ==============================================
Line longer than the width       Pixels beyond the width leave unchanged. The
                                 rest of the frame is processed without history.
Line shorter than the width      The line ends at ``vin_eol``. From the pixel
                                 that carries ``vin_eol`` the frame is
                                 processed without history.
More lines than the height       Lines beyond the height leave unchanged. The
                                 frame has already been closed as history at
                                 its last line, so the next frame is processed
                                 without history.
Fewer lines than the height      The frame ends at the first configuration word
                                 after its last line received, or at the next
                                 ``vin_sof`` if that comes first. The next
                                 frame is processed without history.
``vin_sof`` before the last      The frame ends there and the new frame starts,
line has ended                   processed without history.
Line cut off without             The first configuration word ends the line as
``vin_eol``, then a              an early ``vin_sof`` does. The line's last
configuration packet             output word carries no ``vout_eol``, the frame
                                 ends, and the next frame is processed without
                                 history. The packet is then decoded as usual.
                                 The end that the configuration word marks
                                 counts as the line's last pixel for the
                                 release rule of section 2.1.
Active word with no frame open   Dropped. The core waits for ``vin_sof``.
===============================  ==============================================

A frame stays open from its ``vin_sof`` until the next configuration word
or ``vin_sof``. Lines beyond the height are therefore recognized only
before either, and active words after a configuration word are dropped.

"Processed without history" means that the reconstructed current pixel
stands in for both prior frames, as after a reset (section 4 of the
specification).

A configuration word leaves the input FIFO only once every pixel ahead of
it has left the input controller's word register, and LUT words are
written only while no pixel is in the codec and LUT pipelines. Every pixel
that arrives before a LUT packet therefore uses the table in force before
the packet, also when the output FIFO hold (specification, section 7.2)
keeps the last word of a short line waiting.

3. Configuration
================

3.1 Packets
-----------

Configuration words are the 32-bit words ``vin_data[31:0]`` of valid
words in vertical blank. They form packets of one header word, one to
eight payload words and one checksum word. The checksum is the sum,
modulo 2\ :sup:`32`, of the header and payload words. Every packet is
decoded in ``core_clk`` in the order received. Packets may follow each
other with no gap, and a packet may be spread over several gaps.

3.2 Register packet header
--------------------------

A register packet writes consecutive registers, starting at an address.

==========  =========  ========================================================
Bits        Field      Value
==========  =========  ========================================================
[31:24]     type       0x52
[23:16]     reserved   0
[15:8]      address    First register, 0 to 5
[7:4]       reserved   0
[3:0]       count      Payload words, 1 to 6, with address + count at most 6
==========  =========  ========================================================

3.3 LUT packet header
---------------------

A LUT packet writes up to eight consecutive words of one channel's table,
along the N axis of one (N-2, N-1) point.

==========  =========  ========================================================
Bits        Field      Value
==========  =========  ========================================================
[31:24]     type       0x4C
[23:22]     reserved   0
[21:20]     channel    0 red, 1 green, 2 blue
[19:16]     i          N-2 point index, 0 to 8
[15:12]     j          N-1 point index, 0 to 8
[11:8]      k          First N cell index, 0 to 7
[7:4]       reserved   0
[3:0]       count      Payload words, 1 to 8, with k + count at most 8
==========  =========  ========================================================

LUT payload word ``k`` holds the offsets of points (i, j, k) in [9:0] and
(i, j, k + 1) in [19:10], each a signed 10-bit value. Bits [31:20] are
ignored. A whole table is 3 x 81 packets of eight words. An interior point
is held by two words, and firmware must write both with the same value.

3.4 Registers
-------------

Register writes go to shadow registers. They take effect at the next
``vin_sof``, with the exception of ``STATUS_CLEAR``, which acts when its
packet is accepted. Core reset sets the reset values in both the shadow
and the active registers.

=======  ===============  =======  ==========  ================================
Addr     Name             Bits     Reset       Function
=======  ===============  =======  ==========  ================================
0        FRAME_SIZE       [11:0]   3840        Width in pixels: 8 to 3840, a multiple of 8
\                         [27:16]  2160        Height in lines: 1 to 2160
1        MODE             [0]      0           1 overdrive, 0 bypass
2        CHANNEL_ENABLE   [2:0]    0           Overdrive enable: [0] red, [1] green, [2] blue
3        BLEND            [7:0]    0           Red weight, 0 to 255 (256ths,
                                               255 taken as 256)
\                         [15:8]   0           Green weight
\                         [23:16]  0           Blue weight
4        BASE             [31:13]  0           Frame buffer base, 8 KiB aligned
5        STATUS_CLEAR     [7:0]    \-          A 1 clears its sticky flag
=======  ===============  =======  ==========  ================================

Bits not listed are ignored. A register packet is dropped, as a whole,
when a payload word holds an invalid width or height, a ``BASE`` with a
bit of [12:0] set, or ``MODE`` of 1 while ``FRAME_SIZE`` or ``BASE`` has
been written neither by an accepted packet since core reset nor by the same
packet.

The bits of ``STATUS_CLEAR`` follow the order of the status table in
section 1.5, from bit 0 (``stat_axi_error``) to bit 7
(``stat_size_error``). A payload with [7:0] all ones therefore clears
every flag, and a payload with [7:0] of 0 clears nothing.

A weight w of 0 to 254 moves the output w/256 of the way from the input to
the table's value, and a weight of 255 gives the table's value exactly.
Release 1.0 took 255 as 255/256 and stopped up to 2 codes short; releases
1.1, 2.0 and 2.1 take it as 256, and the weights 0 to 254 give the same
output in every release. The blend is defined in section 5.3 of the
specification.

3.5 Dropped packets
-------------------

A packet is dropped and ``stat_cfg_error`` is set in each case of the
table. A dropped packet writes nothing.

================================  =============================================
Case                              Words consumed
================================  =============================================
Unknown type, reserved bit set,   The header word alone; the next word is
count or index out of range       read as a header
Checksum mismatch                 Header, payload and checksum
Invalid register value            Header, payload and checksum
Packet open at ``vin_sof``        The words received; the frame starts
================================  =============================================

4. Memory traffic
=================

4.1 Addresses
-------------

The frame buffer holds three frame slots that rotate each frame. Line y of
slot s starts at ``BASE + s x 32 MiB + y x 8 KiB``, modulo 2\ :sup:`32`. A
line of width W holds ceil(W / 32) groups of three beats. A line is written
and read as bursts of 16 beats and a last burst of the remainder, all in
ascending order. At a width of 3840 a line is 360 beats: 22 bursts of 16
beats and one of 8.

4.2 Ordering rules
------------------

* An AW is issued only once its whole burst is in the write FIFO, so
  WVALID never drops inside a burst once it has risen.
* An AR is issued only once the prefetch buffer has room for its whole
  burst. RREADY is high outside reset.
* Write bursts are issued in address order, and so are the read bursts of
  each prior frame. Read bursts of the two prior frames interleave.
* A slot is read only after every write burst to it has been answered on B.
* A change of ``BASE`` or ``FRAME_SIZE`` drops both prior frames from
  history at the ``vin_sof`` that applies it. No AR of a dropped frame is
  presented later than 100 ns (80 ``mem_clk`` cycles) after the rising
  edge of ``pix_in_clk`` that takes that ``vin_sof``. An AR presented
  before then carries the dropped frame's ``BASE`` and burst length.
  A write of the value that the register already holds is no change.
* No AXI traffic is issued in bypass mode. The bursts of the overdrive
  frame before a bypass frame complete.

4.3 Core reset during traffic
-----------------------------

A core reset clears only the core side. The memory side completes every
write burst whose AW has been accepted, from the data already in the write
FIFO, keeps RREADY high and discards read data until every accepted read
burst has ended, and issues no new AW or AR. It then reports idle, and
only then do both sides restart. The bus therefore never sees a burst cut
short. A write burst whose AW is presented and not yet accepted is
completed as well. An AW or AR not presented by the second ``mem_clk``
edge after the assertion is not issued.

4.4 Write-stall tolerance
-------------------------

The write FIFO holds 64 beats and the AW command FIFO 16 bursts. Beats enter
the FIFO while it has room, and a burst's AW is queued once the whole burst
is in. A burst is started only when an AW entry is free. When the fabric
refuses an AW, the block goes on taking beats until the FIFO is full or no
AW entry is left. Two beats of the waiting burst sit in the memory side's
output stage, so 50 beats of the FIFO are free behind a waiting 16-beat
burst. Beats arrive fastest when the core codes a pixel every cycle
(1125 Mpix/s), since input above that rate waits in the input FIFO. A
full-width line gives a beat every 9.48 ns, and an 8-pixel line three beats
every 7.11 ns.

The table gives the guaranteed tolerance at the narrowest and the widest
width, counted from the first refusal of the waiting AW. It is the coding
time of the beats that fit, less the crossings between the clocks, rounded
down (about 12 ns at the narrowest width and 44 ns at full width).

=====  =======================  ==================  =====  ===========  =========
Width  Bursts of a line         Limit               Beats  Coding time  Tolerance
=====  =======================  ==================  =====  ===========  =========
8      one of 3 beats           16 AW entries       48     114 ns       100 ns
3840   22 of 16 and one of 8    64-beat FIFO        50     474 ns       430 ns
=====  =======================  ==================  =====  ===========  =========

The tolerance follows the core clock, since the coding time does. With
``core_clk`` at 0.8 ns it is 90 ns at the narrowest width and 400 ns at full
width, where beats come at the input's 1188 Mpix/s, and the testbench
derives it so from its core period.

The room is counted in beats, so a line's short last burst costs none of
it. A stall of WREADY alone is tolerated at least as long, since every AW
that the fabric accepts frees its command entry. A longer stall drops the
frame from history (section 5), and the beats of the burst that found the
FIFO full are discarded.

4.5 Read bandwidth
------------------

The reads of the two prior frames must keep pace with the core. A line of
width W is B = 3 x ceil(W / 32) beats in each frame (section 4.1). While
the core codes a pixel every cycle, as it does with lines back to back, a
line takes W ``core_clk`` cycles, so the line period T is at least
W x 0.889 ns. In each line period the write channel carries B beats of the
current frame and the read channel 2B beats of N-1 and N-2, each channel
at most one beat a ``mem_clk`` cycle (1.25 ns). AR and AW are each
presented at most every second ``mem_clk`` cycle. At width 8 the two ARs of
a line take 5 ns of it, so the address channels are not the limit.

The reader keeps at most eight read bursts, and at most 64 beats, between
its AR and the entry of the burst's last beat into the prefetch buffer.
That time, t_rt, is the fabric's read latency plus the burst's own beats
and the crossings between the clocks. The reads keep pace when both of
these conditions hold:

* 2B x 1.25 ns <= T, for the read channel
* 2B x t_rt <= F x T, for the reads in flight, with F = min(64, 8 x burst
  length) beats

The following table applies the conditions to the narrowest line with
lines back to back and to a full-width line at 4K 120 Hz.

=====================================  =================  ==================
Quantity                               Width 8,           Width 3840,
                                       back to back       4K 120 Hz
=====================================  =================  ==================
Line period T                          7.11 ns            3704 ns
Beats of a line in each frame (B)      3                  360
Read bursts of a line in each frame    one of 3 beats     22 of 16, one of 8
Write channel busy                     3.75 ns (53 %)     450 ns (12 %)
Read channel busy                      7.50 ns (105 %)    900 ns (24 %)
Beats in flight (F)                    24                 64
Longest t_rt that keeps pace           none               329 ns
Held ahead at the frame start          510 beats          504 beats
                                       (170 lines)        (1.4 lines)
=====================================  =================  ==================

The reader fills both prefetch buffers in vertical blank with whole bursts,
up to 512 beats each (specification, section 4.3). At width 8 the first
170 lines of each prior frame are therefore held before the frame starts,
and a frame of up to 170 lines keeps its history at any line period and
read latency. From line 171 on, the reads keep pace at width 8 only when T
is at least 7.5 ns and at least t_rt / 4. With lines back to back they
fall behind, and history is lost near line 510 / (3 - 12 T / t_rt), which
is line 188 at t_rt = 300 ns and line 238 at 100 ns. The fabric's read
latency is not bounded, so 170 lines is the figure that holds for every
fabric.

The 170 lines are held only if the vertical blank leaves time to fill both
buffers after the previous frame's last write response. That is 340 bursts
of three beats at eight in flight, about 43 round trips (6.4 us at
t_rt = 150 ns), and never less than 1.28 us on the read channel.

Beyond this envelope the block does not stall. At the first block of a
prior frame that is not in its prefetch buffer when the core needs it,
``stat_rd_late`` is set and the reconstructed current pixel stands in for
that prior frame until the frame ends (section 5). The reads of that prior
frame stop and its late beats are discarded. The video still passes with
one output pixel for each input pixel, and the current frame is still
written, so the next frame can use it as N-1.

4.6 Memory reset during traffic
-------------------------------

A memory reset abandons the bursts in progress. AWVALID, WVALID, ARVALID,
BREADY and RREADY go low as soon as ``mem_rst_n`` is asserted, without a
clock edge, so a write burst can stop before its last beat, and read data
and write responses still owed to the block are not taken. The AXI
manager's counts of outstanding bursts are cleared. The NoC register slice
and the fabric port must therefore be reset with ``mem_rst_n``, so that no
beat or response of an abandoned burst reaches the block after the reset.
The core ends the frame and every slot becomes invalid (specification,
section 8.1).

5. Where requests meet
======================

The table gives the outcome wherever two requests can meet on one address
or resource.

===================================  ==========================================
Requests                             Outcome
===================================  ==========================================
LUT write and LUT read               Cannot meet. LUT words are written only
                                     while no pixel is in the LUT pipeline, and
                                     configuration words leave the input FIFO
                                     only behind every pixel ahead of them
                                     (section 2.2).
Prefetch fill and decoder read       The decoder read wins. The fill waits
on one prefetch macro                one cycle.
Input FIFO full                      The word is dropped and
                                     ``stat_vin_overflow`` is set. The frame
                                     is unusable as history.
Input FIFO empty                     The core waits. No pixel is lost.
Output FIFO full                     The pixel word is dropped and
                                     ``stat_vout_overflow`` is set. A line
                                     whose last word is dropped is ended by
                                     an abort marker, which the FIFO writes
                                     ahead of any later word once it has
                                     room, so its stored words leave as a
                                     line without ``vout_eol``. A word that
                                     finds no room, or arrives as the marker
                                     is written, is dropped. A frame whose
                                     start word is dropped is treated as
                                     after a restart (section 1.3). Its later
                                     words are discarded up to the next word
                                     that carries a frame start, so the
                                     output resumes with ``vout_sof``. Once
                                     ``pix_out_clk`` runs again, every stored
                                     word leaves within 136 of its cycles
                                     (four to the first word, one a cycle for
                                     at most 128 words, and four to spare),
                                     and the next frame starts a line of its
                                     own with ``vout_sof``.
Output FIFO empty inside a line      ``vout_valid`` drops for that cycle and
                                     ``stat_vout_underrun`` is set. The line
                                     continues when data arrives.
                                     ``stat_vout_underrun`` is set once for
                                     each run of empty cycles, in its first
                                     cycle.
Write FIFO without room for a        The rest of the frame is not written,
whole burst                          ``stat_wr_overflow`` is set, and the frame
                                     is unusable as history. Bursts already
                                     started complete.
Prior-frame block not in the         The reconstructed current pixel stands
prefetch buffer when needed          in for that prior frame until the frame
                                     ends. Its late beats are discarded and
                                     ``stat_rd_late`` is set.
Write response and the next          A frame that starts before the previous
frame's first read                   frame's last B response may be processed
                                     without history, and then sets no flag.
                                     Otherwise its first line may be late
                                     (section 4.5).
Error B response after the next      The error marks only the frame whose
frame has started                    burst it answers, since B responses
                                     come in burst order. Where one sample
                                     of the response counts spans both
                                     frames' bursts (a late synchronizer
                                     capture), both frames lose their slots.
Core reset inside a burst            Section 4.3.
Any other reset inside a frame       The frame ends. The core drops active
                                     words until the next ``vin_sof``, and
                                     history restarts. Each active word
                                     dropped sets ``stat_size_error``.
Two register packets in one blank    Applied in order; the later value wins.
Event and a clear of its flag in     The event wins, so the flag stays set
one cycle                            (section 1.5).
Order of status flags                Free. Each flag is independent.
===================================  ==========================================
