# Catbird-NVE

Catbird-NVE is the MIMO nulling-vector engine of a private-LTE small-cell
baseband, implemented on IHP SG13G2 at 140 MHz. For every tone of one 20 MHz
carrier it takes the 4x4 channel estimate from an AXI4-Stream port, forms the
regularized Gram matrix, factors its inverse by inverse Cholesky with a
table-seeded reciprocal square root, orders the four layers strongest first
by the square-root rule, and sends the four MMSE nulling vectors east on a
second AXI4-Stream port. A channel ring of eight 256x48 SRAMs holds 256 tones
in flight and a factor store of five 256x64 SRAMs holds their factors. A
byte-wide register ring on its own 25 MHz clock sets the noise variance,
tones per slot and enable, and reads the status counters.

![Routed layout of revision A](runs/route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes for
both revisions in [doc/integration.rst](doc/integration.rst), and the design
review is in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.1 is declared at commit 20968d4. One
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of that commit with
an empty build folder gave SIGNOFF PASS for revision A (30 checks, the lock
and the record among them) and SIGNOFF PASS for revision B (31 checks, the
lock, the record and the frozen check among them). The project's own checks,
the equivalence with the frozen netlist, both revisions' views and the pin
comparison (PASS, 291 pins) passed in the same run, and the record check
found every sign-off figure within 2 % of the whole run at commit c97cfd9,
whose figures stand in the table below ([release](runs/release.rst)). The
kit's antenna deck in its stricter form, with diffusion counted only from
the layer on which it joins (`make antenna-strict`), found no marker on
either revision's GDS of the same layouts.

Since release 1.0 (commit b9fa086)
the clock stage builds core_clk's trunk from the floorplan: roots at the
south pin, buses up the centre street, one tap for each clock and macro-free
region, legs through the channels, and pads that balance the taps on the
estimates, the global routes and the extraction
([clock_distribution](runs/clock_distribution.rst), specification "Clock
trees"). Both revisions now route within 150 ps of skew before the ECO's
trim (135 ps on revision A and 141 ps on revision B, against 227 and 211 ps),
the trim buffers no leaf net on A and one on B (553 and 871 at release 1.0),
and insertion fell from 2.01 and 2.04 ns to 1.76 and 1.82 ns. Setup at
sign-off fell on revision A (+0.090 ns, against +0.179 ns) and rose on B
(+0.148 ns, against +0.134 ns), and the clock trees take about 0.4 mW less.
The pin comparison also compares pin shape sizes. The RTL, the testbench,
the constraints, the sign-off configuration and revision B's frozen netlist
are unchanged.

RTL freeze is declared at commit 8ccfccd, the last commit that changed
`rtl/`: the core takes the ring reset as a synchronized level (design
review, L1). Revision A's scan-inserted netlist as placement writes it at
commit e405767 (`build/nve/place.def` and `place.v`) is the frozen netlist
of revision B, which changes only buffers, cell sizes and hold cells. Its
outline is derived from revision A's placed area: 1,332,758 um2 of cells and
1,032,702 um2 of macros fill 56 % of a core 5,105 sites wide.

| target | specification | revision A | revision B |
|---|---|---|---|
| tone interval (workload run) | at most 96 cycles | 81 cycles at LANES = 1 (bench, `make ci`) | same RTL |
| cells, planned size | about 32,000 (customer estimate) | 81,743 after synthesis | frozen netlist |
| setup, slow corner, 140 MHz | met with OCV and 0.2 ns uncertainty | +0.090 ns at sign-off (func), +1.193 ns (shift); release 1.0: +0.179 ns | +0.148 ns (func), +1.115 ns (shift); release 1.0: +0.134 ns |
| hold | met at slow and fast | +0.107 ns at sign-off (fast); release 1.0: +0.106 ns | +0.081 ns; release 1.0: +0.079 ns |
| utilization | 50 % (A), 56 % (B) | 49.8 % placed, 51.3 % at sign-off (release 1.0: 51.0 %) | 56.1 % placed, 57.9 % at sign-off (release 1.0: 57.8 %) |
| die area | at most 4,860,000 um2 (A), goal from the 56 % outline (B) | 4,851,807 um2 (2,778.24 x 1,746.36 um) | 4,314,487 um2 (2,470.56 x 1,746.36 um), goal 4,314,488 |
| clock skew and insertion (own script) | 150 ps, 2.2 ns at slow | 135 ps, 1.764 ns after the route, no leaf net trimmed; release 1.0: 142 ps after trimming 553 | 141 ps, 1.819 ns after the route, one leaf net trimmed; release 1.0: 142 ps after trimming 871 |
| channel input, vector output, ring delays | 2.9, 3.2, 18 ns | met at sign-off, counted from the tree's mean arrival | met at sign-off |
| static IR drop | at most 3 % per rail | 0.06 % at sign-off (release 1.0: 0.08 %) | 0.05 % at sign-off (release 1.0: 0.08 %) |
| power, workload run | | 77.9 mW, 21.1 mW of it in the clock trees; release 1.0: 78.3 and 21.6 mW | 78.2 mW, 20.9 mW in the clock trees; release 1.0: 78.7 and 21.3 mW |
| signal layers | Metal1 to Metal5 | held by the flow and `make check-targets` | held by the flow and `make revb-check-targets` |
| pins against revision A | kept (east: order, layer, distance from the southeast corner) | | `make pin-compare`: PASS, 291 pins, shape sizes included |
| equivalence with the frozen netlist | proved | | EQUIVALENT (`make revb-equiv`), sign-off frozen check PASS (logic and pin order kept; 16,153 cells added, 10,053 removed, 2,719 resized, 81,347 moved) |
| vector error, layers up to 60 dB apart | 99th percentile below -40 dB (specification) | -51.3 dB (model test) | same RTL |
| line and branch coverage | 90 % | 100 % lines, 99.1 % branches | same RTL |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same RTL |

Known weaknesses, found by the benches, the checks or by reasoning, and not
yet fixed:

- Rank-one channels at an s2 of 0 or 1 floor their pivots and clamp their
  outputs, and an ill-conditioned channel at high SNR can lose several dB on
  one layer (8.4 dB on the worst of 1,000 typical channels), because the
  factor has one scale for the tone (doc/plan.rst, "Fixed-point loss").
- The clock trunk's balance leaves 135 ps (A) and 141 ps (B) of core_clk
  skew after the route stage, close to the 150 ps target, because its pads
  come in steps of about 0.1 ns and single taps moved by up to 80 ps between
  the global and the detailed route. The same rules gave 115 to 153 ps on
  earlier runs. The moves come from the balance's estimates at global route,
  which price the trunk 18 to 40 ps slow and the leaf trees 8 to 11 % fast
  (`make clock-split`, [clock_distribution](runs/clock_distribution.rst));
  this is not corrected yet. Skew at the fast corner is not balanced (113
  and 108 ps).
- Setup is lower than with release 1.0's tree (+0.090 ns against +0.179 ns
  on revision A at sign-off's slack check, and 16 ps short at revision A's
  route stage before the ECO's repair), because registers on different taps
  share only the roots and spines, so OCV charges more of each clock path.
- The clock trees' power fell by only 0.45 mW on revision A and 0.39 mW on
  revision B (21.1 of 77.9 mW and 20.9 of 78.2 mW): the trunk and its pads
  are strong buffers, and the leaf trees, which switch most of the clock's
  capacitance, are about as large as before.
- Revision B's global route leaves 549 tracks over the reduced capacity in
  the centre street and at the factor column's east end (480 with release
  1.0's tree). The detailed route finished clean, but small changes of
  placement move this figure by a factor of two.
- The status mirror keeps its pre-reset counts for up to 403 ns after a core
  reset ends, and a status bundle already handed over when a core reset
  asserts is delivered with the old counts (specification, "Core reset
  alone"). Dropping the synchronized level from the configuration capture is
  not caught by any bench, since zero-delay simulation never resolves the
  two synchronizers differently.
- The four-state check misses a register left without reset on the input's
  slot-sync flags, because the unknown clears at the first clock edge in
  reset. The scan shift check has no capture cycle and no timing.
- Our router's antenna check also counts the SRAM pins' own metal, so it
  reads those nets 53 to 72 above sign-off and repairs them earlier than
  needed.

Figures come from the runs recorded in [runs/](runs/README.rst). Those not
marked as release 1.0's are release 1.1's: the layouts of commit 881513a,
signed off by the whole run at commit c97cfd9, whose figures are recorded in
commit 20968d4, and repeated by the release run. Clock skew and insertion
come from our clock report on the same layouts
([clock_distribution](runs/clock_distribution.rst)). Release 1.0's figures
are those of revision A at commit e405767 and revision B laid out from its
frozen netlist by the flow of commit 6d19e2e and signed off at commit
627f130, which the release run at commit b9fa086 repeated.

## Building and testing

The project needs the installed `signoff` command (the sign-off of this
project), Verilator, Yosys, OpenROAD, KLayout (with its Python module under
`$PYTHON_EXE`), Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools listed with their versions and steps in [tools/](tools/README.rst).

    make ci            # the test command: model test, sign-off function
                       # checks, placement, equivalence, early sign-off,
                       # floorplan and scan targets
    make place         # synthesis, floorplan and placement of revision A
    make equiv         # the placed netlist against the RTL
    make check-targets # floorplan and scan targets on the placed DEF
    make eco gds       # detailed route, the ECO on it (clock trim and
                       # antenna repair), final netlist and GDS
    make signoff       # both revisions to GDS, their whole sign-off runs
                       # and the project's own checks (SIGNOFF_FLAGS=--record
                       # keeps their figures in runs/signoff.csv)
    make clock-split   # core_clk's tap arrivals split into trunk and leaf
                       # tree, global route against detailed route
    make views         # hand-off views: LEF, Liberty per corner, netlist,
                       # SPEF, SDC and GDS under build/nve/views
    make revb-eco revb-gds     # revision B from revision A's placed
                               # database (make place first)
    make revb-signoff  # revision B's part of make signoff: its whole
                       # sign-off, own checks, equivalence and the pin
                       # comparison
    make revb-views    # revision B's views under build/nve_revb/views
    make pin-compare   # every pin of revision B against revision A
    make antenna-strict revb-antenna-strict   # the kit's antenna deck,
                       # stricter, on each GDS (about 50 minutes each)
    python3 model/test_model.py   # the model against floating point
    tb/run.sh          # the testbench in Verilator, every run

Build results go to `build/`, which may be a link to a scratch disk. A stage
is rebuilt when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top module `nve` |
| tb/ | the self-checking testbench, written from the specification |
| model/ | the bit-accurate Python model, its test and the vector generator |
| tests/cases/ | testbench vectors generated by the model |
| tests/unit/ | unit benches of the RTL units |
| flow/ | constraints by mode, floorplan, power grid, scan, placement, routing, ECO and checks; revision B's own scripts in flow/revb/ |
| tools/ | everything that names a tool: synthesis script, command lines, versions |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |
