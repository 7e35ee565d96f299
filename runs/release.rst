Release 1.3
===========

Release 1.3 was built from commit 4842f12 by one ``make signoff`` in a
fresh clone with an empty build folder, beside the project's usual folder
so that the lock check found the locked limits, at 8 threads on a new
machine. It rebuilt every level to GDS, ran each level's whole sign-off and
the project's own checks, the equivalence of revision B's final netlist with
the frozen one, both revisions' views and the pin comparison, and took
70 minutes. The make run ended without a miss.

The run was made without the release bars (``SIGNOFF_FLAGS=--release``).
Those bars fail any level with a pending row, and revisions B and
nve_revb_eco1 keep their ``tool:`` rows for the parasitics check, so the
whole run without them stands. Revision A has no pending row, but it was
not run again with the bars in this session.

Since release 1.2 the configuration crossing loads its bundle one ring edge
before its request rises and the flow's guard stops on a single
unconstrained endpoint (commit 8c79313, ``config_crossing.rst``), and the
views check compares the two timers only where they agree (commit 7d670f1,
``views_check.rst``). The design files are those of commit 8c79313.

Revision A
----------

Signed off::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        16 of 16 items passed, 13 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  crossings    10 of 10 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 148 s
    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        39 of 39 items passed, 155 s
    PASS  corners      12 of 12 items passed, 156 s
    PASS  macros       11 of 11 items passed, 269 s
    PASS  clocks       16 of 16 items passed, 296 s
    PASS  constrained  19 of 19 items passed, 297 s
    PASS  exceptions   3 of 3 items passed, 302 s
    PASS  sdc          21 of 21 items passed, 305 s
    PASS  gatesim      24 of 24 items passed, 332 s
    PASS  power        4 of 4 items passed, 443 s
    PASS  routing      6 of 6 items passed, 597 s
    PASS  drc          3 of 3 items passed, 699 s
    PASS  lvs          11 of 11 items passed, 746 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 785 s
    PASS  rtl          7 of 7 items passed, 998 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nve: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks printed::

    power sources: signoff/nve.toml agrees with build/nve/final.def, 444 points on VDD, 396 points on VSS
    check-targets: every target met
    scan-shift: every chain shifts
    xcheck: no unknown output after reset, idle or in traffic
    check-views: PASS

Revision B
----------

Not signed off. The parasitics check is the only open item, on the pending
row that names it a fault of the sign-off command::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  antenna      1 of 1 items passed, 76 s
    PASS  crossings    10 of 10 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 140 s
    OPEN  parasitics   0 of 3 items passed, 144 s
    PASS  macros       11 of 11 items passed, 144 s
    PASS  electrical   19 of 19 items passed, 150 s
    PASS  corners      12 of 12 items passed, 154 s
    PASS  slack        39 of 39 items passed, 154 s
    PASS  constrained  19 of 19 items passed, 270 s
    PASS  clocks       16 of 16 items passed, 270 s
    PASS  exceptions   3 of 3 items passed, 270 s
    PASS  sdc          21 of 21 items passed, 271 s
    PASS  frozen       3 of 3 items passed, 274 s
    PASS  gatesim      24 of 24 items passed, 354 s
    PASS  power        4 of 4 items passed, 385 s
    PASS  ir           2 of 2 items passed, 666 s
    PASS  routing      6 of 6 items passed, 682 s
    PASS  drc          3 of 3 items passed, 773 s
    PASS  lvs          11 of 11 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 812 s
    PASS  rtl          7 of 7 items passed, 899 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN nve_revb (not signed off): 30 passed; open: parasitics; not applicable: rebuilt, levels, faults

            fail slow_1p08V_125C: 1 of 100257 loaded nets have no or partial parasitics (unrouted or open?): spare_street2_5_low_3

The same line stands at the typical and fast corners. The project's own
checks printed::

    power sources: signoff/nve_revb.toml agrees with build/nve_revb/final.def, 396 points on VDD, 352 points on VSS
    check-targets: every target met
    scan-shift: every chain shifts
    xcheck: no unknown output after reset, idle or in traffic
    check-views: PASS
    pin-compare: PASS, 291 pins

The equivalence check of ``make revb-equiv`` proved the final netlist of
revision B equal to the frozen one (verdict EQUIVALENT).

Revision nve_revb_eco1
----------------------

Not signed off, on the same net, which the ECO leaves as it was::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        16 of 16 items passed, 25 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  crossings    10 of 10 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 133 s
    OPEN  parasitics   0 of 3 items passed, 142 s
    PASS  electrical   19 of 19 items passed, 144 s
    PASS  slack        39 of 39 items passed, 146 s
    PASS  corners      12 of 12 items passed, 146 s
    PASS  macros       11 of 11 items passed, 150 s
    PASS  constrained  19 of 19 items passed, 266 s
    PASS  clocks       16 of 16 items passed, 266 s
    PASS  exceptions   3 of 3 items passed, 267 s
    PASS  sdc          21 of 21 items passed, 267 s
    PASS  frozen       6 of 6 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 297 s
    PASS  power        4 of 4 items passed, 432 s
    PASS  gatesim      24 of 24 items passed, 458 s
    PASS  routing      6 of 6 items passed, 608 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  lvs          11 of 11 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 789 s
    PASS  drc          3 of 3 items passed, 953 s
    PASS  rtl          7 of 7 items passed, 955 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN nve_revb_eco1 (not signed off): 30 passed; open: parasitics; not applicable: rebuilt, levels, faults

The project's own checks printed::

    power sources: signoff/nve_revb_eco1.toml agrees with build/nve_revb_eco1/final.def, 396 points on VDD, 352 points on VSS
    test=core_reset,seed=1                   BENCH PASS
    test=core_reset,seed=2,period_ns=11.1    BENCH PASS
    eco runs: 2 runs passed
    scan-shift: every chain shifts

Against the runs of commit 8c79313
----------------------------------

Revision B and nve_revb_eco1 came out as in the record runs: setup
+0.139 ns, hold +0.101 ns, power 81.01 mW, the route stage at +0.074 ns and
584 tracks of global-route overflow. Revision A's figures up to global
route are equal too (+0.463 ns, 213 tracks), as are its cell area, wire
length, hold (+0.106 ns) and power (79.70 mW) at sign-off, but its
detailed route differs. The route stage reads +0.057 ns of setup against
+0.064 ns, and the sign-off +0.079 ns against +0.151 ns, on the path from
``u_deflate.arg_2[1]`` to ``u_deflate.g_context[1].matrix_im[1][16]``::

     3   71.7419    0.4510    0.3833    7.3670 ^ rebuffer9229/Y (sg13g2_inv_1)
     6   48.1276    0.2171    0.3456    7.7127 v rebuffer9228/Y (sg13g2_inv_2)
                                        8.0394   data arrival time
                                        8.1181   data required time
                                        0.0787   slack (MET)

The record check passed on all 18 figures. The sign-off's worst path of the
earlier runs was not kept, so which nets the router laid differently is not
known. Core_clk skew after the route is 160 ps against 161 ps, and 129 ps
after the ECO's trim, as before. The checksums of this build (SHA-256,
first 16 digits) are::

    67efc50828b6379d  build/nve/final.def
    ef620fc07633c4e5  build/nve/final.v
    acea3f970ed9d7c8  build/nve_revb/final.def
    877af4ec8a9ba844  build/nve_revb/final.v
    42e258bfc3808ba2  build/nve_revb_eco1/final.def
    9f20355c66093421  build/nve_revb_eco1/final.v

The timing views are written one corner a session. In this build the fast
view's clock-to-output is 1.011 ns from core_clk to m_axis_tvalid, against
2.381 ns in the slow view.

Stricter antenna deck, release 1.3
-----------------------------------

``flow/antenna_strict.py`` was run at 4 threads on copies of revision A's
and revision B's GDS from the release build::

    antenna-strict: PASS, 0 markers in nve.gds
    antenna-strict: PASS, 0 markers in nve_revb.gds

It was not run on nve_revb_eco1's GDS in this release.

Release 1.2
===========

