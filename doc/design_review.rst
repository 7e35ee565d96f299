Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. Every fault below is fixed
in the specification, and each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rotating the triangular factor with Givens rotations costs about 108
       real products a step, so a step of two interleaved tones on two lanes
       takes about 39 cycles instead of 18.
     - high
     - The deflation array works on P = F F^H, formed once at load. A step is
       select, one reciprocal square root and a rank-one downdate.
     - Assertion in ``nve_deflate`` bounding every step at 18 cycles, active
       in every bench run; the workload run's tone interval.
   * - R2
     - With prefix-norm rotations on the triangular factor,
       H = diag(1000, 1500, 1800, 2000) with s2 = 400 gives 0/0 rotation
       parameters and three zero vectors.
     - high
     - No prefix rotations exist in the P form.
     - Model test (order 3, 2, 1, 0); corners run with that channel and with
       triangular channels, checked bit for bit.
   * - R3
     - Three prefix norms a step through one reciprocal square root make a
       step at least 23 cycles.
     - medium
     - The P form needs one reciprocal square root a step.
     - As R1.
   * - R4
     - After the first step a placed row still has a norm and is selected
       again, or rows are ordered by unreduced norms (2, 1, 3, 0 against
       2, 1, 0, 3).
     - medium
     - Placed rows compare above every norm, by a flag above the key, and
       the next norms are the downdated diagonal.
     - Model test with a channel where the two orders differ; random and
       corners runs check the layer order of every packet.
   * - R5
     - A ring reset held for 2 us in mid-traffic is not seen by the core,
       can tear the configuration copy, and applies reset values of s2 to
       waiting tones.
     - high
     - The ring reset is synchronized into the core, clears the enable copy
       at once and blocks capture until a full handshake after it. s2 and
       tones per slot apply at a start of slot.
     - ring_reset run; unit bench of ``nve_config_sync`` over handshake
       phases.
   * - R6
     - A core reset after two beats of a tone shifts every later tone index,
       and a reset in mid-packet leaves the detector a six-beat packet.
     - high
     - After a core reset or a framing error the input discards beats up to
       the next start-of-slot tone. A tone with TLAST off beat 3 is dropped
       and counted. A core reset truncates the output packet, and the
       detector shares core_rst_n.
     - core_reset and framing runs.
   * - R7
     - s2 = 0 with a two-layer user, an all-zero channel, or a near-singular
       one gives a reciprocal square root of zero and vector magnitudes
       beyond a shared 4-bit exponent.
     - high
     - s2 below one LSB is raised to one. Every pivot is floored and
       counted. Each vector carries its own exponent.
     - corners run, with outputs and PIVOT_FLOORS checked against the model.
   * - R8
     - Enable cleared after beat 1 stalls a tone for ever, a tones-per-slot
       change at tone 400 flags a correct slot start, and an s2 written a
       byte at a time passes through zero.
     - medium
     - Enable is sampled at a tone's first beat, s2 and tones per slot apply
       at the next start of slot, and a ring frame writes a whole register.
     - registers run (writes in mid-slot).
   * - R9
     - A frame in the first ring cycle after ring reset loses bytes and
       writes the wrong register, and a reset in mid-frame passes a partial
       frame on.
     - medium
     - A frame starts with valid after an idle cycle, partial frames are
       dropped, and the node ignores three cycles after its reset.
     - ring_reset run; unit bench of ``nve_ring_node``.
   * - R10
     - The centre street would hold 13,500 cells at 83% local density with
       750 to 900 nets crossing it north to south.
     - medium
     - The factor unit sits in the factor channels beside its store.
     - Placed density map and global-route overflow of the first placement
       (runs, first placement): the street is about 51 % full and the
       global route overflows by 49 tracks with free tracks left. Regions
       for the factor unit cost 1 ns of setup, so the placer places it
       freely.
   * - R11
     - The unit estimates left out the multipliers, so the design is about
       42,000 cells rather than 32,000.
     - medium
     - Estimates costed from multipliers and flops. The outline follows the
       measured area, and LANES is chosen by the rule in the specification.
     - Cell count by unit of the first synthesis (runs, first synthesis):
       74,240 cells at LANES = 1, which meets the interval with 81 cycles.
   * - R12
     - About 7,000 sinks need five buffer levels, so the insertion delay is
       about 1.8 to 2.0 ns, and a planned 0.5 ns SRAM advance breaks the
       150 ps skew target.
     - medium
     - Insertion target 2.2 ns and no planned SRAM advance.
     - Skew and insertion script on the first clock tree (runs, first
       placement): 146 ps and 1.86 ns at the slow corner after global
       route, 170 ps and 1.87 ns after detailed routing (runs, first
       route). On the current layout, extracted with the LEF's via
       resistance as sign-off extracts it, the ECO stage's clock trim takes
       the routed tree from 199 to 141 ps at 1.95 ns (runs, second route).

