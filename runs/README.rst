.. ============================================================================
.. README.rst  Dholak-OD run table
.. ============================================================================

=====================
Dholak-OD runs
=====================

1. Run table
============

Each run of the flow that decided something is listed below, with the
commit of the RTL and scripts it ran on. Timing is at the slow corner (SS,
0.63 V, 100 C) for setup and at the fast corner for hold, with 5 % OCV and
the specification's uncertainty. Placement runs use ideal clocks. Figures
that rest on the SRAM macros' typical-only views are estimates.

=====  =========  ===============  ==========  ========  ===========  ========  ==========  ============
Run    Commit     Stage reached    Setup WNS   TNS       Hold WNS     Overflow  DRC count   Cell area
                                   (ps)        (ps)      (ps)                   (router)    (um2)
=====  =========  ===============  ==========  ========  ===========  ========  ==========  ============
R01    de3bf5d    detail place     +18.6       0         -6.5 (SS)    0.0996    \-          6,486
R02    6e1f7da    route            +24.7       0         +3.5         0         22          6,776
R03    814a2ac    route            \-          \-        \-           0         342         \-
R04    814a2ac    sign-off (full)  +28.7       0         +1.4         0         342         \-
R05    af6171c    route, sign-off  +25.8       0         +1.2         0         22          6,704
R06    18c382c    sign-off (full)  +31.5       0         +12.7        0         0           6,784
R07    712c0ce    make signoff     +31.5       0         +12.7        0         0           6,784
R08    712c0ce    gate simulation  \-          \-        \-           \-        \-          \-
R09    354ef4d    bench, mutants   \-          \-        \-           \-        \-          \-
R10    41c7e63    ECO, hand-off    +31.2       0         +19.1        0         0           \-
R11    41c7e63    sign-off (full)  +35.7       0         +12.4        0         0           7,026
R12    f76bd1f    sign-off (full)  +32.6       0         +17.2        0         0           7,026
R13    a8b6390    make signoff     +32.6       0         +17.2        0         0           7,026
R14    ec6c446    1.1 ECO,         +32.6       0         +17.2        0         0           7,031
                  make signoff
R15    520b3ab    2.0 with         +37.8       0         +17.0        0         0           7,134
                  spares, make
                  signoff
R16    1378cd1    2.1 metal-only   +37.8       0         +17.0        0         0           7,134
                  ECO, make
                  signoff
R17    8872273    3.0 with         +34.0       0         +17.0        0         0           7,254
                  branch spares,
                  make signoff
R18    e4e671a    3.0 netlist at   +33.2       0         +17.4        0         0           \-
                  800 ps, routed,
                  timing only
R18    7fe8f60    4.0 at 800 ps,   +41.9       0         +17.4        0         0           7,383
                  make signoff
R19    3cdfa51    4.0 layout       \-          \-        \-           \-        \-          7,383
                  rebuilt with
                  grade SDC,
                  byte-identical
R19    d773ecc    4.1 at 888.8     +130.7      0         +17.4        0         0           7,383
                  ps and 800 ps,
                  make signoff
R20    fbe2d7f    5.0 first        +36.1       0         +17.9        0         0           7,490
                  layout, both
                  grades
R20    14eee2a    5.0 release      +42.4       0         +16.6        0         0           7,533
                  layout, both
                  grades, record
R21    70cfbe2    Compact, 888.8   +70.7       0         +22.0        0         \-          7,218
                  ps, detail
                  place (C)
R21    70cfbe2    Compact, 888.8   +56.4       0         +17.4        0         0           7,526
                  ps, sign-off
R21    c942553    Main line        \-          \-        \-           \-        \-          7,533
                  rebuilt,
                  byte-identical
R22    4bfa2b8    7.0 main line,   +53.8       0         +17.9        0         0           7,579
                  both grades,
                  record
R22    4bfa2b8    7.0 compact,     +49.1       0         +13.6        0         0           7,585
                  888.8 ps,
                  record
R23    a487b18    7.1 main line,   +45.1       0         +17.2        0         0           7,546
                  both grades,
                  record
R23    a487b18    7.1 compact,     +41.0       0         +14.7        0         0           7,564
                  888.8 ps,
                  record
=====  =========  ===============  ==========  ========  ===========  ========  ==========  ============

Overflow is the global placement overflow for R01 and the global router's
for the others. Cell area excludes the 11,330 um2 of macros.

