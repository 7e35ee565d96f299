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
============================  =======  ============  ======  ===  ======  =========  ===  ============

Records: ``first_synthesis.rst``, ``first_placement.rst``, ``mutants.rst``.
Pictures: ``place.png`` (placed layout) and ``place_density.png`` (placed
cell density), reduced from the flow's own.
