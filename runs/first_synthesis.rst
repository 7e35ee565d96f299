First synthesis and the choice of LANES
=======================================

The first synthesis of the whole engine was made at the slow corner
(slow_1p08V_125C) with the technology and macro LEF, at LANES = 2 as planned
and then at LANES = 1, from commit 10bb138 onwards (``make synth``,
``build/nve/reports/synth_cells_by_unit.txt``). It decided the planned size
and the value of LANES, and it answers review finding R11.

Cell count
----------

=========================  ==========  ==========
unit                       LANES = 1   LANES = 2
=========================  ==========  ==========
deflation array            41,559      50,632
factor unit                19,008      19,164
Gram array                 6,877       6,818
everything else            6,796       6,877
whole engine               74,240      83,491
=========================  ==========  ==========

The plan expected about 19,000 cells for the deflation array at LANES = 2 and
42,000 for the engine. The lanes are close to the costing (about 6,700 cells
each). The difference is the rest of the array: two working matrices with
conjugate flags, two copies of H for the nulling vectors, the exact nulling
sums and the packet buffer, about 4,200 flops with their enables and wide
multiplexers.

Interval
--------

The testbench's workload run gives the tone interval. At LANES = 2 it is 65
cycles, set by the factor unit, and the deflation array alone would take 54.
At LANES = 1 it is 81 cycles, set by the deflation array's nine frames of 18
cycles a context. Both meet the 96-cycle target, so by the sizing rule LANES
is the value with the fewest cells, LANES = 1. The planned size in the
specification is now the measured 74,000 cells.

Timing before layout
--------------------

The synthesis report times with ideal clocks and fan-out wires, before repair.
Its worst path at LANES = 1 runs through the reciprocal square root's Newton
stage (``u_deflate/u_rsqrt/scaled_3``, -1.19 ns), followed by the lane
multipliers (-1.05 ns). Its own layout estimate says the clock is met with
0.16 ns to spare, and placement with repair confirmed it (see
``first_placement.rst``).

Not checked here: power, and the cell count after scan and repair, which
placement gives.
