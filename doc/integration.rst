.. ============================================================================
.. integration.rst  Dholak-OD chip integration notes
.. ============================================================================

==============================
Dholak-OD integration notes
==============================

Dholak-OD is one flat hard block of 194.40 x 174.96 um, placed between the
receiver's video pipeline (west) and the panel-link transmitter (east),
with the NoC register slice against its south edge. These notes describe
release 7.1. Coordinates in this document are in um from the lower-left
corner of the die. The core is inset 2.16 um from the die edge. The block
uses M1 to M7, and the layers above M7 are the chip's.

1. Pins
=======

Every signal pin lies on the die edge, on M5 along the north and south
edges and on M6 along the west and east edges. An M5 pin is 0.024 um wide
and 0.084 um deep, and an M6 pin is 0.069 um deep and 0.032 um wide. Pins
stand on a pitch of 0.096 um on M5 and 0.128 um on M6. Within a group
the bit order is that of the pin placer, not the bit index, and the LEF
abstract gives every pin.

The following table gives each port group with its edge, layer and span,
as the frame of release 1.1 (``signoff/frame_1_1.def``) holds them. A span
runs along x on the north and south edges and along y on the west and
east edges.

=================================  ======  =====  ===================  =====
Group                              Edge    Layer  Span (um)            Pins
=================================  ======  =====  ===================  =====
``vin_*``                          west    M6     86.928 to 94.992     64
``pix_in_rst_n``                   west    M6     95.120               1
``pix_in_clk``                     west    M6     95.248               1
``vout_*``                         east    M6     62.864 to 70.928     63
``pix_out_rst_n``                  east    M6     62.736               1
``pix_out_clk``                    east    M6     67.344               1
``m_axi_`` R channel               south   M5     60.204 to 101.772    132
``m_axi_`` W channel               south   M5     64.812 to 103.020    131
``m_axi_`` B channel               south   M5     100.812 to 101.196   3
``m_axi_`` AR channel              south   M5     103.212 to 110.988   42
``m_axi_`` AW channel              south   M5     104.364 to 112.716   42
``m_axi_bresp[0]``, ``rresp[0]``   south   M5     42.828, 42.924       2
``mem_clk``                        south   M5     95.340               1
``mem_rst_n``                      south   M5     102.060              1
``scan_in``                        north   M5     50.412 to 51.852     16
``scan_en``                        north   M5     51.948               1
``stat_*``                         north   M5     74.412 to 76.812     9
``scan_out``                       north   M5     74.892 to 76.332     16
``core_rst_n``                     north   M5     76.428               1
``scan_mode``                      north   M5     76.908               1
``core_clk``                       north   M5     97.212               1
=================================  ======  =====  ===================  =====

Along the west edge, from south to north, the video input comes first and
is followed by its reset and clock. Along the east edge the panel output
reset is the southernmost pin, and ``pix_out_clk`` stands among the
``vout_`` pins. Along the south edge, from west to east, the R and W
channels' data bits are interleaved from 60.204 um to 95.052 um, with no
pin between 72.396 um and 82.860 um. Then follow ``m_axi_wlast``,
``m_axi_rresp[1]`` and ``mem_clk``, the B and R handshakes, ``mem_rst_n``,
and the AR and AW addresses and lengths, interleaved with the AR, AW and W
handshakes. The unread response bits (``m_axi_bresp[0]`` and
``m_axi_rresp[0]``) lie apart at the west end of the AXI span. Along the
north edge, from west to east, lie the scan inputs and ``scan_en``, then
the status flags, scan outputs, ``core_rst_n`` and ``scan_mode``
interleaved, and ``core_clk`` at the centre of the edge.

The supply pins are the block's M7 straps, listed in section 5.

2. Clocks
=========

The four clocks are asynchronous to each other and need no phase
relation. Every crossing between them is bounded inside the block to 700 ps
and has no hold check. The following table gives each clock's entry point
and its constraint in functional mode. Setup uncertainty is 3 % of the
period, and for ``core_clk`` 3 % of the 1.125 GHz period.

===========  =====  =====  ===============  =========  ======  =====  ====
Clock        Edge   Layer  Pin x, y (um)    Frequency  Period  Setup  Hold
                                                       (ps)    unc.   unc.
                                                               (ps)   (ps)
===========  =====  =====  ===============  =========  ======  =====  ====
core_clk     north  M5     97.212, 174.960  1.25 GHz   800.0   26.7   8
pix_in_clk   west   M6     0, 95.248        594 MHz    1683.5  50.5   8
pix_out_clk  east   M6     194.400, 67.344  597 MHz    1675.0  50.3   8
mem_clk      south  M5     95.340, 0        800 MHz    1250.0  37.5   8
===========  =====  =====  ===============  =========  ======  =====  ====

Release 7.1 is constrained for ``core_clk`` at 1.25 GHz, and the same
layout also runs at 1.125 GHz (888.8 ps), the grade of releases 1.0 to
3.0. The chip may clock the block at either grade, and each grade has its
own constraints (section 9). Only the ``core_clk`` period and the budgets
of the ``core_clk`` scan ports, half that period, differ between them.
Every other value is absolute and holds at both, and a layout that meets
setup at 800 ps meets it at 888.8 ps with the same uncertainty
(Dholak-OD specification, section 7.5).

``pix_out_clk`` comes from the panel-link PLL at 594 MHz with up to 0.5 %
centre spread, so it is constrained at its highest frequency. The output
FIFO is sized for the drain rate at that frequency (Dholak-OD
specification, section 7.2). At 1.25 GHz the core passes the input's
1188 Mpix/s straight on, faster than the slowest output drains, so the
output FIFO's write side holds the core back and the pixels wait in the
input FIFO. Each held cycle counts on ``stat_in_stall``. In scan shift every clock runs at 200 MHz (section 4).

