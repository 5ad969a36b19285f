.. ============================================================================
.. r10_eco.rst  Run R10, post-route ECO stage and hand-off views
.. ============================================================================

==================================================
R10: post-route ECO stage and hand-off views
==================================================

1. Layout
=========

The runs below start from the routed layout of RTL commit bcb3ce8 with the
route stage of commit 41c7e63, copied into a build folder of its own. The
flow was then run once more from synthesis to the hand-off check in an
empty folder (commit d09ac00), and gave the same routed figures.

2. ECO stage
============

``make eco`` opens ``route.odb``, extracts it and times functional and
scan shift mode at the slow and fast corners, four scenes in one session.
Setup must not miss in any scene, hold must keep the routed floor of
6.0 ps, and no slew, capacitance or fanout limit may be broken. On this
layout nothing misses, so the stage copied ``route.odb`` to ``eco.odb``
unchanged (``cmp`` found the two files equal) and took 12 s. These lines
are from its log::

    ECO figures of the routed layout:
      setup WNS, slow (ps)                   31.24
      hold WNS, fast (ps)                    12.31
      hold WNS, shift_fast (ps)              12.31
      slew violations                            0
    ECO: nothing to repair, so eco.odb is a copy of route.odb

The stage was shown to repair in two runs on copies of that layout. Each
ran ``flow/eco.tcl`` unchanged, in a folder of its own.

2.1 Setup miss
--------------

A script in the build folder downsized the first four gates on the worst
``core_clk`` path (``u_lut_region.u_fraction_n_delay.stages[1]`` to
``u_lut_region.g_channel[0].u_interp.product_n[15]``). It took a gate's
x1 drive where the library has one and the gate was larger, and the
slower RVT flavour otherwise. Each of the four got the RVT flavour:

==================  =======================  =======================
Instance            Before                   After
==================  =======================  =======================
``rebuffer250``     BUFx3_ASAP7_75t_SL       BUFx3_ASAP7_75t_R
``_56281_``         AO32x1_ASAP7_75t_L       AO32x1_ASAP7_75t_R
``_56282_``         AND2x2_ASAP7_75t_L       AND2x2_ASAP7_75t_R
``_56283_``         INVx1_ASAP7_75t_L        INVx1_ASAP7_75t_R
==================  =======================  =======================

Three endpoints then missed setup at the slow corner. Setup repair swapped
the threshold of two cells, legalization had 0.20 um2 to place with 44,163
cells locked, and the router ended with no violation. The stage took 41 s.
The figures before and after the ECO are listed in the following table.

===============================  ==========  ==========
Figure                           Routed      After ECO
===============================  ==========  ==========
Setup WNS, func slow             -30.85 ps   +6.57 ps
Setup TNS, func slow             -51.47 ps   0
Setup WNS, shift slow            +154.80 ps  +154.80 ps
Hold WNS, func fast              +12.31 ps   +12.31 ps
Hold WNS, shift fast             +12.31 ps   +12.31 ps
Slew, capacitance, fanout        0, 0, 0     0, 0, 0
Instances (fillers aside)        47,230      47,230
===============================  ==========  ==========

2.2 Raised hold floor
---------------------

The second run raised the hold floor to 15 ps (``ECO_HOLD_MARGIN=15``),
above the 6 ps floor of the route stage, so that repair aimed at 19 ps.
The route stage repairs hold to 20 ps on global routes, and the ECO read
12.31 ps on the extracted layout. Hold repair found 90 endpoints under
the aim, inserted 75 buffers and resized 22 cells. Every new cell was
placed with 44,143 cells locked, the router ended with no violation, and
the stage took 35 s. The figures are listed in the following table.

===============================  ==========  ==========
Figure                           Routed      After ECO
===============================  ==========  ==========
Setup WNS, func slow             +31.24 ps   +31.24 ps
Setup WNS, shift slow            +154.80 ps  +154.80 ps
Hold WNS, func fast              +12.31 ps   +19.11 ps
Hold WNS, shift fast             +12.31 ps   +19.11 ps
Hold WNS, func slow              +26.54 ps   +40.40 ps
Instances (fillers aside)        47,230      47,305
Cell area, macros incl. (um2)    18,443.94   18,449.73
===============================  ==========  ==========

