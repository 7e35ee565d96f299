Spare cells, and the status ECO of revision nve_revb_eco1
=========================================================

Neither layout of release 1.1 had a spare cell, so a late fix would have
re-made every mask. Both revisions now get clusters of spare gates and flops
from a stage between placement and the clock trees (``flow/spares.tcl``,
specification "Spare cells"), and revision B's final layout then takes the
status change of ``eco/`` as a metal-only ECO (``flow/eco1/layout.tcl``,
specification "Revision nve_revb_eco1"). The layouts below are those of
commit 3ac6a10, built by ``make eco``, ``make revb-eco`` and
``make eco-layout``.

Spare plan against what was placed
----------------------------------

Each cluster holds 17 gates, two sg13g2_sdfrbpq_1 flops on the ungated
core_clk and seven tie cells (26 cells); the one beside the register ring
node has four flops on ring_clk (30 cells). The plan cuts every clock region
into boxes of at most 220 um; each box's cluster went to free sites round
its middle, except where a placement blockage covers the region.

=====================================  =====================  =====================
figure (``spares.txt``)                revision A             revision B
=====================================  =====================  =====================
boxes in the plan                      108                    99
clusters placed                        108                    91 (input strip's 8
                                                              under its blockage)
spare cells, tie cells included        2,810                  2,368
spare flops (core_clk, ring_clk)       214, 4                 180, 4
spare area                             36,575 um2             30,838 um2
utilization at placement, without /    49.76 % / 50.53 %      56.11 % / 56.84 %
with spares
utilization at the end of the flow     52.2 % (51.3 % at      58.7 % (57.9 %)
                                       release 1.1)
farthest register from a cluster       195.0 um (reach 250)   189.5 um
widest cluster, middle to farthest     51.9 um                50.4 um
cell
core_clk sinks, taps                   9,330, 57 (9,116, 56)  9,296, 56 (9,116, 55)
=====================================  =====================  =====================

The clusters spread further over free sites (52 um) than the plan's 30 um
allowance, but the farthest register still lies within 195 um of a cluster's
middle. The spare flops add a tap of their own (``free_street0``) in both
revisions.

Both revisions with spares
--------------------------

Core_clk at the slow corner by our clock report (``flow/clock_report.tcl``,
spare flops counted as sinks), timing by the flow's own reports, and the
global route's overflow after repair. "Route" is the detailed route's
extraction before the ECO's trim.

=========================  ==================  ==================  ==================  ==================
figure                     A, release 1.1      A, spares           B, release 1.1      B, spares
=========================  ==================  ==================  ==================  ==================
skew, insertion at tree    99 ps, 1.611 ns     113 ps, 1.753 ns    126 ps, 1.649 ns    105 ps, 1.628 ns
at global route            136 ps, 1.710 ns    205 ps, 1.877 ns    146 ps, 1.754 ns    177 ps, 1.753 ns
at route (before trim)     135 ps, 1.764 ns    142 ps, 1.916 ns    141 ps, 1.819 ns    194 ps, 1.798 ns
leaf nets trimmed, after   0, 135 ps           1, 139 ps           1, 141 ps           97, 141 ps
setup func slow, final     +0.061 ns           +0.092 ns           +0.126 ns           +0.186 ns
hold func fast, final      +0.106 ns           +0.107 ns           +0.087 ns           +0.105 ns
overflow after repair      72 tracks           102 tracks          549 tracks          594 tracks
utilization, final         51.3 %              52.2 %              57.9 %              58.7 %
=========================  ==================  ==================  ==================  ==================

The skew at global route reads the estimates as they are; the balance there
prices each tap with the correction below, so its own figure is lower.
Revision A routes within 150 ps before the trim and revision B does not (194
ps): its global-route balance left the taps' corrected middles 106 ps apart
(1.654 to 1.760 ns), the route stage started from 163 ps between tap middles
and its pads and sizes closed only part of it, so the trim then delayed 97
leaf nets to reach 141 ps. Three builds of revision B with spares, differing
only in the spare mix and the balance, read 161, 159 and 194 ps, so the
figure moves by tens of ps with small changes of placement.

The route stage's log shows where revision B's late end comes from. Its
balance added one pad on each of the four earliest taps, which its standing
pads priced at 0.117 to 0.121 ns, and on the extraction they cost 0.101 to
0.198 ns::

    tap              pad             before     after    (target 1.743 ns)
    free_store1      sg13g2_buf_2     1.616     1.780
    gate6_ring2      sg13g2_buf_2     1.611     1.772
    gate6_street1    sg13g2_buf_16    1.580     1.778
    gate6_street2    sg13g2_buf_16    1.612     1.713

