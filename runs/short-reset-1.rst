short-reset-1: core reset pulses shorter than the interface's minimum
=====================================================================

A scratch hunt for stray beats (eco-mutants-1) pulsed ``rst_n`` for one to
three cycles in mid-traffic, and the bench's own acceptance and record
checks then failed. This probe found out whether the design or the bench's
model was at fault. It ran on the 1.0 design in a scratch clone, with one
scratch run added to the bench (``short_reset``, not committed): twelve core
resets of 1, 2 and 3 cycles in turn, 0 to 43 cycles after the first record of
a full burst, with 24 blocks queued and result requests in flight. Each
pulse was driven and released at falling ``clk`` edges. It ran in sign-off's
own bench (``signoff run signoff/psu.toml --only lock,design,bench``).

The run failed after the first one-cycle and two-cycle pulses::

    texel beat taken at clk edge 1 after the core reset, expected edge 25
    record ...8860, expected ...4bf2

The cause is in the bench. ``rst_n`` reaches the core through the two flops
of ``psu_reset_sync``, so the reset holds ``tex_ready`` low only from the
third edge after the first low sample. After a pulse of one or two cycles the
texel port still takes beats at the first and second edges after the
release, and the reset then clears those blocks. The bench marks a block as
one that may be lost only while ``rst_n`` itself is low, so it waited for
records of those blocks, and its release check allows no beat before edge
25. Traced on internal signals for a one-cycle pulse (bench cycles):

=====  ============================================================
cycle  event
=====  ============================================================
3212   ``rst_n`` sampled low, a beat taken
3213   ``rst_n`` high again, a beat taken
3214   synchronized reset high for one cycle, reset request rises,
       a beat taken
3215   core reset rises, ``tex_ready`` falls, wait counter busy
3232   returning reset rises (18 cycles after the synchronized reset)
3233   returning reset falls, wait counter done
3235   core reset falls
3237   ``tex_ready`` high, the first beat taken at edge 25
=====  ============================================================

The design keeps the specification's promise for these pulses too: the reset
request stays high without a gap from the first synchronized cycle until the
returning reset has passed, the first beat after the release is taken at
edge 25, STRAY_BEATS stays 0 through all twelve resets, and every record
that leaves is correct and in order. The 12 beats taken after a release (two
for each one-cycle pulse, one for each two-cycle pulse, seeds 1 to 7) gave
no record, as the reset requires.

Pulses shorter than three cycles are outside the interface, which asks for
at least three. The interface document's sentence on them was vague, and
the testbench notes called two cycles the shortest allowed. Both are
corrected. The bench's model stays as released, since every released run
holds ``rst_n`` low for three cycles or more, where a model that follows the
synchronizer gives the same results. Such a model was tried in the scratch
clone: with it the short run passed (15 of 15 runs) and sign-off's mutant
draw on the 1.0 design gave the release's figures (27 of 30, control 20 of
20, the same survivors).

Not checked: short pulses in load mode or together with an APB reset, short
``presetn`` pulses, the seed port at the first two edges after a release,
and the gate-level netlist.
