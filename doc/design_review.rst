=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. Each row is a fault shown with
a concrete case, and the plan was corrected before the RTL was written. Rows S1
to S3 are further cases in the shift constraints, the mode change and the IR
set-up. Rows I1 to I7 were found during implementation and layout, and their
fixes are now part of the architecture. Rows SP1 to SP14 are the hazard
review of the spare-cell plan (specification, Spare cells and ECO
provisions), made from the requirements and the specification alone, and
SP15 was found after sign-off. Rows CD1 to CD9 are the hazard review of
revision 0x03 and its mapping onto the spares (specification, Revision
0x03), made from the requirements, the specification, the interface
document and the planned edit before the edit was made; 16 further cases
worked through there (the next-state logic of the three flops, read data,
both resets, a refused write, the first access after a reset, the loads of
the taps and the edit list's drivers and inputs) held. Rows V1 and V2 were
found by the probe of short ``presetn`` pulses (short-presetn-1) and are
closed in release 3.0. Rows V3 to V11 are the review of release 3.0's plan
(resets that lose no transfer, the engine schedule and the texel capture
window), made by a reviewer with no part in the plan from the requirements,
the plan, the RTL and the kit's Liberty before the RTL was changed. The last
column names the testbench run, sign-off check or flow script that covers the
row.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A request to tile 12 launched one cycle before a core reset returns a beat ahead of the wave, at T+17, to a
       collector out of reset since T+3. Blocks are accepted from T+4 while tile 15 is in reset until T+19.
     - high
     - The reset returns on the result chain and holds the top in reset until it falls. The collector drops beats
       with no outstanding request.
     - bench run core_reset (a request in flight, a block in the first cycle after the reset), and sign-off's
       netlist runs
   * - R2
     - A registered ready is still 1 in the first cycle of reset, so a beat counts as delivered at the edge that
       clears the skid buffer and is lost. ``apb_pready`` fails the same way.
     - high
     - A sequencer after each reset synchronizer resets the port handshake flops one cycle before the logic and
       releases them one cycle after it.
     - bench runs port_reset, core_reset and apb_reset
   * - R3
     - Lanes gated off for a sweep that the tile sits out keep the previous sweep's tail and its last-of-sweep mark,
       so the next request returns an older block's seeds. A reset while gated leaves lane flops unreset.
     - high
     - The lane clock is enabled while the tile is active, any lane stage is valid or the tile is in reset.
     - bench runs gaps (a tile idle right after an active sweep) and core_reset (reset while some tiles idle)
   * - R4
     - At 2 lanes the second half of each word reaches tile 15 at edge 20, over the bound of 19, and the testbench
       cannot observe the bound. A hold in the SRAM wrapper plus a data register in the reader would add a third stage.
     - medium
     - One read per beat (each word read twice at 2 lanes), the last-beat hold before the read, and two stages to
       tile 0 (read-data and launch registers). An assertion in the top checks the bound on tile 15's outputs.
     - the assertion in all bench runs, with workload also run at ``LANES`` = 2
   * - R5
     - A ``presetn`` pulse during a boot load returns an APB mode bit to its default, and the rest of the load
       becomes blocks and false records.
     - medium
     - Load mode is core state, set by APB commands through the handshake and applied only when the input side is
       empty. An APB reset leaves the mode and the tables unchanged.
     - bench run apb_reset, in the middle of a boot load
   * - R6
     - The three SRAMs (16.72 x 84 um, pins on one edge) cannot all face one reader. Stacked they need 168 um of a
       160 um die, and a 75 um control region leaves about 9 um for the input buffer.
     - medium
     - Each SRAM gets its own pin channel (5.312 um) with its read-data register and input hold buffers. The
       control region is sized from the synthesized top, 133.5 um wide with 50.6 um west of the SRAMs, in a die of
       503.7 x 136.1 um.
     - flow scripts, at the first placed floorplan
   * - R7
     - A tile IR run fed over whole M5 straps misses the drop between the top's via stacks (0.34% with M8 every
       20 um, 3.6% with M8 only at the tile edges), and a point feed per bump reads near 2.7% at the top.
     - medium
     - Limits of 0.5% in the tile and 2.5% at the top. The tile run is fed at the top's via landings, and the top
       along M9 segments under bumps at 50 um pitch or less.
     - sign-off ir at both levels (tile 0.29% in tile-signoff-2, top 1.37% in top-signoff-3), and a flow script for the flat sum
   * - R8
     - With ``scan_en`` held at 1 in shift, the timer passes no edge through the clock gates, so the flow leaves the
       gated registers' shift paths without hold repair and hold fails at FF on scan hops between tiles.
     - medium
     - Hold repair in shift must see every gated register. The constraints that give this are those of S1.
     - sign-off timing in shift at FF at both levels, and a flow script for the shift simulation of every chain
   * - R9
     - "Inputs go straight into the register" leaves no room for the hop decrement, the take and the result insertion
       multiplexer, which must sit in front of the chain register.
     - low
     - The D side of the chain register, inside the tile, holds that logic and any hold buffers. Outputs come from
       the register through buffers only.
     - sign-off port budgets of the tile, and a flow script for the longest net between tiles
   * - R10
     - "About 1.5:1" does not say which side is long, and read as width to height it turns the tile.
     - low
     - None. The long side stays vertical because each chain edge carries about 260 pins and the array stays near
       3:1 rather than 6:1. The specification gives the reason.
     - flow scripts, floorplan and the pin-side check in CI
   * - S1
     - Sign-off does not check shift hold on clock-gated registers while ``scan_en`` is held at 1, for the reason in
       R8, so a failing scan hop on a gated register can pass.
     - medium
     - In the sign-off shift constraints the constant 1 is applied only at the scan flops' SE pins, and the clock
       gates' test enables stay free, so every register has a clock in shift.
     - sign-off timing in shift at FF at both levels
   * - S2
     - Load mode starts while a sweep still reads the tables. Load writes land under the sweep, and its blocks are
       scored against a mix of old and new patterns.
     - medium
     - The change waits for an empty input buffer, engine, label queue and shadow labels and a finished last sweep
       read, and ``tex_ready`` is held at 0 while it is pending.
     - bench run load_change
   * - S3
     - The top's IR run states no current for the 16 tiles, so the top's drop leaves out most of the unit's power.
     - medium
     - Each tile instance carries its own run's power at the top, which sign-off applies by default for a hardened
       block.
     - sign-off ir at the top (1.18% in the first routed run)
   * - I1
     - With a rule that no sweep starts while a mode change is pending, ENTER_LOAD sent while some tiles hold full
       shadow labels never applies. The change waits for those shadows to empty, and only a sweep empties them.
     - high
     - Sweeps still start while a change is pending. Once load mode is in force no sweep starts.
     - bench run load_change
   * - I2
     - From a random power-up state the tile chain's collision check fired before the reset wave had reached the
       tile, and a random state can also look like a short reset.
     - low
     - The immediate assertions of each unit start only after it has been held in reset for 16 cycles in a row.
     - bench runs from random starts, and sign-off's gate-level simulation
   * - I3
     - In shift, ``scan_en`` passes the feedthroughs of all 16 tiles in series, 452 ps a tile at SS, and the
       clock gates' test enables in the last tiles missed by up to 1.79 ns in flat timing. The tile's views had no
       arc from ``scan_en_in`` to ``scan_en_out``, so timing with the views could not see it.
     - high
     - The tile's constraints bound the feedthrough to 450 ps and its enable tree to 600 ps from its clock, and the
       views, written from the shift constraints, carry the arc.
     - the top's flat timing in shift (tile 15's gates at +1,919 ps) and the tile's sign-off in shift
   * - I4
     - ``scan_in[7:0]`` run straight into tile 0. Their 320 ps budget outside plus the tile's own input path overran
       the cycle, and the top's sign-off failed setup in func by 19 ps.
     - medium
     - These inputs get 100 ps outside in func, which leaves about 200 ps.
     - sign-off timing of the top in func
   * - I5
     - Bumps with VSS rows only at 43 and 93 um left the die's lower edge far from a VSS feed, and VSS dropped 2.59%
       against the top's 2.5%.
     - medium
     - Bump rows 19.6 um apart, VDD and VSS in turn, with VSS rows 9.24 um from both edges. The worst net reads 1.37% in top-signoff-3.
     - sign-off ir at the top, and the flat sum of both levels
   * - I6
     - The mutation run's reader took variable part-selects on arrays (record slots, the engine's half-block selects,
       the load word select) otherwise than the simulator, so the design with no mutant failed its own boot run.
     - medium
     - These selects are written with constant bounds under an ``if`` or ``case``.
     - sign-off mutant runs at the top
   * - I7
     - The rows stood 62.64 um apart, no multiple of the M8 pitch, so the top's straps crossed the two rows at
       different heights and missed the points at which the tile's own drop was taken.
     - medium
     - A 6.48 um row channel puts the rows five M8 pitches of 12.096 um apart, and the tile is fed at the landing
       heights that follow.
     - floorplan report and the via stacks counted on tile 0, and sign-off ir of the tile at those heights (0.29%)

Revision 0x02
-------------

Revision 0x02 (the DRAIN interrupt) was reviewed in the same way before its
patch was applied. The reviewer had the requirements, the specification, the
interface document and the RTL patch, and worked the snapshot handshake
cycle by cycle. The patch itself needed no change. Every fault was in what
the documents promised, and the documents were corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A core reset while blocks are in the core, with ``tex_valid`` held: the first block is taken at ``clk`` edge
       25, and the second round after the reset, about 60 ``clk`` cycles later, already shows IDLE at 0. No DRAIN
       follows the reset, where the interface said the second snapshot sets it.
     - medium
     - The interface says DRAIN follows the reset only if the core is still idle when the second round is loaded,
       4 to 7 ``pclk`` cycles after the reset, and otherwise when the new work ends.
     - bench run drain (core reset with three blocks in the core and no traffic after). With traffic after the
       reset, only the model's later prediction checks it, since the model does not predict a spell that a reset
       meets
   * - E2
     - The interface said STATUS.CORE_RESET tells a DRAIN that a reset caused from a drain. CORE_RESET reads 0 again
       within 3 ``pclk`` cycles of the reset's end, at least 3 cycles before that DRAIN is set.
     - medium
     - The interface names the counters instead: BLOCKS_IN, RECORDS_OUT and LOAD_BEATS read 0 after a DRAIN from the
       reset itself.
     - bench run drain (DRAIN reads 0 beside every STATUS read that shows CORE_RESET, and is set afterwards)
   * - E3
     - The core loads a drained hold register and raises its request, and a core reset drops it within about 2 ns,
       before any ``pclk`` edge copies it. The first round after the reset sends that register, and DRAIN and RECORD
       are set, where the interface said the first snapshot after a core reset sets nothing.
     - medium
     - No change to the design, because the drain is real and is reported once. The interface says the first
       snapshot carries the values last loaded before the reset, which can be newer than the last kept.
     - not aimed at by a run: the window is a fraction of one ``pclk`` cycle. The bench model does not predict a
       spell that a reset meets
   * - E4
     - A load of up to about 19 back-to-back beats keeps IDLE at 0 for less than one round and can end unseen, so
       software that waits for DRAIN after a short load hangs. Beats spaced further apart than a round each give a
       DRAIN before the load ends.
     - medium
     - The interface gives the bound (IDLE at 0 for more than 96 ``clk`` cycles is always seen) and points software
       at LOAD_BEATS for the end of a load.
     - the bench's DRAIN model in every run: a boot load of 192 beats must set DRAIN; ``make load-idle``: loads of
       100, 27 and 30 back-to-back beats keep IDLE at 0 in every STATUS read inside them and set DRAIN
   * - E5
     - The lag was given as "about 10 ``pclk`` cycles" in two places and did not cover ``apb_irq``, so no test could
       check it. Worked out, one round takes 43 to 64 ns.
     - low
     - One bound, in Status snapshot: 10 cycles to the register, one more to ``apb_irq``, and one more for each
       synchronizer that resolves late.
     - bench run drain (``apb_irq`` within 13 ``pclk`` cycles of the last record at the port; 8 and 9 seen)
   * - E6
     - A driver for revision 0x01 writes 0xFFFFFFFF to IRQ_ENABLE and clears only bits [2:0]. On revision 0x02 the
       first drain then holds ``apb_irq`` high.
     - medium
     - The register map asks for 0 in unused bits, and the Revisions table warns of this case.
     - bench runs apb (IRQ_ENABLE reads back 0xF) and drain (bit 3 masks and clears)
   * - E7
     - Scan chain 11 grows from 188 to 190 flops, which the specification's scan section and the interface's
       Revisions table left out.
     - low
     - Both now give 190 for revision 0x02.
     - ``make scan-shift-top`` (chain 11 shifts 190 flops)
   * - E8
     - The Interrupt section opened with "a field that differs sets its bit", which IDLE falling from 1 to 0 breaks.
     - low
     - MODE, RECORD and STRAY are set on a change, DRAIN on a rise of IDLE.
     - bench run drain (DRAIN reads 0 while STATUS shows IDLE at 0 and records are held)
   * - E9
     - Cases worked through with no fault: a write of 1 to bit 3 in the cycle that sets it (the event wins), a write
       to IRQ_ENABLE in that cycle, IDLE falling and rising or rising and falling between two snapshots (neither sets
       DRAIN, as documented), an APB reset alone, during a handshake and with a core reset in either order, the
       compare taken from the held snapshot without a new synchronizer, the ID value, reset values and read widths.
     - none
     - none needed
     - bench run drain (the race of a clear with the setting cycle, APB resets), apb_reset and core_reset, and
       sign-off's crossings check of the top (the qualified snapshot crossing)
   * - SP1
     - Sign-off's structure check could count 3,744 spare cells with open outputs and tied inputs, and 116 flops off every chain, as cells that serve no function, and block the pass.
     - high
     - None needed in the design: sign-off's structure, equiv and crossings checks pass at both levels with the spares in (tile-signoff-2, top-signoff-3). A spare is never connected or removed to pass a check.
     - sign-off structure, equiv and crossings at both levels
   * - SP2
     - At the top a group may find no legal place within 30 um of a cluster centre (over an SRAM, or in the 93-site gap beside the launch fence), or a unit's pattern may match no register and pass its reach vacuously.
     - high
     - The spare stage stops when a group has no legal place within 30 um or a unit has fewer registers than groups. The spare check fails a unit whose pattern matches no register. The fenced launch registers belong to no unit (see SP9).
     - spare stage errors; ``make check-spares`` (reach of each unit on the finished DEF)
   * - SP3
     - Each row's tie drives 18 or 24 inputs and is dont_touch, so a fanout or capacitance limit below that load could reach sign-off with no repair possible.
     - medium
     - None needed: the tie nets are about 5 um long and sign-off's electrical check passes at both levels.
     - sign-off electrical at both levels; ``make check-spares`` (each tie net reaches its row's inputs only)
   * - SP4
     - The groups land FIRM on a globally placed design and displace about 16 cells each, with no second global placement, so the lanes' paths can lengthen. The top's 0.18 points of utilization divide by the whole core.
     - medium
     - Repair and detailed placement follow the stage and closed timing at both levels. The specification now gives the top's cost over the control region (about 1.05 points).
     - sign-off slack at both levels; the release record's before-and-after table
   * - SP5
     - Spare flops sit on the clock root beside the clock gates. A later use on a short path into a gated register can miss hold at FF by up to about 20 ps, before any hold buffer can be added.
     - medium
     - The specification says that a use checks hold at FF against its gated neighbours, with the group's two BUFx2 as the hold reserve. No change can be tested before it exists.
     - open until a metal-only change uses a spare flop; sign-off slack (hold) of that change
   * - SP6
     - A used spare flop left off the chains breaks full scan; a splice reverses the chain's inversion and, in the tile, lands in all 16 tiles. Shift constraints that hold SE at 1 on every scan flop would fight the tied SE of the spares.
     - medium
     - The plan now requires every used flop to be spliced, with the chain lengths updated. The shift constraints still set SE to 1 on every SDFH cell, the spares' tied SE pins included. Only tie cells drive those flops' D and SI, so the case value opens no timed path, and sign-off's constraint checks pass in shift mode. The scan checks leave out only flops of the spare prefix, which the spare check holds tied.
     - ``make scan-shift-tile``, ``scan-shift-top``, ``check-spares``; sign-off slack in shift mode
   * - SP7
     - A tie net routed pin to pin can float several inputs when one branch is cut, and nothing proves that a later change touched metal and vias only.
     - medium
     - Not fixed in this release. The next metal-only change must cut at the input's own stub and compare the base layers of its GDS with the released one. Listed in the release notes.
     - open; listed as a weakness
   * - SP8
     - Spare flops have no RTL register, so equivalence may count them as unmatched, and a used flop holds the inverted value under another name.
     - medium
     - None needed for the base build: the project's equivalence check and sign-off's equiv pass with the spares in. A later change renames nothing; its equivalence is run on its own netlist.
     - ``make equiv-tile``, ``equiv-top``; sign-off equiv at both levels
   * - SP9
     - Reach ignored the clock, so a clk register could meet its limit through a pclk group, and taking that flop would make an unsynchronized crossing. The core bridge, the reset synchronizers and the SRAM read-data registers have no reach limit.
     - medium
     - The spare check measures reach only to groups on the unit's own clock. Measured so, the pattern reader's SRAM enables between the SRAM columns lie 44.8 um from a clk group, and its limit became 46 um with the wire-delay argument redone. The specification names the units left out and why.
     - ``make check-spares`` (reach on the unit's clock)
   * - SP10
     - The wire-delay argument put all new wire on the spare and left out the load that a tap adds to the source register's other paths (35 to 50 ps at SS), and claimed that an x2 spare drives a few hundred fF at speed.
     - medium
     - The specification now states the tap rule (50 ps of slack on the tapped net's paths, or a spare BUFx2 at the source) and drops the claim.
     - open until a metal-only change is made; sign-off slack of that change
   * - SP11
     - The 0x02 edit is 32 combinational cells, two groups' whole logic, which contradicts a group sized for one such edit.
     - low
     - The specification now maps the edit onto the spare mix (about 61 gates, four groups' logic) and gives the APB register file five groups for it.
     - specification, Spare cells and ECO provisions
   * - SP12
     - The spare flops clock every cycle, which costs more than their leakage (an estimated 2 to 4 uW a flop at 1.41 GHz).
     - low
     - Accepted for flops that are ready at speed. Sign-off's clock power of the top rose by 0.04 mW with its 96 spare flops, and the tile's fell by 0.01 mW, so the cost is well under the estimate; neither figure isolates the spares, since placement and the tree changed too.
     - sign-off power at both levels (release record)
   * - SP13
     - The LVT spares dilute the SLVT and hold-buffer shares, and the plan called the clock buffers LVT.
     - low
     - The specification now says the tree is SLVT. The shares with spares stay far under their limits.
     - ``make cell-mix-tile``, ``cell-mix-top``
   * - SP14
     - A tie named ``spare_gNN_tie1`` reads as a tie-high, and a used spare keeps its prefix, which the scan checks leave out.
     - low
     - The ties are now ``spare_gNN_tielox1_0`` and ``_1``. The spare check holds every cell of the prefix tied, so a used spare fails it until the plan and the checks follow the change.
     - ``make check-spares``
   * - SP15
     - The port budgets count from the register clock pin nearest the mean arrival of the clock. In the 2.0 tile
       that pin is a spare flop's (``spare_g03_sdfhx1_0/CLK``), so the tile's budgets depend on a cell that a
       later change may use.
     - low
     - None needed while every spare flop stays on the tree, as the plan keeps it; a change that moves a spare
       flop to another clock net must check the reference pin again. Found by reading the tile's effective
       constraints after sign-off.
     - sign-off constraints and clocks checks of the tile; ``make check-spares`` (spare clocks)
   * - CD1
     - CMD_DONE is set about six ``pclk`` cycles after the COMMAND write, and the snapshot can show the new
       LOAD_MODE only up to ten or eleven cycles after it. A command dropped by a core reset shows STATUS.CORE_RESET
       at 1 for a cycle or two, before CMD_DONE. So at CMD_DONE software cannot tell a command taken but not yet
       in the snapshot from one dropped, and the first wording's advice to read LOAD_MODE or CORE_RESET then fails.
     - medium
     - No logic change. The interface says that CMD_DONE only means that the handshake ended and COMMAND can be
       written again, that the snapshot follows it in either order, and how long to wait before reading STATUS
       for the command's effect; CORE_RESET is not offered as a way to see a dropped command.
     - interface, Interrupts (CMD_DONE); bench run ``cmd_done``
   * - CD2
     - Each used SDFHx1 adds an inversion to chain 11, so three of them flip the chain's end-to-end polarity, and
       the scan checks, which skip every flop of the spare prefix, would find the chain broken or 190 long.
     - low
     - The scan harness, the scan description and the floorplan check take the list of used spares, so those
       three count as chain flops and others stay off the chains; the specification's Scan section gives 193
       flops and the inversion.
     - ``make scan-shift-eco``, ``check-floorplan-eco`` and their bad inputs
   * - CD3
     - After a power-up APB reset of minimum length both sides of the command handshake may still be unknown in
       the last reset cycle, so ``cmd_rest_q`` (no reset) can leave IRQ_STATUS[4] unknown, or set at random in
       silicon, from the second cycle after the reset.
     - low
     - The interface tells software to clear IRQ_STATUS[4] before it enables the bit after any APB reset, which
       always takes effect (the first transfer completes after the possible setting). IRQ_ENABLE[4] resets to 0,
       so ``apb_irq`` stays known.
     - ``make xcheck-eco`` (control outputs known after reset); interface, Interrupts
   * - CD4
     - A driver written for revision 0x02 that enables every bit (0xFFFFFFFF) and clears only bits 3:0 sees
       ``apb_irq`` stay at 1 after its first command.
     - low
     - The Revisions section of the interface states it, as it did for 0x01 drivers on 0x02.
     - interface, Revisions
   * - CD5
     - The used spares and their tie nets carry dont_touch, and the database refuses to rewire them.
     - low
     - The edit stage lifts the mark from each cell and net that it rewires (no repair runs after the edit),
       and stops on any other refusal.
     - ``make edit-eco``; sign-off frozen (no cell added, removed, moved or resized)
   * - CD6
     - With groups 0 to 2 partly used, the reach of the APB register file to a complete group could not be
       computed from the documents.
     - open at review
     - The spare check reports reach per unit to the nearest complete group and to the nearest group with a free
       cell of each kind the edit used: 31.4 um to a complete group (limit 40).
     - ``make check-spares-eco``
   * - CD7
     - Whether read data bit 4 is held at 0 on an erroneous or write access depends on the other inputs of the
       AO32 that the edit feeds, which the documents did not give.
     - open at review
     - The AO32 of ``prdata_q[4]`` takes the no-error, no-write select on its first input, so the new term is
       gated with the others. The equivalence with the patched RTL proves it.
     - ``make equiv-eco``; sign-off equiv and rtl of ``psu_cmd_done``
   * - CD8
     - The interface still described revision 0x02 (ID, IRQ_ENABLE bits, ``apb_irq`` over four bits).
     - low
     - The interface now gives revision 0x03 in its tables, interrupt section and Revisions.
     - interface; bench runs on the patched RTL and the ECO netlist
   * - CD9
     - The hold of each new functional path and of the four scan-splice hops at FF was not shown by the
       documents.
     - open at review
     - Measured on the routed ECO top: the smallest hold slack through a changed net at FF is 13.8 ps
       (``apb_pwdata[4]`` into ``irq_enable_q[4]``), and sign-off's hold of the ECO top equals 2.0's.
     - ``make edit-slack-eco``; sign-off slack of ``psu_cmd_done``
   * - V1
     - A ``presetn`` pulse of one ``pclk`` cycle, with a write to IRQ_ENABLE set up in the cycle in which
       ``presetn`` rises: ``apb_pready`` is a register and was decided before the port reset, so the write
       completes at edge 2 without an error, and the logic reset at edge 3 undoes it. A COMMAND write in the same
       slot is still sent and taken by the core. A pulse of two cycles does the same to a transfer set up during
       the pulse, at edge 1.
     - medium
     - Closed in release 3.0. The synchronizer asserts with the pin, and ``apb_pready`` is its flop ANDed with
       the synchronizer's output, so the port is closed from the fall. A write set up in the release cycle waits
       and completes at edge 6, and takes effect.
     - ``make reset-check`` (APB pulses of 1, 2, 3 and 20 cycles, a transfer set up in the release cycle and in
       the cycle after), on the RTL and the final netlists; fails on release 2.1's RTL
   * - V2
     - A legal APB reset of three cycles, with a write set up one cycle after ``presetn`` falls: it completes at
       edge 0, while ``presetn`` is still low, and the logic reset undoes it. The interface's rows said that
       ``apb_pready`` is 0 for one cycle around the logic reset and that a transfer set up in the reset
       completes afterwards and takes effect.
     - low
     - Closed in release 3.0, as V1: no transfer completes once the pin has fallen by the closing time. The
       earlier reason (a synchronized reset always leaves such a cycle) held only for a synchronizer that also
       asserts synchronously.
     - ``make reset-check``; ``make reset-timing`` for the closing time
   * - V3
     - The port outputs fall asynchronously, in the middle of the neighbour's cycle. With ``rst_n`` falling
       300 ps before edge k, ``tex_ready`` falls about 150 ps before k, inside the fetch unit's 460 ps budget,
       which may then count the beat as sent or go metastable. ``seed_valid`` and ``apb_pready`` (window
       about 4.1 ns) alike.
     - high
     - Kept, since a port that closes synchronously must complete transfers at the first edges after the fall,
       which release 3.0 rules out. The interface defines the closing time (pin-to-port delay plus the port's
       output budget): a reset counts as low at an edge that it precedes by that time, and a fall inside it
       closes the port at that edge or the next. The partners take the same reset pins, so a transfer that
       meets the fall is abandoned on both sides.
     - interface, section Ports; ``make reset-timing``
   * - V4
     - The pin-to-port paths are not timed: sign-off's timer does not follow preset and clear arcs, so the
       closing time is unknown.
     - medium
     - ``make reset-timing`` times the three pin-to-port paths on the routed top at SS and FF with those arcs
       enabled and holds each to what the port's own flop gets (186 ps to ``tex_ready``, 326 ps to
       ``seed_valid``, 5,979 ps to ``apb_pready``). The interface gives the closing times.
     - ``make reset-timing`` and its bad table
   * - V5
     - A runt pulse shorter than the clear pin's minimum width (35 to 50 ps at SS) can leave the second flop
       metastable, and the sequencer and the launch into the tile chain could resolve differently: the tiles
       reset while the top takes blocks.
     - medium
     - The interface asks for at least 100 ps low at the pin, twice the Liberty's minimum pulse width at SS.
     - interface, section Ports (not simulated: the netlist runs have no delays)
   * - V6
     - The plan took the three handshake flops off the scan chains with an asynchronous clear, against full
       scan, and the top's synthesis script still barred the asynchronous flop.
     - medium
     - The handshake flops stay scan flops with their synchronous port reset, and each port output is the flop
       ANDed with the synchronizer's output. Only the four synchronizer flops have an asynchronous clear and
       stay off the chains; the scan swap fails on any other. The top's synthesis script allows that flop.
     - the scan swap report (4 flops off the chains); ``make scan-shift-top``
   * - V7
     - The capture registers' lead (62 ps at SS) fails sign-off's clocks check, which holds registers on port
       paths within 5% of the period of their mean arrival.
     - medium
     - A ``[[timing.offset]]`` entry for the capture registers, with the reason; the clocks check failed without
       it (port_skew 65.6 ps at SS, 529 registers over).
     - sign-off clocks at the top
   * - V8
     - The window's arithmetic used estimated terms: the FF bound is 25.6 to 31.5 ps, the lead does not scale
       between SS and FF by the delay ratio of the corners (62.0 and 42.1 ps), the mean moves with the 529
       capture registers, and the capture tree spreads 6.7 ps.
     - medium
     - The specification derives the window from the measured terms of the routed top at SS and FF, and gives
       the lead and the worst texel slacks at both corners.
     - specification, Port budgets; sign-off setup at SS and hold at FF on ``tex_*``
   * - V9
     - The hold cost moves to the paths that leave the capture registers (skid entries, head multiplexer, load
       writer), about 2,100 endpoints.
     - low
     - Counted: the routed top has fewer hold cells than before the branch (runs/speed-grade-1).
     - the flow's summary; sign-off hold at FF in both modes
   * - V10
     - The evidence that the engine needs no new stage had no record, no worst slack per unit and was taken
       before the reset and capture changes.
     - low
     - runs/speed-grade-1 records the first route at 667 ps and the routed top of 3.0 with the worst slack by
       unit.
     - runs/speed-grade-1; sign-off setup at SS
   * - V11
     - The timing of the port flops was not shown (an x1 flop with an inverted output alone leaves little of
       ``tex_ready``'s 186 ps).
     - low
     - The ports come from the scan flops through one AND gate and the port buffer.
     - sign-off output setup of ``tex_ready`` at SS
