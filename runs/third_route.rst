Third route: ring reset in the core, tree estimates, antennas at the source
===========================================================================

Revision A was taken again from synthesis to GDS after four changes, and
through one whole sign-off run with ``--record``. Its scan-inserted netlist
(``build/nve/place.v`` and ``place.def``) is the frozen netlist that
revision B starts from.

Ring reset in the core (RTL)
----------------------------

The core's copy of the ring reset came from a synchronizer that asserted at
once, so a ring reset inside a core_clk setup or hold window cleared the
enable copy, and the core ends of both handshakes, between clock edges. Those
registers feed s_axis_tready and the capture of s2 and tones per slot, which
keep running. The core now samples the ring domain's synchronized reset
through a two-flop synchronizer without a reset and acts on it only at
core_clk edges. The configuration bundle loads one ring cycle before its
request, and the status bundle three core cycles before its request, which
rises only while a synchronized core reset stays inactive (specification,
"Ring reset alone" and "Core reset alone"; review table, L1).

The ring_reset runs of the testbench now sweep the ring reset over twelve
phases of core_clk in traffic, check that every core output moves only at a
core_clk edge, and test the blocked first handshake and an access in the
first cycle after each reset ends. A hand-planted mutant with the old
asynchronous clear fails both ring_reset runs (``mutants.rst``).

Clock tree estimates
--------------------

Every stage's estimates now take the technology LEF's 20 ohms a via and the
clock's own layers (Metal4 and Metal5) in place of the platform script's
2 ohms and its mean over all layers. The tree builder itself did not change
its tree for this: on the same placed database it built exactly the tree it
had built before. What moved was the repairs after it and at global route.

We then looked for the cause of the growth. On one layout, the global
route's arrivals at 931 leaf drivers came out 58 ps early on average against
the extracted detailed route (standard deviation 16 ps). The cells' delays
and the nets' capacitance agreed within 1 %, and the trunk nets had the
same length in the global and the detailed routes, so the gap is in how the
trunk wires are estimated. The latest leaves lie in the ring channels, whose
clock arrives round the macro strips, since Metal4 is blocked over the SRAMs
and their Metal5 straps run across them.

Five other attempts on the same placed database, none kept:

==============================================  =========  =========  =========
attempt                                         tree (ps)  global     detailed
                                                           route      route
==============================================  =========  =========  =========
as before (2 ohm vias, mean wire values)        97         178        199
LEF vias and clock layers (kept)                97         184        175
estimates foretelling extraction (kit rules)    103        141        204
the same, builder limit 50 ps                   62         136        190
LEF vias, builder limit 60 ps                   43         155        175
tree repair on the global routes, 90 ps aim     103        137        206
==============================================  =========  =========  =========

A tree repair by the builder on the detailed routes took the extracted skew
from 204 to 160 ps by our reading and cost 40 ps of hold. On the first
placement of the new RTL, sink clusters of at most 50 or 120 um built trees
of 57 and 108 ps that spread to 216 and 235 ps at global route. Whatever the builder's own skew, routing added 80 to
150 ps, so the tree meets 150 ps after detailed routing only with the ECO's
trim, which stays. This remains open.

Antennas
--------

Our router's check and sign-off's disagreed on the SRAM pins A_ADDR[2],
A_ADDR[3] and their BIST twins, whose gate area the kit's LEF states on
Metal3 alone. Our check charges no Metal2 to such a pin, while sign-off's
applies the gate to every layer. The flow now reads copies of the SRAM LEFs,
written by ``flow/macro_antenna_lef.py`` into the build folder, that give
those pins the same gate area on Metal2, and both antenna repairs keep the
route stage's 10 % margin in place of the ECO's 55 %. Sign-off still reads
the kit's LEF. On the baseline's route, our check with the copies flags
net6625 at 302 (sign-off 241), where it saw nothing before.

Port buffer
-----------

A first sign-off subset on this layout failed ``electrical`` on one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Setup repair at placement had put stage 1 of the core reset synchronizer
back on the port net beside the port buffer. The port nets are now kept from
the repairs (``set_dont_touch``), and the next run passed.

SRAM outputs
------------

Reading revision A's placed netlist for revision B showed a buffer between
700 of the 704 SRAM outputs and their capture registers, against the
specification's rule that nothing stands there. The SRAM output nets were
kept from the repairs only after global placement, whose timing-driven
passes had already buffered them. They are now kept from the start of
placement, and none is buffered. The fifth sign-off's layout had the same
700 buffers.

Before and after
----------------

The baseline is the unchanged flow run again at commit 8706de0 (the fifth
sign-off's layout, rebuilt exactly). Figures are our own, core_clk at the
slow corner, setup at the slow corner and hold at the fast one in mode func,
the route and ECO rows on extracted parasitics.

=======================================  =================  =================
point                                    before (8706de0)   after (e405767)
=======================================  =================  =================
tree: insertion, skew                    1.821 ns, 97 ps    1.798 ns, 113 ps
tree: hold                               +0.100 ns          +0.101 ns
global route: insertion, skew            1.918 ns, 178 ps   1.930 ns, 232 ps
global route: hold                       +0.100 ns          +0.100 ns
detailed route: insertion, skew          1.952 ns, 199 ps   2.009 ns, 227 ps
detailed route: setup, hold              +0.073, +0.110 ns  +0.163, +0.103 ns
ECO: trimmed leaf nets                   193                553
ECO: insertion, skew                     1.952 ns, 141 ps   2.009 ns, 142 ps
ECO: setup, hold                         +0.073, +0.080 ns  +0.079, +0.105 ns
ECO antenna repair: bridges on nets      1,015 on 970       67 on 67
antenna diodes in the final layout       9                  2
SRAM outputs with a buffer before the    700 of 704         0 of 704
capture register
=======================================  =================  =================

The trim count depends on the placement more than on any setting. With the
same estimates, the baseline's placement needed 47 trimmed nets, an earlier
placement of this RTL 574 (a tree of 2,136 buffers at 1.947 ns) and one
more 249.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit e405767 gave SIGNOFF PASS
on all 29 checks that apply, and the project's own checks (targets, scan
shift, both four-state runs) passed with it. The command's lines and main
figures are in ``third_route/signoff.txt``.

::

    SIGNOFF PASS nve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ====================  ====================
figure                          fifth run (5d0074e)   this run (e405767)
==============================  ====================  ====================
setup, slow, func               +0.154 ns             +0.179 ns
hold, fast                      +0.080 ns             +0.106 ns
clock skew                      141 ps                141 ps
clock latency                   1.95 ns               1.83 ns
static IR drop                  0.06 %                0.08 %
power, workload run             75.8 mW               78.3 mW
cells after synthesis           81,459                81,743
cell area                       1.394 mm2             1.390 mm2
utilization, final              51.1 %                51.0 %
die area                        4,851,807 um2         4,851,807 um2
mutants caught                  27/30, 18/20          27/30, 18/20
==============================  ====================  ====================

What went unchecked
-------------------

The tree's spread after routing is explained only as far as the table above
goes: we did not separate the estimate of the trunk wires from the routes
round the macros. The stricter antenna deck was not run on this GDS.
