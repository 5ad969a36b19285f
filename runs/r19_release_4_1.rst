.. ============================================================================
.. r19_release_4_1.rst  Run R19, release 4.1 at both core grades
.. ============================================================================

==========================================================
R19: release 4.1, the 4.0 layout signed off at both grades
==========================================================

1. Change
=========

Release 4.1 is the 4.0 layout unchanged, signed off at 1.25 GHz (800 ps)
and on its own at 1.125 GHz (888.8 ps), with the hand-off views of both
grades and a testbench check that catches control mutant 94 again. The
RTL, the synthesis script and the layout stages' scripts are those of
4.0. The constraints changed in form only, and the hand-off scripts
(``flow/handoff_*.tcl``) write the views of both grades.

The functional constraints take the core period from ``CORE_PERIOD_PS``
(800 ps unless it is set) and give the ``core_clk`` scan ports half of it.
``signoff/dholak_od_1125.toml`` sets 888.8 ps in its mode and reads
``design_1125.json``, which ``scripts/grade_design.py`` writes from
``design.json`` with ``core_clk`` at 0.8888 ns (checked in CI by ``make
grade_design_check``). The two configurations differ only in the design
description, the period variable, the scan ports' budget and the period
goal. The layout, frame and feed-point entries moved into
``signoff/dholak_od.common.toml``. The crossing comment now gives the
specification's criterion (700 - 45 = 655 ps against 800 - 80 = 720 ps).

2. Same layout
==============

With the new constraint files every layout stage was run again from an
empty build (``make gds``, 4 threads). The synthesized netlist, every
stage's DEF from the floorplan to the final one, and the final netlist are
byte-identical to release 4.0's (``cmp`` against the 4.0 release build).
The constraint files changed in content, so make redid every stage, and
the flow gave the same database.

3. Control mutant 94
====================

Mutant 94 holds ``fetch_sof`` at 1 in ``frame_seen || fetch_sof`` of
``rtl/vout_fifo.sv``, so that after a restart the output FIFO's read side
releases the words at its head before a frame start. The bench already
drove that case: ``reset_min`` (at random times) and ``malformed_video``
(3.5 line periods in) reset ``pix_out_rst_n`` inside a line and leave
words of the cut frame at the FIFO's head. It did not judge it, since the
model accepted those words as a loose match after a reset.

The interface document now states the behaviour (section 1.3): after a
core or ``pix_out_rst_n`` reset, ``vout_valid`` falls within three
``pix_out_clk`` cycles and the output resumes with ``vout_sof``, the words
ahead of the first frame start being discarded. The model's
``output_restart()`` makes an output word without ``vout_sof`` after a
restart an error, and the panel monitor calls it from the second
``pix_out_clk`` edge of a ``pix_out_rst_n`` reset, or the third of a core
reset, which the read side sees through its synchronizer. No run was added
and no stimulus changed.

On the sign-off command's mutated build, with the mutant selected, the
check fails and the same run passes without it::

    test=reset_min.sh +verilator+seed+1 +test=reset_min +verilator+rand+reset+2 +period_ns=0.8 +signoff_mutant=94
    BENCH FAIL 29338.753 ns: output word 257bf61c00dcc9d without vout_sof after the output FIFO restarted

``make fault_vout_aligned`` applies the same fault as a patch
(``tests/faults/vout_aligned.patch``) to a copy of the RTL and requires
``reset_min`` to fail with that message. It does, and runs in ``make
signoff``::

    BENCH FAIL 29554.828 ns: output word 502510b86d94576 without vout_sof after the output FIFO restarted
    fault_vout_aligned: reset_min fails on the fault, as it must

The sign-off draw with the new bench, at 0.8 ns, is given in the
following table. The draw is the same as in run R18.

========================  ===============  ===============
Figure                    R18              R19
========================  ===============  ===============
Bench runs passing        12 of 12         12 of 12
Lines, branches           99.38, 99.34 %   99.38, 99.34 %
Mutants, all              27 of 30         27 of 30
Mutants, control          17 of 20         18 of 20
Mutant 94                 survived         caught
========================  ===============  ===============

The survivors are 17 (``beat_fifo`` read reset held), 19 (``output_ctrl``
busy inverted), 30 (the scan-mode pin of a clock gate inverted), 96
(``stream_writer``'s ``line_closed`` stuck at 0) and 105 (a constant bit
of ``cfg_decoder``). The bars are 85 % and 70 %. The twelve runs took
34.1 s together in a bench-only run and 39.8 s in a full run beside the
coverage and mutant builds, against the 40 s that the command asks for.

4. The 1.125 GHz grade
======================

``signoff run signoff/dholak_od_1125.toml`` on the 4.0 layout passed every
check but ``record``, which had no row for the configuration yet. The run
with ``--record`` then wrote its rows into ``runs/signoff.csv``. The
following table sets its figures beside those of the 1.25 GHz grade on
the same layout. The clock figures and gate enables are the project's
clock report (``make clock_report`` and ``make clock_report_1125``).

=================================  ==================  ==================
Figure                             1.25 GHz (800 ps)   1.125 GHz (888.8 ps)
=================================  ==================  ==================
Setup slack, SS                    +41.9 ps            +130.7 ps
Setup slack, SS, shift             +145.8 ps           +145.8 ps
Hold slack, FF                     +17.4 ps            +17.4 ps
Worst bounded crossing             554.2 ps of 700     554.2 ps of 700
core_clk insertion, SS / FF        280.3 / 171.7 ps    280.3 / 171.7 ps
core_clk skew, SS / FF             34.7 / 21.5 ps      34.7 / 21.5 ps
Gated core_clk flops               97.3 %              97.3 %
Gate enable setup, worst           +368.2 ps           +457.0 ps
                                   (LUT gate)          (LUT gate)
Power, typical corner              125.37 mW           121.12 mW
Static IR drop, VDD / VSS          1.96 / 1.98 %       1.90 / 1.92 %
Bench throughput                   1250 Mpix/s         1125.1 Mpix/s
``frozen`` against 1.1's frame     5 of 5              5 of 5
Mutants, all / control             27/30, 18/20        27/30, 18/20
=================================  ==================  ==================

The run of the 1.125 GHz configuration on the release's fresh clone
(section 7) reads, in part::

    PASS  frozen       5 of 5 items passed, 126 s
    PASS  slack        42 of 42 items passed, 377 s
    PASS  clocks       28 of 28 items passed, 1266 s
    PASS  sdc          25 of 25 items passed, 1267 s
    PASS  power        6 of 6 items passed, 1308 s
    PASS  ir           2 of 2 items passed, 1544 s
    PASS  mutants      2 of 2 items passed, 2663 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dholak_od_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every setup check of ``core_clk`` gains 88.8 ps, as the specification
argued in 4.0 (section 7.5), and every gate enable gains the same. The
worst setup path at 888.8 ps is still the codec encoder's (+130.7 ps),
and the next is the bounded crossing of the AW command entries into
``mem_clk`` (+145.8 ps), which is also the worst path in mode ``shift``
at both grades. Hold, the crossings, the clock trees and the layout
checks do not depend on the period and read the same.

5. Hand-off views
=================

``make handoff`` now writes the SDC of both modes for each grade
(``dholak_od_func_1250mhz.sdc``, ``dholak_od_shift_1250mhz.sdc``,
``dholak_od_func_1125mhz.sdc``, ``dholak_od_shift_1125mhz.sdc``), each
grade in a session of its own, and reads them back on the netlist against
the source constraints: clocks and the grade's period, every port delayed
or bounded, the constant inputs. The two functional files differ only in
the ``core_clk`` period and the 26 core scan budgets, and the two shift
files only in their names.

The Liberty models were written at each grade and each corner, one
session each, and compared value by value (``scripts/compare_models.py``):
the largest difference is 0.00018 ps at the slow corner and 0.00006 ps at
the fast one, in the last digit of a minimum period. One pair ships. The
models take nothing from the period, and each clock pin carries the
minimum period of this layout (``core_clk`` 764.07 ps slow, 550.32 ps
fast).

Two faults of 4.0's views came to light. ``write_sdc`` had put the slow
library's name on all 228 ``set_driving_cell`` lines, so the 4.0 SDCs could
not be read in a session with the fast libraries alone (STA-0115). The
SDCs are now written without it, and the read-back fails on a driving
cell tied to one library. The integration notes of 4.0 gave 13.96 ps as
the fast model session's worst hold slack, but that session's log in the
4.0 release build reads 13.52 ps, as does this one.

The check fails on a bad input: with one shipped SDC missing
(``HANDOFF CHECK FAIL: 1 faults``), with the input delays of
``vin_data[5]`` deleted (``gives vin_data[5] neither a delay nor a
bound``), and with the 1.125 GHz file at 800 ps (``has clocks {core_clk
{800.0 core_clk} ...}, expected {core_clk {888.8 core_clk} ...}``).

Hold at the fast corner by port group (``make port_hold``) is in the
integration notes, section 9.3. The worst groups are the ``vin_*`` inputs
(19.25 ps, ``vin_data[24]`` into the capture flops) and the ``m_axi_*``
inputs (21.24 ps). The figures are the same at both grades and in both
modes. The 4.0 sign-off reads the same ``vin_*`` path at 19.16 ps.

6. Power
========

The sign-off power check runs the workload on the final netlist at the
SDC's period and reports the typical corner. The following table gives
the groups of the two runs (``make macro_power``). Leakage lies inside the
other groups, 2.84 mW of it in the macros, so the four groups above it
add up to the total.

================================  ==========  ==========
Group (mW)                        1.25 GHz    1.125 GHz
================================  ==========  ==========
Total                             125.37      121.12
SRAM macros                       106.36      103.19
Registers                         11.15       10.52
Clock network                     4.96        4.68
Combinational logic               2.90        2.74
Leakage, within the groups        2.87        2.87
================================  ==========  ==========

The macro group has two parts. The command adds the ``power.macro_mw`` of
the limits to every instance (1.5 mW for each ``fakeram7_256x32`` and
two-clock macro, 3.5 mW for each ``fakeram_256x128``), 41.00 mW at either
grade whatever the activity. The rest is the Liberty views' power, 62.34 mW
and 59.17 mW of internal power plus 3.01 mW of leakage and switching. The
following table breaks it down by macro type (mW).

======================  =====  ==========  =======  =======  ==========  =======  =======
Macro                   Count  Internal,   Fixed,   Total,   Internal,   Fixed,   Total,
                               1.25 GHz    1.25     1.25     1.125 GHz   1.125    1.125
======================  =====  ==========  =======  =======  ==========  =======  =======
``fakeram7_256x32``     12     24.54       18.00    44.15    23.21       18.00    42.81
``fakeram_256x128``     4      10.95       14.00    25.47    10.14       14.00    24.66
``fakeregfile_64x64``   4      19.55       6.00     26.16    18.75       6.00     25.35
``fakeregfile_128x64``  2      7.30        3.00     10.58    7.08        3.00     10.36
All 22                  22     62.34       41.00    106.36   59.17       41.00    103.19
======================  =====  ==========  =======  =======  ==========  =======  =======

The totals include each type's leakage and switching (1.61, 0.52, 0.60
and 0.28 mW). Each instance's figure is in the table that ``make
macro_power`` writes. Within a type the instances differ by less than
0.01 mW: each LUT bank has 2.045 mW of internal power at 1.25 GHz (1.934
at 1.125 GHz), each prefetch macro 2.738 (2.536), each AXI FIFO macro
4.889 (4.687), the input FIFO 3.640 (3.529) and the output FIFO 3.659
(3.549).

The SRAM Liberty views give the clock pin 1.345 pJ for each rising and
each falling transition, with no ``when`` condition, so a clock cycle
costs 2.69 pJ with or without an access. An access adds only its input
pins' energy, 13 fJ for each transition of an enable, address or data bit
(a read whose enable rises and falls adds 26 fJ, under 1 % of the cycle).
The views have one condition, ``tt_1.0_25.0``, and energies that do not
vary with slew.

``make macro_activity PERIOD_NS=0.8`` (and 0.8888) counts every macro
clock pin's rising edges, reads and writes on the RTL workload, through a
counter bound into the macro models that samples the enables at the edge
as the model does. The following table gives them per microsecond in the
active window (91.74 to 98.64 us) at 0.8 ns, with 0.8888 ns in
parentheses.

=====================================  =====  ===============  ===============  ============
Macro (pin)                            Count  Edges            Reads            Writes
=====================================  =====  ===============  ===============  ============
LUT bank (``clk``)                     12     1166.6 (1080.1)  1103.4 (1073.8)  0 (0)
Prefetch (``clk``)                     4      1167.7 (1080.6)  103.7 (101.0)    22.6 (23.8)
AXI read FIFO, write side (``wclk``)   2      800.0 (800.0)    0 (0)            90.3 (92.7)
AXI read FIFO, read side (``rclk``)    2      1167.7 (1080.6)  90.4 (92.7)      0 (0)
AXI write FIFO, write side (``wclk``)  2      1167.7 (1080.6)  0 (0)            103.4 (100.5)
AXI write FIFO, read side (``rclk``)   2      800.0 (800.0)    100.8 (98.5)     0 (0)
Input FIFO, write side (``wclk``)      1      594.1 (594.1)    0 (0)            553.1 (553.1)
Input FIFO, read side (``rclk``)       1      1163.4 (1076.9)  552.9 (538.4)    0 (0)
Output FIFO, write side (``wclk``)     1      1166.4 (1079.9)  0 (0)            550.7 (535.9)
Output FIFO, read side (``rclk``)      1      597.0 (597.0)    534.6 (533.1)    0 (0)
=====================================  =====  ===============  ===============  ============