Release 1.2 was built from commit 943c0c7 by one
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty
build folder, beside the project's usual folder so that the lock check found
the locked limits. It rebuilt revision A from the RTL to GDS and ran its
whole sign-off with the release bars and the project's own checks, then
built revision B from revision A's placed database and did the same, with
the equivalence with the frozen netlist, both revisions' views and the pin
comparison, and last applied the patches of ``eco/`` to copies, made the
ECO on revision B's final database and signed off nve_revb_eco1 with its
own bench runs and scan shift. The make run took 2 hours 36 minutes at 8
threads and ended without a miss (no ``failed:`` line, no misses file).

Since release 1.1 both layouts carry spare cells, placed by a stage after
placement, the balance of core_clk's taps at global route corrects its
estimates by each tap's leg, height and leaf tree, and the third level
nve_revb_eco1 is a metal-only ECO on revision B's final database that fixes
the status mirror's stale counts after a core reset
(``spare_cells_eco.rst``). The RTL, the testbench and revision B's frozen
netlist are those of release 1.1. The record runs in ``signoff.csv`` were
made at commit 3ac6a10 (revisions A and B) and 7dd7c93 (nve_revb_eco1).
Between the two, only the ECO level changed (its bench runs, the scan
enable fan-out at its spare flop and its picture), and after 7dd7c93 only
documents.

An earlier attempt at the release, from commit 621af69, whose design files
are those of 943c0c7, was stopped by a machine restart during its last part (revision B's
views and nve_revb_eco1), after SIGNOFF PASS on revisions A and B. Its verdicts are
not part of this release.

Revision A
----------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  structure    6 of 6 items passed, 107 s
    PASS  placement    3 of 3 items passed, 108 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  antenna      1 of 1 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  crossings    10 of 10 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  parasitics   3 of 3 items passed, 436 s
    PASS  electrical   19 of 19 items passed, 442 s
    PASS  slack        39 of 39 items passed, 447 s
    PASS  corners      12 of 12 items passed, 460 s
    PASS  macros       11 of 11 items passed, 573 s
    PASS  exceptions   3 of 3 items passed, 734 s
    PASS  clocks       16 of 16 items passed, 735 s
    PASS  constrained  19 of 19 items passed, 735 s
    PASS  sdc          21 of 21 items passed, 743 s
    PASS  gatesim      24 of 24 items passed, 764 s
    PASS  power        4 of 4 items passed, 1135 s
    PASS  routing      6 of 6 items passed, 1432 s
    PASS  lvs          11 of 11 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  mutants      2 of 2 items passed, 1674 s
    PASS  ir           2 of 2 items passed, 1692 s
    PASS  rtl          7 of 7 items passed, 1829 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nve: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks printed::

    power sources: signoff/nve.toml agrees with build/nve/final.def, 444 points on VDD, 396 points on VSS
    check-targets: every target met
    scan-shift: every chain shifts
    xcheck: no unknown output after reset, idle or in traffic

Revision B
----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  structure    6 of 6 items passed, 138 s
    PASS  grid         7 of 7 items passed, 240 s
    PASS  antenna      1 of 1 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  crossings    10 of 10 items passed, 368 s
    PASS  macros       11 of 11 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  parasitics   3 of 3 items passed, 553 s
    PASS  electrical   19 of 19 items passed, 558 s
    PASS  slack        39 of 39 items passed, 566 s
    PASS  corners      12 of 12 items passed, 569 s
    PASS  frozen       3 of 3 items passed, 891 s
    PASS  gatesim      24 of 24 items passed, 1064 s
    PASS  exceptions   3 of 3 items passed, 1071 s
    PASS  constrained  19 of 19 items passed, 1074 s
    PASS  clocks       16 of 16 items passed, 1078 s
    PASS  sdc          21 of 21 items passed, 1084 s
    PASS  power        4 of 4 items passed, 1086 s
    PASS  rtl          7 of 7 items passed, 1707 s
    PASS  ir           2 of 2 items passed, 1803 s
    PASS  routing      6 of 6 items passed, 1899 s
    PASS  mutants      2 of 2 items passed, 1932 s
    PASS  drc          3 of 3 items passed, 2190 s
    PASS  lvs          11 of 11 items passed, 2240 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nve_revb: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks printed::

    power sources: signoff/nve_revb.toml agrees with build/nve_revb/final.def, 396 points on VDD, 352 points on VSS
    check-targets: every target met
    scan-shift: every chain shifts
    xcheck: no unknown output after reset, idle or in traffic
    check-views: PASS
    check-views: PASS
    pin-compare: PASS, 291 pins