Port budgets count from each clock's mean arrival at the block's
registers, so the chip's clock to a neighbouring register should be
balanced to that arrival. The clock arrival from the pin at the block's
registers and macros, from the earliest to the latest sink, is given in
the following table for the 7.1 layout (run R23) and the 7.0 layout
(run R22), both read by ``make clock_report`` as late-derated
arrivals with the 5 % derates, one corner a session.

=============  ==============  ==============  ==============  ==============
Clock          Slow, 7.1 (ps)  Slow, 7.0 (ps)  Fast, 7.1 (ps)  Fast, 7.0 (ps)
=============  ==============  ==============  ==============  ==============
core_clk       282.7 to 310.0  280.4 to 307.0  168.4 to 185.6  166.4 to 184.0
pix_in_clk     134.2 to 146.1  146.2 to 153.8  75.0 to 83.3    83.8 to 86.8
pix_out_clk    89.0 to 91.9    87.9 to 93.5    51.0 to 52.9    51.1 to 53.3
mem_clk        128.4 to 133.0  121.4 to 129.4  71.4 to 76.9    67.3 to 74.3
=============  ==============  ==============  ==============  ==============

The latest ``core_clk`` sink of 7.1 is a LUT bank clock pin behind its
own gate (section 2.1) at both corners. The ``core_clk`` flops alone lie
between 285.0 ps and 308.7 ps at the slow corner and between 168.4 ps
and 185.4 ps at the fast corner. At the slow corner the ``core_clk``
sinks of 7.1 span 27.4 ps against 26.6 ps in 7.0 and arrive 2 to 3 ps
later. There ``pix_in_clk`` arrives 8 to 12 ps earlier than in 7.0 and
``mem_clk`` 4 to 7 ps later, while ``pix_out_clk`` lies within 2 ps of
its 7.0 arrivals, so a chip balanced to 7.0 must take the 7.1 arrivals
when it takes 7.1.

2.1 SRAM clock gates
--------------------

Every SRAM macro clock pin is clocked through a clock gate whose enable
is that pin's access enable, so a macro pin sees a clock edge only in a
cycle in which it is read or written. The two macros of each AXI FIFO
side share their enables and a gate. The following table gives the 24
gates.

=============  =====  ====================================================  =======
Clock          Gates  Macro pins                                            Gating
                                                                            levels
=============  =====  ====================================================  =======
core_clk       20     12 LUT banks, 4 prefetch buffers, the AXI FIFOs'      2
                      core sides, input FIFO read, output FIFO write
mem_clk        2      The AXI FIFOs' memory sides                           1
pix_in_clk     1      Input FIFO write                                      1
pix_out_clk    1      Output FIFO read                                      1
=============  =====  ====================================================  =======

A ``core_clk`` macro pin is behind its region's gate and its own, two
gating levels, while a flop is behind one at most. The clock report of
run R23 finds all 28 macro clock pins behind their gates, 22 of them at
two levels. While ``scan_mode`` is high every gate passes the clock, so
in test the macros are clocked as in release 4.1. On the sustained
workload at 1.25 GHz no macro clock pin sees an edge in the vertical
blank window (``make macro_activity``, run R20), where in 4.1 the
``mem_clk``, ``pix_in_clk`` and ``pix_out_clk`` pins ran throughout. Configuration
packets, LUT writes and the first line's prefetch do fall in vertical
blank, and clock the macros that they access. The gates and their
enables are inside the block and need nothing from the chip.

3. Resets
=========

Each clock has an active-low reset. A reset is asserted asynchronously.
Its synchronizer clears at once, without a clock, and the control flops
of the domain are cleared on the following edges of its clock. The
release is taken through the two-flop synchronizer, so the domain leaves
reset on the second rising edge of its clock after the release. The
release may come at any phase of that clock. The path from the reset pin
to its synchronizers is bounded to 700 ps and has no hold check.

A reset must be held low for at least eight cycles of the clock of its
domain, with that clock running. The other clocks need not run. The
following table gives the minimum lengths.

===============  ============  ======  ===========  ============================
Reset            Clock         Edge    Cycles       At nominal rate
===============  ============  ======  ===========  ============================
core_rst_n       core_clk      north   8            6.4 ns (7.1 ns at 1.125 GHz)
pix_in_rst_n     pix_in_clk    west    8            13.5 ns
pix_out_rst_n    pix_out_clk   east    8            13.5 ns
mem_rst_n        mem_clk       south   8            10.0 ns
===============  ============  ======  ===========  ============================

The resets may be asserted and released in any order, alone or together.
What a reset of one domain alone does is given in the Dholak-OD
specification, section 8.1. No port accepts a transfer while the logic
behind it is in reset. ``vout_valid`` is low during ``pix_out_rst_n``, and
AWVALID, WVALID, ARVALID, BREADY and RREADY are low from the moment
``mem_rst_n`` is asserted. Each FIFO between two clocks restarts only once
both of its sides are out of reset and both clocks run, so an access
after a reset ends is dropped until that handshake is complete, however
long the other side's clock stays stopped.

A core reset during memory traffic completes every burst already on the
bus before the block restarts, so the bus never sees a burst cut short
(Dholak-OD interface, section 4.3). A memory reset abandons the bursts in
progress, and the register slice and the fabric port are reset with it
(Dholak-OD interface, section 4.6). After a core reset the block is in
bypass mode and firmware must send its configuration again (section 10).

A reset of ``pix_in_rst_n`` or ``pix_out_rst_n`` alone ends the current
frame and makes every frame slot invalid when it reaches the core, within
100 ns of the reset's assertion. From then on no read burst is
issued until the next frame start, and bursts already issued complete.
The first frame after the reset is processed without history and the
second with frame N-1 alone (Dholak-OD specification, sections 4.1 and
4.2). Release 3.0 kept the slots valid until the next frame start and went
on prefetching from them.

4. Scan
=======

Every flop except those of the reset synchronizers is a scan flop. The
flops are stitched after placement into 16 chains that do not mix clocks,
each ordered by location. The following table gives the chains.

==========  =============  =======  ==============================
Chains      Clock          Flops    Pattern at ``scan_out``
==========  =============  =======  ==============================
0 to 6      core_clk       737      Complemented
7 to 12     core_clk       738      As shifted in
13          pix_in_clk     114      As shifted in
14          pix_out_clk    140      As shifted in
15          mem_clk        612      As shifted in
==========  =============  =======  ==============================

The chains hold 10,453 flops, the 252 spare flops among them (section
11), in release 7.1 (run R23). The scan flop has only an inverted output,
so each flop's QN feeds the next flop's SI and the data inverts at every
flop. A pattern therefore leaves a chain of odd length complemented.
The chain lengths differ from release 7.0, and so does the polarity of
chains 7, 8 and 13, so patterns made for 7.0 do not apply to 7.1.

The test ports are used as follows:

* ``scan_mode`` is high throughout test and opens every clock gate, the
  SRAM clock gates included.
* ``scan_en`` is high while the chains shift. It drives a tree of 19 and
  then 436 buffers to the scan flops.
* ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i.
* In functional mode ``scan_mode`` and ``scan_en`` must be low.

``scan_mode`` and ``scan_en`` are changed only while the clocks are
stopped, and the resets are held high while the chains shift and capture
(Dholak-OD interface, section 1.6).

The shift constraints run every clock at 200 MHz (5000 ps) with 150 ps of
setup and 8 ps of hold uncertainty. Each scan input and output has an
input or output delay of 2500 ps on its chain's clock, and the functional
ports keep their functional budgets. Since no chain mixes clocks, the four
shift clocks need no phase relation. The longest chain takes 738 cycles,
3.69 us at 200 MHz, to load. Only shift is constrained in test, and a
capture cycle (``scan_en`` low) has no separate constraint mode.

5. Power
========

The block has one supply domain, VDD and VSS, with no power switching.
VDD is 0.63 V at the slow corner (SS, 100 C) and 0.77 V at the fast corner
(FF). The grid has rails on M1 and M2 and straps on M5, M6 and M7, which
are given in the following table. Pitch is that of a VDD and VSS pair.

=====  ==========  ==========  ========  ==========  =====================
Layer  Direction   Width (um)  Gap (um)  Pitch (um)  Use
=====  ==========  ==========  ========  ==========  =====================
M1     horizontal  0.018       \-        0.54        Rails along the rows
M2     horizontal  0.018       \-        0.54        Rails over M1
M5     vertical    0.120       0.072     2.7         Straps, macro supply
M6     horizontal  0.288       0.096     5.4         Straps
M7     vertical    0.544       0.128     10.8        Straps, supply pins
=====  ==========  ==========  ========  ==========  =====================

The rails are tied to the M5 straps by stacked vias. The macros' M4 supply
bars are reached from the M5 straps above them. The M7 straps are the
block's supply pins. There are 18 of each net, running from y = 2.151 um
to 172.809 um, with VDD centred at x = 4.832 + 10.8 k um and VSS at
x = 4.160 + 10.8 k um (k = 0 to 17).

The chip's upper mesh must land on every M7 strap. The block's IR drop is
judged with the mesh taken as horizontal straps on a 21.6 um pitch, twice
the M7 pitch, which gives feed points at y = 10.8 + 21.6 k um (k = 0 to 7)
on each strap, 144 feed points for each net.

The block's share of the chip's static IR drop is 2.5 % per rail, which is
17.5 mV of the 0.7 V typical supply at which it is judged, counted from the
feed points to the cells and macros. The drop in the chip's mesh above the
feed points adds to it and must fit within the rest of the chip's budget.
With these feed points and the workload's activity, the sign-off IR check
of release 7.1 (run R23) measures 0.69 % at 1.25 GHz and 0.69 % at
1.125 GHz on the worse rail (VSS), against the 2.5 % limit (release 7.0:
0.69 % and 0.69 % on the worse rail, run R22).

On the sustained workload the sign-off command reads the block's power at
the typical corner as 81.69 mW at 1.25 GHz and 80.54 mW at
1.125 GHz (run R23), against 81.74 mW and 80.58 mW for release 7.0
(run R22). Power and IR drop rest in part on the SRAM macros' views and
are estimates (section 8).

6. Keep-out
===========

A 24 x 24 um keep-out is reserved for the chip's thermal and process
monitor, centred at 40 % of the block's width and 55 % of its height. The
centre is snapped to the site and row grid, so it lies 12 nm east and
12 nm north of the exact fractions. The following table gives its place.

====================================  ================  =================
Area                                  x (um)            y (um)
====================================  ================  =================
Keep-out (no cells, no M1 to M4)      65.772 to 89.772  84.240 to 108.240
Centre                                77.772            96.240
Area without rows, rails or taps      65.772 to 89.802  83.970 to 108.540
====================================  ================  =================

The rows along the keep-out's top and bottom edges are removed as well,
since their rails would lie on the edge. Inside the keep-out the monitor
may use the placement sites and M1 to M4. The block places no via from M4
to M5 there. The block's rails and wires on M1 to M4 can run up to the
keep-out's edge, so the monitor's shapes must keep the spacing rules to
it.

