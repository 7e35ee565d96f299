Mutants
=======

The sign-off command's mutation check (``signoff run signoff/nve.toml --only
mutants``) draws 30 mutants over all modules and 20 more in control logic,
and runs the twelve testbench runs on each. It runs in CI on every landing.

The first draw left six survivors with the bar met (26 of 30 and 17 of 20).
Each was planted by hand in a scratch copy of the RTL and its effect traced.
One of them got a better test. The framing run now drives FRAME_ERRORS into
saturation (about 65,560 dropped tones, one a cycle, each a beat with
start-of-slot and TLAST both high) and reads 0xffff back. The rest change
nothing that the specification fixes at the ports. For each of those, a
cycle-by-cycle trace of every output port over all twelve runs was compared
with the unchanged RTL and found identical. That comparison and the reasoning
below are the evidence, not a formal proof.

======================================  ===========================================
mutant                                  why no test at the ports catches it
======================================  ===========================================
``nve_sequencer`` gram_slot bit 7       the inverted bit toggles every cycle after
inverted after a grant                  the grant, and the Gram array samples the
                                        tag an even number of cycles later
``nve_rsqrt`` shift constant for an     the factor unit's pivot is floored at
operand below 2**6                      2**14, so that input never occurs there
``nve_crossbar`` conjugate flag of      the flags are all clear at step 0, the only
one entry stuck at 0                    step at which that swap happens
``nve_deflate`` step not cleared at     the step count is already 0 from the load
the end of the load                     and cannot change before it
``nve_sequencer`` arbitration           both readers are served in some order; the
preference stuck at 0                   specification leaves the order free and
                                        interval and data are unchanged
``nve_gram`` accumulator valid held     the next tone's first product clears the
two cycles longer                       accumulator and nothing reads it between
======================================  ===========================================

After the better test: 27 of 30 over all modules and 17 of 20 in control
logic, coverage 100 % of lines and 99.6 % of branches, bench 5.1 s of CPU in
all (sign-off run under ``build/signoff/mutants``).

The per-layer arithmetic (runs, second route) changed the RTL of the Gram
array, the factor unit and the deflation array. The fourth whole sign-off
run at commit 37a4dbe drew the same six survivors, with 27 of 30 and 17 of
20 caught, 100 % of lines and 99.1 % of branches covered.
The fifth run at commit 5d0074e, on the layout extracted with the LEF's via
resistance, caught 27 of 30 and 18 of 20. Its proof set the Gram array's
valid mutant aside as equivalent, and the other five survivors are those
above.

For the ring reset taken into the core as a synchronized level, one targeted
mutant was planted by hand in a scratch copy of that RTL. It clears the
core's enable copy again from an asynchronous reset that includes the ring
reset, as the design did before. Both ring_reset runs fail on it in the sweep
of ring resets over the core_clk period, at all twelve phases, with
"s_axis_tready low after edge 1, expected high through edge 3". The check of
output timing in every run does not fire on it, because s_axis_tready still
comes from a register and moves only at core_clk edges. The earlier parts of
the ring_reset runs passed with the same mutant. The sign-off mutation check
was not run again for this.