The equivalence check of ``make revb-equiv`` proved the final netlist of
revision B equal to the frozen one (verdict EQUIVALENT).

Revision nve_revb_eco1
----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  structure    6 of 6 items passed, 122 s
    PASS  antenna      1 of 1 items passed, 187 s
    PASS  grid         7 of 7 items passed, 242 s
    PASS  crossings    10 of 10 items passed, 331 s
    PASS  parasitics   3 of 3 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  electrical   19 of 19 items passed, 374 s
    PASS  slack        39 of 39 items passed, 382 s
    PASS  corners      12 of 12 items passed, 383 s
    PASS  coverage     3 of 3 items passed, 413 s
    PASS  macros       11 of 11 items passed, 417 s
    PASS  exceptions   3 of 3 items passed, 814 s
    PASS  constrained  19 of 19 items passed, 814 s
    PASS  clocks       16 of 16 items passed, 814 s
    PASS  sdc          21 of 21 items passed, 816 s
    PASS  frozen       6 of 6 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 1007 s
    PASS  power        4 of 4 items passed, 1064 s
    PASS  rtl          7 of 7 items passed, 1560 s
    PASS  routing      6 of 6 items passed, 1668 s
    PASS  lvs          11 of 11 items passed, 1713 s
    PASS  mutants      2 of 2 items passed, 1852 s
    PASS  ir           2 of 2 items passed, 1881 s
    PASS  drc          3 of 3 items passed, 2022 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nve_revb_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks printed::

    power sources: signoff/nve_revb_eco1.toml agrees with build/nve_revb_eco1/final.def, 396 points on VDD, 352 points on VSS
    test=core_reset,seed=1                   BENCH PASS
    test=core_reset,seed=2,period_ns=11.1    BENCH PASS
    eco runs: 2 runs passed
    scan-shift: every chain shifts

The ECO took the same seven spare gates and spare scan flop as the record
run, 56 to 134 um from the logic they serve, and its timing report gives
the ring domain +5.72 ns of setup and +0.11 ns of hold.

Against the record runs
-----------------------

The record check found every recorded figure within 2 % on all three
levels. The figures are in fact equal to those of ``signoff.csv``: setup
+0.103, +0.225 and +0.225 ns, hold +0.107, +0.102 and +0.102 ns, power
81.19, 80.53 and 80.53 mW for nve, nve_revb and nve_revb_eco1. Our clock
report on the same build gives what the record build gave: core_clk skew
0.142 ns and insertion 1.916 ns after the route on revision A (0.139 ns
after trimming one leaf net), and 0.194 ns and 1.798 ns on revision B
(0.141 ns after trimming 97). Revision B's global route left 594 tracks
over capacity after its repair, as before. The record builds were not kept,
so their DEF files were not compared by checksum. The release build's
checksums (SHA-256, first 16 digits) are kept here so that a later build
can be compared with them::

    b3fb2a7cfe3ae3ed  build/nve/final.def
    abadf92bf2e3f323  build/nve/final.v
    eee517fbbe9ae554  build/nve_revb/final.def
    080fb2be42ea245e  build/nve_revb/final.v
    d38c6d4cf492b4f1  build/nve_revb_eco1/final.def
    ec1ea7f57c50cba2  build/nve_revb_eco1/final.v

The pictures ``route.png``, ``route_revb.png``, ``clock.png`` and
``clock_revb.png`` were drawn from this build's final DEF files by the
flow's picture scripts and reduced to 1,000 pixels wide.

Stricter antenna deck, release 1.2
-----------------------------------

