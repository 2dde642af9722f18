====================
Schorl-PSU interface
====================

Schorl-PSU takes 4x4 RGBA blocks on the texel input and returns one seed record
for each block on the seed output, in the order in which the blocks were
accepted. The same texel input loads the pattern tables at boot. An APB port on
a separate clock holds the mode commands, the status, four counters and one
interrupt. This document gives what is seen at the ports and registers.

Ports
=====

================  ===  =====  =====  ===================================================
port              dir  bits   clock  description
================  ===  =====  =====  ===================================================
``clk``           in   1             core clock, 667 ps
``rst_n``         in   1             core reset, active low, asynchronous at the pin
``pclk``          in   1             APB clock, 10 ns, asynchronous to ``clk``
``presetn``       in   1             APB reset, active low, asynchronous at the pin
``tex_valid``     in   1      clk    texel beat offered
``tex_ready``     out  1      clk    texel beat accepted, from a flop gated by the reset
``tex_data``      in   512    clk    block texels or four SRAM words
``tex_tag``       in   16     clk    block tag in block mode, load address in load mode
``seed_valid``    out  1      clk    record offered, from a flop gated by the reset
``seed_ready``    in   1      clk    record accepted
``seed_data``     out  196    clk    seed record, from flops
``apb_psel``      in   1      pclk   APB select
``apb_penable``   in   1      pclk   APB enable
``apb_pwrite``    in   1      pclk   APB write
``apb_paddr``     in   12     pclk   byte address
``apb_pwdata``    in   32     pclk   write data
``apb_prdata``    out  32     pclk   read data, valid in the completion cycle of a read
``apb_pready``    out  1      pclk   transfer complete, from a flop gated by the reset
``apb_pslverr``   out  1      pclk   error, valid with ``apb_pready``
``apb_irq``       out  1      pclk   interrupt, active high level, from a flop
``scan_en``       in   1             scan enable, 0 in functional mode
``scan_in``       in   12            scan chain inputs
``scan_out``      out  12            scan chain outputs, not specified in functional mode
================  ===  =====  =====  ===================================================

The APB port follows APB3 and APB4 without ``pprot`` and ``pstrb``. No output
depends combinationally on an input.

A reset pin may be held low for any number of cycles of its own clock, with
that clock running, and for at least 100 ps. Its fall closes the ports of its
domain at once: ``rst_n`` takes ``tex_ready`` and ``seed_valid`` to 0, and
``presetn`` takes ``apb_pready`` to 0, through the reset synchronizer's
asynchronous clear and one gate. The port stays closed until the logic
behind it is out of reset (section Resets), so no transfer completes at an
edge at which the reset is low, whatever the pulse length.

A reset counts as low at an edge when the pin fell at least the closing time
before it. The closing time is the pin-to-port delay plus the port's output
budget, and is at most 646 ps for ``tex_ready`` and ``seed_valid`` and
9.98 ns for ``apb_pready``, so a pin that is low at one edge of its clock has
closed its ports by the next. A fall inside that window closes the port at
that edge or the next one. The fetch unit, endpoint fitting and the APB master are reset
by the same pins, so a transfer that meets the fall is abandoned on both
sides.

The scan chains are described in the Schorl-PSU specification, section Scan.

Texel input
===========

Transfers
---------

A beat is transferred at a rising ``clk`` edge at which ``tex_valid`` and
``tex_ready`` are both 1. Once ``tex_valid`` is 1 the fetch unit keeps it and
the beat unchanged until the transfer. The design does not rely on this.
``tex_ready`` comes from a flop and does not depend on ``tex_valid`` in the same
cycle.

``tex_ready`` is 0 while the core is in reset, while a mode change is pending,
and for exactly the four cycles after each accepted load beat. In load mode,
with no change pending, it is otherwise 1 in at least every other cycle. A beat
is taken in the mode in force at the edge that accepts it. Load mode is off
after a core reset.

Block mode
----------

Each accepted beat is one block, and ``tex_tag`` is its tag, returned in its
record.

============================  ======================================
field                         bits
============================  ======================================
texel t = x + 4y (0 to 15)    ``tex_data[32t+31:32t]``
R of texel t                  ``tex_data[32t+7:32t]``
G of texel t                  ``tex_data[32t+15:32t+8]``
B of texel t                  ``tex_data[32t+23:32t+16]``
A of texel t                  ``tex_data[32t+31:32t+24]``
============================  ======================================

Load beats
----------

