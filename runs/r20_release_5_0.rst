.. ============================================================================
.. r20_release_5_0.rst  Run R20, release 5.0 with SRAM clock gates
.. ============================================================================

=====================================================================
R20: release 5.0, SRAM clock gates and LUT read reuse at both grades
=====================================================================

1. Change
=========

Release 5.0 keeps the function, the frame of 1.1 and both core grades of
4.1, and recovers power in the SRAM macros. Every macro clock pin now has
a clock gate of its own (``clock_gate``), enabled by that pin's access
enable and open while ``scan_mode`` is high: 24 gates, the two halves of
each AXI FIFO side sharing one (specification, section 9.3). A LUT bank
skips a read whose address repeats its own last read with no write or
core reset since (section 5.4). The layout is new: the gates are placed by
query and fixed before the tree is built, spare groups hold seven flops,
and the spare flops are assigned on legal positions.

2. LUT read reuse, measured first
=================================

``make lut_reuse PERIOD_NS=0.8`` binds a counter to the LUT bank model
and runs the sustained workload on the RTL. On 4.1's RTL, 34,597 of the
91,596 LUT bank reads in the active window (37.8 %) repeat the bank's own
last read address with no write to that bank and no core reset between,
and 367,068 of 829,440 over the whole run (44.3 %). The share is even
across the banks (37.0 to 38.4 %).

The views charge 2.69 pJ for every LUT bank cycle, so each skipped read
saves one cycle's energy. In the active window the skipped reads come to
34,597 / 12 / 6.90 us = 418 a microsecond and bank, 13.5 mW over the 12
banks, about 9.9 mW on the whole workload, which is 73 % active. This is
above the 5 mW that the plan asks for, so the per-bank skip is built. On
the 5.0 RTL the same count finds no repeated read, and the LUT bank reads
in the active window fall from 1,103 to 681 to 693 a microsecond and bank
(``make macro_activity_compare``).

3. First layout
===============

The RTL with the 24 gates and the reuse was synthesized and placed with
the 4.1 scripts (commit 61ac3cd). The placed design met setup with ideal
clocks (+76.2 ps). The clock tree stage then placed every SRAM gate at the
free row site nearest the mean of its macro pins (commit fbe2d7f): all
within 11.1 um of their pins but the frame-1 even prefetch macro's gate,
29.9 um away, whose pin faces the strip beside the die edge. After the
tree the estimated ``core_clk`` latency was 248.4 to 308.7 ps at the slow
corner, setup +25.6 ps and hold +10.0 ps (4.1 at the same stage: +25.9 and
+10.0 ps). Routing ended with 0 violations, setup +33.4 ps and, after the
ECO stage, hold +19.1 ps at the fast corner.

``make macro_activity PERIOD_NS=0.8`` on the new RTL gave the macros'
clock-pin power as edges times the views' energy: 31.52 mW in the active
window (80.87 mW in 4.1) and none in blank (11.81 mW), 18.38 mW over the
run (62.24 mW). Both sign-off runs on that first layout passed every check
but ``record``, which held 4.1's power: 81.45 mW at 1.25 GHz and 80.34 mW
at 1.125 GHz.

The project's checks on it found three faults, fixed in the next layout:

* The spare check failed two flop branches. Codec flops of the encoder
  had moved into the crossroads south of the keep-out (x 110 to 135 um,
  y 30 to 60 um), where group ``spare_g11`` had given its six flops to
  six other branches, and 252 of them were beyond 25 um (worst 37.7 um).
  ``pix_in_clk`` had one flop at 26.6 um.
* The floorplan check read 54.2 % utilization at floorplan against the
  53 % planned. The outline is frozen, so the utilization follows the
  netlist, which has the gates and the reuse logic now.
* The output hold-flag proof no longer elaborated, since the output
  FIFO's RAM wrapper now holds two clock gates.

4. Spare cells and the second layout
====================================

With seven spare flops a group (252 in all) the next layout failed the
spare check on one flop only: ``al_n2[7]``, which global placement had
left in the LUT channel at (164.0, 129.6) um, where there are no rows, and
which legalization then moved 86 um to the north edge, far from the codec
branch's spare flops. Scan stitching now assigns the spare flops on the
positions of a trial legalization and restores the global placement
afterwards. The spare check then passes, and the layout is that of the
release (commit 14eee2a, planned utilization 54 %). The fault run that
moves a group's flops to another branch now moves ``spare_g09``, which
holds both of the output region's spare flops.

The hold-flag proof reads the ICG model and the gates, which drive only
the black-boxed macro, and passes again; its fault run fails.

5. Clock tree
=============

The following table gives the clock report (``make clock_report``,
``make clock_report_1125``) on the release layout against 4.1's (R19).

==================================  =====================  =====================
Figure                              4.1                    5.0
==================================  =====================  =====================
core_clk insertion, SS / FF         280.3 / 171.7 ps       315.1 / 188.9 ps
core_clk skew, SS / FF              34.7 / 21.5 ps         44.1 / 28.9 ps
Latest sink, SS                     corner register        LUT bank 7 clock pin
core_clk SRAM pins, SS              \-                     276.5 to 315.1 ps
core_clk flops, SS                  \-                     271.0 to 293.8 ps
Gating levels, flops / SRAM pins    1 / 1                  1 / 2
Flops behind a regional gate        97.3 %                 97.3 %
Regional gate enables, 800 ps       +368.2 ps or more      +370.8 ps or more
SRAM gate enables, 800 / 888.8 ps   \-                     +147.1 / +235.9 ps
                                                           or more
Longest SRAM gate clock net         \-                     44.3 um (LUT bank 7)
==================================  =====================  =====================

The tree builder hangs one BUFx12f below each SRAM gate, and below each
AXI FIFO gate a second level for the two macros. Every SRAM pin lies
within the skew and insertion limits at both corners, and its gating
levels are counted: 6 pins behind one gate (the ``mem_clk``,
``pix_in_clk`` and ``pix_out_clk`` sides) and 22 behind two.

The LUT read is launched by the bank's clock and captured by the corner
registers. The plan asks that the banks' clock move no later against the
corner registers than in 4.1. It does move later. At the slow corner the
bank clocks arrive 12.8 to 30.8 ps after their earliest corner register,
against at most 12.5 ps in 4.1, and at the fast corner 2.7 to 13.0 ps
(4.1: 14.5 ps). The worst is bank 7, whose buffer the legalizer put
22.7 um from its gate, so that its clock net is 44.3 um long. The LUT
read slack is +276.9 ps or more at the slow corner (4.1: +331.6 ps), so
the read is not at risk. A trial that removed the buffer below each LUT
gate made it worse (49.1 ps, insertion 336.9 ps), since the gate then
drives the macro pin alone, and was not kept. The rule is left unmet
and listed as open.

6. Checks that see power
========================

``tb/od_macro_checks.sv`` binds a check to every macro model. In
functional mode, once every reset has acted, a clock edge at a macro pin
without that pin's access, or off a rising edge of its own clock, is an
error, and so is a LUT bank read that repeats its own last read address
with no write to that bank and no core reset between. The sign-off
command's design check refuses a ``bind`` in the design's bench (its
bench may not reach inside the design), so the file is not in
``design.json``. It runs in the project's own runs instead: ``make
macro_checks`` (all twelve bench runs with the checks, at 0.8 and
0.8888 ns, in ``make signoff`` and CI), and as an extra bench of the
sign-off command's coverage and mutants, which does not count at a
release.

============================  ===========================================  ===================================
Fault run                     Fault                                        Fails with
============================  ===========================================  ===================================
``fault_macro_gate``          LUT bank 5 gate enable tied high; output     ``MACRO CLOCK FAIL``, edge without
                              FIFO read gate enable tied high; a           an access (3 runs, the last off
                              prefetch gate on the inverted clock          the rising edge)
``fault_lut_reuse_off``       the skip never taken                         ``LUT READ FAIL``, a read repeats
                                                                           the bank's last read
``fault_reuse_rewrite``       a write leaves the last-read-valid flop      ``BENCH FAIL`` on the first pixel
                              set; the reuse off                           of the rewritten frame; 12,288
                                                                           bank reads
``fault_read_valid_reset``    the last-read-valid flop without its reset   ``GATE ENABLES FAIL`` on the 12 LUT
                                                                           bank gates
============================  ===========================================  ===================================

``make reuse_rewrite`` (``tb/od_reuse_tb.sv``) sends a flat field of
256 x 4 pixels, rewrites that cell's corners in all four banks of each
channel and then in one, and sends the field again. The model judges
every pixel from the first, and each written bank reads exactly once.
``tb/gate_enable_x.sv`` in ``make reset_x`` and ``make reset_x_netlist``
shows every clock gate enable known after reset on the RTL and the final
netlist: ``GATE ENABLES KNOWN: 24 macro gates and 5 other gates, 17602
rising edges from 40.300 ns``.

