Runs
====

One row for each run that decided something, newest last. Slack is the
worst at the slow corner in mode func (hold at the fast corner), in ns.
Area is standard cells without fill.

============================  =======  ============  ======  ======  ======  ==========  ===  ============
run                           commit   stage         WNS     TNS     hold    overflow    DRC  cell area
============================  =======  ============  ======  ======  ======  ==========  ===  ============
synthesis, LANES = 2          2274994  synthesis     (est.)                                   83,491 cells
synthesis, LANES = 1          10bb138  synthesis     (est.)                                   74,240 cells
placement, 2,500 x 1,561 um   75b09d8  placement     +0.142  0                                1.241 mm2
placement, 2,698 x 1,686 um   352abf4  placement     +0.146  0                                1.242 mm2
clock tree on routing layers  ab55207  clock tree    +0.502  0       +0.100                   1.270 mm2
global route                  ab55207  global route  +0.466  0       +0.101  49 tracks        1.274 mm2
detailed route                30660f1  route         +0.149  0       +0.105              0    1.279 mm2
first whole sign-off          30660f1  sign-off      +0.136  0       +0.096              1    1.279 mm2
route, SRAM Metal1 keep-out   059f0bd  route         +0.067  0       +0.105              0    1.279 mm2
second whole sign-off         059f0bd  sign-off      +0.109  0       +0.096              0    1.279 mm2
synthesis, per-layer scale    9bbc9f9  synthesis     (est.)                                   81,472 cells
placement, 2,698 x 1,686 um   9bbc9f9  placement     +0.497  0                                1.344 mm2
placement, 2,758 x 1,724 um   1c4c6eb  placement     +0.592  0                                1.337 mm2
clock tree                    2a0e5b2  clock tree    +0.388  0       +0.100                   1.376 mm2
global route                  2a0e5b2  global route  +0.148  0       +0.100  70 tracks        1.381 mm2
detailed route                2a0e5b2  route         +0.120  0       +0.119              0    1.387 mm2
ECO, clock trim               2a0e5b2  ECO           +0.120  0       +0.119              0    1.387 mm2
third whole sign-off          2a0e5b2  sign-off      +0.122  0       +0.105              0    1.387 mm2
ECO, trim and antennas        c7d7e1a  ECO           +0.120  0       +0.119              0    1.387 mm2
fourth whole sign-off         37a4dbe  sign-off      +0.122  0       +0.105              0    1.387 mm2
route, LEF via resistance     5d0074e  route         +0.073  0       +0.110              0    1.391 mm2
ECO, trim of 193 nets         5d0074e  ECO           +0.073  0       +0.080              0    1.394 mm2
fifth whole sign-off          5d0074e  sign-off      +0.154  0       +0.080              0    1.394 mm2
baseline rebuilt, ECO         8706de0  ECO           +0.073  0       +0.080              0    1.394 mm2
tree trial D, ECO             dc224c8  ECO           +0.087  0       +0.099              0    1.391 mm2
synthesis, ring reset level   8ccfccd  synthesis     (est.)                                   81,756 cells
placement, ring reset level   e405767  placement     +0.536  0                                1.333 mm2
clock tree                    e405767  clock tree    +0.497  0       +0.101                   1.353 mm2
global route                  e405767  global route  +0.402  0       +0.100  41 tracks        1.358 mm2
detailed route                e405767  route         +0.163  0       +0.103              0    1.360 mm2
ECO, trim of 553 nets         e405767  ECO           +0.079  0       +0.105              0    1.371 mm2
sixth whole sign-off (A)      e405767  sign-off      +0.179  0       +0.106              0    1.390 mm2
B, blockage 20 %, ECO         e405767  ECO           +0.067  0       +0.087  631 tracks  0    1.388 mm2
B placement, 56.1 %           6d19e2e  placement     +0.310  0                                1.337 mm2
B clock tree                  6d19e2e  clock tree    +0.407  0       +0.100                   1.360 mm2
B global route                6d19e2e  global route  +0.573  0       +0.100  480 tracks       1.372 mm2
B detailed route              6d19e2e  route         +0.105  0       +0.106              0    1.379 mm2
B ECO, trim of 871 nets       6d19e2e  ECO           +0.103  0       +0.081              0    1.388 mm2
B first whole sign-off        627f130  sign-off      +0.134  0       +0.079              0    1.407 mm2
release run (A)               a1a7098  sign-off      +0.179  0       +0.106              0    1.390 mm2
release run (B), record       a1a7098  sign-off      +0.134  0       +0.079              0    1.407 mm2
release run (B)               4360f07  sign-off      +0.134  0       +0.079              0    1.407 mm2
release 1.0 (A)               b9fa086  sign-off      +0.179  0       +0.106              0    1.390 mm2
release 1.0 (B)               b9fa086  sign-off      +0.134  0       +0.079              0    1.407 mm2
clock trunk, route            fadd8e7  route         +0.053  0       +0.107              0    1.402 mm2
B clock trunk, route          fadd8e7  route         +0.072  0       +0.109              0    1.414 mm2
whole sign-off, record (A)    fadd8e7  sign-off      +0.126  0       +0.106              0    1.402 mm2
leaf buffers, tree            881513a  clock tree    +0.336  0       +0.100                   1.386 mm2
leaf buffers, global route    881513a  global route  +0.555  0       +0.097  72 tracks        1.391 mm2
leaf buffers, route           881513a  route         -0.016  -0.016  +0.102              0    1.406 mm2
leaf buffers, ECO, no trim    881513a  ECO           +0.061  0       +0.106              0    1.408 mm2
sign-off subset (A)           881513a  sign-off      +0.090  0       +0.107                   1.408 mm2
B leaf buffers, tree          881513a  clock tree    +0.488  0       +0.100                   1.393 mm2
B leaf buffers, global route  881513a  global route  +0.251  0       +0.074  549 tracks       1.400 mm2
B leaf buffers, route         881513a  route         +0.126  0       +0.087              0    1.413 mm2
B leaf buffers, ECO, trim 1   881513a  ECO           +0.126  0       +0.087              0    1.413 mm2
whole sign-off, record (A)    c97cfd9  sign-off      +0.090  0       +0.107              0    1.408 mm2
whole sign-off, record (B)    c97cfd9  sign-off      +0.148  0       +0.081              0    1.413 mm2
release 1.1 (A)               20968d4  sign-off      +0.090  0       +0.107              0    1.408 mm2
release 1.1 (B)               20968d4  sign-off      +0.148  0       +0.081              0    1.413 mm2
spare cells, tree (A)         3ac6a10  clock tree    +0.454  0       +0.100                   1.425 mm2
spare cells, global route     3ac6a10  global route  +0.623  0       +0.102  102 tracks       1.439 mm2
spare cells, route            3ac6a10  route         +0.092  0       +0.107              0    1.450 mm2
spare cells, ECO, trim 1      3ac6a10  ECO           +0.092  0       +0.107              0    1.450 mm2
B spare cells, tree           3ac6a10  clock tree    +0.552  0       +0.100                   1.424 mm2
B spare cells, global route   3ac6a10  global route  +0.274  0       +0.100  594 tracks       1.430 mm2
B spare cells, route          3ac6a10  route         +0.213  0       +0.102              0    1.444 mm2
B spare cells, ECO, trim 97   3ac6a10  ECO           +0.186  0       +0.105              0    1.446 mm2
nve_revb_eco1, spare ECO      3ac6a10  ECO           +0.186  0       +0.105              0    1.446 mm2
whole sign-off, record (A)    3ac6a10  sign-off      +0.103  0       +0.107              0    1.450 mm2
whole sign-off, record (B)    3ac6a10  sign-off      +0.225  0       +0.102              0    1.446 mm2
nve_revb_eco1, record         7dd7c93  sign-off      +0.225  0       +0.102              0    1.446 mm2
release 1.2 (A)               943c0c7  sign-off      +0.103  0       +0.107              0    1.450 mm2
release 1.2 (B)               943c0c7  sign-off      +0.225  0       +0.102              0    1.446 mm2
release 1.2 (nve_revb_eco1)   943c0c7  sign-off      +0.225  0       +0.102              0    1.446 mm2
crossing fix, tree            8c79313  clock tree    +0.492  0       +0.100                   1.427 mm2
crossing fix, global route    8c79313  global route  +0.463  0       +0.100  213 tracks       1.430 mm2
crossing fix, route           8c79313  route         +0.064  0       +0.107              0    1.443 mm2
crossing fix, ECO, trim 7     8c79313  ECO           +0.064  0       +0.107              0    1.443 mm2
B crossing fix, tree          8c79313  clock tree    +0.442  0       +0.100                   1.422 mm2
B crossing fix, global route  8c79313  global route  +0.412  0       +0.100  584 tracks       1.425 mm2
B crossing fix, route         8c79313  route         +0.074  0       +0.095              0    1.439 mm2
B crossing fix, ECO, trim 57  8c79313  ECO           +0.074  0       +0.098              0    1.440 mm2
nve_revb_eco1, spare ECO      8c79313  ECO           +0.074  0       +0.098              0    1.440 mm2
whole sign-off, record (A)    8c79313  sign-off      +0.151  0       +0.106              0    1.443 mm2
record (B), fails parasitics  8c79313  sign-off      +0.139  0       +0.101              0    1.440 mm2
record (eco1), parasitics     8c79313  sign-off      +0.139  0       +0.101              0    1.440 mm2
whole sign-off (A), rebuilt   d3b49a1  sign-off      +0.151  0       +0.106              0    1.443 mm2
sign-off (B), parasitics      d3b49a1  sign-off      +0.139  0       +0.101              0    1.440 mm2
sign-off (eco1), parasitics   d3b49a1  sign-off      +0.139  0       +0.101              0    1.440 mm2
release 1.3, route (A)        4842f12  route         +0.057  0       +0.107              0    1.443 mm2
release 1.3 (A)               4842f12  sign-off      +0.079  0       +0.106              0    1.443 mm2
release 1.3 (B), parasitics   4842f12  sign-off      +0.139  0       +0.101              0    1.440 mm2
release 1.3 (eco1), parasit.  4842f12  sign-off      +0.139  0       +0.101              0    1.440 mm2
============================  =======  ============  ======  ======  ======  ==========  ===  ============