Each accepted beat in load mode carries four SRAM words of one table. Tag bits
other than these are ignored.

===========================  ============================================================
field                        meaning
===========================  ============================================================
``tex_tag[9:8]``             table: 0 for k = 2, 1 for k = 3, 2 for k = 4, 3 accepted and discarded
``tex_tag[5:0]``             word group g
``tex_data[128j+127:128j]``  word 4g+j of the table, j = 0 to 3
===========================  ============================================================

Word w of a table holds seeds 4w to 4w+3, seed 4w+j at bits 32j+31..32j, and a
seed's pattern holds texel t's partition index at bits 2t+1..2t. A beat with
word group g therefore carries seed 16g+n at ``tex_data[32n+31:32n]``. A table
is 64 beats and a full load of three tables is 192 beats, in any order. A word
written twice keeps the later beat's value. A discarded beat is counted in
LOAD_BEATS like any other.

Mode changes
------------

The commands ENTER_LOAD and LEAVE_LOAD (register COMMAND) change the mode. From
the cycle in which the core takes the command until the change is applied,
``tex_ready`` is 0. The change waits until every beat accepted before it has
been written or clustered and every block accepted before it has been swept.
Sweeps go on while the change is pending, and the blocks then finish and leave
as records. The conditions are given in the Schorl-PSU specification, section
Load mode.

Because the command reaches the core through a clock crossing, software stops
the texel stream before it writes a command and restarts it after STATUS shows
the new LOAD_MODE with CHANGE_PENDING at 0. For LEAVE_LOAD this means after
LOAD_BEATS shows the last load beat.

Seed output
===========

A record is transferred at a rising ``clk`` edge at which ``seed_valid`` and
``seed_ready`` are both 1. ``seed_valid`` and ``seed_data`` come from flops.
Once ``seed_valid`` is 1, it and ``seed_data`` hold until the transfer,
whatever ``seed_ready`` does, unless a core reset withdraws the record. Each
block accepted in block mode gives one record, and records leave in the order
in which their blocks were accepted. While ``seed_ready`` is 1, a block's
record is offered at most three sweeps and 100 ``clk`` cycles after the edge
that accepts it (2,404 cycles at ``LANES`` = 4 and 4,708 at ``LANES`` = 2),
because the block can wait out the sweep under way and the sweep of the blocks
already held in the tiles before its own.

Seed record
-----------

The record holds the tag and, for each partition count k, the four best seeds in
rank order. Entry e of k code c (c = 0, 1, 2 for k = 2, 3, 4, and e = 0 for the
best) occupies bits 16+60c+15e+14 .. 16+60c+15e as {mismatch[4:0], seed[9:0]},
with the seed in the low 10 bits.

=============  ================  ================  ================  ================
field          entry 0           entry 1           entry 2           entry 3
=============  ================  ================  ================  ================
tag            ``[15:0]``
k = 2          ``[30:16]``       ``[45:31]``       ``[60:46]``       ``[75:61]``
k = 3          ``[90:76]``       ``[105:91]``      ``[120:106]``     ``[135:121]``
k = 4          ``[150:136]``     ``[165:151]``     ``[180:166]``     ``[195:181]``
=============  ================  ================  ================  ================

The entries of one k are the four seeds with the smallest pair (mismatch, seed),
mismatch compared first, in increasing order. A mismatch is 0 to 16. The
function that gives it is defined in the Schorl-PSU specification, section
Function.

APB port
========

Transfers
---------

Transfers take no wait state. ``apb_pready`` rises at the end of the first cycle
in which ``apb_psel`` is 1, ``apb_pready`` is 0 and the APB port is out of
reset, and it is 1 for one cycle. A transfer that starts outside reset therefore
completes in its first access cycle. A write takes effect at the completion
edge, and read data and ``apb_pslverr`` are valid in the completion cycle.

A transfer completes with ``apb_pslverr`` at 1 and no effect for an unmapped
address, an address with ``apb_paddr[1:0]`` not 0, a write to a read-only
register, and the COMMAND cases below. A read with an error returns 0. A read of
COMMAND returns 0 without an error. Unused bits read 0 and ignore writes.
Software writes 0 to them, because a later revision may define them.

Registers
---------

Reset values are those after an APB reset.

