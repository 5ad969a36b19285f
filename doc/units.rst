.. ============================================================================
.. units.rst  Dholak-OD unit boundaries and internal buses
.. ============================================================================

==============================
Dholak-OD units
==============================

1. Unit boundaries
==================

This document fixes the buses between the clock regions, so that each
region can be built and checked on its own. Every bus is in ``core_clk``
unless a clock is named. Flags ride with the pixels in order, so no unit
needs a side channel to find frame boundaries. A "marker" is a cycle with
``valid`` low and the marker flag high. It carries no pixel.

2. Pixel stream from ``input_ctrl`` (input region to codec region)
==================================================================

``input_ctrl`` sends at most one pixel a cycle.

==================  =====  ===================================================
Signal              Width  Meaning
==================  =====  ===================================================
px_valid            1      A pixel
px_data             30     Raw pixel, red in [29:20]
px_sof              1      First pixel of a frame
px_eol              1      Last pixel of a line
px_eof              1      Last pixel of the frame's last line (by the height)
px_block_end        1      Last pixel of an encoder block (x mod 8 = 7, or eol)
px_block_start      1      First pixel of an encoder block (x mod 8 = 0)
px_pass             1      Pixel leaves unchanged (bypass, beyond width or height)
px_hist             1      History may be used for this pixel (frame settings
                           unchanged and no size error so far in the frame)
px_frame_ok         1      The frame is usable as history so far (no size
                           error and no lost word since its first pixel)
px_abort            1      Marker: the frame ends here, abnormally
==================  =====  ===================================================

The frame settings that the regions need are sampled by each region at its
own view of ``sof``. ``input_ctrl`` gives them as stable levels, which change
only in the cycle in which ``px_sof`` is sent. It takes a frame start only
after the stream region has closed the previous frame, by which time every
region has sampled that frame's settings:

==================  =====  ===================================================
Signal              Width  Meaning
==================  =====  ===================================================
cfg_width           12     Active width
cfg_height          12     Active height
cfg_overdrive       1      Mode overdrive
cfg_enable          3      Channel enables
cfg_blend           24     Blend weights
cfg_base            32     Frame-buffer base
cfg_changed         1      Width, height, base or mode differ from the
                           previous frame's (valid with ``px_sof``)
==================  =====  ===================================================

3. Encoder to stream writer (codec region to stream region)
===========================================================

==================  =====  ===================================================
Signal              Width  Meaning
==================  =====  ===================================================
enc_valid           1      A coded block
enc_block           96     Coded block (specification, section 3.2)
enc_sof             1      First block of a frame
enc_line_end        1      Last block of a line
enc_frame_end       1      Last block of the frame (with ``enc_line_end``)
enc_write           1      Frame is written (overdrive)
enc_history         1      The frame uses history (``px_hist`` at its first
                           pixel); when low, every older slot is invalid
enc_frame_ok        1      ``px_frame_ok`` at the frame's last pixel
enc_abort           1      Marker: the frame ends abnormally
==================  =====  ===================================================

4. History blocks (stream region to codec region)
=================================================

There is one such bus for each prior frame, k = 1 for N-1 and k = 2 for
N-2. ``history_align`` asks for the frame's blocks in order, one for each
block of the current line, at the cycle in which the block's first pixel
leaves ``input_ctrl``. The answer comes at most four cycles later.

==================  =====  ===================================================
Signal              Width  Meaning
==================  =====  ===================================================
hist_ok_k           1      The prior frame is usable in this frame (slot valid)
hreq_k              1      Request for the next block
hblk_valid_k        1      Answer: block data
hblk_k              96     Coded block
hmiss_k             1      Answer: the block was not in the prefetch buffer.
                           Every later answer in the frame is a miss.
==================  =====  ===================================================

``hist_ok_k`` is stable from ``px_sof`` to the frame's end. The stream region
learns of the frame's end from the encoder's blocks (section 3) and of its
start from a toggle pair with ``input_ctrl``:

==================  =====  ===================================================
Signal              Width  Meaning
==================  =====  ===================================================
start_toggle        1      From ``input_ctrl``: flips in the cycle in which
                           ``px_sof`` is sent
close_toggle        1      To ``input_ctrl``: flips one cycle after
                           ``frame_done``, as the stream writer closes a frame
==================  =====  ===================================================

A frame is open in the stream region while the two toggles differ. No
prefetch epoch starts then, and ``input_ctrl`` holds the next frame start.
``start_toggle`` is used unregistered, so that the hold covers ``px_sof``.

5. Aligned stream (codec region to lut region)
==============================================

====================  =====  =================================================
Signal                Width  Meaning
====================  =====  =================================================
al_valid              1      A pixel
al_raw                30     Raw pixel
al_n0, al_n1, al_n2   30     Reconstructed N, and N-1 and N-2 after
                             substitution
al_sof, al_eol        1      Frame and line flags
al_pass               1      Pixel leaves unchanged
al_abort              1      Marker, as ``px_abort``
====================  =====  =================================================

The lut region samples ``cfg_enable``, ``cfg_blend`` and ``cfg_overdrive``
when ``al_sof`` arrives, and holds them for the frame.

6. LUT writes (input region to lut region)
==========================================

==================  =====  ===================================================
Signal              Width  Meaning
==================  =====  ===================================================
lw_valid            1      Write one bank word
lw_channel          2      Channel
lw_bank             2      Bank: {i[0], j[0]}
lw_addr             8      Bank address
lw_data             20     Two points
lut_idle            1      From the lut region: no pixel or marker in its
                           pipeline, and none on the aligned bus
==================  =====  ===================================================

``cfg_decoder`` drives ``lw_valid`` only while ``lut_idle`` is high and the
codec region holds no pixel. Configuration words follow the frame's last
pixel through the input FIFO, so this happens early in vertical blank.

7. Output stream (lut region to output region)
==============================================

==================  =====  ===================================================
Signal              Width  Meaning
==================  =====  ===================================================
out_valid           1      A pixel
out_data            30     Output pixel
out_sof, out_eol    1      Frame and line flags
out_abort           1      Marker, as ``px_abort``
==================  =====  ===================================================

The output region pairs pixels into words of the output FIFO. A word holds
two pixels and the flags sof, eol and abort. A marker word ends a line at
the output without ``vout_eol``.

8. Busy flags (each region to ``clock_ctrl``)
=============================================

Each region gives one busy flag, driven from its own flops, that is high
while it holds work. ``clock_ctrl`` enables a region for the next cycle when
its own busy flag, the feeding region's busy flag or the feeding region's
enable is high. The input region is fed by the input FIFO's occupancy, seen
through the always-clocked pointer synchronizer, and the stream region also
by the AXI FIFOs' synchronized pointers and status.
