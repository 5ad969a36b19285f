.. ============================================================================
.. r18_release_4_0.rst  Run R18, release 4.0 at 1.25 GHz
.. ============================================================================

==========================================================
R18: release 4.0, the block closed at a 1.25 GHz core
==========================================================

1. Change
=========

Release 4.0 is the 3.0 block with ``core_clk`` at 1.25 GHz (800 ps) at the
same slow corner, in the frame of release 1.1, so that the chip takes it
in the place of 3.0 and the same layout also runs at 1.125 GHz. The
constraints take an 800 ps ``core_clk`` with the 26.7 ps setup
uncertainty kept, 400 ps on the scan ports of chains 0 to 12, and 700 ps
crossing bounds. ``design.json`` runs the bench at 0.8 ns. The RTL carries
three function fixes (review rows R25, R26 and R29) and three timing fixes
(section 3).

2. Release 3.0's netlist at 800 ps
==================================

The 3.0 netlist was placed at 800 ps with the 4.0 constraints, ideal
clocks, at the slow corner with scan flops, gates, OCV and uncertainty
(``make endpoint_slack``). After the flow's placement repair, seven
``core_clk`` endpoints had negative slack, all in one group. The same RTL
synthesized at 800 ps left four.

=======================================  ===========  ===========  ====================================
Group (unit)                             3.0 netlist  3.0 RTL at   Cause
                                                      800 ps
=======================================  ===========  ===========  ====================================
LUT bank address pins (``lut_address``   -54.0 ps,    -37.3 ps,    Logic depth at the end of a long
into the 12 ``fakeram7_256x32``), from   7 ends       4 ends       wire. Synthesis built each bank's
``history_align``'s ``al_n1`` and                                  cell number (row x 5 + column, with
``al_n2``                                                          the increment) from full adders, and
                                                                   these drove the wire from the
                                                                   aligned stage with 100 to 200 ps
                                                                   slews.
=======================================  ===========  ===========  ====================================

Every other group met at placement. The nearest were the interpolator
products (``product_n``, ``product_n1``, ``product_n2``,
``product_blend``, +18.7 to +21.0 ps, logic depth), the output hold's
level flag (+25.7 ps, logic depth of the Gray conversion and
subtraction), the stream reader's ``late_toggle`` (+31.6 ps) and the
codec encoder's level thresholds (+35.9 ps). Total negative slack was
-217.8 ps.

Routed without a change, the 3.0 netlist met 800 ps: sign-off timing
(``--only timing``) read setup +33.2 ps at SS and hold +17.4 ps at FF, the
worst path in the codec encoder (``high_x85`` to ``level1``). The tree
clocks the LUT banks later than the aligned stage, which covered the
address group.

3. Timing fixes
===============

The fixes were made in the RTL at the cause of each group.

* LUT bank address: the cell number is read from a 64-entry table of the
  cell's i and j for each bank parity, built at elaboration from the same
  formula, in place of the increment, multiply and add. Synthesis maps it
  to three or four gate levels. Bank contents and the write address are
  unchanged.
* Interpolator: each lerp and the blend keep their product as a sum and
  a carry register, reduced by rows of 3:2 compressors, and the following
  stage adds sum, carry and the low point through one 3:2 level and one
  carry-propagate adder. The blend's +128 is a row of stage 9. Stages and
  latency are unchanged (11 cycles from the LUT address register).
* Output hold level flag: the synchronized Gray read pointer is compared
  with the write pointer and with a hold pointer kept 124 words behind
  it, both held with their Gray codes, so the flag needs no Gray-to-binary
  conversion or subtraction. It keeps its cycle.

The following table gives the worst slack of each group at placement
(ideal clocks, ``make endpoint_slack SLACK_LIMIT=60``) before and after.
Placement moves these figures by up to about 30 ps from one netlist to
the next.

=================================  =============  =============  =============
Group                              3.0 netlist    LUT table      4.0
=================================  =============  =============  =============
LUT bank address                   -54.0 ps       +28.7 ps       +14.5 ps
Interpolator products              +18.7 ps       +34.5 ps       over +60 ps
Output hold level flag             +25.7 ps       over +60 ps    over +60 ps
Worst core_clk endpoint            -54.0 ps       +28.7 ps       +14.5 ps
=================================  =============  =============  =============

After routing the flow's own estimate read +30.8 ps without the carry-save
form and +38.6 ps with it. Repair after placement used SLVT on the
remaining cones, and the final share is 4.39 % of instances (limit 32 %).
The interpolators are placed by timing-driven placement directly south of
the LUT banks, as planned. No placement constraint was needed.

4. Function at the faster core
==============================

Three faults of 3.0 are fixed in the RTL.

* R25. A configuration word leaves the input FIFO only while
  ``input_ctrl``'s word register is empty and no line is open, so a LUT
  write can never pass a held pixel.