M5 to M7 above the keep-out are the block's. They carry its VDD and VSS
straps at the pitches of section 5 and part of its signal wiring. A
monitor on the block's supply can reach the M5 straps with V4 vias, and
its current is then not in the block's IR-drop figure. The block reserves
no routing tracks for the monitor's signals, so a fixed route for them
needs a change to the block's routing.

7. Memory interface and port budgets
====================================

7.1 Register slice
------------------

The AXI4 ports are meant for the NoC register slice placed against the
south edge, which registers every AXI signal in ``mem_clk``. The block
drives its AXI outputs from flops. AWVALID, WVALID, ARVALID, BREADY and
RREADY each pass one gate after their flop, which forces them low during
a memory reset. BREADY and RREADY are high outside reset, so the block
never holds back a response.

7.2 Tie-offs
------------

The AXI4 manager uses fixed values for the signals that are not ports.
They must be tied at the register slice as follows.

================  =========  =================================================
Signal            Value      Note
================  =========  =================================================
AWSIZE, ARSIZE    3'b100     16-byte beats
AWBURST, ARBURST  2'b01      INCR
WSTRB             all ones   Every beat is full
AWID              0          Writes use one ID, so B responses return in order
ARID              1          Reads use one ID, so R data returns in order
AxCACHE, AxPROT   0
AxLOCK, AxQOS     0
================  =========  =================================================

Bit 0 of ``m_axi_bresp`` and ``m_axi_rresp`` is not read, since bit 1
alone tells the error responses from OKAY and EXOKAY.

7.3 Traffic
-----------

The frame buffer takes three slots of 32 MiB from ``BASE``, of which each
line uses 8 KiB. Every burst is at most 16 beats of 128 bits and starts on
a 256-byte boundary. The fabric must return read data and write responses
in order for each ID. An AW is issued only once its whole burst is in the
write FIFO, so WVALID never drops inside a burst. Write data may reach the
bus before its AW is accepted, as AXI4 allows. The following table gives
the block's limits on outstanding transfers.

===================================  ==========================================
Transfer                             Limit
===================================  ==========================================
Write bursts awaiting B              240
Write data buffered                  64 beats, four bursts of 16
Read bursts issued, data not taken   8 bursts and 64 beats together
===================================  ==========================================

7.4 Port budgets
----------------

Every input is taken as driven by a BUFx4_ASAP7_75t_R, and every output as
driving 5 fF. The following table gives the external delays that the
constraints allow at each port group, counted as in section 2. A budget
is the time the chip may use outside the block, and the minimum delay is
0 ps for every group. The budgets are absolute, so they are the same at
both ``core_clk`` grades, except those of the ``core_clk`` scan ports in
functional mode, which are half the grade's period.

============================  ============  ======  ===============  ==========
Ports                         Clock         Dir     Functional (ps)  Shift (ps)
============================  ============  ======  ===============  ==========
``vin_*``                     pix_in_clk    in      760              760
``vout_*``                    pix_out_clk   out     840              840
``m_axi_*`` inputs            mem_clk       in      500              500
``m_axi_*`` outputs           mem_clk       out     500              500
``stat_*``                    core_clk      out     440              440
Scan ports, chains 0 to 12    core_clk      both    400 (444.4)      2500
Scan ports, chain 13          pix_in_clk    both    840              2500
Scan ports, chain 14          pix_out_clk   both    835              2500
Scan ports, chain 15          mem_clk       both    625              2500
============================  ============  ======  ===============  ==========

The scan ports carry no data in functional mode. They keep about half a
period of their chain's clock there, so that their paths stay timed. For
chains 0 to 12 that is half of the 800 ps core period, 400 ps, and
444.4 ps at the 1.125 GHz grade (in parentheses above), which release 3.0
also gave them. The resets have no input delay and are
bounded as in section 3.
``scan_mode`` and ``scan_en`` are constant in each mode.

8. Estimates from the SRAM views
================================

The 22 SRAM macros have typical timing and power views only. Their timing
arcs are derated by 10 % instead of the 5 % used for the cells. Figures
that rest on them are estimates: the timing of every path into or out of
a macro, the macro power, and with it the static IR drop. The macro power
used for IR drop is 1.5 mW for each 256x32 macro, 3.5 mW for each 256x128
macro and 1.5 mW for each two-clock macro, 41 mW for the 22 macros.

9. Hand-off views
=================

``make handoff`` writes the views of release 7.1 into ``build/handoff/``
and reads the SDCs, the LEF and both Liberty models back against the
netlist's ports. In run R23 the read-back finds all 50 ports in the
netlist, the LEF and both models, every SDC constraining them as the
source constraints do, with the period of its grade, and the keep-out
open on M1 to M4.

Release 7.1 is a new layout of the 7.1 RTL, closed with ``core_clk`` at
800 ps. Its function is that of 7.0 with one repair to the RTL. A frame
whose start word the full output FIFO drops, or whose start word meets the
owed abort marker, is now discarded up to the next word that carries a
frame start, so no frame leaves the block without ``vout_sof`` (Dholak-OD
interface, section 5). In 7.0 the later lines of such a frame left as
lines of the frame before. The SRAM clock gates (section 2.1) and the LUT
read reuse, which leaves a LUT bank unread while its address repeats
(Dholak-OD specification, section 5.4), change when the macros are clocked
and not what the block computes. Its outline, pins, pin shapes, pin order,
keep-out, macro places and grid are those of 1.1 and of every release
since, as the sign-off command's ``frozen`` check shows against the frame
of 1.1 (run R23), so a chip floorplan made for 1.1 or any later release
takes it in that release's place. Its standard cells, clock tree and
routing are new, so its timing views replace those of 7.0. The views of
earlier releases are built at their commits (README.rst). The views are
listed in the following table.

