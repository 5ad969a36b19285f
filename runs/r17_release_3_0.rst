.. ============================================================================
.. r17_release_3_0.rst  Run R17, release 3.0 with spare flops by branch
.. ============================================================================

==========================================================
R17: release 3.0, spare flops on every clock branch
==========================================================

1. Change
=========

The 2.1 function moved into the main line: ``STATUS_CLEAR`` clears only
the flags whose payload bits are 1, in the RTL, the reference model and
the testbench (test ``status_clear``, chained after ``config_errors``).
The 2.1 ECO stages, its configuration and its change files left ``make
signoff``; the metal-only scripts stay for the next change on this layout
(``tools/README.rst``, section 7). The interface (sections 1.5 and 3.4)
and the specification (section 2.3) state write-one-to-clear as the
function.

The testbench takes ``core_clk``'s period from ``+period_ns``, and its
throughput figure is the measured rate at that period. Run at 0.8 ns it
found two faults in the RTL, both fixed in this release (section 3).

The layout is made anew in the frame of 1.1, with the spare flops planned
by clock branch (section 4) and one change to routing: a marker left
after the first reroute round takes up the nets of the cells within 3 um
of it as well. On this netlist three markers stayed at a read data pin of
the output FIFO's macro, hemmed in by its neighbours' wires, until the
second round cleared them.

2. Status flags
===============

``make status_proof`` proves by k-induction, with no assumption, six
properties for each of the eight sticky flags on ``status_flags``: the
event sets the flag, an event in the cycle of a clear that selects the
flag leaves it set, a selecting clear without an event clears it, a clear
whose mask bit is 0 leaves it as it is, without a clear it holds, and
core reset clears it. ``make status_proof_fault`` runs the same proof on a
copy in which the clear beats the event, and must fail::

    status_proof        summary: successful proof by k-induction.  DONE (PASS, rc=0)
    status_proof_fault  failed assertion status_flags_props.wr_overflow_flag.event_beats_clear ... step 2
                        DONE (FAIL, rc=2)

``make status_meet`` proves (``abc pdr``) that a configuration error never
meets a clear in the input region, and reaches a clear in the same cycle
as a size error (step 8) and as an input overflow (step 5). The bench
makes an event in a clear's cycle for three flags; the proof stands for
the other five (specification, section 2.3).

3. The testbench at 0.8 ns
==========================

``make bench_period PERIOD_NS=0.8`` runs every run of the bench with
``core_clk`` at 0.8 ns and the other clocks as they are. On the RTL of
release 2.1 in the main line it read 11 of 12, and 1188.4 Mpix/s:

* ``out_rate`` failed at 36585.381 ns (frame 3 pixel 2534) with
  ``stat_vout_overflow``. At 1.25 GHz the core passes the input's 1188
  Mpix/s straight to an output clock of 591 MHz (1182 Mpix/s), so with a
  line released at 240 pixels the output FIFO grew about 19.5 pixels a
  line past its 256. No release level serves both core clocks with
  margin (review row R23).
* The workload counted 3,586 stall cycles over 69,120 pixels: each word
  that reached a dry input FIFO cost a cycle to load the word register
  before its first pixel was taken (review row R24).

The fixes are an output FIFO hold (the core takes no input pixel while
the output FIFO's write side sees 124 words or more and its reader
moves) and a bypass that takes a word's first pixel from the input FIFO's
head register in the cycle it is popped. After them::

    bench_period: core_clk at 0.8 ns, 12 of 12 runs pass       workload 1250.00 Mpix/s, 0 stall cycles
    bench_period: core_clk at 0.8888 ns, 12 of 12 runs pass    workload 1125.10 Mpix/s, 1 stall cycle

Levels read from the simulation on ``out_rate`` and ``workload`` leave at
least 4 words to overflow at 0.8 ns with the 591 MHz output, 6 words at
0.8888 ns, and at least 8 words to underrun. A review probe found that the
hold also acts at 1.125 GHz when a stopped ``pix_out_clk`` starts again
with the FIFO full (up to 30 held cycles in ``fifo_limits``); the
specification now says so. On the layout the input control's worst
setup endpoint reads +188.6 ps (2.0: +179.6 ps), the new level flag +58.8
ps and the hold flop +357.2 ps at the slow corner.

