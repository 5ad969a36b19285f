.. ============================================================================
.. r11_signoff_checkpoint.rst  Run R11, sign-off of the first layout after the fixes
.. ============================================================================

==========================================================
R11: sign-off of the layout after the bench and RTL fixes
==========================================================

1. Run
======

The layout was rebuilt from synthesis on commit 41c7e63. It holds the
bench's input delay (c941005), the 16-entry AW command FIFO and the slot
table (bcb3ce8), and the route stage's rerouting of nets left in violation.
The whole sign-off command then ran on it (``signoff run -j 6``, no
``--record``). The ECO stage did not exist yet. The bench was being
extended in the work tree at the time, so the bench, coverage and mutant
figures below are a checkpoint, and the release run gives the final ones.

Synthesis gave 37,480 cells, 1,452 more than before, mostly the AW FIFO's
twelve new entries. Detailed routing left three markers at the output
FIFO macro, a patch of ``wdata_in[19]`` shorted to the macro's VSS on M4.
One reroute round of the net cleared them.

2. Verdict
==========

Every check passed but ``record``, whose recorded figures were those of
the old RTL::

    PASS  gatesim      22 of 22 items passed, 1324 s
    PASS  power        6 of 6 items passed, 650 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  mutants      2 of 2 items passed, 1470 s
    FAIL  record       13 of 19 items passed, 0 s
    SIGNOFF FAIL dholak_od (not signed off): 28 passed; failed: record

The main figures are listed in the following table.

==================================  ==============================
Figure                              R11
==================================  ==============================
Setup slack, func, SS               +35.7 ps
Hold slack, func, FF                +12.4 ps
Static IR drop, VDD / VSS           1.90 % / 1.92 % (13.3 / 13.4 mV)
Power, workload, TT                 120.2 mW (103.1 mW macros)
Mutants, all / control              27 of 30 / 18 of 20
Line / branch coverage              99.56 % / 99.47 %
Wire length                         302,669 um
==================================  ==============================

The IR drop is worst at the read data FIFO's upper macro, at
(73.6, 16.1) um, on both rails.

3. Worst path of each clock group
=================================

``scripts/path_summary.py build/sig_full1/timing`` gave these lines for
functional mode (setup at SS, hold at FF)::

    setup   core_clk -> core_clk   +35.7 ps  ...u_levels.high_x85[0] -> ...u_levels.threshold3[8]
              largest stage 92.1 ps at high_x85[0]/QN (SDFHx1_ASAP7_75t_R)
    setup   core_clk -> mem_clk   +159.3 ps  u_aw_fifo.entries[1][0] -> u_axi.w_pending[6]
              (set_max_delay 800 ps crossing) largest stage 106.8 ps at entries[1][0]/QN
    setup   mem_clk -> mem_clk    +217.7 ps  m_axi_wready -> u_write_fifo.read_gray[5]
              largest stage 64.6 ps at _46117_/Y (AO332x1_ASAP7_75t_R)
    setup   pix_in_clk            +590.3 ps  u_vin_fifo.write_ptr[0] -> scan_out[13]
    setup   pix_out_clk           +502.7 ps  u_write_gray_sync.q[7] -> u_vout_fifo.read_gray[5]
    hold    core_clk               +14.6 ps  u_encoder.block_hist -> u_stream_region.overflow_seen
    hold    mem_clk                +17.3 ps  u_axi.r_data_q[88] -> u_read_fifo.u_ram_high.u_macro
    hold    pix_in_clk             +12.4 ps  u_vin_fifo.capture_word[17] -> u_vin_fifo.u_ram.u_macro
    hold    pix_out_clk            +19.7 ps  u_vout_fifo.read_gray[0] -> read_gray[1]

The AW FIFO's read multiplexer, now 16 to 1, is the worst crossing and
keeps 159 ps under its 800 ps bound.

4. Clock report
===============

``make clock_report`` on this layout (before the ECO stage)::

    insertion delay  ok  283.1 ps at u_vin_fifo.head_data[58]/CLK (limit 350)    slow
    skew             ok  21.9 ps (limit 80)                                      slow
    insertion delay  ok  170.1 ps at u_vout_fifo.u_ram.u_macro/wclk              fast
    skew             ok  16.9 ps (limit 80)                                      fast
    flops behind a regional gate  ok  97.4 % (8666 of 8899, limit 90 %)

5. Follow-up
============

Hold at the fast corner was 0.3 ps under R06's. The ECO stage was given a
15 ps hold floor (run R10), which the release layout carries.