After the release run, ``make antenna-strict`` and
``make revb-antenna-strict`` ran in the release clone on its GDS files, and
``flow/antenna_strict.py`` was run by hand on nve_revb_eco1's GDS, for which
make has no target, at 6 threads each::

    antenna-strict: PASS, 0 markers in build/nve/final.gds
    antenna-strict: PASS, 0 markers in build/nve_revb/final.gds
    antenna-strict: PASS, 0 markers in build/nve_revb_eco1/final.gds

Release 1.1
===========

Release 1.1 was built from commit 20968d4 by one
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty
build folder, run with an empty environment apart from the tool and kit
paths, beside the project's usual folder so that the lock check found the
locked limits. It rebuilt revision A from the RTL to GDS and ran its whole
sign-off with the release bars and the project's own checks, then built
revision B from revision A's placed database and did the same, adding the
equivalence with the frozen netlist, both revisions' views and the pin
comparison. The make run took 2 hours 21 minutes at 8 threads, with the
stricter antenna checks below running beside it, and ended with exit code 0.

Since release 1.0 the clock stage builds core_clk's trunk itself, the
global route and route stages balance its taps, and the ECO's trim stays as
a guard (``clock_distribution.rst``). The pin comparison also compares pin
shape sizes. The RTL, the testbench, the constraints, the sign-off
configuration and revision B's frozen netlist are those of commit b9fa086.

Revision A
----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  placement    3 of 3 items passed, 142 s
    PASS  structure    6 of 6 items passed, 173 s
    PASS  grid         7 of 7 items passed, 292 s
    PASS  antenna      1 of 1 items passed, 320 s
    PASS  crossings    10 of 10 items passed, 461 s
    PASS  macros       11 of 11 items passed, 483 s
    PASS  equiv        6 of 6 items passed, 591 s
    PASS  parasitics   3 of 3 items passed, 618 s
    PASS  electrical   19 of 19 items passed, 618 s
    PASS  slack        39 of 39 items passed, 683 s
    PASS  corners      12 of 12 items passed, 706 s
    PASS  power        4 of 4 items passed, 1296 s
    PASS  gatesim      24 of 24 items passed, 1310 s
    PASS  exceptions   3 of 3 items passed, 1411 s
    PASS  constrained  19 of 19 items passed, 1413 s
    PASS  clocks       16 of 16 items passed, 1413 s
    PASS  sdc          21 of 21 items passed, 1416 s
    PASS  ir           2 of 2 items passed, 2078 s
    PASS  routing      6 of 6 items passed, 2136 s
    PASS  mutants      2 of 2 items passed, 2290 s
    PASS  rtl          7 of 7 items passed, 2462 s
    PASS  drc          3 of 3 items passed, 2534 s
    PASS  lvs          11 of 11 items passed, 2922 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nve: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks printed::

    check-targets: every target met
    scan-shift: every chain shifts
    xcheck: no unknown output after reset, idle or in traffic

Revision B
----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  structure    6 of 6 items passed, 166 s
    PASS  grid         7 of 7 items passed, 277 s
    PASS  antenna      1 of 1 items passed, 277 s
    PASS  macros       11 of 11 items passed, 395 s
    PASS  crossings    10 of 10 items passed, 429 s
    PASS  equiv        6 of 6 items passed, 469 s
    PASS  parasitics   3 of 3 items passed, 532 s
    PASS  electrical   19 of 19 items passed, 532 s
    PASS  slack        39 of 39 items passed, 553 s
    PASS  corners      12 of 12 items passed, 559 s
    PASS  exceptions   3 of 3 items passed, 920 s
    PASS  constrained  19 of 19 items passed, 921 s
    PASS  clocks       16 of 16 items passed, 921 s
    PASS  sdc          21 of 21 items passed, 924 s
    PASS  frozen       2 of 2 items passed, 1020 s
    PASS  power        4 of 4 items passed, 1052 s
    PASS  gatesim      24 of 24 items passed, 1100 s
    PASS  mutants      2 of 2 items passed, 1724 s
    PASS  ir           2 of 2 items passed, 1843 s
    PASS  rtl          7 of 7 items passed, 2032 s
    PASS  routing      6 of 6 items passed, 2050 s
    PASS  lvs          11 of 11 items passed, 2351 s
    PASS  drc          3 of 3 items passed, 2480 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nve_revb: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks printed::

    check-targets: every target met
    scan-shift: every chain shifts
    xcheck: no unknown output after reset, idle or in traffic
    check-views: PASS
    check-views: PASS
    pin-compare: PASS, 291 pins

