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

Release 1.3 is declared at commit 4842f12. Revision A is signed off.
Revision B and nve_revb_eco1 are not signed off: their parasitics check is
open, because the sign-off's extraction leaves one spare cells' tie net
(spare_street2_5_low_3) in two unconnected parts ("1 of 100257 loaded nets
have no or partial parasitics" at every corner), while the sign-off's LVS
finds the net whole and the flow's extractor, reading the same DEF with the
same rules, joins all nine pins. This is a fault of the sign-off command,
listed in signoff/pending as a `tool:` row, and every other check of both
levels passes. The layouts handed over are those of the release run.

One `make signoff` in a fresh clone of commit 4842f12 with an empty build
folder rebuilt every level from the RTL to GDS and gave
([release](runs/release.rst)):

- revision A: SIGNOFF PASS (30 checks, the lock and the record among them),
  with its floorplan and scan targets, scan shift, four-state runs and
  views passing.
- revision B: SIGNOFF OPEN (30 passed, parasitics open), with the
  equivalence with the frozen netlist (EQUIVALENT), its targets, scan
  shift, four-state runs, views and the pin comparison (291 pins) passing.
- nve_revb_eco1: SIGNOFF OPEN (30 passed, parasitics open), with its own
  bench runs and scan shift passing.

The run was made without the sign-off's release bars, which fail on any
pending row. Release 1.3 mends the configuration crossing of release 1.2,
which could hand the core a torn bundle at a ring reset (design review,
S5). Earlier releases are 1.2 (commit 943c0c7), 1.1 (commit 20968d4) and
1.0 (commit b9fa086), with their runs in [release](runs/release.rst).

RTL freeze was declared at commit 8ccfccd. Commit 8c79313 changed `rtl/`
after it, for the configuration crossing alone (`nve_config_sync` and
`nve_ring_node`). Revision A's scan-inserted netlist as placement writes it
(`build/nve/place.def` and `place.v`) is the frozen netlist of revision B,
which changes only buffers, cell sizes and hold cells, so revision B takes
that change through revision A's netlist. Its outline was derived from
revision A's placed area at commit e405767: 1,332,758 um2 of cells and
1,032,702 um2 of macros fill 56 % of a core 5,105 sites wide.

| target | specification | revision A | revision B | nve_revb_eco1 |
|---|---|---|---|---|
| sign-off, release 1.3 run | SIGNOFF PASS | PASS | OPEN on parasitics (`tool:` row) | OPEN on parasitics (`tool:` row) |
| tone interval (workload run) | at most 96 cycles | 81 cycles at LANES = 1 (bench, `make ci`) | same RTL | 81 cycles (patched RTL) |
| cells, planned size | about 32,000 (customer estimate) | 81,809 after synthesis | frozen netlist | 82,295 after synthesis of the patched RTL |
| setup, slow corner, 140 MHz | met with OCV and 0.2 ns uncertainty | +0.079 ns at sign-off (func), +0.057 ns at the route stage | +0.139 ns (func), +1.077 ns (shift) | +0.139 ns (func), +1.077 ns (shift) |
| hold | met at slow and fast | +0.106 ns at sign-off (fast) | +0.101 ns | +0.101 ns |
| utilization | 50 % (A), 56 % (B) | 49.8 % placed (50.5 % with spares), 52.1 % at sign-off | 56.2 % placed (57.0 % with spares), 58.5 % at sign-off | as revision B, no cell changed |
| die area | at most 4,860,000 um2 (A), goal from the 56 % outline (B) | 4,851,807 um2 (2,778.24 x 1,746.36 um) | 4,314,487 um2 (2,470.56 x 1,746.36 um), goal 4,314,488 | as revision B |
| clock skew and insertion (own script) | 150 ps, 2.2 ns at slow | 160 ps, 1.826 ns after the route, 129 ps after the ECO's trim | 168 ps, 1.935 ns after the route, 140 ps after trimming 57 leaf nets | as revision B (140 ps) |
| channel input, vector output, ring delays | 2.9, 3.2, 18 ns | met at sign-off, counted from the tree's mean arrival | met at sign-off | met at sign-off; ring domain +5.65 ns setup, +0.12 ns hold in the ECO's own report |
| static IR drop | at most 3 % per rail | 0.07 % at sign-off | 0.09 % at sign-off | 0.09 % |
| power, workload run | | 79.7 mW, 21.6 mW of it in the clock trees | 81.0 mW, 22.8 mW in the clock trees | 81.0 mW, 22.8 mW in the clock trees |
| signal layers | Metal1 to Metal5 | held by the flow and `make check-targets` | held by the flow and `make revb-check-targets` | Metal1 to Metal5 and Via1 to Via4 change; base layers, TopVia1 and TopMetal1 held (sign-off frozen check) |
| pins against revision A | kept (east: order, layer, distance from the southeast corner) | | `make pin-compare`: PASS, 291 pins, shape sizes included | pins, pin order and outline held (sign-off frozen check) |
| equivalence with the frozen netlist | proved | | EQUIVALENT (`make revb-equiv`), sign-off frozen check PASS (logic and pin order kept, spares excepted; 19,020 cells added, 10,535 removed, 2,677 resized, 80,970 moved) | sign-off equivalence with the patched RTL's synthesis PASS; 0 cells added, removed, resized or moved, 26 nets rerouted |
| spare cells | | 108 clusters, 2,810 cells, 36,575 um2, every register within 195 um | 91 clusters, 2,368 cells, 30,838 um2, within 190 um | 8 taken, 54 to 76 um away |
| vector error, layers up to 60 dB apart | 99th percentile below -40 dB (specification) | -51.3 dB (model test) | same RTL | same arithmetic |
| line and branch coverage | 90 % | 100 % lines, 99.1 % branches | same RTL | 100 % lines, 99.1 % branches (patched RTL) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same RTL | 27 of 30, 18 of 20 (patched RTL) |

Known weaknesses, found by the benches, the checks or by reasoning, and not
yet fixed:

- Revisions B and nve_revb_eco1 are not signed off. The sign-off's
  extraction leaves the spare cells' tie net spare_street2_5_low_3 in two
  parts in every run since commit 8c79313, the release run included, while the sign-off's LVS
  finds it whole and the flow's extractor, reading the same DEF with the
  same rules, joins all nine pins ([config_crossing](runs/config_crossing.rst),
  [views_check](runs/views_check.rst)). The item stands in signoff/pending
  as a fault of the sign-off command.
- OpenROAD, and with it the sign-off, reads every output port better than
  the layout tool by the early to late spread of the reference register
  that its budget counts from (0.168 ns at the slow corner on revision A),
  because it takes that register's arrival on the side of the data path.
  Revision A meets the layout tool's stricter reading (+0.300 ns of hold
  and +1.992 ns of setup at its output ports). The views check compares the
  two timers away from the output ports only
  ([views_check](runs/views_check.rst)).