========  ============  ======  ===========  ==========================================
offset    name          access  reset        content
========  ============  ======  ===========  ==========================================
0x000     ID            RO      0x50530304   [31:16] 0x5053, [15:8] revision 0x03, [7:0] ``LANES`` (4 shown)
0x004     STATUS        RO      see below    mode, handshake and core state
0x008     COMMAND       WO      none         mode commands
0x00C     BLOCKS_IN     RO      0            blocks accepted in block mode since core reset
0x010     RECORDS_OUT   RO      0            records sent since core reset
0x014     LOAD_BEATS    RO      0            load beats accepted since core reset
0x018     STRAY_BEATS   RO      0            result beats dropped by the collector since core reset
0x01C     IRQ_STATUS    RW1C    0            interrupt events
0x020     IRQ_ENABLE    RW      0            interrupt enables, bits [4:0]
========  ============  ======  ===========  ==========================================

The four counters are 32 bits wide and wrap. A stray beat is a result beat for
which no request is outstanding. No input at the ports produces one, so
STRAY_BEATS and STRAY stay 0 unless the design is faulty.

==========  ===============  ===================================================================
bit         name             meaning
==========  ===============  ===================================================================
STATUS[0]   LOAD_MODE        load mode is on (snapshot)
STATUS[1]   CMD_BUSY         a command is in its handshake
STATUS[2]   CORE_RESET       the core is in reset (synchronized level)
STATUS[3]   IDLE             no work left in the core, as defined below (snapshot)
STATUS[4]   CHANGE_PENDING   a mode change is pending (snapshot)
==========  ===============  ===================================================================

STATUS[2] is the core's logic reset, which includes the wave through the tiles,
synchronized into ``pclk`` by two flops. The core's logic reset is 1 from the
first ``clk`` edge after the fall of ``rst_n`` (the next one for a fall just
before an edge, section Ports) to ``clk`` edge 22 of the release, at which it
falls (edges counted as in section Resets). STATUS[1] is set by an accepted
COMMAND write and cleared when the handshake has returned to rest.

STATUS[3] is 1 when all of these hold in the core:

- the clustering engine and its label queue are empty,
- no sweep is reading, no label set waits for a sweep and no label load is
  under way,
- no accepted beat is held at the input buffer and no table write is under
  way,
- BLOCKS_IN equals RECORDS_OUT, so every block accepted since the core reset
  has left as a record.

Status snapshot
---------------

LOAD_MODE, IDLE, CHANGE_PENDING and the four counters come from a snapshot. The
core holds them in a register while a handshake carries them to the APB side,
and the APB side copies them when it sees the request. One round of this
handshake takes 43 to 64 ns (4 to 7 ``pclk`` cycles), and the core loads its
register once a round. A value that holds in the core for a whole round is
therefore always seen, and it reaches the registers at most 10 ``pclk`` cycles
after it arose in the core. Each synchronizer that resolves one edge late adds
a cycle to both figures. RECORDS_OUT counts a record at the edge that
transfers it, and BLOCKS_IN and LOAD_BEATS count a beat at the edge after the
one that accepts it. A block keeps IDLE at 0 from the edge that accepts it to
the edge that transfers its record, and a load beat from the edge that accepts
it until its last word is written, six edges later (five for a discarded beat).
All fields read in one access come from one snapshot, and a read may return an
older value than the core holds.

After an APB reset the snapshot fields read 0 until the second snapshot
arrives, because the first is dropped. After a core reset the first snapshot
carries the values that the core loaded last before the reset, and values
from after the reset show from the second. The values before the reset are
usually the last ones that APB kept, but a round that the reset cut short can
make them newer.

Commands
--------

==================================  ========================================
write to COMMAND                    result
==================================  ========================================
bit 0 = 1, bit 1 = 0                ENTER_LOAD
bit 0 = 0, bit 1 = 1                LEAVE_LOAD
both bits 1                         ``apb_pslverr``, no command
either, with CMD_BUSY at 1          ``apb_pslverr``, no command
both bits 0                         no command, no error
==================================  ========================================

The command crosses with a four-phase handshake. The core takes it once, in
the cycle in which it sees the request rise. A command for the mode already in
force waits like any other and changes nothing.

Interrupt
---------

Each new snapshot is compared with the one before. MODE, RECORD and STRAY are
set when their field differs, and DRAIN when IDLE rises. The drop of the
counters to 0 at a core reset counts as a change. The first snapshot kept
after an APB reset is not compared and sets no bit. CMD_DONE comes from the
command handshake on the APB side and does not wait for a snapshot.