Route rows read the flow's own check on extracted parasitics, and
sign-off rows the sign-off's, whose DRC column counts the decks' markers.

The two record rows of revisions B and nve_revb_eco1 at 8c79313 failed the
sign-off's parasitics check on one spare tie net that its LVS finds whole
(``config_crossing.rst``). The rows at d3b49a1 are one ``make signoff``
that rebuilt every level from a clean checkout with the design files of
8c79313 on a new machine. It gave the same figures, and revisions B and
nve_revb_eco1 stopped on the same net (``views_check.rst``).

The release 1.3 rows are one ``make signoff`` from a fresh clone of
4842f12 on another new machine, without the release bars. Revisions B and
nve_revb_eco1 repeated the record's figures and stopped on the same net.
Revision A's detailed route came out slightly different, at +0.057 ns in
the route stage and +0.079 ns at sign-off (``release.rst``).

Rows whose name begins with B are revision B's, laid out from the frozen
netlist of commit e405767, the nve_revb_eco1 row is the ECO on revision B's
final database, and the release and sign-off rows name their revision; the
others are revision A's. The whole sign-off at fadd8e7 failed
revision A's electrical check (fanout at 13 tap drivers), and the subset at
881513a ran the electrical, clocks, slack, structure and equivalence checks
alone. The whole sign-off at c97cfd9 ran on 881513a's layouts and passed on
both revisions (``clock_distribution.rst``).

