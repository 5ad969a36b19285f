.. ============================================================================
.. r21_release_6_0.rst  Run R21, release 6.0 with the compact derivative
.. ============================================================================

===================================================================
R21: release 6.0, compact derivative at 1.125 GHz, main line as 5.0
===================================================================

1. Change
=========

Release 6.0 adds a derivative of the 5.0 netlist in a smaller outline,
signed off at 1.125 GHz, and keeps the main line (5.0's layout at both
grades) as it is. The derivative's settings stand in one file,
``flow/settings_compact.tcl``, which ``flow/settings.tcl`` reads last when
``LAYOUT_SETTINGS`` names it, so every flow script and project check runs
unchanged on either layout. It lays out the main line's synthesized
netlist, is built in ``build/dholak_od_compact`` and is judged by
``signoff/dholak_od_compact.toml``, whose common file has the derivative's
own feed points (``scripts/feed_points.py``) and frame. The sign-off
entries that both layouts share moved to ``signoff/dholak_od.design.toml``.
A new bench check holds the codec and output regions' clocks still in
drained vertical blank (section 7).

2. Main line unchanged
======================

The scripts gained a settings hook, settings that are inert at their
main-line values (AXI place, input pin band, pin order frame, short row
removal below 5 um), a floorplan check item for short rows and the
derivative's make plumbing. The main line was rebuilt with them from the
5.0 synthesized netlist and compared with the 5.0 project build. The
following table gives the first 16 hex digits of each file's SHA-256.

===============  ================  ================
File             5.0 (R20)         6.0 main line
===============  ================  ================
synth.v          42d325a709dcdcca  42d325a709dcdcca
floorplan.def    1317a69a8052fca4  1317a69a8052fca4
place.def        31078c23f8dbb936  31078c23f8dbb936
final.def        6fe4ef0c92d18c3d  6fe4ef0c92d18c3d
final.v          d244fe291e092995  d244fe291e092995
===============  ================  ================

The floorplan stage removed no row in the main line: its shortest rows
beside a macro are the 6.4 um island between the prefetch pairs and the
7 to 8.7 um rows in the LUT block's row gap, above the 5 um limit. The
release run of section 8 synthesizes again from a clean build and
compares once more.

3. Arrangement at placement
===========================

One arrangement was tried, the plan's first cut, and it closed, so no
other was drawn. Three placements of it were judged before routing.

**Placement A.** The first floorplan put the east prefetch macros at
33.102 um, 13.95 um from the west macros, because the pin columns were
cleared of the M5 tracks by moving either way from a nominal place
counted from the core edge. The channel fell under 14 um and was blocked
as a strip. The floorplan now holds a channel meant for rows at its width
from the west macro and moves the east macro only east (14.38 um). The
layout was also placed at the main line's 800 ps, because the derivative
had no period of its own yet. It now sets ``core_period_ps`` 888.8, which
``flow/settings.tcl`` hands to the constraints, so the period is part of
the settings' content and redoes the stages when it changes.

**Placement B.** At 888.8 ps with the 14.38 um channel, the placed cells
met with ideal clocks (``core_clk`` +74.8 ps). A trial global route of the
placed design (``make congestion``) ended with no overflow: 19.1 % of the
tracks used, the tightest spot over the AXI low macros near their pins
(78.7, 3.4 um) at 93 % of what detailed routing can fill. The clock tree stage
then put the 12 LUT banks' gates 19.8 to 88.6 um from their pins, where
5.0 had them within 11.1 um. Rows shorter than 10 um beside a macro halo
or the keep-out had been removed, and with them the 7 to 8 um rows in the
LUT block's row gap, the only rows near the banks' pins. The limit is now
5 um, which removes the 10 rows of 1.9 um between the east prefetch
macros and the keep-out (the island of review finding C7) and keeps the
row gap.

**Placement C**, which was routed, read as follows. The lines below are
from its floorplan, global placement and placement logs.