Second review
-------------

A second reading of the plan against the requirements, with nothing run,
raised five more cases. Each got a directed test, an assertion or a model
check, run on the design as it stood. The first failed and was fixed in the
arithmetic, and the last was fixed in the configuration crossing. The other
three held for the plan but not for the design, whose specification had
already settled them, and their tests pass.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - H = diag(2000, 2000, 2000, 20) and s2 = 1 put 40 dB between the
       layers. With one exponent for the tone, the strong layers' diagonal
       entries of P are 8 LSB wide and their vectors come out 4.6 % small.
       With a weak entry of 4 they are zero.
     - high
     - Fixed. The Gram array gives each layer its own power-of-two scale,
       the factor word carries each layer's distance below the largest, the
       select compares the norms scaled back, and the nulling products use
       the channel shifted by the same distances. Widths are set by the
       error limits in the specification (section "Fixed-point loss"), which
       include correlated layers up to 60 dB apart.
     - Model test (both diagonal channels within 1e-3, and the spread test
       at -51.3 dB at the 99th percentile against -6.4 dB before); corners
       run with both channels and with correlated strong and weak layers,
       bit for bit; unit benches of the Gram array, the factor unit and the
       deflation array.
   * - S2
     - Slot n ends with 200 tones waiting in the ring when NOISE_VAR changes
       from 100 to 400 and slot n+1 starts. Taken at the start of slot, the
       new value would reach the 200 old tones.
     - high
     - Already handled. Each slot's s2 travels in a queue of four entries to
       the Gram array, and the input stalls at a tone boundary while the
       queue is full.
     - registers run: a 240-tone slot still waiting in the ring when s2
       changes and the next slot starts, then six short slots that fill
       the queue and stall the input, every output checked against the
       model with its own slot's s2.
   * - S3
     - Layers 2 and 3 identical and s2 at its floor saturate their norms at
       all ones, which ties with the all-ones mark of a placed row, so a
       placed layer is sent again.
     - medium
     - Already handled. A placed row carries a flag above the key, so it
       loses to every remaining row, however large its norm.
     - Unit bench of ``nve_crossbar`` (every placed pattern against keys at
       all ones); corners run with identical layers at s2 0 and 1; the
       sink's check that each packet holds each layer once, in every run.
   * - S4
     - What TONES_PER_SLOT does and what m_axis_tlast marks are not stated,
       so a 601st tone could start a slot, continue it or be dropped, and a
       detector might wait a whole slot for TLAST.
     - medium
     - Already handled, and stated more plainly. Only the start mark begins
       a slot, the count only feeds SLOT_ERRORS, and TLAST closes every
       packet.
     - framing run at 64 tones per slot: a tone past the count, a start
       mark one tone early, their indices and SLOT_ERRORS; the sink's
       check in every run that TLAST is on beat 3 of each packet alone.
   * - S5
     - A ring reset just before the core captures the configuration bundle
       clears the ring side asynchronously, so the core could store a mixed
       or metastable bundle before the synchronized reset blocks capture.
     - high
     - Fixed. The bundle loaded at the ring_clk edge where the request
       rose, so a ring reset at that edge could leave a runt request over a
       torn bundle. The bundle now loads the ring registers' next values at
       the edge where a launch register rises, and the request rises one
       ring edge later, so the handshake keeps its timing. The bundle registers have no reset and load
       only between handshakes, and the core's capture block, which the
       ring reset reached asynchronously, is synchronous (L1).
     - Assertions in ``nve_config_sync`` on the bundle's stability, active
       in every run, among them one that the bundle is stable at every
       ring_clk edge where the request rises; the unit bench of
       ``nve_config_sync`` makes the same check at each request rise. Both
       were seen to fail on the previous RTL. Both ring_reset runs sweep a
       ring reset across two handshakes in steps of three quarters of a
       core cycle and check the input stall, STATUS and the next slot's
       outputs.