Records: ``first_synthesis.rst``, ``first_placement.rst``, ``mutants.rst``,
``first_route.rst`` (with excerpts in ``first_route/``), ``second_route.rst``
(with excerpts in ``second_route/``), ``third_route.rst`` (with excerpts in
``third_route/``), ``revision_b.rst`` (with excerpts in ``revision_b/``),
``release.rst`` (releases 1.3, 1.2, 1.1 and 1.0: the release runs' verdict
lines and the stricter antenna deck on the release layouts), ``clock_distribution.rst`` (the clock trunk
built from the floorplan, with excerpts in ``clock_distribution/``),
``spare_cells_eco.rst`` (the spare cells, the corrected balance at global
route and revision nve_revb_eco1's ECO, with its picture in ``eco1/``),
``config_crossing.rst`` (the configuration crossing's mend, the endpoint
guard and the layouts of commit 8c79313), ``views_check.rst`` (the two
timers at output ports, the views check that compares them, and the
rebuild at commit d3b49a1).
Pictures: ``place.png`` (placed layout), ``place_density.png`` (placed
cell density) and ``route.png`` (routed layout) of revision A, and
``route_revb.png``, ``place_density_revb.png`` and
``groute_congestion_revb.png`` of revision B, and ``clock.png`` and
``clock_revb.png`` (routed clock nets over the macros), reduced from the
flow's own. The route and clock pictures are of release 1.2's build
(commit 943c0c7), the others of earlier commits named in their records.