::

    Floorplan: cells 5950.2 um2, macros 11329.5 um2, core 161.136 x 170.640 um, die 165.456 x 174.960 um, aspect 1.057
    LUT bank channels 11.610 um, trunk channel 0.408 um
    [INFO ODB-0303] The initial 1830 rows (1617390 sites) were cut with 22 shapes for a total of 1448 rows (726588 sites).
    Short rows removed: 10
    [INFO GPL-0018] Movable instances area:       6691.199 um^2
    [INFO GPL-1004] Minimum Feasible Density        0.6600 (cell_area / free_area)
    [INFO GPL-1019] Final overflow: 0.0984
    core_clk                               70.68
    Design area 18548 um^2 67% utilization.

=====================================  ==========================  ======================
Item                                   Derivative (888.8 ps)       5.0 main line (800 ps)
=====================================  ==========================  ======================
Rows after taps                        10,593 um2                  14,027 um2
Cells at global placement              6,691 um2, utilization      6,691 um2, 48.6 %
                                       64.9 %, minimum feasible
                                       density 0.66
Placement density                      0.70                        0.62
Global placement overflow              0.098                       0.100
Design area after placement            18,548 um2 (67 %)           18,531 um2 (57 %)
Setup, ideal clocks, after repair      +70.7 ps                    +39.3 ps
Setup with a trial tree                -136.2 ps                   -159.7 ps
Hold, ideal clocks                     +22.0 ps                    +21.4 ps
=====================================  ==========================  ======================

A trial global route of placement C (``make congestion``) used 19.6 % of
the tracks (M3 26.3 %, M6 23.9 %, M4 22.1 %), with one track too many on
two M6 gcell edges at (49.0 to 50.2, 165.3) um, beside the N-2 east
prefetch macro's pin column, and the tightest area over the AXI write
FIFO's low macro (78.7, 41.0 um) at 92 %. Its routes gave +106.0 ps with ideal
clocks. The route stage's own global route, after the clock tree, ended
without overflow, since it stops on any. The worst placed paths run
through the codec encoder, as in the main line. The layout picture (``doc/layout_compact.png``) shows the codec
filling the prefetch inner channel and the band around the keep-out, the
LUT region and interpolators directly south of the banks, the stream
engine around the AXI pairs and the input region's control logic between
the codec and the LUT region. The corner bus runs straight south and
never crosses the keep-out.

4. Clock tree and routing
=========================

The trunk's three buffers were legalized into free rows west and south of
the ``core_clk`` pin, which stands above the LUT block's west column: at
(66.4, 171.2), (75.4, 116.1) and (83.5, 57.5) um. The 24 SRAM gates sit
within 11.1 um of the mean of their pins. After the tree the estimate was
255.5 to 337.8 ps at the slow corner, setup +41.8 ps and hold +10.0 ps.

Global routing ended without overflow and +46.2 ps after repair.
Detailed routing ended with 0 violations (one end-of-line keep-out marker
among the cells, which the router does not count, as in the main line's
two), setup +51.0 ps and hold +12.4 ps at the fast corner. The ECO stage
took fast-corner hold from +12.4 to +19.1 ps with 58 instances and left
setup as it was.

::

    [INFO DRT-0199]   Number of violations = 0.
    ECO figures before and after:
                                            routed    repaired
      setup WNS, slow (ps)                   50.99       50.99
      hold WNS, fast (ps)                    12.42       19.07
    Clock report: 0 misses

The clock report on the routed derivative (``make clock_report
LAYOUT_SETTINGS=flow/settings_compact.tcl``) reads 0 misses at both
corners. The following table sets it beside 5.0.

=====================================  ====================  ====================
Item                                   Derivative, SS / FF   5.0, SS / FF (R20)
=====================================  ====================  ====================
Trunk to the branch point              96.4 / 57.8 ps        84.9 / 50.9 ps
``core_clk`` insertion delay           314.1 / 190.0 ps      315.1 / 188.9 ps
``core_clk`` skew, flops and SRAMs     29.6 / 23.0 ps        44.1 / 28.9 ps
Flops behind a regional gate           97.3 %                97.3 %
Gating levels, flops / SRAM pins       1 / 2                 1 / 2
Regional gate enables at 888.8 ps      +440.4 ps or more     +459.6 ps or more
SRAM gate enables at 888.8 ps          +143.3 ps or more     +235.9 ps or more
LUT bank clock after corner registers  6.2 to 26.1 ps (SS)   12.8 to 30.8 ps (SS)
=====================================  ====================  ====================