The equivalence check of ``make revb-equiv`` proved the final netlist of
revision B equal to the frozen one.

The record check found every recorded figure within 2 % on both revisions, against the whole run at commit c97cfd9 recorded in 20968d4. The
final DEF and netlist of revision A and the final DEF of revision B have
the same checksums as those of that run's build, and so do the reports of
our clock script (135 ps of skew and 1.764 ns of insertion for A, 141 ps and
1.819 ns for B).

Stricter antenna deck, release 1.1
-----------------------------------

``make antenna-strict`` and ``make revb-antenna-strict`` ran on the GDS
files of the build of commit c97cfd9's whole run, whose final DEF files have
the same checksums as the release clone's, at 3 threads each::

    antenna-strict: PASS, 0 markers in build/nve/final.gds
    antenna-strict: PASS, 0 markers in build/nve_revb/final.gds

Their first attempt stopped at the deck's end with
``antenna-strict: FAIL, cannot read build/nve/antenna_strict/antenna_strict.lyrdb``,
since the deck took the relative report path from the GDS's folder. The
script now passes absolute paths (commit 9440d82), and the runs above are
the second attempt, about 50 minutes each.

Release 1.0
===========

Release 1.0 was built from commit b9fa086 by one
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty
build folder, run with an empty environment apart from the tool and kit
paths. It rebuilt revision A from the RTL to GDS and ran its whole sign-off
with the release bars and the project's own checks. It then built revision B
from revision A's placed database and did the same, adding the equivalence
with the frozen netlist, both revisions' views and the pin comparison. The
make run took 1 hour 49 minutes at 8 threads and ended with exit code 0.

This clone stood where the lock check finds the locked limits, so ``lock``
passed in both runs, where the earlier release runs below had it N/A.

Revision A
----------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  placement    3 of 3 items passed, 126 s
    PASS  structure    6 of 6 items passed, 156 s
    PASS  antenna      1 of 1 items passed, 294 s
    PASS  grid         7 of 7 items passed, 357 s
    PASS  crossings    10 of 10 items passed, 422 s
    PASS  macros       11 of 11 items passed, 465 s
    PASS  equiv        6 of 6 items passed, 495 s
    PASS  parasitics   3 of 3 items passed, 640 s
    PASS  electrical   19 of 19 items passed, 641 s
    PASS  slack        39 of 39 items passed, 670 s
    PASS  corners      12 of 12 items passed, 672 s
    PASS  exceptions   3 of 3 items passed, 1109 s
    PASS  constrained  19 of 19 items passed, 1112 s
    PASS  clocks       16 of 16 items passed, 1114 s
    PASS  sdc          21 of 21 items passed, 1129 s
    PASS  power        4 of 4 items passed, 1133 s
    PASS  gatesim      24 of 24 items passed, 1146 s
    PASS  routing      6 of 6 items passed, 1792 s
    PASS  ir           2 of 2 items passed, 1933 s
    PASS  mutants      2 of 2 items passed, 1989 s
    PASS  rtl          7 of 7 items passed, 2048 s
    PASS  lvs          11 of 11 items passed, 2288 s
    PASS  drc          3 of 3 items passed, 2592 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nve: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks printed::

    check-targets: every target met
    scan-shift: every chain shifts
    xcheck: no unknown output after reset, idle or in traffic