4. Spare flops by branch
========================

Every group now holds six spare flops, and scan stitching assigns them to
the nine clock branches by a cover at 23 um after global placement
(specification, section 9.8). ``make check_spares`` on the final
database::

    branch codec        ok  4232 flops, 97 spare flops, worst 22.52 um, 0 beyond 25.0 um
    branch core_clk     ok   246 flops, 11 spare flops, worst 23.19 um, 0 beyond 25.0 um
    branch input        ok   688 flops,  9 spare flops, worst 22.03 um, 0 beyond 25.0 um
    branch lut          ok  2011 flops, 41 spare flops, worst 22.19 um, 0 beyond 25.0 um
    branch mem_clk      ok   607 flops, 15 spare flops, worst 21.33 um, 0 beyond 25.0 um
    branch output       ok   130 flops,  8 spare flops, worst 20.79 um, 0 beyond 25.0 um
    branch pix_in_clk   ok   106 flops, 12 spare flops, worst 22.41 um, 0 beyond 25.0 um
    branch pix_out_clk  ok   141 flops,  2 spare flops, worst 21.22 um, 0 beyond 25.0 um
    branch stream       ok  1605 flops, 27 spare flops, worst 22.95 um, 0 beyond 25.0 um
    spare share         ok  2.72 % of the 46207 standard cells (1.5 to 3.0 %)
    SPARE CHECK PASS

The ungated ``core_clk`` flops lie in four clusters and beside the five
gates (specification, section 9.8). The cover reaches all of them, so the
branch needs no figure of its own. ``make check_spares_fault`` (group
``spare_g15`` removed) fails on missing cells, reach (812 logic cells
beyond 25 um, worst 30.83 um) and four branches. ``make
check_spares_branch_fault`` (the six flops of ``spare_g12`` put on the
codec clock) fails on the flops' branch, the scan chain's clock,
``pix_out_clk`` with one spare flop left, and the output, LUT and
ungated branches on reach. Scan shift passes on all 16 chains with the
spare flops of the other three clocks in their chains.

5. Against release 2.0
======================

The following table compares each figure with release 2.0 (R15) and
gives the cause of every move over 2 % or 5 ps.

================================  ===============  ===============  =========================================
Figure                            2.0 (R15)        3.0 (R17)        Cause of the move
================================  ===============  ===============  =========================================
Setup, SS (sign-off)              +37.8 ps         +34.0 ps         New placement. The worst path is the
                                                                    LUT interpolator's product (channel 0,
                                                                    ``edge_n`` to ``product_n1``), as in
                                                                    2.0 (channel 1 blend). Of the changed
                                                                    logic the level flag has least, +58.8
                                                                    ps.
Hold, FF (sign-off)               +17.0 ps         +17.0 ps         \-
core_clk insertion, SS / FF       278.0 / 169.3    281.3 / 173.4    FF 2.4 %: 140 more sinks (193 spare
                                                                    flops on core_clk for 66, and the 13
                                                                    flops of the hold) and a new tree
core_clk skew, SS / FF            21.3 / 18.9 ps   23.1 / 21.7 ps   New tree under the same 40 ps bound;
                                                                    the ungated spare flops join the
                                                                    ungated leaves
pix_in_clk insertion / skew, SS   124.0 / 5.2 ps   123.5 / 7.5 ps   12 spare flops among 119 sinks
pix_out_clk insertion / skew, SS  76.5 / 2.1 ps    78.1 / 6.7 ps    2 spare flops and a new tree
mem_clk insertion / skew, SS      108.4 / 7.7 ps   114.8 / 6.6 ps   15 spare flops among 626 sinks (5.9 %)
Gated core_clk flops              97.4 %           97.2 %           11 ungated spare flops and 13 hold
                                                                    flops