Three taps thus passed the latest tap by 29 to 37 ps. The pads stand 4 to
15 um from their taps, so legalization did not move them away. Their delay
depends on their neighbours, which the balance's price for each kind of pad
leaves out. On the routed layout of the scratch run below, equal to the
record's, the sg13g2_buf_16 pad on gate6_street1 takes 0.162 ns at the slow
corner behind a standing sg13g2_buf_1 pad that an earlier size step had
weakened, against 0.098 ns for the one on gate6_street2 behind an
sg13g2_buf_16; the sg13g2_buf_4 that the size steps left on free_store1
takes 0.142 ns into the tap's sg13g2_buf_16. A scratch run of the route
stage from the record's global route, with a rule that takes out a pad that
passes the target whenever the taps' spread is smaller without it, gave the
same route DEF (same checksum): taking out any one of the three pads leaves its tap the
earliest and the spread wider (0.162 to 0.200 ns against 0.151 ns). That
rule was not kept.

Power and sign-off's own figures are those of the record runs below.
Their power of each instance (``power/instances.tsv`` of the sign-off runs),
grouped by instance name against release 1.1's release run, shows where
the 3.26 mW (A) and 2.33 mW (B) went::

    mW                                  A, 1.1  A, spares  B, 1.1  B, spares
    spare cells (218 and 184 flops)       0.00       1.30    0.00       1.09
    clock tree buffers (clkbuf_*)        17.15      17.99   16.93      17.36
    clock trunk and pads (clock_*)        3.94       4.32    3.91       4.70
    repair buffers (rebuffer*)            3.88       4.18    4.87       4.86
    design cells (u_*)                   51.85      52.33   51.50      51.54

The spare flops' clock pins toggle every cycle, although their data and
reset are tied. On revision A, timing repair's buffers and upsized cells
take 0.79 mW more; which paths they sit on was not traced.

Balance at global route
-----------------------

``make clock-split`` on release 1.1's layouts measured the trunk 18 to 40 ps
earlier and the leaf trees 8 to 11 % later on the extraction than on the
global route's estimates. As uniform factors (trunk 0.968, leaf tree 1.088)
those figures did not shrink the spread of the estimate error between taps:
on release 1.1's layouts its standard deviation went from 24.1 to 26.4 ps on
A and from 27.9 to 30.1 ps on B. The error follows the trunk's geometry
instead: the horizontal legs read early and the vertical buses late, each by
an amount that grows with its length. A fit over both layouts' 111 taps gave
+29.7 ps per mm of leg, -24.8 ps per mm of height above the core's south edge
and 3.3 % of the leaf tree (standard deviation 24.1 to 19.4 ps on A, 27.9 to
17.6 ps on B), and the balance at global route now prices each tap so
(``flow/groute.tcl``, settings in ``flow/settings/groute.tcl``).

On the layouts with spares, ``make clock-split`` and ``make
revb-clock-split`` give the estimate error of the trunk and leaf tree as it
is and after that correction::

    revision A: estimate error over 57 taps: spread 149 ps, sd 27.2 ps;
                after the correction: spread 125 ps, sd 20.9 ps
    revision B: estimate error over 56 taps: spread 174 ps, sd 33.3 ps;
                after the correction: spread 116 ps, sd 23.7 ps

A fit on these layouts gives +20.4 and +35.8 ps per mm of leg, -25.9 and
-35.4 ps per mm of height and a leaf factor of 1.063 and 1.066, so the
correction is right in kind but not stable in size. What is left (sd 21 and
24 ps) is not explained by the leg, the height or the leaf tree's delay.

The ECO
-------

``make eco-plan`` compares every register's next state in the patched RTL's
synthesis with revision B's final netlist by random simulation (8,192
patterns, scan held off), finds ``status_request``, ``status_wait[0]`` and
``status_wait[1]`` changed and ``rst_n_synced_last`` new, and takes their
cones back to the nets that already exist in the layout. Its self-check
rebuilds the released netlist with the plan applied and finds every one of
its 9,454 registers, the macro inputs and the outputs equal to the patched
synthesis; dropping a gate from the plan fails it. ``make eco-layout`` then
took these spares (``eco_changes.txt``)::

    cell                              master           spare                      distance (um)
    u_config_sync.rst_n_synced_last   sg13g2_sdfrbpq_1 spare_ring3_0_core_flop_0    77.7
    eco_g1                            sg13g2_xnor2_1   spare_ring3_0_xnor2_1_0      64.5
    eco_g2                            sg13g2_nand3_1   spare_ring3_1_nand3_1_0      77.1
    eco_g3                            sg13g2_nor2_1    spare_ring3_0_nor2_1_1       55.6
    eco_g4                            sg13g2_nor3_1    spare_ring3_0_nor3_1_0       62.6
    eco_g5                            sg13g2_nand2b_1  spare_ring3_0_nand2b_1_0    109.9
    eco_g6                            sg13g2_nand2_1   spare_ring3_1_nand2_1_1      96.3
    eco_g7                            sg13g2_a21oi_1   spare_ring3_0_a21oi_1_0     134.3

    scan: u_config_sync.rst_n_synced_last (spare_ring3_0_core_flop_0) joins
    the chain ahead of u_sequencer.slots_used\[6\]$_DFF_PP0_