===========  ========  ==========================================
bit          name      set when
===========  ========  ==========================================
[0]          MODE      LOAD_MODE changes
[1]          RECORD    RECORDS_OUT changes
[2]          STRAY     STRAY_BEATS changes
[3]          DRAIN     IDLE is 1 in the new snapshot and was 0 in the one before
[4]          CMD_DONE  STATUS.CMD_BUSY falls
===========  ========  ==========================================

Writing 1 to a bit of IRQ_STATUS clears it, and a 0 leaves it. ``apb_irq`` is
the OR over the five bits of IRQ_STATUS AND IRQ_ENABLE, registered, so it
follows a change of either register one ``pclk`` cycle later.

DRAIN tells software that every accepted block has left as a record, or that
a table load has ended, without polling STATUS. It is an edge of the
snapshot's IDLE, so it inherits the snapshot's timing:

- IRQ_STATUS[3] reads 1 at most 10 ``pclk`` cycles after IDLE rises in the
  core, and ``apb_irq`` rises one cycle later when IRQ_ENABLE[3] is 1,
  provided IDLE stays 1 for a whole round.
- IDLE falling from 1 to 0 sets nothing.
- Work that starts and ends within one round can be missed. If IDLE falls and
  rises again between two snapshots, both show 1, and if it rises and falls
  again, both show 0. Neither sets DRAIN. A period of IDLE at 0 that lasts
  longer than 96 ``clk`` cycles (one round at its longest) is always seen. A
  lone block keeps IDLE at 0 for at least one sweep (768 cycles), but a load
  of up to about 19 back-to-back beats can end unseen, and load beats spaced
  further apart than a round can each give a DRAIN. Software that waits for
  the end of a load reads LOAD_BEATS, and software that must count every
  block reads RECORDS_OUT.
- A core reset empties the core. The first snapshot after it sets DRAIN only
  where the core had drained just before the reset and APB had not yet kept
  that round (see Status snapshot). That drain is real and is reported once.
  The second snapshot sets DRAIN when the core was busy at the reset and is
  still idle when the second round is loaded, 4 to 7 ``pclk`` cycles after the
  reset ends. A block or load beat accepted before then keeps IDLE at 0, and
  DRAIN follows when that work ends. A DRAIN that comes from the reset itself
  reads with BLOCKS_IN, RECORDS_OUT and LOAD_BEATS at 0, and with RECORD set
  too where records had been sent before the reset.
- After an APB reset the first snapshot is dropped and the second is kept
  without a compare, so neither sets DRAIN, even where IDLE is 1 in both.

CMD_DONE tells software that a command's handshake has returned to rest, so
that the next command can be written without polling STATUS. Let busy(t) be
the value of STATUS.CMD_BUSY that a read set up in ``pclk`` cycle t returns.
When busy(t-1) is 1 and busy(t) is 0, CMD_DONE is set in cycle t. A read set
up in cycle t+1 or later returns it at 1, and ``apb_irq`` rises in cycle t+2
when IRQ_ENABLE[4] is 1. Every accepted command sets it once, also one that
asks for the mode already in force.

- A write of 1 to IRQ_STATUS[4] that completes in cycle t loses to the event,
  and the bit stays 1, as for the other bits.
- A COMMAND write refused with ``apb_pslverr`` starts no handshake, so
  CMD_BUSY does not rise for it and it sets nothing. The fall of an earlier
  command still sets CMD_DONE when a refused write completes in the same
  cycle.
- A command that reaches the core during a core reset is dropped, but its
  handshake completes. CMD_BUSY falls and CMD_DONE is set as usual.
  CMD_DONE therefore says that the handshake has ended and that COMMAND can
  be written again, not that the command took effect.
- The snapshot and CMD_DONE come in either order. CMD_BUSY falls, and
  CMD_DONE is set, in the sixth ``pclk`` cycle after the COMMAND write
  completes, one cycle later for each synchronizer that resolves late. The
  new LOAD_MODE
  reaches STATUS within ten to eleven cycles of it (section Status
  snapshot). A STATUS read set up five cycles or more after IRQ_STATUS[4]
  first reads 1 shows the command's effect: LOAD_MODE at its new value, or
  CHANGE_PENDING at 1 while a load-mode change waits. A command that asks
  for the mode in force, or that a core reset dropped, leaves LOAD_MODE as
  it was. STATUS.CORE_RESET is a level that may already be 0 again when
  CMD_DONE is set, so it does not show a dropped command; software that must
  know reads LOAD_MODE after that wait and writes the command again.