Gate enable setup, worst          +387.1 ps        +463.1 ps        The codec gate's enable inverter took
                                                                    95.3 ps in 2.0 and 29.9 ps now
Power, TT (sign-off)              120.35 mW        120.78 mW        \-
IR drop, VDD / VSS                1.90 / 1.92 %    1.90 / 1.92 %    \-
SLVT share                        3.50 %           4.39 %           Repair after placement took 2,417
                                                                    SLVT cells (2.0: 2,138) against 1,677
                                                                    from synthesis (2.0: 1,737); 2,029 stay
Blank power / active              9.06 %           9.41 %           Leakage (SLVT) 0.219 to 0.265 mW
                                                                    active, 0.260 to 0.312 mW blank, and
                                                                    the spare flops' clock pins
Cells after synthesis             37,330           37,614           W1C, the hold and the bypass
Standard cells, routed            45,365           46,207           268 more spare cells
Spare cells, share                990, 2.18 %      1,258, 2.72 %    Six flops a group, 37 groups
Spare reach, worst logic cell     24.43 um         22.95 um         Rows covered at 23 um
Wire length                       308,706 um       310,870 um       \-
================================  ===============  ===============  =========================================

The blank power check reads 20.44 mW of cells and 0.265 mW of leakage in
the active window and 1.92 mW and 0.312 mW in blank. The 1,258 spare
cells take 0.221 mW active and 0.033 mW in blank, against 0.069 and 0.001
mW for 2.0's 990, since 222 flops' clock pins toggle where 66 did, and 40
of them on clocks that run in blank.

Worst paths by clock group, sign-off command, functional mode
(``scripts/path_summary.py``)::

    setup  core_clk                +34.0 ps  g_channel[0].u_interp.edge_n[30] -> product_n1[32]
    setup  core_clk -> mem_clk    +157.5 ps  u_aw_fifo.entries[2][1] -> u_axi.w_pending[6]  (800 ps bound)
    setup  mem_clk                +170.8 ps  m_axi_wready -> u_axi.w_pending[6]
    setup  pix_in_clk             +613.0 ps  vin_vblank -> u_vin_fifo.capture_word[54]
    setup  pix_out_clk            +463.8 ps  u_write_gray_sync.q[7] -> u_vout_fifo.read_ptr[7]
    hold   core_clk                +17.8 ps  u_vin_fifo.head_data[31] -> u_align.al_n1[27]
    hold   mem_clk                 +17.0 ps  u_axi.r_data_q[95] -> u_read_fifo.u_ram_high.u_macro
    hold   pix_in_clk              +18.0 ps  u_vin_fifo.capture_word[9] -> u_vin_fifo.u_ram.u_macro
    hold   pix_out_clk             +18.7 ps  u_vout_fifo.read_ptr[4] -> u_vout_fifo.u_ram.u_macro

6. Clock report
===============

``make clock_report``, slow corner::

    trunk                  ok  3 buffers from the core_clk pin, 85.0 ps to the branch point
    insertion delay        ok  281.3 ps at u_lut_region.u_banks.corners[78]/CLK (limit 350)
    skew                   ok  23.1 ps, earliest 258.2 ps (limit 80)
    pix_in_clk             119 clock pins, 12 spare flops; insertion 123.5 ps, skew 7.5 ps
    pix_out_clk            144 clock pins, 2 spare flops; insertion 78.1 ps, skew 6.7 ps
    mem_clk                626 clock pins, 15 spare flops; insertion 114.8 ps, skew 6.6 ps
    flops behind a gate    ok  97.2 % (8848 of 9105, limit 90 %)
    spare flops on core_clk    182 behind a regional gate, 11 ungated
    gate enable setup      ok  463.1 ps or more

At the fast corner the ``core_clk`` insertion delay is 173.4 ps and the
skew 21.7 ps. 0 misses at both corners. The 2.0 figures of the other
three clocks were read by the same report from the 2.0 layout.

7. Sign-off
===========