2. Records
==========

The records of the runs are in this folder:

* ``r01_first_placement.rst``: the first full-size synthesis and placement.
* ``r02_clock_tree_and_route.rst``: the planned trunk, routing and the
  first GDS (R02 and R03).
* ``r04_first_signoff.rst``: the first full sign-off run and its misses
  (R04 and R05).
* ``r06_full_signoff.rst``: the full sign-off run from a clean build on one
  commit, after the layout fixes (R06), and ``make signoff`` on a fresh
  checkout (R07).
* ``r08_gate_simulation.rst``: the gate simulation failure traced to a
  race between the bench's drive and the sampling edge, and its fix (R08).
* ``r09_bench.rst``: bench checks for the mutant survivors, settings
  changes and narrow write stalls (R09).
* ``r10_eco.rst``: the post-route ECO stage and the hand-off views (R10).
* ``r11_signoff_checkpoint.rst``: sign-off after the bench and RTL fixes
  (R11).
* ``r12_signoff_pass.rst``: the first SIGNOFF PASS, on the release
  candidate, with its recorded figures (R12).
* ``r13_release.rst``: release 1.0, ``make signoff``, ``make handoff`` and
  ``signoff run --release`` on a fresh checkout (R13).
* ``r14_eco_release_1_1.rst``: the functional ECO of release 1.1 on the
  routed 1.0 layout, its estimate and frozen check, both configurations'
  sign-off and the release run on a fresh checkout (R14).
* ``r15_release_2_0.rst``: release 2.0, the 1.1 function in the main line
  and a new layout with spare cells: the plan against the layout, timing
  against 1.0, the clock report, the spares' power, and the sign-off on a
  fresh checkout (R15).
* ``r16_eco_release_2_1.rst``: release 2.1, ``STATUS_CLEAR``
  write-one-to-clear as a metal-only ECO on the routed 2.0 layout: cones,
  spare mapping, the estimate, the held wiring and masks, every slack move
  and its cause, and the sign-off of both releases on a fresh checkout
  (R16).
* ``r17_release_3_0.rst``: release 3.0, the 2.1 function in the main line
  with the status-flag proof, the testbench at a 0.8 ns core period and
  its two RTL fixes, spare flops by clock branch, every figure against
  2.0, and the sign-off on a fresh checkout (R17).
* ``r18_release_4_0.rst``: release 4.0 at 1.25 GHz, 3.0's netlist at 800
  ps and its failing group, the timing fixes with their slack before and
  after, the function fixes with their directed runs on 3.0 and 4.0, every
  figure against 3.0, and the sign-off on a fresh checkout (R18).
* ``r19_release_4_1.rst``: release 4.1, the 4.0 layout signed off at
  1.25 GHz and on its own at 1.125 GHz, the output restart check that
  catches control mutant 94, the hand-off views of both grades, power by
  group with the SRAM macros' activity and energy, and the sign-off on a
  fresh checkout (R19).
* ``r20_release_5_0.rst``: release 5.0, the LUT read repeat share and the
  decision to build the reuse, the SRAM clock gates placed by query, the
  first layout's spare, floorplan and proof faults and their fixes, the
  clock tree and the LUT read clocks against 4.1, the checks that see
  power with their fault runs, power by group and window against 4.1, and
  the sign-off on a fresh checkout (R20).
* ``r21_release_6_0.rst``: release 6.0, the main line rebuilt
  byte-identical to 5.0, the compact derivative's placements and what
  decided each, its clock tree and routing against 5.0, its sign-off and
  project checks, the blank clock check with its fault run and mutant 19,
  and the sign-off of all three configurations on a fresh checkout (R21).
* ``r22_release_7_0.rst``: release 7.0, the six function repairs and the
  two faults their tests found, each test's failing run on 6.0, the
  router's reroute rounds, the spare flops' touch-up and the derivative's
  trunk step found on the new layouts, the clock tree against 6.0, the
  sign-off figures and survivors, and the sign-off on a fresh checkout
  (R22).
* ``r23_release_7_1.rst``: release 7.1, a frame start lost at the output
  FIFO and its repair, the test with its failing runs on 7.0, the proof
  of the case that no bench run reaches, the new layouts, the
  derivative's tree change for its LUT bank gates, and the sign-off and
  release bars on a fresh checkout (R23).
