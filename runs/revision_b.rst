Revision B: the frozen netlist in a core 307.68 um narrower
===========================================================

Revision B was built by ``make revb-eco revb-gds`` from revision A's placed
database of commit e405767, which holds the frozen scan-inserted netlist.
The floorplan script derived a core of 5,105 sites (2,450.40 um) at
56.004 %, kept every macro and its capture registers, moved the 147 east
pins with the edge and built the grid again. Placement, the clock trees,
the global and detailed routes and the ECO ran revision A's stage scripts on
revision B's database.

Floorplan trials
----------------

The first placements at 56 %, on the netlist of commit 8706de0, filled the
input strip beside the back-to-back ring macros to 37 %, and the first global
route left 1,742 tracks over capacity, 1,169 of them in the strip. A partial
placement blockage of 15 % over the strip emptied it and brought the
overflow to 174 tracks (125 after repair). Blockages of 20 and 25 %, and a
density of 60 or 62 %, gave between 146 and 253 tracks (specification,
"Revision B", with the trial table). A blockage over the centre street failed
setup by 6.7 ns and was dropped.

Route of the frozen netlist
---------------------------

The first route of the frozen netlist (commit e405767, blockage 20 %) left
640 tracks over the reduced capacity at global route (631 after repair) and
routed clean, with +0.067 ns of setup and +0.087 ns of hold after the ECO
and 776 trimmed leaf nets. With the blockage at 15 % (commit 6d19e2e), which
had given the least overflow on the earlier netlist, the global route left
503 and 480 tracks, nearly all in the centre street between ring macro 2 and
factor store macro 1 and at the factor column's east end. We routed it,
since the overflow lay within the held-back tracks (30 % of each layer) and
setup stood at +0.573 ns, and the detailed route finished with no
violation::

    route time          16 s
    router violations   0
    antenna violations  0
    antenna diodes      4

=========================  ==========  ===========  ============  ==========  ===========
point                      placement   clock trees  global route  detailed    ECO
                                                                  route
=========================  ==========  ===========  ============  ==========  ===========
utilization                56.1 %
setup, slow (ns)           +0.310      +0.407       +0.573        +0.105      +0.103
hold, fast (ns)                        +0.100       +0.100        +0.106      +0.081
core_clk skew (ps)                     100          235           211         142
core_clk insertion (ns)                1.834        2.035         2.042       2.043
=========================  ==========  ===========  ============  ==========  ===========

The ECO's trim buffered 871 leaf nets. The worst setup path runs from
``u_deflate.phase[0]`` into ``u_deflate.g_lane[0].u_lane.held_b[46]``. The
one-cycle select and swap, from the mode register into a working matrix,
keeps +0.234 ns (+0.079 ns in revision A).

The equivalence check (``make revb-equiv``) proved revision B's final
netlist equal to the frozen netlist, register by register, with the 13
SRAMs compared at their pins.

Sign-off
--------

``make revb-signoff SIGNOFF_FLAGS=--record`` on this layout gave SIGNOFF
PASS on all 30 checks that apply, the frozen check among them, and the
project's own checks passed with it: revision B's targets at 56 %, its
equivalence, the scan shift of its final netlist, both four-state runs, the
views of both revisions and the pin comparison (291 pins kept). The lines
are in ``revision_b/signoff.txt``.

::

    SIGNOFF PASS nve_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    pin-compare: PASS, 291 pins

==============================  ====================  ====================
figure                          revision A (e405767)  revision B
==============================  ====================  ====================
setup, slow, func               +0.179 ns             +0.134 ns
setup, slow, shift              +1.021 ns             +0.966 ns
hold, fast                      +0.106 ns             +0.079 ns
clock skew                      141 ps                145 ps
clock latency                   1.83 ns               1.85 ns
static IR drop                  0.08 %                0.08 %
power, workload run             78.3 mW               78.7 mW
placed cells                    96,299                99,140
cell area                       1.390 mm2             1.407 mm2
utilization, final              51.0 %                57.8 %
die area                        4,851,807 um2         4,314,487 um2
DRC markers                     0                     0
==============================  ====================  ====================

The frozen check compared the final layout with revision A's placed
database: 16,562 cells added, 9,993 removed, 3,181 resized and 81,401 moved,
with logic and pin order kept. The cells added and removed are buffers,
inverters and hold cells, the clock trees included, since revision A's
placed database holds no tree.

What went unchecked
-------------------

The floorplan was not tried with macros moved, beyond the reasoning in the
specification. The stricter antenna deck was not run on revision B's GDS.
