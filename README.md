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
are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

Revision A is routed, trimmed by an ECO on the routed database and streamed
to GDS, and its latest whole sign-off run gave SIGNOFF PASS
([second_route](runs/second_route.rst)). The project's own checks pass:
floorplan and scan targets, the scan shift through all nine chains, the
four-state check, and the clock tree's skew and insertion. `signoff/pending`
lists no open item. The hand-off views are built by `make views`. Revision B
is still to come.

RTL freeze is declared at commit 6530247, the last commit that changed
`rtl/`. It follows the per-layer Gram scale, which a second review of the
plan called for (doc/design_review.rst, S1). The outline follows from the
area measured after that change: 1.344 mm2 of placed cells and 1.033 mm2 of
macros at 50 % give a core of 4.75 mm2, which is 2,758 x 1,724 um at 1.6:1.

| target | specification | measured | run |
|---|---|---|---|
| tone interval (workload run) | at most 96 cycles | 81 cycles at LANES = 1 | bench, `make ci` |
| cells, planned size | about 32,000 (customer estimate) | 81,472 after synthesis | [second_route](runs/second_route.rst) |
| setup, slow corner, 140 MHz | met with OCV and 0.2 ns uncertainty | +0.154 ns at sign-off, extracted parasitics | [second_route](runs/second_route.rst) |
| hold | met at slow and fast | +0.080 ns at sign-off (fast) | [second_route](runs/second_route.rst) |
| utilization, revision A | 50 % | 49.9 % after placement, 51.1 % in the final layout | [second_route](runs/second_route.rst) |
| clock skew and insertion (own script) | 150 ps, 2.2 ns at slow | 141 ps, 1.95 ns after the ECO's trim (199 ps before it); sign-off's figure 141 ps | [second_route](runs/second_route.rst) |
| die area, revision A | at most 4,860,000 um2 (outline fixed at RTL freeze) | 4,851,807 um2 (2,778.24 x 1,746.36 um) | [second_route](runs/second_route.rst) |
| utilization, revision B | 56 % | open | |
| channel input delay | 2.9 ns | met at sign-off, counted from the tree's mean arrival | [second_route](runs/second_route.rst) |
| vector output delay | 3.2 ns | met at sign-off, counted from the tree's mean arrival | [second_route](runs/second_route.rst) |
| ring input and output delay | 18 ns | met at sign-off, counted from the tree's mean arrival | [second_route](runs/second_route.rst) |
| static IR drop | at most 3 % per rail | 0.06 % on VDD and 0.04 % on VSS at sign-off | [second_route](runs/second_route.rst) |
| signal layers | Metal1 to Metal5 | held by the flow and by `make check-targets` | |
| vector error, layers up to 60 dB apart | 99th percentile below -40 dB (specification) | -51.3 dB (model test) | `python3 model/test_model.py` |
| line and branch coverage | 90 % | 100 % lines, 99.1 % branches | `make ci` |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | [mutants](runs/mutants.rst) |

Known weaknesses, found by the benches, the checks or by reasoning, and not
yet fixed:

- Rank-one channels at an s2 of 0 or 1 floor their pivots and clamp their
  outputs, and an ill-conditioned channel at high SNR can lose several dB on
  one layer (8.4 dB on the worst of 1,000 typical channels), because the
  factor has one scale for the tone (doc/plan.rst, "Fixed-point loss").
- A ring reset clears the core's enable copy asynchronously to the input
  interface's flops, and a core reset at the moment a status bundle is loaded
  can leave one mixed bundle until the next handshake. Neither is judged by
  the crossing check. The bench's ring reset sweep covers handshakes in
  steady state, not the blocked first handshake after a reset.
- The four-state check (`make xcheck`) runs with idle inputs, so an unknown
  that an idle input hides (the input's configuration-valid and slot-sync
  flags) does not reach an output there. The scan shift check has no capture
  cycle and no timing.
- The flow reads copies of the SRAM LEFs that give A_ADDR[2], A_ADDR[3] and
  their BIST twins a gate on Metal2 as well as Metal3, as sign-off's antenna
  check counts them. Our check also counts those pins' own metal inside the
  macro, so it reads them 53 to 72 above sign-off and repairs their nets
  earlier than needed.
- The clock tree is balanced on estimates that count no via resistance, so
  after routing it spreads to about 200 ps and the ECO buffers about 190
  leaf nets to bring it within 150 ps, at a cost of 30 ps of hold.

Figures come from commit 5d0074e and the runs recorded in [runs/](runs/README.rst).

## Building and testing

The project needs the installed `signoff` command (the sign-off of this
project), Verilator, Yosys, OpenROAD, Python 3 with NumPy, the IHP SG13G2
kit under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools listed with their versions and steps in [tools/](tools/README.rst).

    make ci            # the test command: model test, sign-off function
                       # checks, placement, equivalence, early sign-off,
                       # floorplan and scan targets
    make place         # synthesis, floorplan and placement of revision A
    make equiv         # the placed netlist against the RTL
    make check-targets # floorplan and scan targets on the placed DEF
    make eco gds       # detailed route, the ECO on it (clock trim and
                       # antenna repair), final netlist and GDS
    make signoff       # everything to GDS, the whole sign-off run and the
                       # project's own checks (SIGNOFF_FLAGS=--record keeps
                       # its figures in runs/signoff.csv)
    make views         # hand-off views: LEF, Liberty per corner, netlist,
                       # SPEF, SDC and GDS under build/nve/views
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
| flow/ | constraints by mode, floorplan, power grid, scan, placement and checks |
| tools/ | everything that names a tool: synthesis script, command lines, versions |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | the table of runs and a record of each run that decided something |