- Rank-one channels at an s2 of 0 or 1 floor their pivots and clamp their
  outputs, and an ill-conditioned channel at high SNR can lose several dB on
  one layer (8.4 dB on the worst of 1,000 typical channels), because the
  factor has one scale for the tone (doc/plan.rst, "Fixed-point loss").
- The clock trunk's balance leaves core_clk skew close to the 150 ps target
  after the route stage, and over it with spares (161 ps on A and 168 ps on
  B at commit 8c79313 before the ECO's trim, 129 and 140 ps after it; 142
  and 194 ps at release 1.2), because its
  pads come in steps of about 0.1 ns and taps move by tens of ps between the
  global and the detailed route. The balance at global route now corrects
  its estimates by each tap's leg, height and leaf tree, which takes the
  spread of the estimate error from 149 to 125 ps (A) and from 174 to
  116 ps (B) (`make clock-split`,
  [spare_cells_eco](runs/spare_cells_eco.rst)); what is left is not
  explained by those three. At release 1.2, on revision B the route stage's pads on the
  four earliest taps cost 0.10 to 0.20 ns on the extraction against about
  0.12 ns expected, and left three taps up to 37 ps past the latest one,
  because a pad's delay depends on the cell ahead of it and the tap behind
  it, and the balance prices each kind of pad alone. Skew at the fast
  corner is not balanced.
- Setup is lower than with release 1.0's tree (+0.079 ns on revision A in
  the release 1.3 run, against +0.179 ns on revision A at
  sign-off), because registers on different taps share
  only the roots and spines, so OCV charges more of each clock path.
- Power rose with the spare cells (81.2 mW on revision A and 80.5 mW on B
  at release 1.2, 79.7 and 81.0 mW at commit 8c79313, against 77.9 and
  78.2 mW at release 1.1). By sign-off's power of each
  instance, the spare flops take 1.30 and 1.09 mW, because their clock pins
  toggle every cycle, and the clock trees that reach them 1.21 mW on each
  revision; on revision A, timing repair's buffers and upsized cells add
  0.79 mW ([spare_cells_eco](runs/spare_cells_eco.rst)).