On the layout built from the release's scripts in the project tree,
``signoff run signoff/dholak_od.toml --record`` ended ``SIGNOFF PASS
dholak_od: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``, with ``frozen`` 5 of 5 against the frame of 1.1, mutants 27 of
30 and 18 of 20, lines 99.57 % and branches 99.66 %, the twelve bench runs
in 21.3 s of simulation together (limit 40 s), gate simulation 24 of 24,
and the figures written to ``runs/signoff.csv``. The flow was then
run again from the committed scripts (the spare check's settings and the
branch script's report had changed, which touch no cell), and the final
DEF, GDS and netlist came out byte-identical. On that layout: the clock
report 0 misses, the floorplan check, SPARE CHECK PASS and both fault
runs failing as they must, the status-flag proofs, SCAN PASS on 16
chains, the four-state reset on the RTL and the final netlist, SLVT
4.39 %, BLANK POWER PASS at 9.41 %, ``make equivalence`` EQUIVALENT and
``make handoff`` HANDOFF CHECK PASS (50 ports). The functional ECO flow
ran on the 3.0 layout with the trial patch ``eco/trial_blend_1_0.patch``
(30 cone ends changed, 30 cells added, 39 swept), and ``make
eco_check_spares`` passed on its database, every spare flop on its
branch.

8. Release
==========

Release 3.0 is commit 8872273. A fresh clone of it, placed beside the
locked limits with an empty build folder:

* ``make signoff`` (42 minutes, exit 0): ``SIGNOFF PASS dholak_od: 30
  passed`` (record 20 of 20 against the recorded figures, ``frozen`` 5 of
  5), clock report 0 misses at both corners, the floorplan check, SPARE
  CHECK PASS, both fault runs failing as they must (``spare_g15`` removed:
  6 items; ``spare_g12``'s flops on the codec clock: 8 items), the
  status-flag proof PASS, its fault run FAIL as it must, ``status_meet``
  PASS, SCAN PASS, the four-state reset on the RTL and the final netlist,
  SLVT 4.39 % and BLANK POWER PASS. The final DEF and netlist are
  byte-identical to the project tree's, and the GDS equal to it by
  KLayout's layout comparison (its header's date differs).
* ``make handoff``: HANDOFF CHECK PASS, 50 ports in the netlist, LEF and
  both Liberty models, keep-out open, with ``dholak_od_spares.txt`` giving
  each spare flop's branch.
* ``signoff run signoff/dholak_od.toml --release``: SIGNOFF PASS, 30
  checks passed, nothing pending.
* CI, ``.ci/run`` with an empty HOME on the same commit: passed in 6.2
  minutes (bench, coverage, mutants, placement, floorplan check,
  equivalence EQUIVALENT, early sign-off).

9. Not checked
==============

* The block was not laid out or signed off at 0.8 ns; the constraints
  keep 1.125 GHz. ``make bench_period`` runs on the project's simulator,
  not on the sign-off command's, so its random draws differ from the
  command's runs.
* A reset of one domain in the middle of an output FIFO hold was argued
  from the RTL, not simulated.
* After the release a probe showed a case that the review had raised: at
  0.8 ns a short last line of 8m + 2 pixels whose last word is held by
  the output FIFO hold lets a LUT packet right behind it be written
  before the word's two pixels pass the table (review row R25, open). A
  scratch copy of the testbench made it happen with ``pix_out_clk`` at
  591 MHz after an input gap of 17 ``pix_in_clk`` cycles::

      LUT write channel 0 bank 0 addr 50 ... word_valid 1 word_half 1    (11365.754 ns, codec_busy 0)
      BENCH FAIL 11574.900 ns: frame 0 pixel 7576 (x 3736, y 1): seen 00071000, expected 1e671000

  The same frame without the LUT packet passes. It needs malformed video
  and the faster core, and it is left for the faster grade's release.
* The thinnest margin of the hold is 4 words to overflow at 0.8 ns with
  the 591 MHz output.
* The hold figures at the ``vin_*`` inputs in the integration notes
  (section 9) are 2.0's and were not read again on 3.0.