The tightest SRAM gate enable is the AXI write FIFO's write side
(+143.3 ps, its output net 34.4 um to the two macros over the pair).

5. Sign-off of the derivative
=============================

The first whole run (``signoff run signoff/dholak_od_compact.toml``)
passed 29 checks and failed ``record``, which had no row for the
derivative. The run with ``--record`` on the same layout, after the blank
clock check joined the extra bench, ended ``SIGNOFF PASS
dholak_od_compact: 29 passed`` and wrote the derivative's 18 figures to
``runs/signoff.csv``. The figures below are from these runs.

====================================  ====================  ====================
Figure                                Derivative            5.0 at 1.125 GHz
====================================  ====================  ====================
Die area                              28,948 um2            34,012 um2
Setup, slow corner, func              +56.4 ps              +131.2 ps
Hold, fast corner                     +17.4 ps              +16.6 ps
Worst bounded crossing                518.5 ps of 700       550.2 ps of 700
Power                                 80.41 mW              80.44 mW
Macros / registers / clock / logic    62.47 / 10.59 /       (R20 section 7)
                                      4.49 / 2.86 mW
Static IR drop, VDD / VSS             0.70 % / 0.78 %       0.68 % / 0.69 %
Wire length                           343,329 um            329,425 um
Router and DRC violations             0                     0
====================================  ====================  ====================

The worst setup path is the codec encoder's (``queue_hi`` to
``high_x43``), as in the main line; it lost 75 ps against 5.0 at the same
period, the cost of the longer wires around the keep-out. The worst hold
is the input FIFO's write data into its macro. The IR drop rose on VSS,
since the derivative's die takes 15 feed points a rail and row where the
main line takes 18.

6. Project checks on the derivative
===================================

Every project check that judges a layout ran on the derivative with its
settings. The following table gives their verdicts.

==================================  ============================================
Check                               Result
==================================  ============================================
Floorplan check                     23 items, 0 failed: utilization at floorplan
                                    64.2 % (cells 5,950 um2, macros 11,329 um2),
                                    0 short rows, pin order as release 1.1's
Short row fault run                 The floorplan with the island kept fails on
                                    10 rows of 1.9 um beside the keep-out
Pin order, on a bad frame           A frame with two ``vin_`` pins swapped fails
                                    the pin order item on the west edge (run by
                                    hand with a settings file naming that frame)
Spare check                         PASS: 1,260 cells in 36 groups, 2.63 %;
                                    worst logic cell 22.49 um, every flop branch
                                    3 or more spare flops, worst 24.03 um
Spare check faults                  ``spare_g08`` removed fails cells missing and
                                    reach; ``spare_g12``'s flops on the codec
                                    branch fail cells branch and branch output
Scan shift                          SCAN PASS, 16 chains, 0 mismatches
Four-state reset, final netlist     No control output unknown, 24 macro and 5
                                    regional gate enables known
Vt mix                              SLVT 2.84 % (limit 32 %)
Blank power                         8.85 % (limit 15 %), constraints at 888.8 ps;
                                    block 54.79 mW active, 4.68 mW blank
Hand-off views                      HANDOFF CHECK PASS, 50 ports, 2 SDCs
Port hold, fast corner              Whole block +19.07 ps; ``vin_`` +20.21,
                                    ``m_axi_`` in +20.61, ``scan_in`` +21.20 ps
==================================  ============================================

The spare check reads 71.1 % of the rows' area used with the spares
(69.4 % without), against 53.7 % in the main line.

A run of the blank power check on the main line read 9.25 % where R20
had 9.16 %, on the same netlist and a byte-identical blank window dump.
The build held no SPEF (``make gds`` does not extract), and the script
had estimated the parasitics instead. ``make blank_power`` on the routed
stage now stops without the SPEF; ``make signoff`` extracts before its
checks, as it did in R20.

7. Regions asleep in vertical blank
===================================

The regional enables follow their own region's work and that of the
region that feeds it. Counted from the ``core_clk`` edge at which the
input FIFO first shows a configuration word in blank, the input region is
clocked one cycle later, the codec two, the lut three and the output
region four; the plan's "three cycles" for the output region counts from
the input region's first edge. A core reset opens every gate. The
specification (section 9.1) now says so in place of the sentence that
only three regions wake in blank.