- An APB reset holds IRQ_STATUS[4] and IRQ_ENABLE[4] at 0. The register that
  holds CMD_BUSY of the previous cycle has no reset and follows CMD_BUSY in
  every cycle. A fall inside the APB logic reset therefore sets nothing. The
  logic reset ends with the cycle that ends at edge 3 (edges counted as in
  section Resets), and a fall in the next cycle, which ends at edge 4, sets
  CMD_DONE. A read set up in the first cycle after edge 1 completes at
  edge 6 and already returns that bit at 1.
- A COMMAND write that meets the fall of ``presetn`` does not complete and
  sends nothing. An APB reset that falls while an earlier command is still
  in its handshake drops the request at the first edge after the fall,
  while the core's acknowledge may still be up. CMD_BUSY stays 1 until the
  acknowledge has fallen, which the APB side sees two cycles later. If the
  logic reset has ended by then (a short pulse), CMD_BUSY falls after it
  and sets CMD_DONE, although software has started no command since. With
  a longer reset it falls inside the reset and sets nothing.
  Software that enables CMD_DONE after an APB reset clears
  IRQ_STATUS[4] first, or expects this. The same holds after the power-up
  reset: with a reset of the minimum length the handshake may still be
  settling in its last cycle, so IRQ_STATUS[4] can read 1 from the second
  cycle after it. A clear written by the first transfer after any APB reset
  always takes effect, since that transfer completes after the last cycle in
  which the bit can be set this way.
- When both resets meet a command, each domain behaves as if reset alone.
  The core drops the command if it arrives during the core reset, and
  CMD_DONE follows the APB reset's rule above, whichever reset ends first.
- A core reset leaves the APB side running, so a read in the first ``pclk``
  cycle after it returns CMD_DONE as usual.

Revisions
---------

ID[15:8] gives the revision. Release 1.0 is revision 0x01, releases 1.1
and 2.0 are revision 0x02, and revision 0x03 is an ECO on release 2.0.
Revision 0x02 adds the DRAIN interrupt and differs from revision 0x01 only in
these places:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - revision 0x01
     - revision 0x02
   * - ID
     - 0x50530104
     - 0x50530204
   * - IRQ_STATUS[3]
     - reads 0, writes ignored
     - DRAIN, write 1 to clear
   * - IRQ_ENABLE[3]
     - reads 0, writes ignored
     - enable of DRAIN
   * - ``apb_irq``
     - OR over bits [2:0]
     - OR over bits [3:0]
   * - ``apb_pwdata[3]``
     - ignored
     - read by writes to IRQ_STATUS and IRQ_ENABLE
   * - scan chain 11 (``pclk``)
     - 188 flops
     - 190 flops

Ports, timing, the other registers and the core are the same in both. A
driver written for revision 0x01 that writes 1 to every bit of IRQ_ENABLE
enables DRAIN as well, and its interrupt stays high after the first drain
unless it also clears bit 3. Such a driver writes 0x7 to IRQ_ENABLE, or
clears every bit that it reads back as 1 in IRQ_STATUS.

Revision 0x03 adds the CMD_DONE interrupt and differs from revision 0x02 only
in these places:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - revision 0x02
     - revision 0x03
   * - ID
     - 0x50530204
     - 0x50530304
   * - IRQ_STATUS[4]
     - reads 0, writes ignored
     - CMD_DONE, write 1 to clear
   * - IRQ_ENABLE[4]
     - reads 0, writes ignored
     - enable of CMD_DONE
   * - ``apb_irq``
     - OR over bits [3:0]
     - OR over bits [4:0]
   * - ``apb_pwdata[4]``
     - ignored
     - read by writes to IRQ_STATUS and IRQ_ENABLE

Ports, timing, STATUS, COMMAND, the counters, the snapshot bits and the core
are the same in both. Every command sets CMD_DONE, so a driver for revision
0x02 that writes 1 to every bit of IRQ_ENABLE gets an interrupt that stays
high after its first command unless it also clears bit 4. Such a driver
writes 0xF to IRQ_ENABLE, or clears every bit that it reads back as 1 in
IRQ_STATUS.

Resets
======

A core reset alone, seen at the ports and registers:

- ``tex_ready`` and ``seed_valid`` are 0 from the fall of ``rst_n`` until the
  reset has ended in every tile, at least 19 ``clk`` cycles after the
  synchronized reset falls, and a record on offer is withdrawn,
