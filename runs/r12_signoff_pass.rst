.. ============================================================================
.. r12_signoff_pass.rst  Run R12, full sign-off of the release candidate
.. ============================================================================

=================================================
R12: full sign-off of the release candidate
=================================================

1. Run
======

The layout was rebuilt from synthesis (``make gds``) on commit bc445a5,
which holds the write FIFO's room counted in beats (0603634), and the
sign-off command judged it on commit f76bd1f, whose only change is the
bench model's judging of reads queued before a change of settings
(``signoff run -j 12 --record``). The flow from synthesis to GDS took
2 min 42 s, and the sign-off command about 20 minutes. The recorded
figures are in ``runs/signoff.csv``.

The ECO stage repaired hold to its 15 ps floor on this layout:

==============================  ==========  ==========
Figure (flow's own timing)      Routed      After ECO
==============================  ==========  ==========
Setup WNS, func SS              +28.59 ps   +28.59 ps
Hold WNS, func FF               +13.27 ps   +19.10 ps
Hold WNS, shift FF              +13.27 ps   +19.10 ps
Instances                       47,414      47,512
==============================  ==========  ==========

2. Verdict
==========

The run ended ``SIGNOFF PASS dholak_od: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. These lines are from
its output::

    PASS  slack        42 of 42 items passed, 137 s
    PASS  power        6 of 6 items passed, 766 s
    PASS  drc          3 of 3 items passed, 768 s
    PASS  rtl          7 of 7 items passed, 808 s
    PASS  ir           2 of 2 items passed, 855 s
    PASS  gatesim      24 of 24 items passed, 904 s
    PASS  mutants      2 of 2 items passed, 908 s

The main figures are listed in the following table.

==================================  ======================================
Figure                              R12
==================================  ======================================
Setup slack, func, SS               +32.6 ps
Hold slack, func, FF                +17.2 ps
Static IR drop, VDD / VSS           1.90 % / 1.92 % (13.3 / 13.4 mV)
Power, workload, TT                 120.2 mW, of which macros 103.1 mW
Synthesized cells                   37,264
Cell area (standard cells)          7,026 um2
Wire length                         300,031 um
DRC (judged rules) / router         0 / 0
Mutants, all / control              27 of 30 / 18 of 20
Line / branch coverage              99.56 % / 99.47 %
Gate simulation                     12 runs, 4 starts, both netlists
==================================  ======================================

The project's checks on the same layout (``make checks
CHECK_STAGE=final``) gave SCAN PASS on all 16 chains, the four-state
reset pass, SLVT 3.44 % and blank power 9.07 % of active (19.56 mW of
standard-cell power in the active window at SS). The command's
standard-cell power, 17.1 mW, is 13 % lower. It is the mean over the whole
workload run at TT, configuration and blanking included, while the
project's script reads the active-video window at SS, so the two are not
expected to agree.

3. Worst path of each clock group
=================================

``scripts/path_summary.py build/sig_full3/timing``, functional mode,
setup at SS and hold at FF (the shift mode's hold paths are the same)::

    setup  core_clk               +32.6 ps  u_levels.low_x43[1] -> u_levels.threshold3[9]   (g_levels[0])
             largest stage 99.7 ps at low_x43[1]/QN (SDFHx1_ASAP7_75t_R)
    setup  core_clk -> mem_clk   +150.4 ps  u_aw_fifo.entries[5][1] -> u_axi.w_pending[6]  (800 ps bound)
             largest stage 109.9 ps at entries[5][1]/QN (SDFHx1_ASAP7_75t_R)
    setup  mem_clk               +243.8 ps  m_axi_wready -> u_write_fifo.read_gray[5]
             largest stage 53.1 ps at remap4897/Y (AND3x1_ASAP7_75t_R)
    setup  pix_in_clk            +622.6 ps  vin_vblank -> u_vin_fifo.capture_word[44]
    setup  pix_out_clk           +501.8 ps  u_vout_fifo.vout_data[47] -> scan_out[14]
    hold   core_clk               +17.2 ps  u_output_ctrl.wr_data[30] -> u_vout_fifo.u_ram.u_macro
             largest stage 40.0 ps at wr_data[30]/QN (SDFHx1_ASAP7_75t_R)
    hold   mem_clk                +18.3 ps  u_axi.r_data_q[108] -> u_read_fifo.u_ram_high.u_macro
    hold   pix_in_clk             +18.6 ps  vin_data[56] -> u_vin_fifo.capture_word[56]
    hold   pix_out_clk            +19.8 ps  u_write_gray_sync.stage1[0] -> u_write_gray_sync.q[0]

4. Clock report
===============

``make clock_report`` on ``eco.odb`` (flow/clock_report.tcl, one session
a corner, late-derated arrivals), slow corner::

    trunk                  ok  3 buffers from the core_clk pin, 85.7 ps to the branch point
    trunk layers           ok  97.6 % of 114.7 um on M5-M7 (limit 90 %)
    insertion delay        ok  291.1 ps at u_vout_fifo.u_ram.u_macro/wclk (limit 350)
    skew                   ok  21.5 ps, earliest 269.5 ps at g_bank[11].u_bank.u_macro/clk (limit 80)
    gating levels          ok  at most 1 to any clock pin (limit 2)
    flops behind a gate    ok  97.4 % (8666 of 8899, limit 90 %)
    gate placement         ok  u_stream_gate at 105.1 37.4 um, 0.5 um from its pins' centre 105.6 37.4
    gate placement         ok  u_lut_gate    at 143.4 69.5 um, 0.1 um from 143.5 69.6
    gate placement         ok  u_codec_gate  at  87.1 80.6 um, 0.2 um from  86.9 80.6
    gate placement         ok  u_input_gate  at 109.9 81.1 um, 0.0 um from 109.9 81.1
    gate placement         ok  u_output_gate at 175.9 42.0 um, 0.1 um from 175.9 41.9
    gate enable setup      ok  u_stream_gate slack 489.0 ps, gate clock at  88.9 ps
    gate enable setup      ok  u_lut_gate    slack 455.4 ps, gate clock at  92.7 ps
    gate enable setup      ok  u_codec_gate  slack 489.6 ps, gate clock at 112.9 ps
    gate enable setup      ok  u_input_gate  slack 558.1 ps, gate clock at 151.9 ps
    gate enable setup      ok  u_output_gate slack 577.7 ps, gate clock at 202.6 ps

At the fast corner the insertion delay is 174.2 ps and the skew 17.9 ps,
with the gates' clocks at 54.3 to 122.7 ps and enable slack of 650.1 ps
or more. The sign-off command's own reading over every register is
262.5 ps of mean latency at SS and 15.2 ps of skew.

5. Notes
========

The floorplan check on this layout reads 53.5 % utilization at the
floorplan (target 53 %) and 56.6 % after placement. The SRAM macros have
typical views only, so their paths and power are estimates.
