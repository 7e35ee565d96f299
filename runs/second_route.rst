Second route: per-layer arithmetic, new outline, clock trim and antennas
========================================================================

The per-layer Gram scale (specification, "Gram array" and "Deflation
array") changed the RTL of the Gram array, the factor unit and the
deflation array, so revision A was taken again from synthesis to GDS and
through two whole sign-off runs. This run also closed the clock skew that
the first route left open.

Size and outline
----------------

Synthesis went from 74,240 to 81,472 cells at LANES = 1, nearly all of the
growth in the deflation array (41,559 to 48,348): norm keys with their
normalization, the channel held with shifted columns, 36-bit nulling sums,
and a lane operand of 14 bits instead of 12. Sharing the channel shifter and
the key units between the two contexts saved 751 cells of a first 82,223.

Placed in the old outline, the engine filled 52.3 %, outside the 50 +- 2 %
window of ``make check-targets``. The outline was derived again from that
area (specification, "Outline") as 2,758.08 x 1,723.68 um, where placement
reads 49.9 % with +0.592 ns of setup.

Clock skew
----------

After detailed routing core_clk's skew over the flops and SRAM clock pins
was 160 ps against the plan's 150 ps, read with the platform's via
resistance (see "Via resistance in our extraction" below for the reading
that holds). The earliest sinks were four leaf
clusters of ungated flops in the deflation array (the pending norms and the
reciprocal square root, 1.684 to 1.701 ns), the latest the working matrices
behind their clock gates (1.844 ns). Only 2 leaf nets with 16 sinks lay
outside a 150 ps window.

=================================================  ==========  ================
attempt                                            skew (ps)   result
=================================================  ==========  ================
tree repair on the detailed routes, 120 ps aim     240         round undone
tree repair on the global routes, 100 ps aim       178         no change
sg13g2_buf_1 at the head of the early leaf nets    340 to 359  +0.25 to +0.38 ns
                                                               on those nets
copy of the net's own driver at its sinks' centre  138         kept
=================================================  ==========  ================

The kept trim is ``make eco``, a stage of its own on the routed database. It
buffers every core_clk leaf net that ends more than 140 ps before the latest
sink (4 nets here), routes the changed nets, repairs if a margin is missed
and writes ``final.odb``. A buf_1 was too weak for a leaf cluster up to
230 um wide. The clock targets now stop the ECO stage. With the window
opened to 200 ps on a scratch copy, so that nothing was trimmed, the stage
stopped on the 160 ps skew as it should.

Antennas
--------

The first whole sign-off run on this layout failed antenna on one net::

    fail nets: 1 nets break an antenna rule: net6625 on Metal4 at
    u_factor_store.g_macro[2].sram.macro/A_ADDR[2] (ratio 241.33, at most 200.00)

Our router's check found 0 violations on the same database. On that net it
lists no Metal2 at all and a cumulative ratio of 140.9 on Metal4, where
sign-off lists 109.8 on Metal2 and 241.3 on Metal4. The ECO now repairs
antennas on the detailed routes with a 55 % margin, so that every net stays
under 90 by our check. It added 1,019 bridges on 974 nets and 5 diodes. The
antenna check of sign-off, run alone on that DEF, passed, and slack did not
move.

Before and after
----------------

Setup is at the slow corner and hold at the fast one in mode func, in ns.
Route and ECO rows are our own reading on spread parasitics, here still with
the platform's via resistance, and sign-off rows the sign-off's.

=========================================  =======  =======  ======  =========  ===========
point                                      setup    hold     cells   skew (ps)  violations
=========================================  =======  =======  ======  =========  ===========
placement, old outline                     +0.497            93,474             52.3 %
placement, new outline                     +0.592            93,289             49.9 %
clock tree, repaired                       +0.388   +0.100   95,652  97
global route, repaired                     +0.148   +0.100   96,332  178        70 tracks
route, before repair                       +0.120   -0.018   96,336
route, repaired                            +0.120   +0.119   97,088  160        0
ECO, clock trim                            +0.120   +0.119   97,092  138        0
sign-off, third whole run (trim only)      +0.122   +0.105   97,092             1 antenna
ECO, trim and antenna repair               +0.120   +0.119   97,097  138        0
=========================================  =======  =======  ======  =========  ===========

Sign-off
--------

The third whole run (trim only) passed 28 checks and failed two: antenna,
above, and record, whose figures had all moved with the new arithmetic and
outline (81,459 cells against 74,227, 74.6 mW against 70.1 mW). Its slack
was +0.122 ns of setup and +0.105 ns of hold, IR drop passed at the 444 VDD
and 396 VSS feed points, and drc and lvs passed. The fourth run, on the
layout with the antenna repair and with ``--record``, gave SIGNOFF PASS
(``second_route/signoff_fourth.txt``). The project's own checks in ``make signoff``
passed with it: floorplan and scan targets, the scan shift through all nine
chains of the final netlist and the four-state check.

============================  ==========================================
check                         fourth run
============================  ==========================================
slack                         setup +0.122 ns (func, slow), hold +0.105 ns
                              (func and shift, fast)
drc, lvs                      0 markers, 0 opens and shorts
routing, antenna              0 violations, 0 nets over a ratio
power                         74.6 mW on the workload run, 18.2 mW of it
                              in the clock trees
ir                            0.06 % (0.74 mV) on VDD, 0.04 % on VSS
mutants, coverage             27 of 30 and 17 of 20 with the same six
                              survivors as before, 100 % of lines and
                              99.1 % of branches
clocks                        passed; its skew figure is 173 ps
everything else               passed, or N/A (frozen, rebuilt, levels,
                              faults, and record while it was written)
============================  ==========================================

Via resistance in our extraction
--------------------------------

Sign-off's clock skew figure in the fourth run was 173 ps, against our
script's 138 ps on the same layout. Our script, run on the parasitics that
sign-off extracted, read 182 ps, with arrivals 70 ps later on average, so
the difference lay in the extraction, not in the measure. Sign-off sets
Via1 to Via4 at the technology LEF's 20 ohms before it extracts. The
platform's RC script, which our flow reads for its estimates, sets them at
2 ohms, and the database kept that value for every extraction after routing.
The flow now takes the cut layers' resistance from the LEF before each
extraction (``flow/cut_resistance.tcl``). The fourth run's SIGNOFF PASS
therefore stood on a clock skew that our own check had read too low.

Read with the LEF's vias, the fresh route had +0.031 ns of setup and
+0.020 ns of hold, and one repair round (about 1,360 cells) took them to
+0.073 ns and +0.110 ns. The tree spread over 199 ps. The trim then buffered
193 leaf nets, many of them the output port registers at the east edge and
leaf clusters in the deflation array, and reached 141 ps with hold at
+0.080 ns.

=========================================  =======  =======  ======  =========  ===========
point (LEF via resistance)                 setup    hold     cells   skew (ps)  violations
=========================================  =======  =======  ======  =========  ===========
route, before repair                       +0.031   +0.020   96,336
route, repaired                            +0.073   +0.110   97,694  199        0
ECO, trim of 193 nets and antennas         +0.073   +0.080   97,892  141        0
sign-off, fifth whole run                  +0.154   +0.080   97,892  141        0
=========================================  =======  =======  ======  =========  ===========

The fifth whole run, at commit 5d0074e with ``--record``, gave SIGNOFF PASS
(``second_route/signoff.txt``), and ``make signoff``'s own checks passed
with it. Sign-off's skew figure is now 141 ps, as our script reads, and its
hold +0.080 ns equals ours. Setup reads +0.154 ns there against our
+0.073 ns.

============================  ==========================================
check                         fifth run
============================  ==========================================
slack                         setup +0.154 ns (func, slow), hold +0.080 ns
                              (func and shift, fast)
drc, lvs                      0 markers, 0 opens and shorts
routing, antenna              0 violations, 0 nets over a ratio
power                         75.8 mW on the workload run, 19.4 mW of it
                              in the clock trees
ir                            0.06 % (0.74 mV) on VDD, 0.04 % on VSS
mutants, coverage             27 of 30 and 18 of 20 (the Gram array's
                              valid mutant is now proved equivalent),
                              100 % of lines and 99.1 % of branches
clocks                        passed; skew figure 141 ps, latency 1.78 ns
everything else               passed, or N/A (frozen, rebuilt, levels,
                              faults, and record while it was written)
============================  ==========================================

Hand-off views
--------------

``make views`` on this layout first failed its own check. The views timed
shift mode at the slow corner 65 ps away from the ECO stage's report, and two
other rows by 15 ps. Each port budget refers to the register nearest its
tree's mean arrival. The ECO stage had chosen that register before the trim,
and the views' session chose it on the trimmed tree before any extraction.
The ECO stage now reads the constraints again after the trim, and both the
stage reports and the views choose the register once the extracted
parasitics are loaded. The views then timed within 1 ps of the stage and
the check passed. The layout did not change: ``final.def`` and ``final.v``
have the same checksums as those that the fifth run signed off.

Open or unchecked
-----------------

The stricter copy of the kit's antenna deck, which does not credit a driver
that only a higher metal joins, ran for 43 minutes on the GDS of the fourth
run and for 35 on that of the fifth, with the report written to an absolute
path this time. Both reported no marker in any of its 31 categories. It is
not part of sign-off, and we have not seen it fail on a bad input.

The zone densities and the placement trials in the specification's "Unit
placement" were measured on the first outline and not again. IHP's extra
DRC rules and the density rules were not run, as in the first route.
