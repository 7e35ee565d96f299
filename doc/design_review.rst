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
     - Placed rows hold all ones in the norm registers and the next norms
       are the downdated diagonal.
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
       route). The skew target is missed and stays open.