An earlier form of the stage ran hold repair without
``-hold_missed_only``. On an earlier route of the same placement it
padded every endpoint near the aim and inserted 1,444 buffers where 76
sufficed, so the option stays.

3. Hand-off views
=================

``make handoff`` writes the following files into ``$(BUILD)/handoff/``:

=========================  ==================================================
File                       Contents
=========================  ==================================================
``dholak_od.gds``          Copy of ``final.gds``, cells merged, SRAMs empty
``dholak_od.lef``          Abstract from ``eco.odb``, M5 and M6 pins, supplies
``dholak_od_slow.lib``     Timing model, functional mode, slow corner
``dholak_od_fast.lib``     Timing model, functional mode, fast corner
``dholak_od.v``            Copy of ``final.v``
``dholak_od.spef``         Copy of ``final.spef``
``dholak_od_func.sdc``     Functional mode as sign-off reads it
``dholak_od_shift.sdc``    Scan shift mode as sign-off reads it
=========================  ==================================================

The platform has one set of extraction rules, so the one SPEF serves both
corners. The keep-out's M1 to M4 obstructions are dropped from the session
that writes the abstract, so it leaves the 24 x 24 um area open on those
layers. With them kept, the abstract covered the keep-out with 2, 9, 44
and 54 obstruction shapes on M1 to M4.

Each model was written in a session of its own corner from the functional
SDC without ``set_driving_cell``. Those sessions read setup +31.24 ps and
hold +20.74 ps at the slow corner, and setup +274.24 ps and hold +8.02 ps
at the fast one. The fast hold is 4.3 ps under the ECO's figure, because
the worst endpoint (``u_vin_fifo.capture_word[9]`` from ``vin_data[9]``)
reads +12.35 ps with the port drivers in place. The timing model step
warns that exceptions with ``-through`` or ``-to`` are left out
(LPN-0006), so port paths under such exceptions may be timed tighter than
the SDC asks.

4. Read-back
============

The read-back check reads the LEF and both Liberty files in a fresh
session, lists the pins of each, and compares them by name, direction and
width with the ports of the hand-off netlist. It also requires both supply
pins in the LEF and no obstruction of the keep-out on the layers that the
final DEF blocks there. On the real views it passed, with these lines
among its output::

    LEF dholak_od: 194.400 x 174.960 um, 530 signal pins, supplies VDD, VSS
    Liberty dholak_od_slow: 530 pins
    Liberty dholak_od_fast: 530 pins
    vin_data             input        60  ok       ok       ok        M6
    Keep-out open on M1: 65.772 84.240 89.772 108.240 um
    HANDOFF CHECK PASS: 50 ports in the netlist, LEF and both Liberty models, keep-out open

Three bad sets of views were made in temporary folders and checked with
``HANDOFF_DIR`` pointed at them. Each failed with exit code 1:

===============================================  =====================================
Bad input                                        Result
===============================================  =====================================
Slow model without the pin ``stat_rd_late``      FAIL slow port stat_rd_late is
                                                 'missing', 1 fault
Fast model without the pin ``stat_rd_late``      FAIL fast port stat_rd_late is
                                                 'missing', 1 fault
Abstract with the keep-out obstructions kept     FAIL on M1, M2, M3 and M4, 4 faults
===============================================  =====================================

5. Run times
============

With four threads, the flow from synthesis to the hand-off check took
185 s in an empty folder. The ECO stage took 13 s of it, and the views,
both models and the read-back about 30 s.

6. Not checked
==============

The sign-off command was not run on the two repaired layouts, nor on the
hand-off views. The hand-off SDCs are not read back against the netlist.
The timing models were not compared with flat timing of the block at a
chip level.

7. Floor of the released flow
=============================

After these runs the stage's hold floor became 15 ps in every build
(commit 98d03a1), since the chip reads the block's hold 4 to
6 ps worse than the block alone does, and the models above read 4.3 ps
less at the fast corner. The stage now repairs the present layout on every
build, with the figures of section 2.2: 75 hold buffers, hold +12.31 ps to
+19.11 ps at the fast corner in both modes, setup unchanged. The views go
to ``build/handoff/``.