With the extra benches the sign-off command's mutants read 28 of 30 and
18 of 20, and catch mutant 30 (a prefetch gate's clock inverted), 102
(bank 1 never skips) and 106 (a bank's last read address never updates).
The design bench alone reads 27 of 30 and 16 of 20, as the release bars
count. The survivors are 17 (the beat FIFO's read pointer through a
read-side reset), 19 (the output region's busy flag inverted, power only),
96 (``line_closed`` of the stream writer on an abort) and, with the extra
benches, 107 (a constant bit of ``cfg_decoder``). The twelve bench runs
took 43.7 s with the checks and 42.9 s without, side by side with other
runs, against the command's 40 s.

7. Power
========

Both sign-off runs on the release layout passed every check, with
``--record`` (``SIGNOFF PASS dholak_od: 29 passed`` and ``SIGNOFF PASS
dholak_od_1125: 29 passed``, ``record`` then written and not judged). The
power check runs the workload on the final netlist at the grade's period
and reports the typical corner. The following table gives the groups
(``make macro_power``) against 4.1. Leakage lies inside the other groups.

============================  ==========  ==========  ==========  ==========
Group (mW)                    4.1,        5.0,        4.1,        5.0,
                              1.25 GHz    1.25 GHz    1.125 GHz   1.125 GHz
============================  ==========  ==========  ==========  ==========
Total                         125.37      81.55       121.12      80.44
SRAM macros                   106.36      62.49       103.19      62.45
Registers                     11.15       11.25       10.52       10.61
Clock network                 4.96        4.79        4.68        4.52
Combinational logic           2.90        3.03        2.74        2.85
Leakage, within the groups    2.87        2.86        2.87        2.86
============================  ==========  ==========  ==========  ==========

Both goals are met (at most 100 mW and 97 mW). The saving, 43.8 mW at
1.25 GHz, is the macros' internal power, 62.34 to 18.49 mW, while the
fixed 41.00 mW of ``power.macro_mw`` stays. The plan expected about
96 mW from the gates alone, and the reuse takes the rest. The gates and
the reuse logic add 0.1 mW to the registers and combinational logic. The
following table gives the macros by type at 1.25 GHz, the Liberty power
and, in the last column, with the fixed budget (mW).

======================  =====  ===========  ===========  ===========  ===========
Macro                   Count  Internal,    Internal,    Total, 4.1   Total, 5.0
                               4.1          5.0
======================  =====  ===========  ===========  ===========  ===========
``fakeram7_256x32``     12     24.54        12.14        44.15        31.74
``fakeram_256x128``     4      10.95        0.80         25.47        15.32
``fakeregfile_64x64``   4      19.55        1.80         26.16        8.41
``fakeregfile_128x64``  2      7.30         3.75         10.58        7.03
All 22                  22     62.34        18.49        106.36       62.49
======================  =====  ===========  ===========  ===========  ===========

``make macro_activity_compare`` sets the macro activity of 4.1's RTL and
5.0's side by side (``make macro_activity PERIOD_NS=0.8`` on each). The
following table gives edges a microsecond at the pins in the active
window (91.74 to 98.64 us) and in the blank window (63.92 to 72.92 us) at
0.8 ns. In 5.0 every pin's edges equal its accesses, and the read and
write counts are those of 4.1 but for the LUT bank reads.

=================================  =============  =============  ============  ============
Pins                               Active, 4.1    Active, 5.0    Blank, 4.1    Blank, 5.0
=================================  =============  =============  ============  ============
LUT banks (12)                     1166.6         681.4 to       0             0
                                                  693.1
Prefetch (4)                       1167.7         126.2 to       0             0
                                                  126.3
AXI read FIFO ``rclk``, ``wclk``   1167.7, 800.0  90.4, 90.3     0, 800.0      0, 0
AXI write FIFO ``wclk``, ``rclk``  1167.7, 800.0  103.4, 100.8   0, 800.0      0, 0
Input FIFO ``wclk``, ``rclk``      594.1, 1163.4  553.1, 552.9   594.0, 0      0, 0
Output FIFO ``wclk``, ``rclk``     1166.4, 597.0  550.7, 534.6   0, 597.0      0, 0
=================================  =============  =============  ============  ============

Edges times the views' 2.69 pJ give the macros' clock-pin power: 80.87 to
31.52 mW in the active window, 11.81 to 0 mW in blank and 62.24 to
18.38 mW over the run at 0.8 ns (75.73 to 30.78, 11.81 to 0 and 59.10 to
18.39 mW at 0.8888 ns). Against the sign-off's own macro internal power
the edge count gives 98.3 to 99.7 % of each macro in 5.0.

The blank power check (``make checks``) now also gives the macros' Liberty
power and the block's power without the fixed budget in each window, on
the final netlist at the workload's 0.8888 ns. The standard cells draw
20.90 mW active and 1.91 mW in blank, 9.16 % (4.1: 20.87 and 2.01 mW,
9.62 %). The macros draw 33.97 mW active and 2.84 mW in blank, their
leakage alone (4.1: 78.87 and 14.65 mW). The block without the budget
thus draws 54.87 mW active and 4.75 mW in blank (4.1: 99.75 and
16.66 mW), so a blank window costs 8.7 % of the active power where 4.1
cost 16.7 %, which matters as variable refresh lengthens the blank.

The static IR drop is 0.68 % on VDD and 0.69 % on VSS at 1.25 GHz (4.77
and 4.81 mV) and 0.68 % and 0.69 % at 1.125 GHz, at the read data FIFO's
upper macro as before (4.1: 1.96 % and 1.98 %, 1.90 % and 1.92 %).

8. Release
==========

Release 5.0 is commit 30c0367. A fresh clone of it, placed beside the
locked limits with an empty build folder:

* ``make signoff`` (61 minutes, exit 0): the layout from synthesis to
  GDS, with the synthesized netlist, the final DEF and the final netlist
  byte-identical to the project build's; ``SIGNOFF PASS dholak_od: 30
  passed`` (record 20 of 20, ``frozen`` 5 of 5, goals 5 of 5, mutants
  28 of 30 and 18 of 20, 27 and 16 by the design bench alone) and
  ``SIGNOFF PASS dholak_od_1125: 30 passed`` (record 20 of 20, ``frozen``
  5 of 5, goals 4 of 4, the same mutants), run side by side; the clock
  report with 0 misses at both corners at 800 ps and at 888.8 ps; the
  floorplan check (21 items, 0 failed); SPARE CHECK PASS with both fault
  runs failing as they must (7 and 8 items); the status-flag,
  status-meeting, interpolator and hold-flag proofs PASS with their
  fault runs failing as they must; ``grade_tests`` 11 of 11;
  ``grade_faults_3_0``; ``fault_vout_aligned``; ``macro_checks`` 12 of 12
  at 0.8 and at 0.8888 ns; ``fault_macro_gate``, ``fault_lut_reuse_off``,
  ``fault_reuse_rewrite`` and ``fault_read_valid_reset`` failing as they
  must; ``reuse_rewrite`` passing; SCAN PASS; the four-state reset with
  every gate enable known on the RTL and the final netlist; SLVT 3.21 %;
  BLANK POWER PASS at 9.16 %. The sign-off bench's twelve runs took 46 s
  beside the other runs.
* CI, ``.ci/run`` with an empty HOME on the same commit: passed in 11.2
  minutes (grade design check, lock, design, bench, coverage, mutants,
  directed tests 11 of 11, macro checks 12 of 12 at both periods, LUT
  rewrite test, placement, floorplan check, equivalence EQUIVALENT,
  early sign-off).
* ``make handoff``: the four SDCs, the models compared across the grades
  (largest difference 0.00006 ps, in the slow model's ``core_clk``
  minimum period) and ``HANDOFF CHECK PASS: 50 ports in the netlist, LEF
  and both Liberty models, 4 SDCs constrain them as the source does,
  keep-out open``. ``make port_hold`` gives the figures of the
  integration notes, section 9.3.
* ``signoff run signoff/dholak_od.toml --release`` and ``signoff run
  signoff/dholak_od_1125.toml --release``, side by side (44 minutes, exit
  0): ``SIGNOFF PASS dholak_od: 30 passed`` and ``SIGNOFF PASS
  dholak_od_1125: 30 passed``. ``signoff lock``: LOCK PASS. The open-item
  list is empty.

9. Not checked
==============

* Every SRAM figure rests on the abstract ``fakeram`` views, which have
  one condition and constant energies, and the fixed ``power.macro_mw``
  is a budget for IR drop, not a measured power.
* The LUT banks' clock arrives later against the corner registers than in
  4.1 (section 5), against the plan's rule.
* The macro checks are not in the sign-off command's design bench, so
  its gate-level runs and its release mutant draw do not run them; the
  project runs them on the RTL only (``make macro_checks``).
* The reuse rests on the aligned stage's clock running on the edge after
  every valid aligned pixel and the LUT region's clock on every read and
  write. The bench and the directed run judge it; no proof was made.
* The blank power check runs the workload at 0.8888 ns against the 800 ps
  constraints on both grades, which charges the ungated ``core_clk`` pins
  at 800 ps (``BLANK_PERIOD_NS`` reads the constraints at the workload's
  period).