* R26. A configuration word that reaches the FIFO head while a line is
  open first ends that line as an early ``vin_sof`` does (abort marker,
  size error, frame kept off history).
* R29. The reset test below found that after a ``pix_in_clk`` or
  ``pix_out_clk`` reset the frame slots stayed valid until the next frame
  start, so the stream reader kept prefetching them for more than 7 us.
  The core's reset notice now makes every slot invalid at once, and no
  new read burst follows.

The directed tests are in ``tb/od_grade_tb.sv``, a second testbench top
on the locked model, stimulus and memory. Each fails on 3.0 where 3.0 is
at fault and passes on 4.0 (``make grade_tests``, ``make
grade_faults_3_0``, which takes 3.0's RTL from its release commit).

=============================  ========  ===========================================  ====
Run                            Core      3.0                                          4.0
=============================  ========  ===========================================  ====
``lut_behind_hold``, 591 MHz   0.8 ns    FAIL at 11574.9 ns: frame 0 pixel 7576 (x    PASS
                                         3736, y 1) interpolated with the new table
``truncated_line``             0.8 ns    FAIL: the core stops, no output word after   PASS
                                         11804.9 ns, frame 2 owes 2 of 1282 pixels
``truncated_line``             0.8888    FAIL: the same at 11821.6 ns                 PASS
                               ns
``reset_in_hold``, core        0.8 ns    PASS                                         PASS
``reset_in_hold``, pix_in      0.8 ns    FAIL: ``AR 42000c00 issued while no          PASS
                                         traffic is allowed`` at 24387.6 ns
``reset_in_hold``, pix_out     0.8 ns    FAIL: the same                               PASS
``reset_in_hold``, mem         0.8 ns    PASS                                         PASS
``reset_in_blank``, pix_in     0.8 ns    FAIL at the first point: a read 1017 ns      PASS
                                         after the reset (RTL before the slot fix)
``reset_in_blank``, pix_out    0.8 ns    FAIL: the same                               PASS
``hold_margin``, 591 MHz       0.8 ns    PASS, 124 words at most                      PASS
``hold_margin``, 597 MHz       0.8 ns    PASS, 122 words at most                      PASS
=============================  ========  ===========================================  ====

On 3.0 the cut line shows as a stopped core and not as an input overflow,
since the overflow flag rides on a word that would have to pop. The
``reset_in_blank`` runs were written after the slot fix, and their 3.0
column is the RTL just before it. The output FIFO's highest write-side
level is 124 words (248 pixels) at 591 MHz and 122 words at 597 MHz, 4
and 6 words below overflow, against the bound of 127 words derived in
the specification (section 7.2). The levels are the same on 3.0 and 4.0,
since the level flag keeps its cycle.

``make status_meet`` proves with abc pdr that neither a size error nor a
configuration error can fall in the cycle of a status clear, and that
the configuration decoder never writes the LUT while ``input_ctrl`` holds
a word or a pixel. ``make status_meet_fault`` runs the same proofs on a
copy with 3.0's pop rule, and each fails on its own assertion with a
counterexample.

The locked testbench passes 12 of 12 runs at 0.8 ns in the sign-off
command (1250 Mpix/s) and 12 of 12 at 0.8888 ns on the project's
simulator (``make bench_period PERIOD_NS=0.8888``, 1125.10 Mpix/s).

5. Mutants
==========

The sign-off command's draw caught 27 of 30 mutants and 17 of 20 control
mutants (bars 26 and 14 for this release). The survivors 17, 19 and 30
and the control survivors 96 and 105 are those of 3.0, with the same
changes. Control mutant 94 (``rtl/vout_fifo.sv``, ``fetch_sof`` stuck at
1 in ``frame_seen || fetch_sof``) was caught in 3.0 only by ``reset_min``
with random reset values, and the new registers of the RTL change that
draw. A test that restarts the output FIFO with a word that is not a
frame start at its head would catch it. The locked testbench gains no
test in this release, so the mutant stands in ``tb/pending``.

6. Against release 3.0
======================

The following table compares each figure with release 3.0 (R17) and
gives the cause of every move over 2 % or 5 ps.

================================  ===============  ===============  =========================================
Figure                            3.0 (R17)        4.0 (R18)        Cause of the move
================================  ===============  ===============  =========================================
core_clk period                   888.8 ps         800 ps           The grade
Setup, SS (sign-off)              +34.0 ps         +41.9 ps         88.8 ps less period, made up by the
                                                                    fixes of section 3. The worst path is
                                                                    now the codec encoder's level
                                                                    (``queue_lo`` to ``low_x43``)
Hold, FF (sign-off)               +17.0 ps         +17.4 ps         \-
Worst bounded crossing            642.5 ps of 800  554.2 ps of 700  The bound is 700 ps. The path is the
                                                                    same (AW command entries into
                                                                    ``mem_clk``), placed nearer.
core_clk insertion, SS / FF       281.3 / 173.4    280.3 / 171.7    \-
core_clk skew, SS / FF            23.1 / 21.7 ps   34.7 / 21.5 ps   New tree under the same 40 ps bound at
                                                                    the tree stage; the earliest sink is a
                                                                    prefetch macro's clock pin (245.6 ps)
pix_in_clk insertion / skew, SS   123.5 / 7.5 ps   116.2 / 4.5 ps   7 spare flops among 114 sinks (3.0: 12
                                                                    among 119)
pix_out_clk insertion / skew, SS  78.1 / 6.7 ps    79.4 / 6.8 ps    \-
mem_clk insertion / skew, SS      114.8 / 6.6 ps   118.4 / 7.7 ps   New tree
Gated core_clk flops              97.2 %           97.3 %           \-
Gate enable setup, worst          +463.1 ps        +368.2 ps        88.8 ps less period; the LUT gate
                                                                    (3.0: the codec gate), as estimated
                                                                    (+374 ps)
Power, TT (sign-off)              120.78 mW        125.37 mW        The cells' power scales with the core
                                                                    clock (11.1 %); the macros' 79 mW, set
                                                                    by their views, does not
IR drop, VDD / VSS                1.90 / 1.92 %    1.96 / 1.98 %    The cells' current at the faster clock
SLVT share                        4.39 %           4.39 %           2,056 SLVT instances (3.0: 2,029)
Blank power / active              9.41 %           9.62 %           \-
Cells after synthesis             37,614           38,386           285 more registers (the carry rows and
                                                                    the hold pointer) and the compressors
Standard cells, routed            46,207           46,761           Repair at the faster clock, and the
                                                                    new registers
Spare cells, share                1,258, 2.72 %    1,258, 2.69 %    \-
Spare reach, worst logic cell     22.95 um         22.95 um         \-
Wire length                       310,870 um       323,053 um       The carry registers' wires and the
                                                                    repair at 800 ps (+3.9 %)
================================  ===============  ===============  =========================================

The blank power check reads 20.87 mW of cells and 0.276 mW of leakage in
the active window and 2.01 mW and 0.328 mW in blank, with the bench at
0.8 ns. The ungated part of the ``core_clk`` tree toggles 11 % more often
in both windows.

7. Worst paths and clocks
=========================

Worst paths by clock group, sign-off command, functional mode
(``scripts/path_summary.py``)::

    setup  core_clk                +41.9 ps  u_encoder.queue_lo[0][1][3] -> g_levels[1].u_levels.low_x43[15]
    setup  core_clk -> mem_clk    +145.8 ps  u_aw_fifo.entries[3][1] -> u_axi.w_pending[6]  (700 ps bound)
    setup  mem_clk                +256.3 ps  m_axi_wready -> u_write_fifo.read_pointer[6]
    setup  pix_in_clk             +613.7 ps  scan_in[13] -> spare_g21_sdfhx1_0
    setup  pix_out_clk            +473.3 ps  u_vout_fifo.vout_data[45] -> scan_out[14]
    hold   core_clk                +17.4 ps  spare_g18_sdfhx1_3 -> spare_g18_sdfhx1_0
    hold   mem_clk                 +18.4 ps  u_axi.r_data_q[55] -> u_axi.m_axi_wdata[9]
    hold   pix_in_clk              +18.6 ps  u_vin_fifo.capture_word[33] -> u_vin_fifo.u_ram.u_macro
    hold   pix_out_clk             +18.8 ps  u_vout_fifo.read_ptr[2] -> u_vout_fifo.u_ram.u_macro

``make clock_report``, slow corner::

    trunk                  ok  3 buffers from the core_clk pin, 84.0 ps to the branch point
    insertion delay        ok  280.3 ps at u_lut_region.u_address.fraction_n2[6]/CLK (limit 350)
    skew                   ok  34.7 ps, earliest 245.6 ps (limit 80)
    pix_in_clk             114 clock pins, 7 spare flops; insertion 116.2 ps, skew 4.5 ps
    pix_out_clk            144 clock pins, 2 spare flops; insertion 79.4 ps, skew 6.8 ps
    mem_clk                628 clock pins, 17 spare flops; insertion 118.4 ps, skew 7.7 ps
    flops behind a gate    ok  97.3 % (9137 of 9395, limit 90 %)
    gate enable setup      ok  368.2 ps or more

At the fast corner the ``core_clk`` insertion delay is 171.7 ps and the
skew 21.5 ps. 0 misses at both corners. Since every setup check gains
88.8 ps at 1.125 GHz and hold and the crossing bounds do not depend on
the period, the same layout meets the 1.125 GHz grade.

8. Sign-off
===========

On the layout built from the committed scripts in a second work tree,
``signoff run signoff/dholak_od.toml --record`` ended ``SIGNOFF PASS
dholak_od: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``, with ``goals`` 4 of 4 (period 0.8 ns, 1250 Mpix/s), ``frozen``
5 of 5 against the frame of 1.1, mutants 27 of 30 and 17 of 20, lines
99.38 % and branches 99.34 %, gate simulation 24 of 24, and the figures
written to ``runs/signoff.csv``. On that layout: the clock report 0
misses, the floorplan check, SPARE CHECK PASS and both fault runs failing
as they must, the status-flag, status-meeting, interpolator and hold-flag
proofs PASS and their four fault runs failing as they must, 11 of 11
directed runs and both faults of 3.0 shown on its RTL, SCAN PASS on 16
chains, the four-state reset on the RTL and the final netlist, SLVT 4.39
%, BLANK POWER PASS at 9.62 % and ``make handoff`` HANDOFF CHECK PASS (50
ports).

The first sign-off run on the carry-save RTL failed the ``rtl`` check on
90 register bits of the interpolator. The carry registers were declared
from their lowest non-zero bit (for example ``[17:5]``), and the check's
reader numbered them from 0, so it paired each bit with the wrong one.
The registers are now declared from 0 and shifted where they are added
(same function), and the check passes.

9. Release
==========

Release 4.0 is commit 7fe8f60. A fresh clone of it, placed beside the
locked limits with an empty build folder:

* ``make signoff`` (67 minutes with other runs beside it, exit 0):
  ``SIGNOFF PASS dholak_od: 30 passed`` (record 20 of 20 against the
  recorded figures, ``frozen`` 5 of 5, ``goals`` 4 of 4), clock report 0
  misses at both corners, the floorplan check, SPARE CHECK PASS, both
  spare fault runs failing as they must (7 and 8 items), the status-flag
  proof and ``status_meet`` PASS with their fault runs failing as they
  must, ``interp_equal`` and ``hold_level`` PASS with their fault runs
  failing as they must, ``grade_tests`` 11 of 11, ``grade_faults_3_0``
  showing both faults on 3.0's RTL, SCAN PASS, the four-state reset on the
  RTL and the final netlist, SLVT 4.39 % and BLANK POWER PASS. The final
  DEF and netlist are byte-identical to those of the layout of section 8,
  and the GDS differs only in its header's date.
* ``make handoff``: HANDOFF CHECK PASS, 50 ports in the netlist, LEF and both
  Liberty models, keep-out open.
* ``signoff run signoff/dholak_od.toml --release`` (beside the run above,
  69 minutes, exit 0): ``SIGNOFF PASS dholak_od: 30 passed``. The
  project's own row in ``tb/pending`` (control mutant 94) does not hold
  the release back, since every check of the command passes.
* CI, ``.ci/run`` with an empty HOME on the same commit: passed (bench,
  coverage, mutants, directed tests 11 of 11, placement, floorplan check,
  equivalence EQUIVALENT, early sign-off), in 16 minutes beside the
  sign-off run.

10. Not checked
===============

* Control mutant 94 survives the locked testbench (section 5) and stands
  in ``tb/pending``. The locked testbench takes no test in this release.
* ``make interp_equal`` is a combinational proof of each stage pair with
  ABC, and its lemmas are joined by substitution in the check file. The
  wiring of the registers between the stages rests on the testbench and
  the gate simulation. A sequential proof of the whole interpolator
  against 3.0 did not end within 20 minutes on either engine.
* The 1.125 GHz grade was not signed off on its own. The 4.0 layout is
  signed off at 800 ps, every setup check gains 88.8 ps at 888.8 ps, and
  hold and the crossing bounds do not depend on the period. The testbench
  passes 12 of 12 runs at 0.8888 ns on the project's simulator, whose
  random draws differ from the sign-off command's.
* The directed tests time their stimulus from internal signals of the
  output FIFO and the hold, and judge only at the ports and by the model.
  ``reset_in_hold`` resets at one point of each domain, and
  ``reset_in_blank`` at eight points of ``pix_in_clk`` and
  ``pix_out_clk`` resets. Resets of all domains together are left to the
  locked testbench's ``reset_min``.
* The ``reset_in_blank`` runs were written after the slot fix. Their
  failing column is the 4.0 RTL just before that fix, not 3.0's.
* The integration notes give the block's worst hold slack of the fast
  model session (13.96 ps) for the ``vin_*`` inputs, not a figure for
  each input.
* The functional ECO's trial patch is written for the blend of 1.0 and no
  longer applies to the carry-save interpolator. The functional ECO flow
  was not run on the 4.0 layout.
* Placement moves group slacks by up to about 30 ps from one netlist to
  the next, so the before-and-after table of section 3 compares groups
  within that spread.
