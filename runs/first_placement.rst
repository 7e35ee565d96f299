First placement, clock tree and global route
============================================

Revision A of the full engine at LANES = 1 was taken through placement, a
trial clock tree and global route on the designed floorplan (``make groute``,
commits 75b09d8 to 2e96d27). These runs fixed the outline, decided against
unit regions, set the clock tree's layers, and answer review findings R10 and
R12.

Outline
-------

On the planned 2,500 x 1,561 um core the placed design reached 58.3 %
utilization, against the specification's 50 %. The placed area (1.241 mm2 of
cells and 1.033 mm2 of macros) at 50 % and 1.6:1 gives the core now used,
2,698 x 1,686 um, with the zone boundaries kept and the east zone taking the
extra width.

==========================  =============  =============
figure                      2,500 x 1,561  2,698 x 1,686
==========================  =============  =============
placed cells                85,608         85,604
utilization                 58.3 %         50.0 %
setup, func, slow (ideal)   +0.142 ns      +0.146 ns
==========================  =============  =============

The worst placed path runs from the deflation array's frame counter
(``u_deflate.phase``) through the lane operand selection to
``u_deflate.g_lane[0].u_lane.held_b``, 6.43 ns of arrival against 6.58 ns
required.

Unit regions (R10)
------------------

The plan put the factor unit into the factor channels to relieve the centre
street. Regions were tried and dropped:

========================================  ===========  ==========  =========
placement                                 wire length  setup slow  cells
========================================  ===========  ==========  =========
free (kept)                               4.94 m       +0.146 ns   85,604
factor unit fenced in its channels        5.69 m       -0.885 ns   87,834
factor unit and deflation array fenced    9.42 m       +0.198 ns   89,975
========================================  ===========  ==========  =========

Fencing the factor unit pulled a select path of the Gram array apart, and
fencing both nearly doubled the wire length. Left free, the centre street is
about 51 % full (``place_density.png``), not the 83 % that R10 feared, and
the global route overflows by 49 tracks on 49 gcell edges, all with free
tracks left, the tightest at about (1,900, 1,110) um in the east zone.

Clock tree (R12)
----------------

The first tree met the targets at the tree stage (115 ps skew, 1.69 ns
insertion at slow) but its skew grew to 271 ps after global route, because
its wires were estimated on other layers than the router gave them. Building
the tree on the routing layers with trunks on Metal4 and Metal5 fixed it.
``flow/clock_report.tcl`` measures over the 8,601 flops and the 13 SRAM clock
pins (it was seen to fail with the skew target set to 50 ps).

=============================  ==========  =================
core_clk at the slow corner    tree stage  after global route
=============================  ==========  =================
insertion (target 2.2 ns)      1.787 ns    1.859 ns
skew (target 150 ps)           83 ps       146 ps
=============================  ==========  =================

The tree has 1,538 buffers in 9 to 12 levels and no clock net with a fanout
over 8. ring_clk has 165 sinks, 0.75 ns of insertion and 9 ps of skew.

Timing
------

====================================  ==========  ==========  =========  =========
point                                 setup slow  setup fast  hold slow  hold fast
====================================  ==========  ==========  =========  =========
after the tree and repair             +0.502 ns   +2.435 ns   +0.167 ns  +0.100 ns
global route, before repair           +0.468 ns   +2.385 ns   -0.169 ns  -0.067 ns
global route, after repair            +0.466 ns   +2.423 ns   +0.160 ns  +0.101 ns
====================================  ==========  ==========  =========  =========

The hold misses before repair were at the SRAM data inputs. After repair the
engine holds 87,931 cells at 50.7 % utilization. Not yet run: detailed
routing, extraction, antenna protection at the macro pins, and sign-off
timing. The 146 ps skew after global route leaves only 4 ps against its
target.