- blocks and records in flight are discarded and the counters cleared,
- load mode and any pending change end, and the tables are kept,
- STATUS.CORE_RESET reads 1, and the APB port goes on working.

An APB reset alone returns the registers to their reset values, and holds
``apb_pready`` at 0 from the fall of ``presetn`` until two cycles after the APB
logic reset ends. ``apb_irq`` is 0 from the second ``pclk`` edge after the fall
of ``presetn`` (the third for a fall just before an edge, section Ports). A
transfer that is under way when the pin falls does not complete and has no
effect, and a COMMAND write in it is not sent to the core. Load mode, a pending
change, the tables and the texel and seed traffic are unchanged. The first
block accepted after a core reset, and the first transfer after an APB reset,
are handled normally.

The release is exact. Edges are counted from the first rising edge of the
domain's clock at which its reset pin is sampled high, which is edge 1:

- with ``tex_valid`` held at 1, the first texel beat after a core reset is
  accepted at ``clk`` edge 25,
- an APB transfer whose setup phase starts in the cycle after edge 1 of
  ``pclk`` completes at ``pclk`` edge 6, with ``apb_pready`` at 1 in the
  cycle before it, and so does one set up in the cycle that ends at edge 1,
  after wait states.

These edges hold for a pulse of any length, one cycle or less included,
since the synchronizer holds its reset from the pin's fall until its second
edge with the pin high. The ports close at the fall and open at these edges.

A pin reset that is released close to a clock edge may be sampled one edge
later, which moves both counts by one.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - COMMAND written with bit 0 or bit 1 at 1 while CMD_BUSY is 1
     - ``apb_pslverr`` is 1 and the write is ignored. The command in its
       handshake goes on.
   * - ENTER_LOAD and LEAVE_LOAD in one write
     - ``apb_pslverr`` is 1 and no command is sent.
   * - a command reaching the core during a core reset
     - The command is dropped. The handshake completes, CMD_BUSY returns to 0,
       CMD_DONE is set and LOAD_MODE stays 0.
   * - a second command while a change is pending
     - The later command sets the target, and the change is applied under the
       same conditions.
   * - IRQ_STATUS write of 1 in the cycle in which the same bit is set
     - The event wins and the bit stays 1.
   * - a counter read while it changes
     - The read returns the value of one snapshot, which may be older than the
       core's.
   * - ENTER_LOAD while blocks are being searched
     - The change waits until those blocks have been swept. They are scored
       against the tables as they were and leave as records, and no load beat
       is accepted before the change is applied.
   * - load beats and a change of mode
     - A beat accepted before the core takes the command is handled in the old
       mode, and no beat is accepted while the change is pending. Which beat is
       the last in the old mode depends on the crossing delay.
   * - two load beats for one word
     - The later accepted beat wins.
   * - core reset during a load
     - Load mode ends and the words written so far are kept. The beat being
       written and a beat held in the skid buffer may be written in part or
       not at all. Beats offered afterwards are taken as blocks, so the load is
       restarted with ENTER_LOAD.
   * - APB reset during a load
     - The load goes on unchanged and load mode stays on.
   * - APB reset with a command in its handshake
     - The command is taken at most once. A new command may be written once
       CMD_BUSY reads 0. CMD_DONE is set when CMD_BUSY falls after the reset
       (see Interrupt).
   * - COMMAND write refused while CMD_BUSY falls
     - The refused write starts nothing, and the earlier command's fall sets
       CMD_DONE.
   * - core and APB reset at once
     - Each domain behaves as if reset alone, and the order of release is
       free. Afterwards the unit is in block mode with register reset values
       and the tables kept.
   * - ``seed_ready`` at 0 while ``seed_valid`` is 1
     - ``seed_valid`` stays 1 and ``seed_data`` is held.
   * - core reset while a record is offered
     - ``seed_valid`` falls without a transfer and the record is lost. A record
       transferred at an edge at which ``seed_valid`` was still 1 is sent
       whole.
   * - ``tex_valid`` held through a core reset
     - The beat is accepted at the first edge after the reset with
       ``tex_ready`` at 1, and it goes to tile 0.
   * - an APB transfer whose setup cycle falls in the APB reset
     - ``apb_pready`` stays 0 until the port reset ends. The transfer then
       completes and takes effect. A transfer under way when ``presetn``
       falls does not complete and has no effect (section Resets).
   * - ``tex_valid`` while ``tex_ready`` is 0
     - No transfer takes place and the beat stays on offer.
