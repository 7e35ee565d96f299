Catbird-NVE integration notes
=============================

The engine is delivered as a hard block in two revisions with the same
netlist, ports, clocks and timing budgets. Revision B is revision A with its
east edge moved west, so that the MIMO detector east of it has room. Both
are placed as they are, with no rotation, and the chip connects to their pins
and supply straps as described here. Which revision is built depends on the
customer's approval of 256-QAM uplink.

Revision nve_revb_eco1 is revision B with one change of function made in the
metal and via layers alone: a read of the status registers more than 640 ns
after a core reset never returns a count from before it (interface,
"Registers"). Its outline, pins, cells and supply straps are revision B's, so
the chip integrates it exactly as revision B, from its own GDS
(``build/nve_revb_eco1/final.gds``) and netlist (``final.v`` beside it).
Both revisions carry spare cells for such changes (specification, "Spare
cells").

Outline
-------

=====================  =============================  =============================
item                   revision A                     revision B
=====================  =============================  =============================
die (um)               2,778.24 x 1,746.36            2,470.56 x 1,746.36
die area (um2)         4,851,807                      4,314,487
core, lower left to    (10.08, 11.34) to              (10.08, 11.34) to
upper right (um)       (2,768.16, 1,735.02)           (2,460.48, 1,735.02)
utilization            50 %                           56 %
layers used            Metal1 to Metal5, TopMetal1    Metal1 to Metal5, TopMetal1
=====================  =============================  =============================

Coordinates count from the die's lower left corner. Utilization counts
standard cells without fill, and the macros, over the core, on the placed
design. TopMetal1 carries only the block's supply straps, and TopMetal2 is
left to the chip.

Pins
----

Pin positions are the centres of the pin shapes, in um.

==================================  =====  ======  ========================  =====================
ports                               edge   layer   revision A                revision B
==================================  =====  ======  ========================  =====================
``s_axis_*`` (100)                  west   Metal3  y = 589.68 to 1,450.68    unchanged
``ring_in_*``, ``ring_out_*`` (18)  north  Metal4  x = 935.04 to 1,008.48    unchanged
clocks, resets, scan (24)           south  Metal4  x = 727.68 to 1,008.48    unchanged
``m_axis_*`` (147)                  east   Metal3  x = 2,777.88,             x = 2,470.20,
                                                   y = 480.48 to 1,299.48    y unchanged
==================================  =====  ======  ========================  =====================

The east pins of revision B keep their order, layer, shape and distance from
the southeast corner. No pin stands in the eastmost eighth of the north or
south edge of either revision. ``make pin-compare`` reads both revisions'
final DEF and LEF abstract, prints one row per pin (side, layer, the
position along the edge, or for east pins the order and distance from the
southeast corner, and the size of the pin shape) and ends with ``pin-compare: FAIL`` on any difference, on
a pin present in one revision only, or on a file it cannot read. Both
revisions must be routed and their views built first.

Supply
------

The block's supply pins are its TopMetal1 straps, 6.0 um wide on a 75.6 um
pitch, VDD first at x = 28.98 um and VSS at 66.78 um, each running the height
of the core. Revision A has 37 VDD and 36 VSS straps, and revision B, whose
core ends further west, 33 and 32. The chip's TopMetal2 straps are expected
every 150 um for each net, VDD's at y = 75 + 150k um and VSS's at
y = 150 + 150k um, with a via stack where they cross the block's straps.
Sign-off feeds the block at exactly those crossings: 444 points on VDD and
396 on VSS for revision A, 396 and 352 for revision B. Static drop inside the
block stays well within its share of the specification's 3 % (the figures
are in the README), so the chip's own drop can take most of it.

Clocks and timing views
-----------------------

core_clk and ring_clk enter on the south edge, and each has its own tree
inside the block. The port budgets of both revisions (channel input 2.9 ns,
vector output 3.2 ns, ring 18 ns) count from the mean arrival of each tree at
its registers, so the chip's tree should reach the block's clock pins
balanced with the registers that drive and capture these ports. The Liberty
view gives the clock pins' latencies. The table gives the insertion seen
from each clock pin by our clock report on the final extraction of the
layouts of commit 8c79313: the mean over the registers and SRAM clock pins,
from which the chip team balances its tree, and the latest of them.

=========  ========  =====================  =====================
clock      corner    revision A             revision B
                     mean, latest (ns)      mean, latest (ns)
=========  ========  =====================  =====================
core_clk   slow      1.764, 1.825           1.873, 1.935
core_clk   fast      0.779, 0.833           0.827, 0.879
ring_clk   slow      1.044, 1.078           1.042, 1.082
ring_clk   fast      0.501, 0.521           0.515, 0.541
=========  ========  =====================  =====================

core_clk's latest sink comes 0.18 ns (A) and 0.11 ns (B) earlier than with
release 1.0's tree (2.009 and 2.043 ns at the slow corner), and each layout
has its own figures, so a chip tree is balanced to the views of the layouts
that it receives.

``make views`` writes revision A's hand-off views into ``build/nve/views/``
and ``make revb-views`` writes revision B's into ``build/nve_revb/views/``.
Each set holds the GDS, the LEF abstract, the netlist, one Liberty file and
one SPEF per corner (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V
-40 C) and one SDC per mode (``func`` and ``shift``). Each Liberty file is
written in a session with only its corner loaded. Each target reads every
view back and ends with ``check-views: PASS`` or a list of faults.

The SDC counts each port budget from the clock's arrival at a reference
register near the tree's mean. Timers differ at output ports there. The
layout tool takes the register's late arrival for hold and its early one for
setup, as a register outside would see it. OpenROAD, and with it the
sign-off, takes the other one, so it reads every output port better by the
register's early to late spread (0.168 ns at the slow corner on revision A).
Both readings are met. At input ports the timers agree.

What differs between A and B
----------------------------

The netlist is the same: revision B is laid out from revision A's
scan-inserted netlist and is proved equal to it register by register, with
only buffers, inverter pairs, cell sizes and hold cells changed and the scan
chains in the same order. The macros keep their places. The standard cells,
the clock trees and the repairs are laid out again in the narrower core, so
the two revisions have their own parasitics, timing views and power. The die
is 307.68 um narrower, the east pins and the grid's eastmost straps move or
go with the edge, and nothing else changes at the block's boundary.