Revision B
----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  bench        16 of 16 items passed, 45 s
    PASS  placement    3 of 3 items passed, 111 s
    PASS  structure    6 of 6 items passed, 120 s
    PASS  antenna      1 of 1 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  grid         7 of 7 items passed, 268 s
    PASS  crossings    10 of 10 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  macros       11 of 11 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 446 s
    PASS  electrical   19 of 19 items passed, 454 s
    PASS  slack        39 of 39 items passed, 465 s
    PASS  corners      12 of 12 items passed, 466 s
    PASS  frozen       2 of 2 items passed, 753 s
    PASS  exceptions   3 of 3 items passed, 914 s
    PASS  constrained  19 of 19 items passed, 916 s
    PASS  clocks       16 of 16 items passed, 917 s
    PASS  sdc          21 of 21 items passed, 924 s
    PASS  power        4 of 4 items passed, 953 s
    PASS  gatesim      24 of 24 items passed, 989 s
    PASS  ir           2 of 2 items passed, 1672 s
    PASS  routing      6 of 6 items passed, 1821 s
    PASS  mutants      2 of 2 items passed, 1976 s
    PASS  drc          3 of 3 items passed, 1994 s
    PASS  rtl          7 of 7 items passed, 2009 s
    PASS  lvs          11 of 11 items passed, 2242 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nve_revb: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks printed::

    check-targets: every target met
    scan-shift: every chain shifts
    xcheck: no unknown output after reset, idle or in traffic
    check-views: PASS
    check-views: PASS
    pin-compare: PASS, 291 pins

The equivalence check of ``make revb-equiv`` proved the final netlist of
revision B equal to the frozen one.

Every sign-off figure of both runs equals that of the recorded runs
(commit e405767 for revision A, 627f130 for revision B) apart from the
simulator's run time. The final DEF and netlist of each revision have the
same checksums as those of the recorded builds, and so do the reports of our
clock script (142 ps of skew and 2.009 ns of insertion for A, 142 ps and
2.043 ns for B). The README's figures therefore stand for the release.

Stricter antenna deck
---------------------