The distance is from the middle of a gate's inputs' drivers and loads to the
spare. The first mix had no nand3, nor3 or nand2b, which this plan needs, so
the mix gained them before the layouts above were built. Eight new nets, the
eight reused nets that gained pins, six tie nets that lost pins and the scan
data and enable nets were routed again, and three nets left with their
driver alone were removed::

    net                                       pins layers
    eco_u_config_sync_rst_n_synced_last          3 Metal1 Metal2 Metal3
    eco_eco_g1                                   2 Metal1 Metal2 Metal3 Metal4 Metal5
    eco_eco_g2                                   4 Metal1 Metal2 Metal3 Metal4 Metal5
    eco_eco_g5                                   2 Metal1 Metal2 Metal3
    eco_eco_g6                                   2 Metal1 Metal2 Metal3 Metal4
    u_config_sync._0005_                         5 Metal1 Metal2 Metal3 Metal4
    u_config_sync.status_request                 4 Metal1 Metal2 Metal3 Metal4 Metal5
    spare_ring3_1_low_1                          6 Metal1 Metal2 Metal3
    u_axis_in.beat_index\[0\]                    4 Metal1 Metal2 Metal3 Metal4 Metal5
    net31235                                    10 Metal1 Metal2 Metal3 Metal4
    nets left with their driver alone and removed: 3 (u_config_sync._0556_,
    u_config_sync._0558_, u_config_sync._0635_)

The change's global routes were held to Metal1 to Metal3 (Metal4 and Metal5
closed to them), and the router, without timing and with these nets first,
still led 19 of the 24 up to Metal4 or Metal5 round the crowded ring channel.
So the masks that change are Metal1 to Metal5 and Via1 to Via4; the base
layers, TopVia1 and TopMetal1 stay. A first try that set the router's top
layer to Metal3 made it route every net with wire above Metal3 again and
stopped at 266,228 violations in its first pass.

The ECO stage's checks (``final_checks.txt``, ``eco_timing.txt``)::

    router violations   0
    antenna violations  0
    scene        endpoints                     setup     hold
    func_slow    ring_clk registers            5.720    0.380
    func_slow    changed registers             4.130    0.580
    func_fast    ring_clk registers            6.510    0.110
    func_fast    changed registers             5.920    0.200
    shift_slow   ring_clk registers            3.890    0.380
    shift_fast   changed registers            38.780    0.200

Sign-off's frozen check on the ECO (``signoff run signoff/nve_revb_eco1.toml
--only frozen``)::

    PASS  frozen       6 of 6 items passed, 248 s
    base_layers 0 changes, pins 0, pin_order 0, outline 0, TopVia1 0, TopMetal1 0
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 30

Revision B's frozen check with the spares under ``except`` passed (``--only
frozen,structure,crossings``: "logic: frozen.except allows 184 changes"),
and the structure and crossing checks passed on both revisions and the ECO.
``make eco-scan-shift`` shifts all nine chains of the ECO's netlist, with
1,138 flops in chain 0 against 1,137 in revision B's; with the ECO flop's
chain link put back by hand it fails with "1 scan flops are in no chain".

.. image:: eco1/eco_nets.png

The picture shows the routed nets of the ECO (highlighted) over revision B's
cells in the top ring channel, from 168 to 804 um across; the long net to the
east is the scan chain's link.

The test
--------

``eco/status_reset_tb.patch`` adds a status test to a copy of the bench,
which the core reset test runs after its own. Each run puts 200 core resets
into traffic, from under a core_clk cycle to 3 us, with reads of registers 3
to 7 back to back. A first version added five runs of a test of its own,
and sign-off's design check failed the ECO's configuration on it::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 17 runs (at most 12)

so the test now runs inside the two core reset runs (7.142 and 11.1 ns). On
release 1.1's RTL both fail, first with::

    ERROR 105175000: register 3 read 0003 641.5 ns after core_rst_n fell, more than 640 ns,
    and still a count from before the reset (1 to 3)

On the patched RTL both pass (``make eco-test``), and so do the other ten
released runs, with no check changed::

    test=core_reset,seed=1                   BENCH PASS   cpu 1.621 s
    test=core_reset,seed=2,period_ns=11.1    BENCH PASS   cpu 1.543 s
    status_reset: latest old read 362.1 ns after core_rst_n fell, oldest count read 350.0 ns
    status_reset: latest old read 350.0 ns after core_rst_n fell, oldest count read 382.4 ns