- Revision B's global route leaves 584 tracks over the reduced capacity in
  the centre street and at the factor column's east end at commit 8c79313
  (594 at release 1.2, 549 at release 1.1, 480 with release 1.0's tree). The detailed
  route finished clean, but small changes of placement move this figure by a
  factor of two.
- In revisions A and B the status mirror keeps its pre-reset counts while a
  core reset lasts and for up to 405 ns after it ends, and a status bundle
  already handed over when a core reset asserts is delivered with the old
  counts (specification, "Core reset alone"). Revision nve_revb_eco1 fixes
  this: a read more than 640 ns after core_rst_n falls never returns a
  count from before the reset. Dropping the synchronized level from the
  configuration capture is not caught by any bench, since zero-delay
  simulation never resolves the two synchronizers differently, and neither
  is the ECO's guard against a mixed bundle.
- The ECO's router leads 19 of its 24 nets up to Metal4 or Metal5 although
  their global routes keep to Metal1 to Metal3, so nve_revb_eco1 changes all
  five routing metals and Via1 to Via4 (TopVia1, TopMetal1 and the base
  layers stay). Routing the change against the other nets held as fixed
  wiring was not tried.
- The ECO's status test catches a request 28 cycles slower only at the
  11.1 ns period, and a bundle loaded 20 cycles ahead of its request in 15
  of 16 runs (faults in copies of the patched RTL, seeds 1 to 8 at both
  periods, [spare_cells_eco](runs/spare_cells_eco.rst)). It drives core
  resets shorter than the 1 ns minimum that the interface states, which
  pass only because the simulation has no pulse-width check.
- Spare clusters spread up to 52 um over free sites against the plan's
  30 um allowance (the farthest register still lies within 195 um of a
  cluster). Eighteen of revision B's clusters stand in the congested centre
  street, and no routing is set aside there for an ECO net.
- The four-state check misses a register left without reset on the input's
  slot-sync flags, because the unknown clears at the first clock edge in
  reset. The scan shift check has no capture cycle and no timing.
- Our router's antenna check also counts the SRAM pins' own metal, so it
  reads those nets 53 to 72 above sign-off and repairs them earlier than
  needed.

Figures come from the runs recorded in [runs/](runs/README.rst). Those not
marked as an earlier release's or commit's come from the release 1.3 run
at commit 4842f12 ([release](runs/release.rst)); clock skew and insertion
come from our clock report on the same layouts.

## Building and testing

The project needs the installed `signoff` command (the sign-off of this
project), Verilator, Yosys, OpenROAD, KLayout (with its Python module under
`$PYTHON_EXE`), Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools listed with their versions and steps in [tools/](tools/README.rst).

    make ci            # the test command: model test, sign-off function
                       # checks, placement, equivalence, early sign-off,
                       # floorplan and scan targets, nve_revb_eco1's bench
                       # runs
    make place         # synthesis, floorplan and placement of revision A
    make equiv         # the placed netlist against the RTL
    make check-targets # floorplan and scan targets on the placed DEF
    make spares        # spare cells after placement (revb-spares for B)
    make eco gds       # detailed route, the ECO on it (clock trim and
                       # antenna repair), final netlist and GDS
    make signoff       # revisions A, B and nve_revb_eco1 to GDS, their
                       # whole sign-off runs and the project's own checks
                       # (SIGNOFF_FLAGS=--record keeps their figures in
                       # runs/signoff.csv)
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
    make eco-test      # nve_revb_eco1: eco/'s patches on copies of rtl/
                       # and tb/, and the core reset runs, which run the
                       # status test
    make eco-layout eco-gds    # nve_revb_eco1: the changed logic found
                       # against revision B's final netlist, mapped onto
                       # spares and routed on its final database
    make eco-signoff   # nve_revb_eco1's part of make signoff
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
| flow/ | constraints by mode, floorplan, power grid, scan, placement, spare cells, routing, ECO and checks; revision B's own scripts in flow/revb/, revision nve_revb_eco1's in flow/eco1/ |
| eco/ | revision nve_revb_eco1's RTL and testbench changes, as patches that make applies to copies |
| tools/ | everything that names a tool: synthesis script, command lines, versions |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |
