Clock distribution: a trunk built from the floorplan
====================================================

Release 1.0 met 150 ps of core_clk skew only after the ECO's trim, which
delayed 553 of revision A's and 871 of revision B's leaf nets by one buffer
each. The tree builder's tree grew by 80 to 150 ps once routed, because its
branch points stood anywhere and the wires from one channel to the next went
round the macro strips. The clock stage (``flow/cts.tcl``) now builds the
upper part of core_clk's tree itself, from the macros' positions, and leaves
the builder only the leaf trees inside macro-free regions. The specification's
"Clock trees" section describes it, and the design review's table
"Clock distribution" records the plan's faults.

Structure
---------

Two roots at the south pin feed two spines up the street's centre line, one
for the ungated clock and one for the seven clock gates. Each gate, with a
buffer behind it, stands on the centre line at the height of its lowest tap.
Each clock's taps hang on vertical buses along the centre line (at most 8 on
a bus, driven from the lowest load), through a corner buffer at the tap's
height and a horizontal leg with a repeater every 600 um or less. A region is
a ring or factor channel, a third of the street, a band of the east zone or
the input strip, and each clock that has sinks there gets a tap of its own.

==============  ====================  ====================  ======================
region          taps (A)              sinks (A)             taps, sinks (B)
==============  ====================  ====================  ======================
ring 0 to 3     2, 4, 2, 1            187, 496, 484, 290    2, 4, 2, 1; 175, 511,
                                                            504, 301
input strip     2                     199                   none (no sinks)
street 0 to 2   4, 5, 4               369, 620, 351         4, 5, 4; 421, 711, 487
store 0 to 2    3, 8, 5               943, 1,053, 456       3, 8, 6; 925, 1,006,
                                                            702
east 0 to 2     6, 6, 4               1,113, 1,602, 953     6, 6, 4; 1,431, 1,053,
                                                            889
all             56                    9,116                 55; 9,116
==============  ====================  ====================  ======================

Revision B's placement keeps the input strip empty, so it has no strip tap.
The trunk of revision A has 144 cells (2 roots, 7 gate buffers, 6 bus
drivers, 43 corners, 30 repeaters, 56 taps) and 168 pads, the builder's leaf
trees 1,641 cells, and 28 leaf buffers serve taps that the builder left
without a tree. Revision B's has 139 trunk cells, 173 pads, 1,741 and 33.

What the first runs showed
--------------------------

The plan's review found five faults (design review, C1 to C5), and the first
runs of the stage four more causes, each fixed before the next run:

- The trunk nets were created as signal nets. The estimates then took the
  signal wire values, three times the resistance of Metal4 and Metal5, and
  the router could use any layer. The first tree read 111 ps at the tree
  stage and 557 ps at global route, with the far taps 0.6 ns earlier there.
  Trunk nets are now clock nets.
- With the hub at half the core height, a southern tap's clock went up the
  street and back down, 1,088 um more than its distance from the pin, and
  the southern east band was the latest tap. Buses now start at their
  lowest load and gates stand at their lowest tap (review, C6).
- Pads put at one hub moved by up to 100 um when legalized together, and
  their delays measured before legalization were off by up to 60 ps. Pads
  now stand at their tap and are legalized in every round (review, C7).
- Between the estimates and the extraction the far taps' long legs moved by
  about 50 ps against the street's taps, about 12 % of their wire delay, and
  between the global and the detailed route single taps moved by up to
  80 ps (standard deviation about 40 ps). The balance therefore reads the
  slow corner's capacitance (12 % up, as sign-off's extraction) on the
  estimates and the global routes, and runs a third time on the extraction
  after the detailed route, where a round routes only the nets it changed.

Trials of the balance's own rules on the detailed route are in the last
section.

Before and after
----------------

Figures are our own, core_clk at the slow corner over the flops and the 13
SRAM clock pins, setup at the slow corner and hold at the fast corner in
mode func. The tree and global route rows read the estimates, the route and
ECO rows the extraction. Before is release 1.0's layout (commits e405767
and 6d19e2e, rebuilt identically at b9fa086); after is commit 881513a. Power
and the clock cells are sign-off's, on the workload run; the clock cells are
the buffers and inverters in its power check's clock group.

==================================  ===================  ===================  ===================  ===================
figure                              A before             A after              B before             B after
==================================  ===================  ===================  ===================  ===================
tree: skew, insertion               113 ps, 1.798 ns     99 ps, 1.611 ns      100 ps, 1.834 ns     126 ps, 1.649 ns
global route: skew, insertion       232 ps, 1.930 ns     136 ps, 1.710 ns     235 ps, 2.035 ns     146 ps, 1.754 ns
detailed route: skew, insertion     227 ps, 2.009 ns     135 ps, 1.764 ns     211 ps, 2.042 ns     141 ps, 1.819 ns
after the trim: skew, insertion     142 ps, 2.009 ns     135 ps, 1.764 ns     142 ps, 2.043 ns     141 ps, 1.819 ns
leaf nets trimmed                   553                  0                    871                  1
skew at the fast corner, route      (not read)           113 ps               (not read)           108 ps
SRAM clock pins, route              1.783 to 1.944 ns    1.629 to 1.742 ns    (not read)           1.682 to 1.793 ns
setup, route (ECO)                  +0.163 (+0.079) ns   -0.016 (+0.061) ns   +0.105 (+0.103) ns   +0.126 (+0.126) ns
hold, route (ECO)                   +0.103 (+0.105) ns   +0.102 (+0.106) ns   +0.106 (+0.081) ns   +0.087 (+0.087) ns
global route overflow, tracks       29, 41 after repair  90, 72 after repair  503, 480             527, 549
cell area, final                    1.390 mm2            1.408 mm2            1.407 mm2            1.413 mm2
clock cells, sign-off               2,216, 40,291 um2    1,981, 44,348 um2    3,283, 42,960 um2    2,085, 43,293 um2
clock power, sign-off               21.58 of 78.31 mW    21.13 of 77.93 mW    21.27 of 78.75 mW    20.88 of 78.20 mW
==================================  ===================  ===================  ===================  ===================