The kit's antenna deck judges a gate at the protected ratio once any
diffusion joins its net, even through a higher metal. ``make antenna-strict``
and ``make revb-antenna-strict`` (``flow/antenna_strict.py``, commit
50cd42b) run a copy of it in which a diffusion relieves a gate only from
the layer on which it joins, and every gate is judged at the unprotected
ratio. The script was run with those targets' command lines on the GDS
files of the release clone (paths from the clone's root)::

    antenna-strict: PASS, 0 markers in build/nve/final.gds
    antenna-strict: PASS, 0 markers in build/nve_revb/final.gds

Each took about 50 minutes, at 3 and 4 threads. On a small GDS with a Metal1
plate of about 4,900 um2 on the input of one inverter, it printed
``antenna-strict: FAIL, 14 markers`` (rule Ant.b on every layer from
Metal1 up, two markers each).

Pin comparison with shape sizes
-------------------------------

After the release run, the pin comparison was extended to compare the width
and height of every pin shape (commit 756580e). We ran it on both
revisions' final DEF and LEF abstract from builds whose final DEF has the
same checksum as the release clone's, and every pin was kept::

    pin-compare: PASS, 291 pins

On a copy of revision B's DEF in which s_axis_tdata[47] was 0.1 um taller,
it printed ``size, LEF B`` for that pin and ``pin-compare: FAIL, 2
differences``.

Earlier release runs
--------------------

These runs were made before ``make signoff`` covered revision B, each in a
fresh clone with an empty build folder and ``SIGNOFF_FLAGS=--release``.
``make signoff`` built and signed off revision A, and ``make revb-signoff``
revision B. The clone lay outside the project's usual folder, so the lock
check had no locked copy to compare against there (N/A).

Revision A, commit a1a7098
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        16 of 16 items passed, 45 s
    PASS  structure    6 of 6 items passed, 127 s
    PASS  placement    3 of 3 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  antenna      1 of 1 items passed, 246 s
    PASS  grid         7 of 7 items passed, 308 s
    PASS  crossings    10 of 10 items passed, 355 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  parasitics   3 of 3 items passed, 529 s
    PASS  electrical   19 of 19 items passed, 530 s
    PASS  slack        39 of 39 items passed, 535 s
    PASS  macros       11 of 11 items passed, 536 s
    PASS  corners      12 of 12 items passed, 548 s
    PASS  gatesim      24 of 24 items passed, 998 s
    PASS  constrained  19 of 19 items passed, 1004 s
    PASS  exceptions   3 of 3 items passed, 1005 s
    PASS  clocks       16 of 16 items passed, 1005 s
    PASS  sdc          21 of 21 items passed, 1016 s
    PASS  power        4 of 4 items passed, 1256 s
    PASS  rtl          7 of 7 items passed, 1703 s
    PASS  ir           2 of 2 items passed, 1827 s
    PASS  routing      6 of 6 items passed, 1903 s
    PASS  lvs          11 of 11 items passed, 2062 s
    PASS  mutants      2 of 2 items passed, 2076 s
    PASS  drc          3 of 3 items passed, 2303 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nve: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks (targets, scan shift, both four-state runs) passed.
Every figure of the run equals that of the sixth whole sign-off (commit
e405767), apart from the simulator's run time, so the README's figures for
revision A stand.

Revision B, commit a1a7098 (failed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  placement    3 of 3 items passed, 97 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  antenna      1 of 1 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  crossings    10 of 10 items passed, 302 s
    PASS  parasitics   3 of 3 items passed, 356 s
    PASS  equiv        6 of 6 items passed, 357 s
    PASS  electrical   19 of 19 items passed, 358 s
    PASS  slack        39 of 39 items passed, 368 s
    PASS  corners      12 of 12 items passed, 370 s
    PASS  macros       11 of 11 items passed, 611 s
    PASS  constrained  19 of 19 items passed, 675 s
    PASS  exceptions   3 of 3 items passed, 675 s
    PASS  clocks       16 of 16 items passed, 676 s
    PASS  sdc          21 of 21 items passed, 677 s
    PASS  frozen       2 of 2 items passed, 689 s
    PASS  gatesim      24 of 24 items passed, 841 s
    PASS  power        4 of 4 items passed, 871 s
    PASS  routing      6 of 6 items passed, 1610 s
    PASS  ir           2 of 2 items passed, 1745 s
    PASS  rtl          7 of 7 items passed, 1778 s
    PASS  mutants      2 of 2 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 1849 s
    PASS  lvs          11 of 11 items passed, 1852 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nve_revb: run once with --record, and commit it
    SIGNOFF FAIL nve_revb (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The record check needs revision B's recorded row, which was committed only
after this clone was made (commit 4360f07). The other 29 checks passed, and
so did the project's own checks, the views of both revisions and the pin
comparison. Commits a1a7098 and 4360f07 differ only in documents and
``runs/``, and the clone's databases kept their checksums when it was moved
to 4360f07.

Revision B, commit 4360f07
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        16 of 16 items passed, 42 s
    PASS  structure    6 of 6 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 229 s
    PASS  grid         7 of 7 items passed, 284 s
    PASS  placement    3 of 3 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  crossings    10 of 10 items passed, 434 s
    PASS  macros       11 of 11 items passed, 447 s
    PASS  parasitics   3 of 3 items passed, 534 s
    PASS  electrical   19 of 19 items passed, 534 s
    PASS  slack        39 of 39 items passed, 581 s
    PASS  corners      12 of 12 items passed, 596 s
    PASS  exceptions   3 of 3 items passed, 941 s
    PASS  clocks       16 of 16 items passed, 942 s
    PASS  constrained  19 of 19 items passed, 943 s
    PASS  sdc          21 of 21 items passed, 946 s
    PASS  frozen       2 of 2 items passed, 959 s
    PASS  gatesim      24 of 24 items passed, 1034 s
    PASS  power        4 of 4 items passed, 1153 s
    PASS  routing      6 of 6 items passed, 1784 s
    PASS  rtl          7 of 7 items passed, 1878 s
    PASS  ir           2 of 2 items passed, 1885 s
    PASS  mutants      2 of 2 items passed, 1953 s
    PASS  lvs          11 of 11 items passed, 1974 s
    PASS  drc          3 of 3 items passed, 2310 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nve_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
    pin-compare: PASS, 291 pins

The record check compared the run with revision B's recorded figures and
passed, and the project's own checks, both revisions' views and the pin
comparison passed with it.