=====================  =======================================================
View                   Content
=====================  =======================================================
GDS                    The routed layout
LEF abstract           Outline, signal and supply pins, obstructions
Liberty, slow          Timing model at the slow corner, functional mode,
                       for both grades
Liberty, fast          Timing model at the fast corner, functional mode,
                       for both grades
Netlist                The routed netlist, with the scan chains stitched
SPEF                   Parasitics, one file for both corners (one set of
                       extraction rules)
SDC                    Functional and scan shift constraints, one file for
                       each grade and mode (section 9.1)
Spare-cell map         Every spare cell by group, name, master, place,
                       orientation and tie, each spare flop's clock
                       branch, and its use (``dholak_od_spares.txt``)
=====================  =======================================================

9.1 Constraints by grade
------------------------

The SDC files are written by the timer from the source constraints, read
on the extracted layout with the clocks propagated, so that every port
budget refers to a register clock pin of this layout. Each grade is
written in its own session. The chip takes the pair of its part's grade,
as given in the following table.

===========  ===========  ================================  ==========  ===========
Grade        Mode         File                              core_clk    Core scan
                                                            (ps)        ports (ps)
===========  ===========  ================================  ==========  ===========
1.25 GHz     Functional   ``dholak_od_func_1250mhz.sdc``    800.0       400.0
1.25 GHz     Scan shift   ``dholak_od_shift_1250mhz.sdc``   5000.0      2500.0
1.125 GHz    Functional   ``dholak_od_func_1125mhz.sdc``    888.8       444.4
1.125 GHz    Scan shift   ``dholak_od_shift_1125mhz.sdc``   5000.0      2500.0
===========  ===========  ================================  ==========  ===========

The two functional files differ only in the ``core_clk`` period and the
maximum delays of the 26 ``core_clk`` scan ports. The two shift files are
the same but for their names, since shift does not depend on the grade.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` without a library name,
so that each corner takes the cell from its own library.

9.2 Liberty models
------------------

One pair of models serves both grades. ``make handoff`` writes each
corner's model at 800 ps and at 888.8 ps, each in its own session, and
compares them value by value. The 1.25 GHz pair is shipped only if
every value of the other pair is within 0.001 ps of it. In run R23 the
largest difference is 0.00006 ps, in the ``core_clk`` minimum period of
each model. The models take nothing from the period. Each clock pin
carries a minimum period, computed from the worst setup path of its clock
on this layout, and a chip that clocks the block faster than that fails
setup inside it. The following table gives the minimum periods against
the clock periods.

=============  ===========  ===================  ===================
Clock          Period (ps)  Slow model (ps)      Fast model (ps)
=============  ===========  ===================  ===================
core_clk       800.0        760.27               540.18
pix_in_clk     1683.5       783.46               404.12
pix_out_clk    1675.0       1077.89              579.68
mem_clk        1250.0       1001.25              518.54
=============  ===========  ===================  ===================

The Liberty models are written from the functional constraints without
``set_driving_cell``, and the timing-model step leaves out, with a warning,
every path exception given with ``-through`` or ``-to``. A model holds arcs
at the ports only, so an exception matters to it only on a port path.

Three kinds of constraint are not reproduced. The crossing bounds of
``crossings.sdc`` (700 ps, no hold check) run to the first synchronizer
stage in the input, output and AXI FIFOs, and from the AW and AR command
entries and the read response flags. The reset bounds of the same file run
from each of the four reset inputs. The functional constraints also take
every input as driven by a ``BUFx4_ASAP7_75t_R``. The following table
gives what the models hold in their place and what the chip should do.

=================  ==============================  ============================
Constraint         In the models                   At the chip
=================  ==============================  ============================
Crossing bounds    Left out. Each such path        Nothing with the models.
                   starts and ends at a register   Flat timing reads the
                   inside the block, so no arc     hand-off SDC, which holds
                   depends on them.                them.
Reset bounds       Setup arcs, from the            Treat the four reset inputs
                   synchronizers' recovery         as asynchronous and cut
                   checks, against each clock      these arcs.
                   that the reset reaches. No
                   bound and no hold arc.
Input drivers      Not set. Hold at the inputs is  Time port hold with the
                   read with an ideal edge.        chip's own drivers.
=================  ==============================  ============================

``core_rst_n`` has such arcs against all four clocks, and each other reset
against its own clock and ``core_clk``, since each FIFO side catches the
other side's reset. The block bounds the path from each reset pin to
its synchronizers itself, so the chip bounds only its own reset tree.

9.3 Hold at the ports
---------------------

The following table gives the worst hold slack of each port group at the
fast corner of the 7.1 layout (run R23). It is read by
``make port_hold`` on the extracted layout, first with the source
constraints as sign-off reads them and then with the hand-off SDCs: the
clocks propagated, a ``BUFx4_ASAP7_75t_R`` driving every input, 5 fF on
every output, the minimum delays of 0 ps of section 7.4, 8 ps of hold
uncertainty and the 5 % derates. An input figure runs from the port to the
first register and an output figure from the last register to the port.

====================  ==========  ==========  ===========  ====================================================
Ports                 Source,     Source,     Hand-off     Worst path (source, functional)
                      functional  shift       SDC, both
                      (ps)        (ps)        modes (ps)
====================  ==========  ==========  ===========  ====================================================
``vin_*`` inputs      19.34       19.34       19.07        ``vin_data[2]`` to ``u_vin_fifo.capture_word[2]``
``m_axi_*`` inputs    19.67       19.67       19.51        ``m_axi_rdata[26]`` to ``u_stream_region.u_axi.r_data_q[26]``
``scan_in``           22.18       22.18       22.62        ``scan_in[8]`` to the SI pin of ``u_lut_region.g_channel[1].u_interp.product_n_sum[44]``
``scan_out``          38.79       38.79       39.26        Spare flop ``spare_g32_sdfhx1_6`` to ``scan_out[12]``
``stat_*``            29.69       29.69       30.16        The ``stat_in_stall`` flop to its port
``vout_*``            50.92       50.92       52.78        The ``vout_data[37]`` flop to its port
``m_axi_*`` outputs   50.64       50.64       50.36        The ``m_axi_araddr[24]`` flop to its port
====================  ==========  ==========  ===========  ====================================================

The figures are the same at 800 ps and at 888.8 ps, as a hold check
compares an edge with itself, and they are the same in both modes. The
worst hold slack of the whole block is 19.09 ps with the source
constraints and 19.07 ps with the hand-off SDCs, in both modes (run R23).
With the ideal input edge of the models, the fast model's session of
run R23 reads 12.31 ps for the whole block at both grades, so the chip
should time hold at the inputs with its own drivers.

A port budget refers to the clock pin of the register nearest the mean
arrival of its clock, and each reading picks that register on its own
timing. The register shares more or less of the clock tree with the
launching or capturing flop, so the figures of one group differ by a few
picoseconds between readings. The hand-off SDCs were written with both
corners loaded, so their reference register can differ from the one that
the source constraints take at the fast corner alone. The chip should
count on the smaller figure of each group.

The sign-off runs of release 7.1 (run R23), on their own extraction, read
17.25 ps of hold slack for the whole block at both grades.

10. Bring-up and status
=======================

After every core reset the block is in bypass mode and issues no memory
traffic. Firmware must then send, in vertical blank:

1. ``FRAME_SIZE`` and ``BASE``
2. the three tables, 243 LUT packets of eight words
3. ``CHANNEL_ENABLE`` and ``BLEND``
4. ``MODE`` = 1

The registers take effect at the next frame start. The first two frames
in overdrive use the reconstructed current pixel for the missing history:
the first frame has none and shows the table's diagonal, and the second
has frame N-1 alone. A whole table is 2,430 configuration words, which
fits in one vertical blank. A table that is spread over several blanks
mixes old and new words in the frames between.

Packets and registers are those of release 3.0. A configuration word
leaves the input FIFO only once every pixel ahead of it has left the
input controller, and LUT words are written only while no pixel is in
the codec and LUT pipelines. Every pixel that arrives before a LUT packet
therefore uses the table in force before the packet, also while the
output FIFO holds the core back (section 2). Release 3.0 let
configuration words pass a held pixel, so at 1.25 GHz a LUT packet right
behind a short last line could be written before that line's last two
pixels had passed the table.

A line cut off without ``vin_eol`` is ended by the first configuration
word behind it, as an early ``vin_sof`` would end it. ``stat_size_error``
is set, the line's last output word carries no ``vout_eol``, the frame
ends, and the next frame is processed without history. The packet is
then decoded as usual, and every input pixel still gives one output pixel
(Dholak-OD interface, section 2.2). In release 3.0 a LUT packet behind a
line cut off inside a block of eight pixels waited for ever, and the
input FIFO overflowed until a reset.

The ``stat_`` flags are driven by flops in ``core_clk`` and are read by the
chip's status logic in that clock. The error flags are sticky.
``stat_in_stall`` is a strobe for a performance counter. A register
packet that writes ``STATUS_CLEAR`` clears only the flags whose bits of
the payload [7:0] are 1, in the order of the status table (Dholak-OD
interface, sections 1.5 and 3.4). Release 2.0 cleared every flag, whatever
the payload. The following table gives what 2.0 firmware sees on release
2.1 and later.

==========================  ====================  ============================
``STATUS_CLEAR`` [7:0]      Release 2.0           Release 2.1 and later
==========================  ====================  ============================
0xFF                        Clears every flag     Clears every flag
Any other non-zero value    Clears every flag     Clears the flags whose bits
                                                  are 1
0x00                        Clears every flag     Clears nothing
==========================  ====================  ============================

Firmware that writes 0xFF sees no change. Firmware that wrote another
value must write 0xFF instead to clear every flag as before. Firmware
should read the flags and then write back, as ones, only the flags that it
has handled, so that a flag set after the read survives the clear and is
seen on the next read.

11. Spare cells
===============

The block carries 36 groups of spare cells for metal-only changes
(Dholak-OD specification, section 9.8). The chip sees them only as cells
in the netlist and the layout: their outputs are open, their inputs are
tied low through tie cells, and the spare flops sit in the scan chains of
section 4. A later metal-only release of the block keeps every base layer
of 7.1, so the chip's masks below the block's metal change only in the
block's metal and via layers.

Every logic cell of the block lies within 25 um (Manhattan, cell centre to
group centre) of a whole group, and every flop within 25 um of a spare
flop on its own clock branch: one of the five regional gates, the ungated
``core_clk``, ``pix_in_clk``, ``pix_out_clk`` or ``mem_clk``. The SRAM
clock gates drive macro pins only and take no spare flop. In run R23 the
1,260 spare cells take 2.63 % of the 47,891 standard cells by count and
2.39 % by area (180.03 um2), and raise the rows' utilization from
52.52 % to 53.80 %. Each group holds seven spare flops, 252 in all. The
groups are named ``spare_g00`` to ``spare_g35``, south to north. The map
below gives their centres, the clock branches of their seven flops, and
the number of logic cells that have the group as their nearest. The
hand-off map ``dholak_od_spares.txt`` lists every cell and each spare
flop's branch.

.. include:: spare_map.rst

12. Compact derivative
======================

Release 6.0 adds a compact derivative of the block for a chip that needs
the area. It is the same top module ``dholak_od`` with the same 50 ports,
clocks, modes and function, laid out from the main line's synthesized
netlist in a die of 165.456 x 174.960 um (28,948 um2), and it is signed
off at 1.125 GHz (``core_clk`` at 888.8 ps) only. Its sign-off
configuration is ``signoff/dholak_od_compact.toml`` and its layout
settings stand in ``flow/settings_compact.tcl``, which the flow reads
after ``flow/settings.tcl`` when ``LAYOUT_SETTINGS`` names it. The layout
is built in ``build/dholak_od_compact``. The figures of this section are
from run R23 where no other run is named, and in run R23 the sign-off
command passes every check on the derivative.

Scan chains, resets, the register slice, tie-offs, traffic limits and
port budgets are those of the main line at the 1.125 GHz grade (sections 3,
4 and 7), since the netlist is the same, and only the chain lengths
differ (section 12.4).

12.1 Outline and macros
-----------------------

The core is inset 2.16 um from the die edge, as in the main line, and
measures 161.136 x 170.640 um, so the aspect ratio is 1.057. The
utilization at floorplan is 64.3 % (5,987 um2 of cells and 11,329 um2 of
macros). It departs from the sheet's 53 % by design, since the outline is
the derivative's own requirement. The following table gives the macro
places, all in R0 or MY orientation.

===========================  =====  ===================  ===================
Macros                       Count  x (um)               y (um)
===========================  =====  ===================  ===================
Prefetch, ``g_frame[0]``     2      2.430 to 19.150,     2.160 to 86.160
                                    33.534 to 50.254
Prefetch, ``g_frame[1]``     2      2.430 to 19.150,     88.560 to 172.560
                                    33.534 to 50.254
Input FIFO                   1      69.768 to 78.128     138.240 to 171.840
LUT banks, six columns       12     78.570 to 163.232    86.400 to 128.400,
                                                         129.600 to 171.600
AXI read FIFO                2      64.638 to 81.358     2.160 to 30.160
AXI write FIFO               2      64.638 to 81.358     30.240 to 58.240
Output FIFO                  1      154.872 to 163.232   28.080 to 61.680
===========================  =====  ===================  ===================

The channel between the two macros of each prefetch pair holds rows, and
the AXI FIFOs stand 14.4 um east of the prefetch pins. The floorplan
blocks 34 strips to cells, among them the LUT banks' pin channels and the
strips beside the keep-out (x 50.254 to 54.162 on its west side and
78.162 to 78.570 on its east side). Ten rows of 1.89 um along the
keep-out's west edge are removed, since they are too short for taps,
and the floorplan check finds no row under 5.0 um beside a macro or the
keep-out.

12.2 Pins
---------

Pin layers, shapes and pitches are those of section 1, and along every
edge the pins keep the order of release 1.1. The east pins keep their
places (62.736 to 70.928 um). The west pins span 140.176 to 148.496 um,
53.248 um north of their places in 1.1, so that the video input enters
north of the keep-out. The 354 south pins span 53.004 to 92.940 um, so the
AXI span is 39.9 um against 69.9 um in 1.1. The north pins span 54.348 to
65.676 um, and ``core_clk`` stands at x = 82.716 um, 12 nm west of the
centre of the edge. The following table gives each group's span.

=================================  ======  ===================  =====
Group                              Edge    Span (um)            Pins
=================================  ======  ===================  =====
``vin_*``                          west    140.176 to 148.240   64
``pix_in_rst_n``                   west    148.368              1
``pix_in_clk``                     west    148.496              1
``vout_*``                         east    62.864 to 70.928     63
``pix_out_rst_n``                  east    62.736               1
``pix_out_clk``                    east    67.344               1
``m_axi_`` R channel               south   55.020 to 84.588     132
``m_axi_`` W channel               south   59.628 to 84.876     131
``m_axi_`` B channel               south   84.108 to 84.300     3
``m_axi_`` AR channel              south   84.972 to 91.212     42
``m_axi_`` AW channel              south   85.356 to 92.940     42
``m_axi_bresp[0]``, ``rresp[0]``   south   53.004, 53.100       2
``mem_clk``                        south   84.012               1
``mem_rst_n``                      south   84.684               1
``scan_in``                        north   54.348 to 61.932     16
``scan_en``                        north   62.028               1
``stat_*``                         north   62.124 to 65.580     9
``scan_out``                       north   63.660 to 65.100     16
``core_rst_n``                     north   65.196               1
``scan_mode``                      north   65.676               1
``core_clk``                       north   82.716               1
=================================  ======  ===================  =====

The derivative's own frame, ``signoff/frame_compact.def``, holds these
pins, the outline and the macro places for its later releases.

12.3 Keep-out
-------------

The chip's thermal and process monitor moves with the outline. The
keep-out is 24 x 24 um, centred at 40 % of the derivative's width and
55 % of its height, 11.610 um west of its place in the main line and at
the same height. After snapping to the site and row grid its centre lies
20 nm west and 12 nm north of the exact fractions. The rules of section 6
hold, and the LEF abstract leaves the keep-out open on M1 to M4. The
following table gives its place.

====================================  ================  =================
Area                                  x (um)            y (um)
====================================  ================  =================
Keep-out (no cells, no M1 to M4)      54.162 to 78.162  84.240 to 108.240
Centre                                66.162            96.240
Area without rows                     52.272 to 78.192  83.970 to 108.540
====================================  ================  =================

12.4 Clocks and scan chains
---------------------------

The clocks are constrained as in section 2 at 1.125 GHz and enter at the
pins of section 12.2. The following table gives each clock's arrival at
the block's registers and macros, from the earliest to the latest sink,
read by ``make clock_report`` as in section 2.

=============  ==============  ==============
Clock          Slow (ps)       Fast (ps)
=============  ==============  ==============
core_clk       300.5 to 328.1  172.6 to 196.1
pix_in_clk     132.6 to 138.6  70.1 to 76.9
pix_out_clk    118.8 to 126.3  64.0 to 72.5
mem_clk        120.7 to 127.7  66.0 to 73.3
=============  ==============  ==============

The ``core_clk`` insertion delay is 328.1 ps at the slow corner and
196.1 ps at the fast corner (limit 350 ps), and the skew over flops and
SRAM clock pins is 27.6 ps and 23.5 ps (limit 80 ps). At the slow corner
the 22 ``core_clk`` SRAM pins lie between 305.5 ps and 328.1 ps, the
latest of them a LUT bank clock pin, and every LUT bank clock pin arrives
at most 16.8 ps after its bank's earliest corner register (6.4 ps at the
fast corner). The SRAM clock gates are those of section 2.1. In the
derivative the 20 gates that drive a single macro clock pin drive it
without a clock buffer, since the rows beside the LUT banks are full and
a buffer there is legalized far from its gate.

The 16 chains are stitched on the derivative's own placement and hold the
same 10,453 flops as the main line's, with different lengths. A pattern
leaves a chain of odd length complemented (section 4), so patterns made
for the main line do not apply to the derivative. The following table
gives the chains.

==========  =============  =======  ==============================
Chains      Clock          Flops    Pattern at ``scan_out``
==========  =============  =======  ==============================
0 to 10     core_clk       737      Complemented
11 to 12    core_clk       738      As shifted in
13          pix_in_clk     113      Complemented
14          pix_out_clk    141      Complemented
15          mem_clk        616      As shifted in
==========  =============  =======  ==============================

12.5 Hold at the ports
----------------------

The following table gives the worst hold slack of each port group at the
fast corner of the 7.1 derivative (run R23), read by ``make port_hold`` as
in section 9.3, with the source constraints and with the hand-off SDCs.
The figures are the same in both modes.

====================  ==========  ==========  ===============================================
Ports                 Source      Hand-off    Worst path (source)
                      (ps)        SDC (ps)
====================  ==========  ==========  ===============================================
``vin_*`` inputs      16.05       16.34       ``vin_data[31]`` to ``u_vin_fifo.capture_word[31]``
``m_axi_*`` inputs    18.03       18.24       ``m_axi_rdata[5]`` to ``u_stream_region.u_axi.r_data_q[5]``
``scan_in``           22.33       22.63       ``scan_in[13]`` to the SI pin of spare flop ``spare_g22_sdfhx1_0``
``scan_out``          56.71       56.82       ``u_codec_region.u_decoder_2.s1_block[6]`` to ``scan_out[12]``
``stat_*``            60.91       61.02       The ``stat_vout_overflow`` flop to its port
``vout_*``            52.36       50.31       The ``vout_data[25]`` flop to its port
``m_axi_*`` outputs   53.73       52.98       The ``m_axi_araddr[20]`` flop to its port
====================  ==========  ==========  ===============================================

The worst hold slack of the whole block is 15.19 ps with either set of
constraints (run R23).

12.6 Power
----------

The supply pins are 15 M7 straps of each net, of the widths and pitch of
section 5, with VDD centred at x = 4.832 + 10.8 k um and VSS at
x = 4.160 + 10.8 k um (k = 0 to 14), from y = 2.151 um to 172.809 um. The
IR drop is judged with feed points at y = 10.8 + 21.6 k um (k = 0 to 7) on
each strap, 120 for each net. On the sustained workload the sign-off
command reads the block's power as 80.42 mW at the typical corner (limit
97 mW), and the static IR drop as 0.71 % on VDD and 0.78 % on VSS
(4.94 mV and 5.45 mV, both at the output FIFO macro) against the 2.5 %
limit. Both rest on the SRAM views and are estimates (section 8).

The following table gives the power in the sustained workload's active
and vertical blank windows. The standard cells draw 8.68 % of their
active power in blank, against the 15 % limit.

======  ==========  ===========  ==========
Window  Cells (mW)  Macros (mW)  Block (mW)
======  ==========  ===========  ==========
Active  20.76       33.67        54.43
Blank   1.80        2.84         4.64
======  ==========  ===========  ==========

12.7 Hand-off views
-------------------

``make handoff LAYOUT_SETTINGS=flow/settings_compact.tcl`` writes the
views of section 9 for the derivative into ``build/handoff_compact/``:
``dholak_od.gds``, ``.lef``, ``.v`` and ``.spef``, ``dholak_od_slow.lib``
and ``dholak_od_fast.lib``, ``dholak_od_spares.txt``, and the SDCs of the
1.125 GHz grade only, ``dholak_od_func_1125mhz.sdc`` and
``dholak_od_shift_1125mhz.sdc``. The 1.25 GHz SDCs of section 9.1 do not
apply to the derivative. The file names are the main line's, so the chip
must keep the two sets apart. In run R23 the read-back finds all 50 ports
in the netlist, the LEF and both models, both SDCs constraining them as
the source constraints do, a LEF outline of 165.456 x 174.960 um with
530 signal pins, and the keep-out open on M1 to M4.

12.8 Spare cells
----------------

The derivative carries the main line's 36 groups of spare cells, placed
for its own layout by the rules of section 11. In run R23 the 1,260 spare
cells take 2.62 % of the 48,156 standard cells by count and 2.38 % by
area (180.03 um2), and raise the rows' utilization from 69.73 % to
71.43 %. Every logic cell lies within 22.52 um of a whole group, and
every flop within 22.82 um of a spare flop on its own clock branch. The
map below gives the groups of the derivative, and the hand-off map
``dholak_od_spares.txt`` lists every cell.

.. include:: spare_map_compact.rst