Revision B floorplan
--------------------

The floorplan plan of revision B (specification, "Revision B") was read by a
reviewer who had no part in it and got only the requirements and the
specification. Five faults came back.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Every macro stays, and the select and swap of the deflation array is
       left to free placement in a narrower east zone. A register in the
       street and one in the east zone are at least 824 um apart, and two in
       adjacent factor channels reach each other only round the macro strip.
       The plan gave no figure for this path on the present netlist.
     - high
     - Measured at placement and global route of revision B and kept. After
       the ECO the select and swap, from the mode register into a working
       matrix, keeps +0.234 ns in revision B against +0.079 ns in revision A
       by our reading, and revision B's worst path (+0.103 ns) runs into a
       lane's operand register. Sign-off reads +0.134 ns of setup. No group
       or fence was added, since fences cost timing in revision A's trials.
     - Revision B's placement, global route and ECO reports; sign-off's
       slack on revision B.
   * - B2
     - ``make revb-check-targets`` accepted 56 +- 2 %, so a core 190 sites
       wider would have passed in CI.
     - medium
     - The window is 0.5 %. The floorplan script stops unless the core is
       the narrowest in whole sites that reaches 56 % on revision A's placed
       area, and sign-off holds the die to the derived area.
     - ``make revb-check-targets``; the floorplan script's checks; sign-off's
       goal on die_area_um2 for revision B.
   * - B3
     - The east zone's cells are packed 46 % denser and the eastmost VSS
       rails are fed from one side, with no IR figure for revision B.
     - medium
     - None needed in the plan: revision A's drop is 0.06 % of the supply,
       so even twice that stays far within the specification's 3 %.
     - Sign-off's IR check on revision B.
   * - B4
     - The plan argued that the tree gets shorter, but the latest sinks (ring
       capture registers and SRAM clock pins) stay, while the early ones come
       nearer the pin, so the spread can only widen, and the trim adds a
       fixed 0.1 ns.
     - low
     - The plan now says so. The estimates carry the LEF's via resistance,
       and the ECO's trim stays as the last step, with the clock targets
       stopping the stage if it falls short.
     - ``flow/clock_report.tcl`` after each stage of revision B (142 ps after
       the ECO, 871 leaf nets trimmed); sign-off's clock check (145 ps).
   * - B5
     - The revision A text still said 688 capture registers, where the
       per-layer arithmetic made it 704.
     - low
     - Corrected (8 x 48 + 5 x 64 = 704).
     - The floorplan logs of both revisions report 704 capture registers
       fixed at the SRAM pins (not checked against a count).

Clock distribution
------------------

The clock distribution (specification, "Clock trees") was written before its
first run and read by a reviewer who had no part in it and got only the
requirements and the specification. The reviewer worked the far end of a
ring channel, an SRAM clock pin, revision B's east zone, the shortest branch
at the fast corner and scan shift through it, with the kit's Liberty and
wire values. Five faults came back. The first runs of the stage and the
first whole sign-off then showed three more, listed after them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - No buffer adds less than about 0.10 ns at the slow corner, so pads in
       whole buffers leave tap middles up to 100 ps apart. With the leaves'
       spread and the routing margin the sinks span about 200 ps.
     - high
     - Fixed. Pads come in two kinds (sg13g2_buf_2 and sg13g2_buf_16), with
       each tap's own pad delays learned from its pads, a pad comes off a tap
       that passes the target, and the sizes of the tap's driver and last pad
       take up the rest.
     - Skew by tap in ``cts_clock_taps.txt`` and the clock report at every
       stage (runs, clock distribution).
   * - C2
     - sg13g2_slgcp_1, the only clock gate, driving seven branch drivers
       takes about 0.73 ns with a 0.79 ns slew, so the latest gated tap
       reaches 2.26 ns before routing.
     - high
     - Fixed. A sg13g2_buf_16 follows every gate. The first run without it
       measured gated taps up to 2.63 ns unpadded.
     - Unpadded tap middles in ``cts_taps.txt``.
   * - C3
     - Registers on different clocks share only the root and spine, so 5 %
       OCV charges setup about 0.18 ns on paths between taps, which the
       budget did not carry.
     - medium
     - Measured, not changed. The setup slack after each stage is read
       with pessimism removal on the whole path, as sign-off reads it.
     - Setup at every stage and sign-off's slack (runs, clock distribution).
   * - C4
     - Revision B's clock section still named 100 ps for the tree builder
       and the old tree's figures, which with the new budget gives 200 ps.
     - medium
     - Fixed. Revision B takes the same stage and settings, 50 ps for the
       leaf trees, and its section gives its own measured figures.
     - Revision B's clock report at every stage.
   * - C5
     - At LANES = 2 the root would drive eight gates and the head buffer,
       nine loads against a fanout limit of 8.
     - low
     - Fixed. The gates have a root of their own, whose spine is split by
       buffers when more than eight gates are found. The ungated clock has
       its own root.
     - The stage stops on a net over the fanout limit (sign-off's
       electrical check on every whole run).
   * - C6
     - Found at the first run: a hub at half the core height sends the clock
       of a southern tap up the street and back down, 1,088 um more than its
       Manhattan distance from the pin, so the southern east band was the
       latest tap (2.29 ns unpadded).
     - medium
     - Fixed. Buses start at their lowest load and each gate stands at the
       height of its lowest tap, so every tap is reached along its shortest
       way from the pin.
     - Unpadded tap middles in ``cts_taps.txt``.
   * - C7
     - Found at the first runs: pads put at one hub and legalized together
       moved by up to 100 um, so the pads' delays measured before
       legalization were off by up to 60 ps.
     - medium
     - Fixed. Pads stand at their tap and are legalized in every round.
     - Balance rounds in the clock stage's log.
   * - C8
     - Found at the first whole sign-off of the new tree: the tree builder
       left 13 taps of 9 to 18 sinks without a tree, so each tap's driver
       broke the fanout limit of 8, which our clock report did not count.
     - high
     - Fixed. Such a tap's sinks are shared out among leaf buffers of at
       most 8 sinks each.
     - Sign-off's electrical check in the whole runs of both revisions at
       commit c97cfd9 and in release 1.1 (runs, clock distribution and
       release).

Later findings
--------------

Cases found after the reviews, by the benches, the checks or by reasoning on
the design, each with its fix and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A ring reset that falls inside a core_clk setup or hold window clears
       the enable copy at an arbitrary point of the cycle, because the core's
       synchronizer asserts it at once. s_axis_tready can go metastable, and
       the input's write stage can see the old enable in some registers and
       the new one in others. The core ends of both handshakes are cleared
       the same way and feed the capture of s2 and tones per slot. A core
       reset at a status bundle load can send one bundle with a mix of old
       and cleared counts to the mirror.
     - high
     - Fixed. The core samples the ring domain's reset through a two-flop
       synchronizer with no reset and clears its enable copy, blocks capture
       and clears its handshake ends at core_clk edges. The ring side loads
       the configuration bundle a ring cycle before it raises the request,
       so the bundle stays whole while the core has not yet seen the
       reset. The status side loads its bundle three core cycles before
       the request and raises it only while a synchronized core reset stays
       inactive, so a bundle loaded where the core reset asserts is never
       delivered.
     - Unit bench of ``nve_config_sync``: every core register of the
       crossings changes only at a core_clk edge, the reset is seen by the
       third edge and the enable copy is low by the fourth, and no status
       bundle loaded in the cycle in which the core reset asserts is
       delivered, with core resets aimed at the loads. The top unit bench
       checks s_axis_tready at a tone boundary five core edges into a ring
       reset. The ring_reset runs of the testbench sweep ring resets in phase
       across the handshakes.
   * - L2
     - Our router's antenna check and sign-off's read the SRAM pins
       A_ADDR[2], A_ADDR[3] and their BIST twins differently. The kit's LEF
       gives their gate area on Metal3 alone, so our check charged no Metal2
       to them, and sign-off read a ratio of 241 (200 allowed) on a net that
       our check passed at 141.
     - medium
     - Fixed. The flow reads copies of the SRAM LEFs that give those pins
       the same gate area on Metal2, so our check reads the nets at or above
       sign-off's ratio. The blanket 55 % repair margin gave way to 10 %.
     - Sign-off's antenna check on every whole run; our check in the route
       and ECO stages (runs, third route); the kit's deck in a stricter form
       on both revisions' layouts of releases 1.0 and 1.1 (runs, release).
   * - L3
     - The tree builder balances on straight wires. After global and
       detailed routing the tree spreads by 80 to 150 ps over its own skew,
       the latest leaves being those in the ring channels, which the clock
       reaches round the macro strips.
     - medium
     - Partly fixed by the clock distribution (table "Clock distribution").
       The clock stage builds the trunk from the floorplan and leaves the
       builder only the leaf trees inside macro-free regions. The layouts
       of commit 8c79313 route at 161 ps (A) and 168 ps (B), over 150 ps,
       and meet it only after the ECO's trim of 7 and 57 leaf nets (129 and
       140 ps).
     - ``flow/clock_report.tcl`` after each stage, stopping ``make cts`` and
       ``make eco``; sign-off's skew at the port registers (runs, clock
       distribution).
   * - L4
     - The four-state check drove idle inputs to known values, so an unknown
       behind a valid that is low never reached an output.
     - low
     - Fixed. A second four-state run leaves the stream and ring data
       unknown whenever their valid is low, in traffic.
     - ``make xcheck``, both runs. A register without reset on a path to
       m_axis_tvalid fails them. One on the input's slot-sync flags does not
       (the unknown clears at the first clock edge in reset).
   * - L5
     - Setup repair at placement put a flop of the core reset synchronizer
       back on the core_rst_n port net beside its buffer, which sign-off's
       electrical check fails.
     - low
     - Fixed. Port nets are kept from every repair.
     - Sign-off's electrical check (port buffers) on every whole run.

Spare cells and revision nve_revb_eco1
--------------------------------------

The spare cells ("Spare cells") and the status change of revision
nve_revb_eco1 ("Revision nve_revb_eco1") were reviewed by one reviewer who had
no part in them and got the requirements and those sections. The reviewer
worked the cases below through them, with an event model of the status
handshake that let each synchronizer take the old or the new value near an
edge (144,000 core resets at random phases), and recomputed the figures.
Cases found sound: a read during a mirror update returns a whole value; core
resets under one core_clk cycle and of one to three cycles clear every
counter; a reset at every phase of the status handshake (load, wait, request
before and after the capture, acknowledge) never delivers a mixed bundle or
an old bundle after a new one, and the model's latest capture of a cleared
bundle came 418.6 ns after the fall, inside the derived 601.5 ns; core and
ring resets overlapping in either order; the spare flops change the tree's
skew by 2 ps on revision B's clock stage; one flop and one xnor2 near the
status logic would carry the change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The spares go in before the clock trees, so revision B is laid out
       again: 56 taps against 55, 180 more core_clk sinks, 581 tracks of
       global-route overflow against 549, and every base layer differs from
       release 1.1. The frozen netlist gains about 2,000 cells that are
       neither buffers nor sizes, and revision B's sign-off file named no
       exception for them.
     - high
     - Revision B with spares is a new layout of release 1.2 and is signed
       off again. The spares carry no function (outputs open), which the
       equivalence with the frozen netlist proves, and they stand under
       ``except`` in revision B's ``[frozen]`` table with that reason.
       nve_revb_eco1 is metal-only against this layout, not release 1.1's.
     - Sign-off's frozen check of nve_revb; nve_revb_eco1's frozen check
       (base layers) against revision B's final DEF.
   * - E2
     - The ECO builds the new register from a plain spare flop, so
       nve_revb_eco1 has a register outside every scan chain, against the
       full scan of the requirements. The project's target check on the
       spare-bearing placement also reports 184 registers that are not scan
       flops.
     - medium
     - Fixed. Spare flops are sg13g2_sdfrbpq_1 with their scan pins tied
       low, and the ECO stitches the flop that it takes into the chain just
       ahead of the nearest scan flop on its own leaf clock net. The scan
       shift check passes over spare flops only while their output is open.
     - ``make eco-scan-shift`` on the ECO's netlist; the ECO's timing in
       shift mode.
   * - E3
     - The plan, the interface and the bench named different ring_clk edges
       for the moment a read is taken, so the bench judged 640 ns from one
       edge earlier than the plan. The margin of T was given as about one
       core cycle (it is 38.5 ns), and the interface's table of meeting
       requests still gave revision B's outcome.
     - low
     - Fixed. One definition (the node's edge, one after byte 1 at
       ring_in_data), the bench's earlier edge stated as the stricter one,
       the measured figure given on both edges, and the table's row
       completed for nve_revb_eco1.
     - ``make eco-test`` (the core reset runs, which run the status test).
   * - E4
     - A core_rst_n pulse below the reset synchronizer's minimum pulse width
       (0.18 to 0.85 ns at the slow corner) can clear some counters and not
       others, so the rule can't hold for a reset of any length.
     - low
     - The interface states a minimum core_rst_n low time of 1 ns.
     - Not simulated: the bench's models have no pulse-width checks.
   * - E5
     - The reach was derived from an inverter's transition. xnor2_1 and
       o21ai_1 reach 1.17 and 1.36 ns at 90 fF, and 250 um of wire on a
       register's output adds about 0.2 ns, more than revision B's setup
       margin. A cluster's spread over free sites (up to 46.6 um) was never
       measured.
     - low
     - The derivation gives the transitions of every gate (within the 2.5 ns
       limit), says that the reach bounds the wire and not the timing, and
       the stage reports each cluster's spread. Each ECO's timing is checked
       on its own extraction.
     - ``spares.txt`` of both revisions; the ECO stage's timing report.
   * - E6
     - The spare area and count were those of an older mix, and the cost
       left out the clock tree: about 200 more core_clk sinks and a tap
       (``free_street0``) of spare flops alone in both revisions.
     - low
     - Figures restated from the final run, with the sinks and taps.
     - Run record of the spare cells.
   * - E7
     - Eighteen clusters stand in the centre street, where revision B's
       global route leaves most of its overflow (461 of 581 tracks there),
       and no routing is set aside for an ECO net that crosses it.
     - low
     - None for this change, whose nets stay in the ring channel on Metal2
       and Metal3, under 80 um each. A change that crosses the street
       would need Metal4 there and is listed as a weakness.
     - ECO stage's list of rerouted nets and their layers.
   * - E8
     - T was derived at the core_clk period of 7.142 ns. Seventeen of its
       steps are core_clk edges, so at the bench's 11.1 ns period the bound
       is 669 ns, and a zero-delay bench can't show it.
     - low
     - The specification states that the bound holds up to a 9.4 ns
       core_clk period and grows by 17 periods beyond.
     - Derivation only; the bench's 11.1 ns run measures 350 ns.
   * - E9
     - The rule forbids old counts but bounds no freshness, so a mirror that
       takes only every second bundle passed the whole bench.
     - low
     - The specification adds a freshness bound derived from the handshake
       (a count read more than T after a reset was held in the core within
       the 600 ns before the read), and the ECO's test checks it.
     - ``make eco-test``; the every-second-bundle fault fails it.