``tb/od_blank_sleep.sv`` checks it in two forms, each failing a run on a
rising edge of the codec or output region's gated clock in a drained
blank, after the latency. The first binds to ``clock_ctrl`` and reads the
regions' busy flags. The sign-off command's mutant runs simulate a
flattened design in which ``clock_ctrl`` and the flags are gone, so the
second binds to the clock gate cell and reads the input and lut enables
and the output FIFO's write enable, and also runs on netlists. A run with
long blanks that checked no span fails. It is in every bench run of
``make macro_checks`` at 0.8 and 0.8888 ns (24 runs pass; 974 codec and
768 output spans at 0.8 ns), in the command's extra bench, and in the
netlist run of the blank power check. ``make fault_blank_sleep`` inverts
the output pairing's busy flag at the output enable (the sign-off draw's
mutant 19) and the workload run fails on the output region's clock at
25.354 ns.

The check reads the netlist's activity and changes none of it: the
main line's blank window dump with the check bound is byte-identical with
R20's. With the check in the extra bench, the mutants run of the 1.125 GHz main
line configuration reads 29 of 30 and 18 of 20 (survivors 17, 96 and
107); mutant 19 is now caught. The design's own bench alone still
catches 27 of 30 and 16 of 20, which the release bars count.

8. Release
==========

Release 6.0 is commit c8d9442. A fresh clone of it beside the locked set,
with an empty build folder, ran ``make signoff``, which exited 0 after 59
minutes. The three sign-off runs went side by side:

::

    SIGNOFF PASS dholak_od: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each passed ``record`` (20 of 20), ``frozen`` (5 of 5) and its goals
(5 of 5 on the derivative, die area included). With the extra benches
the mutants read 29 of 30 and 18 of 20 in all three. The synthesized
netlist, floorplan DEF, placed DEF, final DEF and final netlist of the main
line are byte-identical to the 5.0 project build's, and those of the
derivative to the project build of this run. The project's checks gave,
on each layout: clock report 0 misses at both corners (the main line at
800 and 888.8 ps), floorplan check 22 items (main line) and 23 items
(derivative) with none failed, the short row fault run failing as it
must, SPARE CHECK PASS with both fault runs failing, SCAN PASS, the
four-state reset on the RTL and both final netlists with every gate
enable known, SLVT 3.21 % and 2.84 %, BLANK POWER PASS at 9.16 % and
8.85 %. Once for the RTL: the four proofs with their fault runs, the
directed tests 11 of 11 with the faults of 3.0, the output restart fault,
the macro and blank clock checks on all 24 bench runs, the LUT rewrite
test, and the fault runs of the macro gates, LUT reuse, blank clock check,
LUT rewrite and read-valid reset, each failing as it must.

``make handoff`` read back the main line's views (HANDOFF CHECK PASS, 50
ports, 4 SDCs) and ``make handoff LAYOUT_SETTINGS=flow/settings_compact.tcl``
the derivative's (HANDOFF CHECK PASS, 50 ports, 2 SDCs, keep-out open at
54.162 to 78.162 um).

The release bars were then applied to all three configurations side by
side (``signoff run ... --release``, 44 minutes, each exit 0), and
``signoff lock`` compared the project with the locked set:

::

    SIGNOFF PASS dholak_od: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dholak_od_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass files: 0 of 15 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

CI (``.ci/run`` on a clone of c8d9442 with an empty HOME) passed in 9.8
minutes, with the derivative's placement, floorplan check, equivalence
(EQUIVALENT) and early sign-off.

9. Not checked
==============

* Only one arrangement was drawn, since the first cut closed at
  28,948 um2; no smaller outline was tried.
* The placement density of 0.70 was not compared with other values.
* The derivative's power and IR drop rest on the same typical-only SRAM
  views as the main line's.
* The blank clock check trusts the lut enable and the design's busy
  flags, and does not check the cycle or two before the design wakes at
  the end of a span. Its gate-cell form was run on the synthesized and
  final netlists only through the workload.
* The pin order check's fault was run by hand, not as a make target.