The trim found no leaf net on revision A and one on revision B, whose latest
sink came 0.1 ps inside the window's edge (``clknet_leaf_22`` under the
ungated tap of street 2). Revision A's route stage ended 16 ps short of
setup after its repair round, and the ECO's repair round closed it. Setup is
lower than release 1.0's, because registers on different taps now share
only the roots and spines, so 5 % OCV charges more of each clock path
(review, C3). The overflow of revision B's global route grew by about 70
tracks, mostly where the buses run up the street; the detailed route
finished clean on both.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit fadd8e7, the layout
before the leaf buffers, failed revision A on one check and passed the other
28 (``clock_distribution/signoff.txt``)::

    FAIL  electrical   13 of 19 items passed, 659 s
        fail fanout/func/slow_1p08V_125C: 13 pins over; worst clock_tap_gate0_street0/X 18 (at most 8),
        clock_tap_gate5_street1/X 17 (at most 8)
    SIGNOFF FAIL nve (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt,
        levels, faults, record

Its revision B part failed the same check (13 taps of up to 27 sinks) and
the clock pin slew at the typical corner at 27 registers under such taps
(158 ps, 150 allowed). It passed the frozen check and 20 others and was
stopped before its DRC and LVS ended, since the layout had been replaced by
then.

The tree builder had left 13 taps on each revision without a tree, and our
clock report does not count fanout. The clock stage now shares such a tap's
sinks among leaf buffers of at most 8 (commit 881513a). On those layouts
sign-off's electrical, clocks, slack, structure and equivalence checks were
first run alone, with the frozen check on revision B, and passed.

The whole ``make signoff SIGNOFF_FLAGS=--record`` then ran at commit c97cfd9,
whose flow is that of 881513a, on the same layouts (make rebuilt no stage).
It gave SIGNOFF PASS on both revisions, and the project's own checks, the
equivalence with the frozen netlist, both revisions' views and the pin
comparison passed (``clock_distribution/signoff.txt``)::

    PASS  electrical   19 of 19 items passed, 480 s
    PASS  clocks       16 of 16 items passed, 937 s
    PASS  drc          3 of 3 items passed, 2258 s
    SIGNOFF PASS nve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       2 of 2 items passed, 839 s
    SIGNOFF PASS nve_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    pin-compare: PASS, 291 pins

Its figures were committed as the record (commit 20968d4):

==============================  ==============  ==============  ==============  ==============
figure                          release 1.0 A   c97cfd9 A       release 1.0 B   c97cfd9 B
==============================  ==============  ==============  ==============  ==============
setup, slow, func               +0.179 ns       +0.090 ns       +0.134 ns       +0.148 ns
setup, slow, shift              +1.022 ns       +1.193 ns       +0.966 ns       +1.115 ns
hold, fast                      +0.106 ns       +0.107 ns       +0.079 ns       +0.081 ns
clock skew (registers)          141 ps          116 ps          145 ps          131 ps
clock latency                   1.83 ns         1.63 ns         1.85 ns         1.65 ns
power, workload run             78.31 mW        77.93 mW        78.75 mW        78.20 mW
clock power                     21.58 mW        21.13 mW        21.27 mW        20.88 mW
clock buffers and inverters     2,216           1,981           3,283           2,085
their area                      40,291 um2      44,348 um2      42,960 um2      43,293 um2
static IR drop                  0.08 %          0.06 %          0.08 %          0.05 %
utilization                     51.0 %          51.3 %          57.8 %          57.9 %
DRC                             0               0               0               0
==============================  ==============  ==============  ==============  ==============

The clock trees' power fell by only 0.45 mW on revision A and 0.39 mW on
revision B. The trunk's buffers are all sg13g2_buf_16 and the pads add
about 170 cells, so fewer clock cells take more area on revision A; the
leaf trees, which switch most of the clock's capacitance, are about as
large as before. Revision B's count fell most, because release 1.0's trim
had added 871 buffers there.

Clock paths
-----------

The earliest and latest sinks of revision A on the final extraction at the
slow corner (``clock_distribution/paths.txt`` has revision B's as well).
The earliest is factor store macro 3's clock pin, under the ungated tap of
factor channel 1; the latest a factor unit register under the factor unit
gate's tap in factor channel 0::

    0.137  7.322 ^ clock_root_free/X (sg13g2_buf_16)
    0.197  7.519 ^ clock_bus_free_0/X (sg13g2_buf_16)
    0.203  7.721 ^ clock_corner_free_store1/X (sg13g2_buf_16)
    ...    five pads, 0.55 ns
    0.148  8.421 ^ clock_tap_free_store1/X (sg13g2_buf_16)
    0.065  8.615 ^ clkbuf_leaf_15_clock_tap_free_store1_out/Y (sg13g2_inv_8)
    0.000  8.616 ^ u_factor_store.g_macro[3].sram.macro/A_CLK

    0.141  7.326 ^ clock_root_gates/X (sg13g2_buf_16)
    0.258  7.584 ^ u_factor.u_gate.gate/GCLK (sg13g2_slgcp_1)
    0.194  7.778 ^ clock_head_gate5/X (sg13g2_buf_16)
    0.172  7.950 ^ clock_corner_gate5_store0/X (sg13g2_buf_16)
    ...    two pads, 0.28 ns
    0.157  8.382 ^ clock_tap_gate5_store0/X (sg13g2_buf_16)
    0.088  8.736 ^ clkbuf_leaf_53_clock_tap_gate5_store0_out/Y (sg13g2_inv_8)
    0.002  8.738 ^ u_factor.f_im[0][5]$_DFFE_PP_/CLK

The 135 ps between them is the balance's remainder: the taps' middles lie
up to about 110 ps apart after the route stage, and each tap's own leaf
tree spreads by 10 to 40 ps.

Trials of the balance
---------------------

With the structure fixed, the balance's rules were changed in six runs of
both revisions, each from the previous one's cause. Skew over all sinks on
the extraction after the route stage, before the trim:

===================================================================  ==============  ==============
balance                                                              A               B
===================================================================  ==============  ==============
on the placement's estimates only                                    147 ps          153 ps
and on the global routes, capacitance 12 % up                        192 ps          (stopped)
and on the extraction, any pad that brings a tap nearer              144 ps          115 ps
taps one size smaller, target at the 90th percentile of the taps     middles 129 ps  middles 133 ps
                                                                     apart           apart
pads on the extraction only where they fit, last pad's size trimmed  128 ps          153 ps
the same, only where 1.3 pads fit, every pad's size trimmed          152 ps          149 ps
only where one pad fits, every pad's size trimmed (kept)             128 ps          131 ps
the same, with leaf buffers under small taps (commit 881513a)        135 ps          141 ps
===================================================================  ==============  ==============

A new pad on the routed wires cost up to twice what the standing pads did,
probably because it is legalized and routed into a full area, and single
taps moved by up to 80 ps between the global and the detailed route. The
same rules gave 115 ps on one revision and 153 ps on the other, and the
leaf buffers moved both revisions by 7 to 10 ps, so a run's skew after the
route stage carries some 20 ps of chance on top of the balance's step.

Why taps move after the detailed route
--------------------------------------

On the layouts of commit 881513a, ``make clock-split`` and
``make revb-clock-split`` (``flow/clock_split.tcl``) read every tap's
arrivals on the global route's database, with the estimates and 12 % more
capacitance that the balance uses there, and on the route stage's database
with its extraction. Each tap's path is split at the tap into the trunk up
to its first pad and the leaf tree from the tap driver's output to the
middle of its sinks. Pads and drivers changed by the route stage's balance
sit between the two parts and are left out. Averages by the tap's size,
slow corner::

    revision A
    sinks a tap     taps  leaf tree at groute  leaf change  trunk change
    1 to 19           10            100 ps      +7.7 ps      -18.0 ps
    20 to 99          19            241 ps     +19.6 ps      -40.4 ps
    100 to 199        13            227 ps     +24.1 ps      -34.5 ps
    200 and more      14            315 ps     +35.4 ps      -32.8 ps

    revision B
    1 to 19           12             88 ps      +8.1 ps      -27.6 ps
    20 to 99          15            237 ps     +16.6 ps      -34.5 ps
    100 to 199        13            188 ps     +29.3 ps      -37.4 ps
    200 and more      15            330 ps     +29.5 ps      -37.9 ps

The two parts move in opposite directions. The trunk, on Metal4 and Metal5,
comes 18 to 40 ps earlier on the extraction than on the estimate with the
capacitance raised, so that estimate over-prices its long wires. The leaf trees,
on the lower layers between the cells, come 8 to 11 % of their own delay
later, up to 71 ps on the largest (``gate6_ring2``, 254 sinks). A tap's move
therefore depends on how its delay divides between trunk and leaf tree: a
small tap on a long leg moves earliest and a large tap near the street
latest, which is the spread of up to 80 ps seen between the two stages. A
balance at global route that priced the trunk and the leaf trees each by
its own factor, measured as here, should remove most of it. That change has
not been made or tried, since it moves both layouts and came after release
1.1's run had started.

What failed or went unchecked
-----------------------------

The estimates' error that moves taps between the global and the detailed
route (previous section) is measured but not corrected. Skew at the fast
corner is not balanced and
reads 113 and 108 ps after the route stage. The balance's trials above were
judged on the route stage's figure alone.

The stricter antenna deck (``make antenna-strict``) found no marker on
either revision's GDS of these layouts (``release.rst``). The power figures
rest on one workload run without cell delays, so glitch power
is left out, as sign-off's note says.