Faults put into copies of the patched RTL, with the five runs of the first
version: the old request condition, a bundle not reloaded in a reset, and
part of the bundle loaded only outside a reset failed every run; a mirror
that takes only every second bundle failed the freshness check of all five,
but two of eight further seeds missed it; a request 28 cycles slower failed
only at the 11.1 ns period.

The same faults, and a bundle loaded 20 or 40 cycles ahead of its request,
were then run on the test as it stands, inside the core reset runs, with
seeds 1 to 8 at each of the two periods (16 runs a fault, patched RTL of
commit 621af69, faulty copies of ``nve_config_sync.sv`` in a scratch
folder)::

    fault                                       runs failed
    none (patched RTL)                           0 of 16
    request condition as released               16 of 16
    bundle not reloaded in a reset              16 of 16
    part of the bundle loaded only outside      16 of 16
    no guard against a mixed bundle              0 of 16
    mirror takes every second bundle            16 of 16
    request 28 cycles slower                     8 of 16 (every 11.1 ns run)
    bundle loaded 20 cycles ahead               15 of 16
    bundle loaded 40 cycles ahead               16 of 16

The mirror that takes every second bundle, which the first version caught
only narrowly, now fails every run on the freshness check ("a count last
held 612.4 ns before, more than 600 ns"). Removing the guard against a
mixed bundle is caught by no run, since zero-delay simulation never loads
the bundle in the same instant as the reset clears the counters. A request
28 cycles slower is caught only at the 11.1 ns period, which is one of the
two runs in sign-off's bench.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 3ac6a10 signed off
revisions A and B. Its nve_revb_eco1 part failed two checks and was
stopped; two later commits fixed them, and ``make eco-signoff
SIGNOFF_FLAGS=--record`` at commit 7dd7c93 then ran that level alone on the
same layouts of A and B::

    SIGNOFF PASS nve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nve_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nve_revb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The first nve_revb_eco1 run failed the design check (17 bench runs, at most
12, see "The test") and the electrical check in shift mode
("fanout/shift/slow_1p08V_125C: 1 pins over; worst rebuffer32653/X 9 (at
most 8)"): the ECO's flop had taken its scan enable from its chain
neighbour's net, which already drove eight pins. It now takes the enable
from the nearest net with room, which had six loads.

In the same runs the project's own checks passed: the targets of both
revisions, scan shift on all three netlists, the four-state runs, revision
B's equivalence with the frozen netlist (EQUIVALENT), both revisions' views,
the pin comparison (291 pins) and ``make eco-test``.

==============================  ==============  ==============  ==============
sign-off figure                 revision A      revision B      nve_revb_eco1
==============================  ==============  ==============  ==============
setup, func slow                +0.103 ns       +0.225 ns       +0.225 ns
setup, shift slow               +1.145 ns       +1.091 ns       +1.089 ns
hold, fast                      +0.107 ns       +0.102 ns       +0.102 ns
core_clk skew at registers      132 ps          141 ps          141 ps
power (clock trees)             81.19 mW        80.53 mW        80.53 mW
                                (22.34)         (22.09)         (22.09)
IR drop                         0.11 %          0.05 %          0.05 %
utilization                     52.2 %          58.7 %          58.7 %
==============================  ==============  ==============  ==============

Release 1.1's record gave +0.090 and +0.148 ns of setup, +0.107 and
+0.081 ns of hold, and 77.93 mW (21.13) and 78.20 mW (20.88).

What failed or went unchecked
-----------------------------

* Revision B's skew before the trim is 194 ps, over the 150 ps aimed at;
  after the trim it is 141 ps.
* Revision B's global-route overflow rose from 549 to 594 tracks with the
  spares.
* The ECO's nets reach Metal4 and Metal5, so the ECO changes all five
  routing metals. Holding them to Metal1 to Metal3 by a router that treats
  the other nets as fixed wiring (a scratch database with those nets
  special) was not tried.
* A balance that raised its target to the latest tap after each pad round
  ran away at the tree stage (insertion 2.376 ns on A, 2.222 ns on B, both
  over 2.2 ns) and was taken back.
* The first spare stages failed on their own checks: spares over the ends of
  rows cut by macros (115 overlaps), spares under revision B's input strip
  blockage (168 cells off rows), and an SRAM counted as a register 312 um
  from a cluster.
* The bench's core resets include pulses below the 1 ns minimum that the
  interface now states; zero-delay simulation has no pulse-width check.
* The mixed-bundle guard is not exercised by the bench, which has no
  metastability; the review's event model covered it.
* The project's new checks were each seen to fail once: the plan's
  self-check on a plan with one gate dropped, scan shift on the ECO's
  netlist with the flop's chain link put back, ``make eco-test`` on release
  1.1's RTL, and ``flow/eco_sources.py`` on a patch whose hunk matches
  nothing ("eco sources: ... does not apply").