Two prefetch macros of frame 1 write 22.6 a microsecond at 0.8888 ns,
those of frame 0 23.8. In the blank window (63.92 to 72.92 us) every
clock pin on a gated ``core_clk`` branch has no edge and no macro is read
or written, at both periods. Only the pins on ``mem_clk`` (800 edges a
microsecond), ``pix_in_clk`` (594.0) and ``pix_out_clk`` (597.0) run.
The macros' clock-pin power is then 80.86 mW in the active window at
0.8 ns (75.73 at 0.8888) and 11.81 mW in blank at both, with the fixed
41.00 mW and 2.84 mW of leakage on top.

The counting was checked against a hand count from a value change dump
of the RTL (LUT bank 0 and the input FIFO's read side over 4.88 to
4.98 us: 125 edges with 119 and 60 reads, equal), and the hand count
taken after the edge differs by one read, so the comparison can fail.
Edges times 2.69 pJ give 99.75 to 100.00 % of each instance's internal
power in the sign-off report when the edges are the sign-off netlist
run's own, and 99.47 to 100.00 % with the RTL's. Every macro figure rests
on the abstract views and is an estimate.

7. Release
==========

Release 4.1 is commit d773ecc. A fresh clone of it, placed beside the
locked limits with an empty build folder:

* ``make signoff`` (61 minutes, exit 0): the layout from synthesis to
  GDS, with the synthesized netlist, the final DEF and the final netlist
  byte-identical to release 4.0's; ``SIGNOFF PASS dholak_od: 30 passed``
  (record 20 of 20, ``frozen`` 5 of 5, goals 4 of 4, mutants 27 of 30 and
  18 of 20, bench 32.9 s) and ``SIGNOFF PASS dholak_od_1125: 30 passed``
  (record 20 of 20, ``frozen`` 5 of 5, goals 3 of 3, mutants 27 of 30 and
  18 of 20, bench 31.0 s), run side by side; the clock report with 0
  misses at both corners at 800 ps and at 888.8 ps; the floorplan check
  (21 items, 0 failed); SPARE CHECK PASS with both fault runs failing as
  they must (7 and 8 items); the status-flag, status-meeting,
  interpolator and hold-flag proofs PASS with their four fault runs
  failing as they must; ``grade_tests`` 11 of 11; ``grade_faults_3_0``
  showing both faults on 3.0's RTL; ``fault_vout_aligned`` failing on
  the restart check as it must; SCAN PASS; the four-state reset on the
  RTL and the final netlist; SLVT 4.39 %; BLANK POWER PASS at 9.62 %.
* ``make handoff``: the four SDCs, the models compared across the grades
  (0.00018 ps and 0.00006 ps largest differences) and ``HANDOFF CHECK
  PASS: 50 ports in the netlist, LEF and both Liberty models, 4 SDCs
  constrain them as the source does, keep-out open``. ``make port_hold``
  gave the figures of the integration notes, section 9.3, again.
* ``signoff run signoff/dholak_od.toml --release`` and ``signoff run
  signoff/dholak_od_1125.toml --release``, side by side (51
  minutes, exit 0): ``SIGNOFF PASS dholak_od: 30 passed`` and ``SIGNOFF
  PASS dholak_od_1125: 30 passed``. The open-item list is empty.
* CI, ``.ci/run`` with an empty HOME on the same commit: passed in 8.7
  minutes (grade design check, bench, coverage, mutants, directed tests
  11 of 11, placement, floorplan check, equivalence EQUIVALENT, early
  sign-off).

8. Not checked
==============

* Every SRAM figure rests on the abstract ``fakeram`` views, which have
  one condition and constant energies, and the fixed ``power.macro_mw``
  is a budget for IR drop, not a measured power.
* The RTL and netlist macro edge counts were compared over the whole
  workload only. On the stream region's gated clock the RTL count is
  0.4 % low at 1.125 GHz, more than the runs' different lengths explain,
  and where the two simulations part was not traced.
* The hand-off SDC check compares clocks, periods, the ports without a
  delay, constants, library-tied drivers and the reset bounds. It does not
  compare delay values, uncertainties, derates, loads or crossing bounds,
  and reads the SDCs with the slow libraries only.
* The port hold figures of the output groups move by a few picoseconds
  between readings, since each reading picks its own reference register
  for the budgets (integration notes, section 9.3).
* The directed tests of ``tb/od_grade_tb.sv`` share the model but do not
  call the new restart check.
* The blank power check runs the workload at the bench's own core period
  (0.8888 ns) on both grades' layout, as in 4.0.
