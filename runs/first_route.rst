First detailed route and sign-off
=================================

Revision A was taken from the global-route database to a routed DEF, a
final netlist and a GDS (``make route gds``), and then through two whole
sign-off runs (``signoff run signoff/nve.toml -j 8``). The route stage adds
antenna diodes on the global routes, places plain fill (no decap, which
breaks IHP's M1.b), routes Metal1 to Metal5 and repairs on extracted
parasitics. TopMetal1 carries only the grid and TopMetal2 is left to the
chip. On 8 threads the detailed route takes about 35 s and the whole stage
under 2 minutes. The GDS merge in KLayout takes about a minute.

Post-route timing
-----------------

Our first check after routing used the router's own quick extraction and
read +0.250 ns of setup at the slow corner and +0.031 ns of hold at the fast
one. Sign-off reads the same extraction rules with every capacitance 12 %
up at the slow corner and 12 % down at the fast one, couplings included,
so ``flow/route.tcl`` now extracts once, writes the SPEF, scales its
capacitance unit for each corner and reads it back per scene. Read that
way, the fresh route had +0.003 ns of setup and -0.004 ns of hold, the
hold miss on an SRAM's data input (``u_channel_ring.g_macro[4]``, A_DIN
from ``u_axis_in.wr_data[4]``).

The router's built-in repair on routed parasitics times its own extraction,
which reads about 0.25 ns kinder to setup, so it stopped at +0.063 ns of
hold on the spread reading with 156 hold buffers. We replaced it with one
plain repair round on the spread parasitics (repair_timing, legalization
and an incremental route of the changed nets). That added 647 hold buffers
(674 on the final route) and brought hold at the fast corner to +0.105 ns.

DRC at the SRAM edge
--------------------

The first whole run failed drc on one marker, M1.e at (1,778.03, 1,098.90)
um. A 35 um Metal1 wire of ``u_deflate.g_lane[0].u_lane._02995_`` ran along
the south edge of factor store macro 3, 0.20 um from it:

::

    fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least
    one line is wider than 0.15 µm and the parallel run is more than 1.0 µm
    is 0.22 um' at (1778.03, 1098.90) in nve
    edge-pair: (1762.96,1098.8;1793.202,1098.8)/(1793.11,1099;1762.868,1099)

The SRAM's LEF covers the whole macro with a Metal1 obstruction, which is
wide metal in its layout, and the router keeps only the LEF's 0.18 um from
an obstruction. A 0.3 um strip of Metal1 routing blockage round each macro
now keeps the wires clear (``macro_metal1_keep_out``). The route changed
enough to cost some setup (+0.149 to +0.067 ns on our reading).

The router's checker, run by sign-off in strips, reports about 200 Metal1
spacing markers per strip at the strips' edges. Sign-off drops them, and the
routing check passed with 0 violations in both runs.

Antennas
--------

On the final route the repair on global routes added 3 diodes, and the
router cured 286 more nets with 293 metal bridges and 3 diodes, so
check_antennas ends clean.
The SRAM LEF gives every input its gate area (ANTENNAGATEAREA) and every
output its diffusion, so the macro pins are judged with the rest, and none
of them needed a diode.

Before and after
----------------

Slack is in ns, setup at the slow corner and hold at the fast one in mode
func. The route rows are our own spread reading, the sign-off rows are the
sign-off's.

================================  =======  =======  ======  ==========  ===========
point                             setup    hold     cells   skew (ps)   violations
================================  =======  =======  ======  ==========  ===========
global route, after repair        +0.466   +0.101   87,931  146         49 tracks
route, before repair              +0.003   -0.004   87,936  175         0
route, repaired (first run)       +0.149   +0.105   88,583  176         0
sign-off, first run               +0.136   +0.096                       1 DRC
route with keep-out, repaired     +0.067   +0.105   88,611  170         0
sign-off, second run              +0.109   +0.096   88,611  171         0
================================  =======  =======  ======  ==========  ===========

The skew is core_clk's at the slow corner over the flops and SRAM clock
pins (``flow/clock_report.tcl``), and sign-off's own figure over the
registers in the last row. After routing it is over the tree's 150 ps
target, which binds only at the tree stage. Sign-off's clocks check passed.

Sign-off
--------

The first whole run failed drc on the M1.e marker above, and record, since
``runs/signoff.csv`` had no row yet. The second run, on the route with the
keep-out and with ``--record``, passed every check and wrote the file
(``first_route/signoff.txt`` has the lines of both verdicts).

============================  ==========================================
check                         second run
============================  ==========================================
slack                         setup +0.109 ns (func, slow), hold +0.096 ns
                              (func and shift, fast), both met at the
                              typical corner and in shift
drc, lvs                      0 markers, every pin on its net
routing, antenna              0 violations, 0 antenna violations
power                         70.1 mW on the workload run, 15.5 mW of it
                              in the clock trees
ir                            0.05 % (0.57 mV) on VDD and on VSS
electrical, clocks            passed; skew 171 ps, insertion 1.80 ns at slow
everything else               passed, or N/A (frozen, rebuilt, levels,
                              faults, and record while it was written)
============================  ==========================================

The drop is small because the block is fed at 781 points, wherever the
chip's TopMetal2 straps (every 150 um for each net) cross the block's
TopMetal1 straps. ``flow/power_sources.py`` derives the points from the
routed DEF and ``make signoff`` checks them against the configuration. The
check was seen to fail on a copy with one point moved by 1 um.

``make check-targets``, ``make scan-shift`` (on the routed netlist, all nine
chains without a mismatch) and ``make xcheck`` passed on this layout.

Open or unchecked
-----------------

IHP's extra DRC rules were not run (``extra_rules = false``, as a release
does above 10,000 cells), and neither were the density rules, since the
block has no metal fill yet. The GDS carries the DEF's pins on both the
pin purpose (datatype 2) and the drawing purpose (datatype 0) through the
kit's layer map. The note about copying pins from datatype 16 to 20 is
sky130's numbering, and ``flow/gds.py`` found no pin shape to copy here.

The stricter copy of the kit's antenna deck, which does not credit a driver
that only a higher metal joins, ran for 41 minutes on the final GDS, but its
report was given a relative path that KLayout took from the GDS's folder,
and it could not be written. The SRAM pins are therefore checked only by
check_antennas on the LEF's values, which is clean.

The core_clk skew over flops and SRAM clock pins is 170 ps at the slow
corner after routing, over the tree's own 150 ps target, and stays open.

A third whole run was started by mistake through ``make -n signoff``,
because make runs every recipe line that names ``$(MAKE)`` even under
``-n``, and the sign-off command shared such a line. It was stopped in drc,
and since a run empties its folder first, ``build/signoff/full`` holds that
stopped run. The second run's verdict and figures are in
``first_route/signoff.txt`` and ``signoff.csv``. The sign-off command now
stands on a line of its own.

