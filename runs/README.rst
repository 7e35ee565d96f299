Runs
====

One row for each run that decided something, newest last. Slack is the
worst at the slow corner in mode func (hold at the fast corner), in ns.
Area is standard cells without fill.

============================  =======  ============  ======  ===  ======  =========  ===  ============
run                           commit   stage         WNS     TNS  hold    overflow   DRC  cell area
============================  =======  ============  ======  ===  ======  =========  ===  ============
synthesis, LANES = 2          2274994  synthesis     (est.)                               83,491 cells
synthesis, LANES = 1          10bb138  synthesis     (est.)                               74,240 cells
placement, 2,500 x 1,561 um   75b09d8  placement     +0.142  0                            1.241 mm2
placement, 2,698 x 1,686 um   352abf4  placement     +0.146  0                            1.242 mm2
clock tree on routing layers  ab55207  clock tree    +0.502  0    +0.100                  1.270 mm2
global route                  ab55207  global route  +0.466  0    +0.101  49 tracks       1.274 mm2
detailed route                30660f1  route         +0.149  0    +0.105             0    1.279 mm2
first whole sign-off          30660f1  sign-off      +0.136  0    +0.096             1    1.279 mm2
route, SRAM Metal1 keep-out   059f0bd  route         +0.067  0    +0.105             0    1.279 mm2
second whole sign-off         059f0bd  sign-off      +0.109  0    +0.096             0    1.279 mm2
synthesis, per-layer scale    9bbc9f9  synthesis     (est.)                               81,472 cells
placement, 2,698 x 1,686 um   9bbc9f9  placement     +0.497  0                            1.344 mm2
placement, 2,758 x 1,724 um   1c4c6eb  placement     +0.592  0                            1.337 mm2
clock tree                    2a0e5b2  clock tree    +0.388  0    +0.100                  1.376 mm2
global route                  2a0e5b2  global route  +0.148  0    +0.100  70 tracks       1.381 mm2
detailed route                2a0e5b2  route         +0.120  0    +0.119             0    1.387 mm2
ECO, clock trim               2a0e5b2  ECO           +0.120  0    +0.119             0    1.387 mm2
third whole sign-off          2a0e5b2  sign-off      +0.122  0    +0.105             0    1.387 mm2
ECO, trim and antennas        c7d7e1a  ECO           +0.120  0    +0.119             0    1.387 mm2
fourth whole sign-off         37a4dbe  sign-off      +0.122  0    +0.105             0    1.387 mm2
route, LEF via resistance     5d0074e  route         +0.073  0    +0.110             0    1.391 mm2
ECO, trim of 193 nets         5d0074e  ECO           +0.073  0    +0.080             0    1.394 mm2
fifth whole sign-off          5d0074e  sign-off      +0.154  0    +0.080             0    1.394 mm2
============================  =======  ============  ======  ===  ======  =========  ===  ============

Route rows read the flow's own check on extracted parasitics, and
sign-off rows the sign-off's, whose DRC column counts the decks' markers.

Records: ``first_synthesis.rst``, ``first_placement.rst``, ``mutants.rst``,
``first_route.rst`` (with excerpts in ``first_route/``), ``second_route.rst``
(with excerpts in ``second_route/``).
Pictures: ``place.png`` (placed layout), ``place_density.png`` (placed
cell density) and ``route.png`` (routed layout), reduced from the flow's own.
