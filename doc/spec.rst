========================
Schorl-PSU specification
========================

Schorl-PSU is the partition-seed search unit of the texture encoder. For each
4x4 block of RGBA UNORM8 texels it finds, for two, three and four partitions,
the four ASTC partition seeds whose patterns best match a k-means clustering of
the block. The results go to endpoint fitting in the order in which the blocks
arrived.

The unit is built in ASAP7 for 1.5 GHz (667 ps) as two hardened levels. The
tile (``psu_tile``) is hardened once and placed 16 times. The top (``psu``)
holds the control logic, three pattern SRAMs and the tile array.

The top clusters each block for k = 2, 3 and 4 and loads the three label sets
into one tile. A sweep then streams all 3,072 stored patterns past the tiles on
the forward chain. Each active tile scores each pattern against its block and
keeps the best four seeds for each partition count. The results return on the
result chain, are joined with the block's tag at the top and leave on the seed
output. The ports and registers are specified in the Schorl-PSU interface
document.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 30 7 45

   * - unit
     - module
     - level
     - job
   * - input buffer
     - ``psu_input_buffer``
     - top
     - two-entry skid buffer at the texel pins, load-mode control, load writes
   * - clustering engine
     - ``psu_cluster_engine`` with ``psu_assign_datapath``, ``psu_divider``
       and ``psu_label_queue``
     - top
     - two block contexts, one assignment datapath, one four-channel divider,
       label queue
   * - pattern RAM (three)
     - ``psu_pattern_ram``
     - top
     - wraps one ``fakeram_256x128`` with its read-data register
   * - pattern reader
     - ``psu_pattern_reader``
     - top
     - sweeps, SRAM reads and writes, 3:1 read multiplexer, launch register,
       label loads, requests
   * - result collector
     - ``psu_result_collector`` with ``psu_tag_queue``
     - top
     - link register on tile 15, tag queue, record assembly, output buffer
   * - APB registers
     - ``psu_apb_regs``
     - top
     - registers, interrupt, ``pclk`` side of the crossings
   * - core bridge
     - ``psu_core_bridge``
     - top
     - ``clk`` side of the command and status crossings
   * - tile (16)
     - ``psu_tile`` with ``psu_tile_chain``, ``psu_label_buffer``,
       ``psu_lane``, ``psu_candidate_sort`` and ``psu_best_list``
     - tile
     - chain registers, label buffers, ``LANES`` scoring lanes, best lists
   * - wrappers
     - ``psu_sync``, ``psu_reset_sync``, ``psu_clock_gate``
     - both
     - two-flop synchronizer for levels, reset synchronizer and sequencer,
       clock gate

The assignment datapath compares 8 texels against 4 centroids a cycle. Shared
sizes and field widths are constants of the package ``psu_pkg``.

Function
========

Clustering
----------

Each block is clustered separately for k = 2, 3 and 4. Texel t = x + 4y has
the channels R, G, B and A.

- The centroids start at texels 0, 15, 5 and 10, of which the first k are used.
- An assignment labels texel t with the centroid i < k at the smallest
  Manhattan distance, the sum over R, G, B and A of the absolute channel
  differences. A tie goes to the lower i.
- An update counts the members of each centroid and sums their channels. A
  centroid with members takes, for each channel, the truncated quotient of the
  sum by the count. A centroid with no members keeps its value.
- Three iterations of assignment and update are run. The labels sent to the tile
  are a fourth assignment against the centroids of the third update.

The arithmetic is exact integer arithmetic. Channel differences are 8 bits,
distances 10 bits, channel sums 12 bits, member counts 5 bits and quotients
8 bits.

The distance datapath follows "Parameterized Implementation of K-means
Clustering on Reconfigurable Systems", section 6.5.2.1, and the same work gives
the case for one divider shared across clusters in section 7.2.

A label set holds the label of texel t at bits 2t+1..2t of a 32-bit word.

Patterns
--------

Table k holds, for each seed s = 0..1023, the ASTC partition pattern of a 4x4
block. Texel t's partition index is at bits 2t+1..2t of the seed's 32-bit
pattern. The design stores what the boot load writes. The reference model
generates the tables with the partition selection function of the ASTC format
(hash52 and its seed and shift rules), using the small-block rule, so x and y
are doubled before hashing and z is 0.

Score
-----

For a label set L and a pattern P, a lane forms the 4x4 overlap matrix
N[i][j], the number of texels t with L(t) = i and P(t) = j. The best agreement
is the largest sum of N[i][p(i)] over the 24 permutations p of 0..3, and the
mismatch is 16 minus that sum (0 to 16, 5 bits). A partition that k does not
use gives a zero row or column, so one 4x4 datapath serves all three values of
k.

The lane does not form the 24 sums one by one. A permutation gives labels 0
and 1 one pair of partitions and labels 2 and 3 the other pair, so it is one
of six splits of the partitions into two pairs, with an order inside each
pair. For each pair the lane takes the better of the two orders for labels 0
and 1 and the better of the two for labels 2 and 3, adds the results of the
two halves of each split, and keeps the largest of the six split sums. This
gives the same maximum with far fewer adders and comparators.

Ranking and record
------------------

For each k the tile keeps the four seeds with the smallest pair (mismatch,
seed), compared on mismatch first, so equal mismatches go to the lower seed.
The seed record is 196 bits. It holds the 16-bit tag and, for each k, four
entries of 15 bits (5-bit mismatch, 10-bit seed) in rank order. Its bit layout
is given in the Schorl-PSU interface document, section Seed record.

Sweeps and throughput
=====================

The three tables are read in turn, table k = 2 first, each from word 0 to word
255. At ``LANES`` = 4 a beat carries one whole word (four patterns). At
``LANES`` = 2 each word is read twice and a bit registered with the address
picks the half, so each beat has a read of its own. A beat's first seed goes to
lane 0 and lane l scores that seed plus l.

=====================  ===========  ===========
quantity               LANES = 4    LANES = 2
=====================  ===========  ===========
beats per word         1            2
beats per sweep        768          1,536
blocks per sweep       16           16
cycles per block       48           96
block_cycles x lanes   192          192
=====================  ===========  ===========

The throughput goal is block_cycles x lanes at most 192, with lanes between 2
and 4. The testbench measures block_cycles as steady-state cycles per block over
whole sweeps of its sustained workload and prints ``FIGURE block_cycles`` and
``FIGURE lanes``.

A sweep starts when the previous sweep has issued its last read, at least one
tile holds a full shadow label set and load mode is off. A pending change of
mode does not hold a sweep back (see Load mode). Tiles with an empty shadow
sit the sweep out.

Blocks go to tiles round-robin, starting from tile 0 after a core reset. When
the engine has labels for a block, the reader sends three label beats (k codes
0, 1 and 2) on consecutive cycles with the hop count set to the tile index.
It starts no load while 16 blocks wait for a sweep, because the next tile's
shadow is then still full. It also starts none while a first-of-sweep read is
in the three stages ahead of the launch register, so the three beats of a
block reach the tiles all before or all after that beat.

The blocks of a sweep may be requested ``RESULT_DELAY`` (12) cycles after the
sweep's last beat was launched. A request launched that late reaches each tile
after its held lists hold that sweep's results. The collector requests blocks in
block order (tile = block number mod 16) when the next block is ready and the
output buffer has room for its record. Requests are at least ``RESULT_BEATS``
(3) cycles apart, so result beats from different tiles never collide.

The reader holds back the last read of a sweep until every block of the sweep
before has been requested. A tile therefore never overwrites held results that
are still wanted. This bubble is the only backpressure on the chains, and it
needs no ready signal across the tiles.

Clustering engine
-----------------

The engine holds two blocks. Each block runs three threads, one for each k,
and each thread issues four passes on the assignment datapath. The first three
also send their member sums to the divider for an update, and the fourth gives
the labels. A pass takes two cycles, one for each half of the texels, so a
block needs 24 datapath cycles and 27 divider issues (nine clusters, three
updates). An update pass reserves the divider for k cycles, so update passes
are issued at least k cycles apart.

The arbiter serves the ready thread with the fewest updates done first, then
the one of the oldest block, then k = 4 before k = 3 and k = 2, because k = 4
has the longest chain. Serving the fewest updates first keeps the threads of
both blocks moving together. At RTL the engine takes one block every 32 cycles
back to back, with a worst latency of 75 cycles from acceptance to labels. A
plain oldest-first order gave 92. Labels still leave in acceptance order,
because only the oldest block passes its labels to the two-entry label queue.
The unit needs one block every 48 cycles, with labels in under 96 cycles.

Chain latency
-------------

A beat whose read is issued in cycle 0 is in the read-data register at edge 2,
in the launch register at edge 3, in tile 0's chain register at edge 4 and in
tile i's at edge 4 + i. It reaches tile 15 at edge 19, which meets the bound of
19 cycles. The testbench cannot see inside the design, so an assertion in
``psu`` checks the bound for each beat on tile 15's forward outputs, which are
brought back to the top only for that purpose.

Tile and chains
===============

Both chains run the same way round the array, so a tile has all chain inputs
on its west edge and all outputs on its east edge. Each tile adds one register
stage to each chain, and its outputs come from that register through buffers
only. The D side of the register, inside the tile, holds the hop-count
decrement, the take of a beat addressed to the tile, the result insertion
multiplexer and any hold buffers. The label take and the swap of shadow and
active labels also act on ``fwd_in`` in front of the chain register.

Behind the chain register a pattern beat passes through four lane stages
(overlap counts, best order within each pair, split sums with a first maximum,
mismatch), a sort stage that orders the beat's ``LANES`` candidates, and the
merge into the working list of the beat's k code. The lanes and the beat marks
beside them are clock gated, and so are the label sets and the lists.

Forward chain
-------------

Each field is ``fwd_in_NAME`` on the west edge and ``fwd_out_NAME`` on the east.

==============  ==========  ==========================================================
field           bits        meaning
==============  ==========  ==========================================================
``rst``         1           core reset wave, active high (the tile's own reset is its registered copy)
``pat_valid``   1           pattern beat present
``pat_k``       2           k code of the beat's table (0: k = 2, 1: k = 3, 2: k = 4)
``pat_seed``    10          seed of lane 0
``pat_first``   1           first beat of a sweep
``pat_last``    1           last beat of a sweep
``pat_data``    LANES x 32  lane l's pattern at bits 32l+31..32l
``lbl_valid``   1           label beat present
``lbl_hop``     4           taken by the tile that sees 0, or else passed on decremented
``lbl_k``       2           shadow label set written
``lbl_data``    32          labels
``req_valid``   1           result request present
``req_hop``     4           as ``lbl_hop``
==============  ==========  ==========================================================

Result chain
------------

Each field is ``res_in_NAME`` on the west edge and ``res_out_NAME`` on the east.

==============  ==========  ==========================================================
field           bits        meaning
==============  ==========  ==========================================================
``rst``         1           returning reset, registered OR of the tile's reset and ``res_in_rst``, falls at tile 15 after the wave
``valid``       1           result beat present
``k``           2           k code of the result beat
``data``        60          {entry3, entry2, entry1, entry0} with entry0 the best, each {mismatch[4:0], seed[9:0]}
==============  ==========  ==========================================================

Other tile ports
----------------

==================  =====  =====  ==================================================
port                side   bits   meaning
==================  =====  =====  ==================================================
``clk``             west   1      core clock, pin at mid-height
``scan_en_in``      west   1      scan enable from the previous tile or the top
``scan_en_out``     east   1      ``scan_en_in`` through buffers, not registered
``scan_in``         west   8      ``TILE_SCAN_CHAINS`` chain inputs
``scan_out``        east   8      chain outputs, tied to 0 in the RTL
==================  =====  =====  ==================================================

The tile has no parameters and no strap pins, since the hop counts make the
16 instances identical.

Tile rules
----------

- A taken label or request beat is not passed on, so its valid is 0 at
  ``fwd_out``. Pattern beats and the reset pass through unchanged. While the
  tile is in reset its output valids are 0.
- A label beat with k code c writes shadow set c. The shadow is full once the
  beat with k code 2 is written.
- At a first-of-sweep beat a full shadow is copied to the active set and
  emptied, and the tile is active for that sweep. With a shadow that is not
  full the tile sits the sweep out.
- Each beat is scored against the active labels of the sweep it belongs to.
  The tail of the previous sweep still in the lanes keeps its labels and
  active flag.
- A working list per k code is cleared at the first-of-sweep beat and updated
  only by beats of an active sweep.
- When the last-of-sweep beat leaves the merge stage, the three working lists
  are copied to the held lists. The held lists change exactly 7 cycles after
  that beat's arrival in the chain register.
- A request that arrives in the chain register at edge R sends the held
  results of k codes 0, 1 and 2 on ``res_out`` from edges R + 1, R + 2 and
  R + 3, through the insertion multiplexer. Otherwise ``res_out`` is the
  registered ``res_in``.
- A request that arrives with the last-of-sweep beat or before it therefore
  returns the old held lists whole, and a request launched ``RESULT_DELAY``
  cycles after that beat returns the new ones.

At the top, tile i's outputs drive tile i + 1's inputs. Tile 0's forward inputs
come from the reader's launch register, its ``res_in_rst`` is the launched reset
and its other result inputs are 0. Tile 15's result outputs go to the
collector's link register, and its forward outputs are read only by the latency
assertion.

Memories and boot load
======================

Each table sits in one ``fakeram_256x128`` (256 words of 128 bits), k = 2 in
the first, k = 3 in the second and k = 4 in the third. Word w holds seeds 4w to
4w+3, seed 4w+j at bits 32j+31..32j. The wrapper ``psu_pattern_ram`` is the only
module that instantiates the macro, and it owns the read-data register, the
first of the two stages from the SRAM to tile 0.

The macro is 16.72 um wide and 84 um tall, has its pins on the west edge on M4,
and blocks M1 to M4. Its Liberty is typical only (218 ps clock to output, 50 ps
setup and hold), so sign-off derates it by 10% and any figure that rests on
it is an estimate. The kit's behavioral model ORs each write into the old word,
so the project's simulations use a model of the macro written by the project.

Boot load
---------

The tables are loaded at boot through the texel input while load mode is on.
Each accepted load beat carries four words for one table and takes four cycles
to write, one word a cycle. A load of all three tables is 192 beats. The beat
layout is given in the Schorl-PSU interface document, section Load beats.

Load mode
---------

Load mode is core state. It is off after a core reset. The APB commands
ENTER_LOAD and LEAVE_LOAD request a change. The change is pending from the
cycle in which the core takes the command until it is applied, and
``tex_ready`` is 0 while it is pending. It is applied once all of these hold:

- the skid buffer is empty, no beat is being captured and no load write is in
  progress,
- no block was handed to the engine in the cycle before,
- the engine and its label queue are empty,
- no label set waits for a sweep and no label load is under way, so every
  tile's shadow is empty,
- no sweep is reading (the last read of the last sweep has been issued).

Sweeps still start while a change is pending, because only a sweep empties the
shadow labels that the change waits for. Once load mode is in force no sweep
starts. Blocks already in the tiles and the collector then finish and leave as
records as usual. A command that asks for the mode already in force waits for
the same conditions and changes nothing. A command taken while a change is
pending replaces its target, and the change is applied under the same
conditions.

The rule keeps load writes away from sweep reads and fixes the mode of each
beat from its acceptance to its end.

Clocking
========

``clk`` (667 ps) drives the core logic, the tiles and the SRAMs. ``pclk``
(10 ns, asynchronous to ``clk``) drives only the APB registers. Both run at
10 ns in scan shift. Setup uncertainty is 21 ps and hold uncertainty 8 ps in
both modes, with 5% OCV. Setup is signed off at SS, 0.63 V, 100 C, and hold at
SS and FF.

Crossings
---------

Levels cross through ``psu_sync``, a two-flop synchronizer. Every path between
the two clocks is bounded by a maximum delay of one ``clk`` period with no hold
check, so held data is stable well before the synchronized request that
qualifies it.

Commands cross with a four-phase handshake:

- An accepted COMMAND write that sends a command raises the request and holds
  the 2-bit code. The code register has no reset, so it stays still when an
  APB reset drops a request that the core may still take.
- The core's acknowledge follows the synchronized request and has no reset.
  The core takes the code in the cycle in which the synchronized request is 1
  and the acknowledge 0, and passes ENTER_LOAD or LEAVE_LOAD to the input
  buffer one cycle later, unless the core is in reset, which drops it.
- The request falls when APB sees the acknowledge, and CMD_BUSY stays 1 until
  the acknowledge has fallen again.

Status crosses as a snapshot:

- While its request and the synchronized acknowledge are both 0, the core
  loads the hold register (load mode, change pending, idle and the four
  counters) and raises the request at the same edge. The hold register then
  stays still until the acknowledge has returned to 0.
- APB copies the hold register when it sees the request and raises its
  acknowledge, which falls after the request does.
- A core reset drops the request, perhaps before APB has taken it. The first
  round after a core reset therefore sends the hold register unchanged, and
  loading resumes once APB has acknowledged that round.
- After an APB reset APB drops the first snapshot, since the core may send a
  hold register that was never loaded, and keeps the second without comparing
  it. From the third on, each snapshot is compared with the one before to set
  IRQ_STATUS (in revision 0x02 its bit 3 too, see Revision 0x02).

Clock tree
----------

``clk`` enters on the west edge at mid-height, between the texel and seed
pins, and two repeaters carry it east to a split point just west of the
launch and link fences. There it divides into a trunk for each row of tiles
and the register tree of the control region, so only the branches below the
split are unshared. The split point stands at the height at which the two
trunks are equally long (251 um each), and the trunks have a repeater at
least every 100 um.

Each row of tiles has a balanced tree in the 10.8 um clock band beside it,
the upper row in the north band and the lower row in the south band. A leaf
buffer stands at the band's inner edge over the channel next to its tile's
clock pin (west of the tile in the upper row, east of it in the mirrored
lower row) and drives the same 27 um of wire down the channel. The buffers
above stand in the middle of the band at the midpoints of the pairs below
them, so every tile sees the same tree. The channels carry wires only. The
feed, split, trunks and row trees are 37 buffers, all BUFx16f SLVT.

The register tree is built by the tree builder from SLVT buffers after the
tile, SRAM and texel capture clock pins have been taken off the net (347
buffers, six levels deep, for 8,205 sinks, 20 ps skew target). The top's
registers are clocked close to the tiles' registers, so that the link hops
at both chain ends and every path between the control logic and a tile see
little more than the skew of a hop between tiles. A tile's registers are
clocked at its pin's arrival plus the tile view's clock tree latency (130.1
to 130.4 ps at SS for pin slews of 17 to 19 ps in speed-grade-1).

Delay buffers (BUFx4, RVT) are added between the split and the register
tree's root until the mean arrival at the top's registers is at most 60 ps
ahead of the tiles' registers and never more than 4 ps after them. One delay
buffer moves the register tree by 30 to 110 ps, so the last one's cell is
then trimmed: of BUFx2 to BUFx12f (RVT) and BUFx16f (SLVT), the cell that
brings the registers nearest to 15 ps ahead of the tiles' is kept. While
they stay more than 25 ps ahead, one more delay buffer is added and trimmed
in the same way, and kept only if it brings them nearer. The aim is not 0
because extraction puts the top's registers about 20 ps further ahead than
the stage's estimates, and because each ps of latency costs 0.1 ps of OCV
on every port path and every path of the control logic at 667 ps. The
array skew sets the aim: the capture registers lead the others by about
50 ps and the tiles' registers spread over about 10 ps, so an offset of
60 ps would take the spread past 120 ps. Should the tiles be the earlier
ones, the array side is delayed at the split instead. The balance is judged
on global routes, because the placement's wire estimates read the trunks
about 40 ps slow, and it is run again after the SRAM and capture taps have
loaded their nets. In the release layout five delay buffers (two BUFx4,
then a BUFx2, a BUFx3 and a BUFx6f, each of the last three trimmed) leave
the top's registers at 446.0 ps and the tiles' at 457.8 ps, 11.8 ps ahead
(the stage's own figures), the nearest of the cells to the aim.

The SRAM inputs need 50 ps of hold (from the typical view, so an estimate).
It is met by clocking the SRAMs early rather than with hold buffers. The
SRAM clock is carried by two buffers, one beside the tapped net's driver and
one in the nearest pin channel, which drives the three clock pins. The tap
aims at 80 ps ahead of the registers at SS, which would leave about 50 ps at
FF. It is searched from the clock port along the feed trunk, the delay
buffers and the register tree, because a delay that the balance puts in
front of the split leaves the split's input net with no path to the register
tree. Of the nets within 8 ps of the aim, the one driven nearest to the SRAMs
is taken, or else the nearest in arrival. In the release layout no net lies
within 8 ps, and the tap on a delay buffer's output net puts the SRAM clock
pins 53.6 to 71.9 ps ahead of the top's mean at SS, short of the aim. The
integration notes (section SRAM) give the SRAM inputs' hold at FF.

The 529 texel capture registers hang from a tree of their own, 58 SLVT
buffers in three levels with leaves of up to 16 sinks, built by halving the
sinks along the longer side of their spread. Its root is driven by a feed
buffer placed beside the driver of the tapped net, so that the tapped net
takes no long wire and the register tree keeps its balance. The tap is the
net, searched as for the SRAMs, whose arrival puts the registers nearest to
60 ps ahead of the mean at SS. The nets on the way lie 35 to 90 ps apart, so
the feed buffer's cell trims the lead. Of BUFx16f (SLVT), BUFx6f, BUFx4 and
BUFx2 (RVT), the cell that brings the lead nearest to 60 ps is kept. The tap
and the feed cell are chosen again after the last balance. In the release
layout the feed is a BUFx4 (RVT) on a delay buffer's output net, and the
stage puts the lead at 66.4 ps. Port budgets, section Texel
capture window, derives the lead and gives its value after extraction.

Every tree buffer keeps its cell and place after this stage, so that repair
cannot undo the balance.

=========================================  ================  ==================  ===============
figure (SS, late arrivals)                 target            measured            run
=========================================  ================  ==================  ===============
spread of the 16 tile clock pins           20 ps             4.1 ps              reset-paths-1
tiles' registers                                             422.6 to 434.3 ps   reset-paths-1
top's registers, mean                      15 ps ahead of    399.6 ps            reset-paths-1
                                           tiles'
texel capture registers, mean              60 ps ahead       352.6 ps            reset-paths-1
SRAM clock pins ahead of the registers     80 ps             53.6 to 71.9 ps     reset-paths-1
skew at register pins across the array     120 ps            85.7 ps             reset-paths-1
=========================================  ================  ==================  ===============

The SRAM row comes from the clock tree stage's report and the others from
the flat timing of the routed top, where the targets that the stage aims at
on its estimates move: the top's registers land 28.3 ps ahead of the tiles'
mean (427.9 ps) and the capture registers 47.0 ps ahead of the others. The
skew counts every register clock pin of the top and all 16 tiles (34,255),
the capture registers included. It is 85.7 ps at SS (130.2 ps with 5% OCV),
from ``u_input_buffer.capture_q[296]`` at 348.6 ps to
``g_tile[0].u_tile/u_chain.pat_data_q[41]`` at 434.3 ps.

Scan enable tree
----------------

Placement leaves ``scan_en`` with the buffers of slew repair, strung up to
ten deep towards the far registers. The clock tree stage removes them and
builds a four-level tree by halving the sinks along the longer side of their
spread, with leaves of up to 24 sinks and upper levels of up to 8 buffers
(512, 64, 8 and 1 buffers). Tile 0's ``scan_en_in`` is one of its sinks, and
from there the enable runs through the tiles' feedthroughs (see Port budgets).

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins. Each goes to a two-flop synchronizer of ``psu_reset_sync`` in its own
domain that asserts asynchronously and releases synchronously: the pin clears
both flops at once (DFFASRHQNx1, the kit's flop with an asynchronous clear),
and their D side is a constant 1, so the synchronized reset rises as soon as
the pin falls, even for a pulse between two edges, and falls after the second
edge that samples the pin high. These four flops are the only ones with an
asynchronous clear. Every other flop uses a synchronous reset, because no
ASAP7 scan flop has an asynchronous one, and datapath registers that need no
reset may go without one.

A sequencer follows each synchronizer. It forms a reset request from the
synchronized reset, and in the core also from a wait counter and the returning
reset. The logic reset is the request registered. The port reset is the
request itself, ORed with the logic reset and with the logic reset one cycle
later, so it falls one cycle after the logic reset. The port handshake flops
(``tex_ready``, ``seed_valid``, ``apb_pready``) take the port reset, and each
port output is its flop ANDed with the synchronizer's output (``port_open``),
which falls with the pin. The uses of a handshake inside the design (the
capture of an accepted beat, a record's pop, an APB write) take the gated
output, so they see the port close at the same edge as the other side.

No port therefore completes a transfer at an edge at which its reset is low,
for a pulse of any length, and the ports open at the edges that the interface
gives for the release (texel edge 25, APB edge 6). The closing time from the
pin to each port is a path through the clear arc, which sign-off's timer does
not follow, so ``make reset-timing`` reports it on the routed top at SS and FF.
Each is held to what the port's own flop gets, the period less the output
budget and the setup uncertainty: 667 - 460 - 21 = 186 ps for ``tex_ready``,
667 - 320 - 21 = 326 ps for ``seed_valid`` and 10,000 - 4,000 - 21 = 5,979 ps
for ``apb_pready``. A pin that is low at one edge has then closed its ports
at the next. The interface adds each port's output budget to give the
closing time of the pin. The layout stages time the same three paths from
global placement on, with the clear arcs followed and each bound 10 ps
tighter, so that placement and repair build them to it.

The pin must stay low for at least 100 ps, twice the clear pin's minimum pulse
width in the Liberty at SS. A shorter runt can leave the second flop
metastable, and the sequencer flops and the launch into the tile chain could
then resolve differently.

Timing of the resets
--------------------

The pins reach only the clear pins of their synchronizers. The constraints
bound those wires to one core period, which also bounds the recovery check
at every corner, and the removal check has no meaning there: the release is
asynchronous by design, the first flop may go metastable on it, and the
second, whose D is still 0 at that edge, resolves it a cycle later. From the
synchronizer on, the resets are ordinary synchronous paths of their domain,
timed for setup and hold at every corner in both modes. In shift mode the
scan harness holds both pins low, so both domains stay in reset and the scan
muxes, which select SI while ``scan_en`` is 1, bypass the synchronous resets.

Core reset
----------

The reset launched into tile 0 is the top's synchronized reset alone. It travels
down the forward chain one tile a cycle and returns on the result chain, where
each tile passes on the OR of its own reset and the incoming one. Through the
collector's link register it comes back as the returning reset, which rises
``TILES`` + 2 (18) cycles after the synchronized reset rises and falls
``TILES`` + 3 (19) cycles after it falls.

The wait counter is loaded with ``TILES`` + 2 while the synchronized reset is
asserted and counts down after it falls. It bridges the gap before the
returning reset rises even for a one-cycle reset, and it runs out before the
returning reset falls, so the returning reset alone decides when the core
leaves reset. The top therefore stays in reset until the wave has passed
tile 15, and no result beat sent ahead of the wave can reach a collector that
has already restarted. The collector also drops any result beat for which no
request is outstanding and counts it as a stray beat.

A core reset alone:

- empties the skid buffer, engine, label queue, tiles, tag queue and output
  buffer,
- clears the core counters and ends load mode and any pending change,
- keeps the SRAM contents,
- holds ``tex_ready`` and ``seed_valid`` at 0 from the fall of ``rst_n``
  until the core's port reset ends,
- makes the first block accepted afterwards go to tile 0.

Handshakes in flight behave as follows. A texel beat on offer is not accepted.
A record on offer is withdrawn and lost. A command handshake between the two
domains completes, but a command that reaches the core while it is in reset
is dropped. The APB side
keeps running and shows the reset in STATUS.CORE_RESET.

APB reset
---------

An APB reset alone returns the APB registers to their defaults, clears
IRQ_STATUS and IRQ_ENABLE (so ``apb_irq`` falls) and drops the command request.
A command in flight is then taken at most once. Load mode, a pending change, the
tables and all core traffic are unaffected. ``apb_pready`` is 0 from the fall
of ``presetn`` until two cycles after the APB logic reset, so no transfer
completes once the pin is low, and none is undone by the reset (design
review, rows V1 and V2).

When both resets are asserted together, each domain behaves as if reset alone,
and the order in which they end is free.

RTL checks
----------

Each unit checks its own invariants with immediate assertions, for example
that a table write never meets a sweep read and that a tile's own result beat
never meets one from upstream. These checks start only after the unit has
been held in reset for 16 cycles in a row. From a random power-up state any
invariant can be broken, and the state can even look like a short reset,
until the first real reset arrives. The chain latency assertion in ``psu`` is
disabled while the core is in reset.

Verification
------------

The testbench (see its notes) drives the top at its ports and checks every
record against the reference model, in twelve runs that sign-off repeats on
the RTL and on the synthesized and final netlists of each level, from four
starts on each netlist. Its reset cases expect each port to close at the
fall of its reset pin: a record held back is withdrawn, and an APB transfer
whose setup or access cycle meets the fall of ``presetn`` does not complete
and leaves CMD_DONE, CMD_BUSY and ``apb_irq`` at 0. Sign-off measures
coverage and mutants on all twelve runs. Two kinds of check need more than
the ports:

- Stray beats. No stimulus at the ports reaches the collector's drop of a
  beat with no request outstanding, so the run ``stray`` injects such beats
  into tile 0's result input from a source bound into the tile. Sign-off's
  bench may not reach inside the design, so the source is compiled in by
  ``make bench-stray`` (RTL), the register-file mutant draws and ``make
  bench-stray-gates``, which runs it on the four netlists that sign-off
  simulates. Two bad copies of the RTL, one that never counts a stray beat
  and one whose STRAY bit never sets, and a copy of the top's routed
  netlist that never counts one, must fail it.
- Reset values from an unknown state. The four-state check (Own checks)
  starts every register unknown, applies an APB reset of the minimum length
  and the first transfer after it, and requires every control output known.

Revision 0x03 adds the bench run ``cmd_done`` (see the testbench notes),
which also tests the interface's derived bounds: the STATUS read five cycles
after CMD_DONE first reads 1, and CMD_DONE after an APB reset, which must
read 0 in the first cycle after a reset of three edges that follows a
completed command, and stay 0 after the clear by the first transfer. A copy
whose status snapshot arrives one round late must fail the first, and one
whose command acknowledge reaches the register file two cycles late must
fail the second, at the read in the first cycle after the reset.

Modes, scan and clock gating
============================

=======  ============  ============  ================================================
mode     ``clk``       ``pclk``      ``scan_en``
=======  ============  ============  ================================================
func     667 ps        10 ns         0, scan outputs carry no timing
shift    10 ns         10 ns         1 at the scan flops' SE pins
=======  ============  ============  ================================================

Scan
----

All flops are SDFH scan flops except the four flops of the reset synchronizers
(DFFASRHQNx1, which has no scan version), and each chain stays within one
clock domain.

Chains 0 to 7 are the tile chains, each threading the 16 tiles in series.
Chains 8 to 10 hold the top's ``clk`` logic and chain 11 the ``pclk`` logic.
``scan_in`` and ``scan_out`` carry chain n at bit n. Tile 0's ``scan_in`` is
``scan_in[7:0]``, tile i + 1's is tile i's ``scan_out``, and ``scan_out[7:0]``
is tile 15's ``scan_out``. ``scan_en`` enters tile 0 on ``scan_en_in``, and
each tile's ``scan_en_out`` drives the next. Inside the tile the feedthrough is
buffered again, and at the top ``scan_en`` gets a buffer tree. The scan outputs
are tied to 0 in the RTL. The flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after a first global
placement. In the routed layouts tile chain 0 holds 196 flops in every tile
and chains 1 to 7 hold 197, so chain 0 is 3,136 flops long and chains 1 to 7
are 3,152. The top's three ``clk`` chains hold 2,882 flops each and its
``pclk`` chain 191. Against release 2.0 (2,882, 2,883, 2,883 and 190) the two
flops of each reset synchronizer have left the chains and the three
``pclk`` flops of revision 0x03 have joined chain 11. Chain 11 inverts from
end to end and chains 0 to 10 do not. The reset synchronizer flops and the
spare flops are on no chain (see Spare cells and ECO provisions). The flow
writes the lengths to ``reports/scan_chains.txt`` of each level.

The scan ports carry no function in func but are still timed, because
sign-off needs a delay on every port. At the tile they take the chain budgets,
since they cross the same channels. At the top each chain takes the budget of
the logic at its ends (see Port budgets).

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inside the wrapper
``psu_clock_gate`` (ports ``clk``, ``enable``, ``test_enable``, ``gclk``), with
the test enable on ``scan_en`` (``scan_en_in`` in the tiles). A tile's lane
clock is enabled while the tile is active in the sweep, while any lane stage
holds a valid beat, and while the tile is in reset. The tail of the previous
sweep then drains and the last-of-sweep mark reaches the merge stage even in a
sweep that the tile sits out, and a reset reaches every lane flop.

In the shift constraints the constant 1 is applied only at the scan flops' SE
pins, and the clock gates' test enables are left free. The timer passes no edge
through a gate whose test enable is held at 1, so this keeps a clock on every
register in shift. The flow repairs hold on the gated registers' shift paths
and sign-off checks them with the same constraints. In func, ``scan_en`` is
held at 0 at the port.

Floorplan
=========

Every macro sits on a grid of 0.432 um by 2.16 um. 0.432 um is 8 sites,
12 M1 and M3 tracks and 9 M5 tracks, and 2.16 um is 8 rows and 45 M4 tracks,
so sites and tracks stay aligned when a tile is mirrored or stepped, and
every tile pin lands on an M4 track in either orientation.

Tile outline
------------

The outline is sized for the scan netlist, since every flop becomes an SDFH
flop after the floorplan. The first synthesis gives 1,200 um2 of cells and the
scan netlist 1,315 um2, which needs 1,934 um2 at 68% utilization. With a
height of 1.5 times the width, the width rounded up to the 0.432 um grid and
the height to the 2.16 um grid, the outline is 36.288 x 54.000 um (672 sites,
200 rows, height 1.488 times the width). The rounding leaves 67.1% at the
floorplan.

The long side is vertical because the west and east edges carry the chain
pins. At ``LANES`` = 4 the east edge has 261 (188 forward, 64 result, 8 scan
and the scan enable) and the west edge the same plus the clock, all on M4.
Each east pin is at the same height as its west mate. The clock is at
mid-height (26.988 um), the scan enable two tracks above it and ``scan_in[i]``
at the middle of the i-th eighth of the edge. The chain buses fill the other
tracks evenly, at least 1 um from the corners, the forward chain above the
result chain. That is one pin in about four M4 tracks (0.2 um). With the long
side horizontal the array would be near 6:1 (about 502 x 81 um) instead of
3:1.

Each net between tiles then runs straight across its channel on M4 and is no
longer than the channel plus 2 um. Only the east turn and the two links to the
top are longer. A flow script reports the longest net between tiles.

Array
-----

The array is two rows of eight tiles. The vertical channels take the widest
grid step within 10 um (9.936 um).

The row channel is set by the power grid. The top's M8 straps must cross the
tiles of both rows at the same heights, because the tile's own drop analysis
is fed only where they land (see Power). The rows must therefore stand a
whole number of M8 pitches apart. No row spacing on the 2.16 um grid with a
channel within 10 um is a multiple of the 12 um at which the tile's feed was
first set, so the floorplan takes the channel that brings the pitch nearest
to it:

==================  ==================  ==================
row channel (um)    row spacing (um)    M8 pitch (um)
==================  ==================  ==================
4.32                58.32               11.664
6.48                60.48               12.096
8.64                62.64               12.528
==================  ==================  ==================

The row channel is 6.48 um, so the rows stand 60.48 um apart, five M8
pitches of 12.096 um. The array is 8 x 36.288 + 7 x 9.936 = 359.856 um wide
and 2 x 54 + 6.48 = 114.480 um tall, with its lower west corner at
(134.352, 10.800).

==============  ============  ===========================  ===========
tiles           orientation   x (um)                       y (um)
==============  ============  ===========================  ===========
0 to 7          R0            134.352 + 46.224 i           71.280
8 to 15         MY            134.352 + 46.224 (15 - i)    10.800
==============  ============  ===========================  ===========

Tile 0 is the upper row's west end. The chains run west to east along the
upper row, turn down in the margin east of the array and come back west along
the lower row, and tile 15 is the lower row's west end. The channels and the
east margin hold no cells, and the clock bands only the trees' buffers.

Control region
--------------

The control region lies west of the array. The three SRAMs stand side by side
in its north-east corner next to tile 0, placed R0 at x = 57.888, 82.080 and
106.272 um and y = 49.680 um, with a 1.08 um halo all round. Their pins all
face west, so they cannot all face one reader. Each SRAM gets its own pin
channel of 5.312 um west of its halo, which holds its read-data register and
the hold buffers of its inputs, and the three read registers feed the 3:1
multiplexer in front of the launch register. The SRAM pitch is
16.72 + 2 x 1.08 + 5 um rounded up to the grid, 24.192 um, so the SRAM block
is 72.576 um wide and 87.480 um tall (6,349 um2), from x = 51.496 um to the
north edge. The gap of 10.28 um between the last SRAM's halo and the array
holds the launch register, and 51.5 um remain west of the SRAM block for the
input buffer.

The region was sized for the top's cells at 62% utilization of the region
less the SRAM block. Placement grew the first scan netlist by about 15%
(buffers, sizing and port buffers), so the plan counts the scan netlist's
area times 1.15. Release 1.0's region came out at 134.352 um, and every later
release keeps it, so that the outline and pins stay those that the chip's
floorplan holds. The floorplan therefore fixes the width at 134.352 um and
stops if the grown cells would fill more than 63% of the region less the
SRAM block. Release 3.0's scan netlist is 6,439 um2::

    fill = 6,439 x 1.15 / (134.352 x 136.08 - 6,349) = 62.0%

The scan netlist alone fills 54.0%. The region holds a scan netlist of up to
6,538 um2 before the floorplan stops.

The placement follows the data. The input buffer sits at the upper west pins,
the engine in the middle, the reader and SRAMs in the north-east corner, and
the collector in the south-east corner next to tile 15 with the output buffer
at the lower west pins. Fences hold the registers at the ends of the hops that
leave the region, where the budgets leave no time for a wire across it. All
other logic is left to the placer, which follows these ends.

=============  =========  =====================================  =============================
fence          registers  registers held                         box (um)
=============  =========  =====================================  =============================
launch         188        launch register, beside tile 0         x 129.114 to 133.272, upper row
link           63         link register, beside tile 15          x 130.464 to 133.272, lower row
texel          529        texel capture registers                x 0 to 9.358, y 69.04 to 136.08
seed           196        seed output registers                  x 0 to 6.658, y 0 to 67.04
pin channels   3 x 128    read-data register of each SRAM        5.312 um west of each halo
=============  =========  =====================================  =============================

A fence is closed to every cell outside its group. Each is sized for its
registers at 70%, plus a column for resizing and the row's end cap.
Placement adds the port buffers to the fence that holds their pin, and
keeps them from placement on. The texel and seed fences are 2.5 um wider
than that rule gives, room that release 2.0 took for hold buffers on the
texel inputs. With the capture registers on their own clock branch, 57 of
the 529 texel inputs have one hold buffer in the release layout and the
others none.
Hold buffers put in front of a fenced register or an SRAM input join the
fence of their load, since legalizing would otherwise push them out of it
and far from the load. The SRAM clock buffer in a pin channel joins that
channel's fence.

Die and pins
------------

The die is 504.576 x 136.080 um. Its width is the control region
(134.352 um), the array (359.856 um) and the east turn margin (10.368 um).
Its height is the array (114.480 um) and the two clock bands of 10.800 um
along the north and south edges.

========================================  ===============================================
ports                                     side
========================================  ===============================================
``tex_*`` (530 pins)                      west edge, upper half, M4
``seed_*`` (198 pins)                     west edge, lower half, M4
``clk``, ``rst_n``                        west edge, at mid-height between the two groups, M4
``apb_*``, ``pclk``, ``presetn``          north edge, west of the SRAM block, M5
``scan_en``, ``scan_in``                  north edge, above the gap to tile 0, M5
``scan_out``                              south edge, below the gap to tile 15, M5
========================================  ===============================================

The 530 texel pins on the 66 um of the upper half are at an average pitch of
0.125 um, about 2.6 M4 tracks a pin, each on a track of its own.

Power
-----

Tile signals route on M2 to M5 and the top's on M2 to M7. Tiles keep their
supplies on M5 and below. The top has M1 and M2 rails under its rows, M5
straps of 0.12 um at a 2.592 um pitch in the control region, and a mesh of
M8 and M9 over the whole die. M9 is the top's supply pin layer. The M8 straps
drop onto the tile M5 straps through via stacks wherever they cross, and the
M5 straps pick up the SRAMs' M4 supply pins.

The static IR limit of 3% per rail is shared as 0.5% in the tile and 2.5% at
the top, because the drops of the two levels add. The tile's own run is fed
only at the M5 points where the top's via stacks land, so that the drop along
the tile straps is counted. The M8 straps are 1.6 um wide at a 12.096 um
pitch for each net. VDD lies 3 um above each row's lower edge and then every
pitch, and VSS half a pitch above each VDD strap. Since the rows stand five
pitches apart, every tile of both rows sees the straps at the same heights:

======  ==========================================
net     landing heights in the tile (um)
======  ==========================================
VDD     3.000, 15.096, 27.192, 39.288, 51.384
VSS     9.048, 21.144, 33.240, 45.336
======  ==========================================

The tile's sign-off configuration feeds it at these heights on each of its
seven M5 straps per net, and the routed tile reads 0.39% against its 0.5%
(release-9).

The M9 straps are 1.6 um wide at a 24.8 um pitch for each net. The bumps are
16 um pads in rows 19.6 um apart across the die, VDD and VSS in turn, with
the middle row (y = 68.04 um) VDD. In a row they are 49.6 um apart, over
every second M9 strap of their net, and the VSS rows are offset by half a
strap pitch from the VDD rows. That gives 30 VDD bumps in rows at 28.84,
68.04 and 107.24 um and 40 VSS bumps in rows at 9.24, 48.44, 87.64 and
126.84 um, so each net is fed every 49.6 um along a row and every 39.2 um
across the rows, and the outer VSS rows lie 9.24 um from the edges. For the
drop analysis each bump feeds its M9 strap at five points 4 um apart under
the pad. The power grid stage writes them to ``reports/supply_bumps.txt``,
and the top's sign-off configuration takes them from there.

Each SRAM counts 4 mW, and each tile instance counts with its own run's
power (5.188 mW at TT). The top then reads 1.37% on VDD against its 2.5%
(release-10), and with the tile's 0.39% the two levels come to 1.75% of the
3%.

Port budgets
============

Top
---

Budgets count from the mean clock arrival at the top's own port registers.
Inputs are driven by BUFx4 (RVT) and outputs load 10 fF.

=============================================  =====  ================  ================
ports                                          mode   input delay       output delay
=============================================  =====  ================  ================
``tex_data``, ``tex_tag``, ``tex_valid``       func   0 min, 460 max
``tex_ready``                                  func                     0 min, 460 max
``seed_*``                                     func   0 min, 320 max    0 min, 320 max
``apb_*``                                      func   0 min, 4 ns max   0 min, 4 ns max
``scan_in[7:0]``                               func   0 min, 100 max
``scan_in[10:8]``, ``scan_out[10:0]``          func   0 min, 320 max    0 min, 320 max
``scan_in[11]``, ``scan_out[11]``              func   0 min, 4 ns max   0 min, 4 ns max
every port                                     shift  0 min, 4 ns max   0 min, 4 ns max
=============================================  =====  ================  ================

Delays are in ps unless marked. The texel budget leaves 667 - 460 - 21 =
186 ps to capture, so the capture flops sit at the west pins, behind the port
buffer and at most one hold buffer, on a clock branch of their own (see
Texel capture window), and
``tex_ready`` comes from a flop gated by the reset (see Resets). The seed port
leaves 667 - 320 - 21 = 326 ps each way. ``scan_en`` is held at 0 in func.

The scan ports are quiet in func, but each keeps the budget of the logic at
its ends. Chains 8 to 10 start and end at the top's ``clk`` registers and take
the seed port's 320 ps, and chain 11 runs on ``pclk`` and takes the APB's
4 ns. Chains 0 to 7 run from their pins through one buffer straight into
tile 0, so their inputs share the cycle with the tile's own input path:

- the tile view asks for the data up to 198 ps before tile 0's clock pin
  (its ``scan_in`` setup arcs at SS),
- the budget counts from the mean arrival at the top's registers, which the
  clock reaches about 48 ps after tile 0's pin (317.1 ps against 266.1 to
  269.0 ps for the tile pins in the flat timing of the routed top,
  speed-grade-1),
- the port, the buffer and the wire, and 5% OCV on both clock latencies
  with no reconvergence credit, take the rest.

With 100 ps outside, sign-off gives these inputs at least +87.0 ps at SS
(``scan_in[0]``, release-10), so 320 ps would leave about -130 ps. They keep
the 100 ps. Their outputs come from tile 15 and keep the 320 ps of the other
``clk`` chains.

Texel capture window
--------------------

The texel inputs count from the mean clock arrival r at the top's registers,
with a minimum input delay of 0 ps and a maximum of 460 ps, and the timer
derates both clock paths by 5% with no reconvergence credit between the
reference pin and the capture pin. A capture register clocked at the mean
would need d_FF >= (0.1 r_FF + 8 + th) / 0.95, about 36 ps at FF, from its
port to its D pin, where the port buffer gives about 9 ps. The first route
at 667 ps therefore put about four hold buffers on every texel input and then
missed setup at SS on the same paths (speed-grade-1). The 529 capture
registers now have a clock branch of their own (see Clock tree) that leads
the mean by e. With d the delay from the port to the D pin, and su and th
the scan flop's setup and hold times, the window is::

    FF hold:   0.95 (r_FF + d_FF) >= 1.05 (r_FF - e_FF) + 8 + th
    SS setup:  0.95 (r_SS - e_SS) + 667 - 21 - su >= 1.05 (r_SS + d_SS) + 460

With the capture flop's su of 34.2 ps at SS and th of 4.7 ps at FF, and d
of 41.5 ps at SS (port buffer and one hold buffer) and 8.9 ps at FF (port
buffer alone), hold needs e_FF >= 24 ps and setup allows e_SS <= 80 ps. The
flow aims at 60 ps at SS on its wire estimates and reached 66.4 ps in the
clock tree stage, and extraction gives less. On the routed top
(reset-paths-1, flat timing with extracted parasitics) the capture registers
lead the mean of the top's ``clk`` registers by 44.1 ps at SS and 29.5 ps at
FF, and the other registers by 46.9 ps and 31.3 ps, since they sit in the
mean themselves. At that lead hold repair puts one or two hold cells on 520
of the 529 texel inputs (862 cells), so d at SS is larger than the
inequality's 41.5 ps: ``tex_tag[12]`` takes 54.4 ps from the port to its D
pin, through a hold cell and two repair buffers. In sign-off (release-10)
the five worst setup paths at SS are texel inputs, from +5.0 ps
(``tex_tag[12]``) to +9.4 ps, and the worst texel hold is +5.5 ps at FF
(``tex_data[67]``). The hold slack is below the inequality's margin
because the timer's early and late arrivals at the two pins spread a few ps
wider than 5% of the mean.

The paths that leave the capture registers start early by the same lead and
take the hold repair too. The routed top has 3,555 hold cells, 3.5% of its
cell area (reset-paths-1), against 6,834 and 7.2% in the first route at
667 ps without the branch (speed-grade-1).

Tile
----

A hop is flop to flop across a channel of under 10 um, with only the output
buffers, the wire and the D-side logic between the registers. Setup is easy,
and hold is the risk. Hold is fixed inside the receiving tile on its chain
inputs, never with buffers in the channels.

The clock can make the capture register late against the launch register in
two ways. The tile clock pins differ by up to 20 ps. The unshared clock path,
from the last buffer that both registers share to each register, is budgeted at
300 ps on each side at the slow corner, the tile's tree included. That covers
the east turn, where the two row trees meet only at their root. 5% OCV taken
early on the launch side and late on the capture side costs 2 x 0.05 x 300 =
30 ps. The hold budget of a chain input is therefore -(20 + 30) = -50 ps from
the tile's mean clock arrival, and the 8 ps hold uncertainty comes on top in the
tile's constraints. The D side (hop decrement, take, insertion multiplexer and
hold buffers) must give at least 58 ps at the fast corner, less the capture
flop's hold time. The launching flop's clock-to-output and output buffer are not
credited and stay as margin.

Most chain inputs therefore need hold cells, and a short tile clock tree keeps
their number down, because the derate on the tile's own unshared path counts
against every input at once. The tile's tree is built from SLVT buffers
(130.6 ps of mean latency at SS in the tile's sign-off, release-9). The hold
cells and hold repair buffers take 5.6% of the routed tile's cell area,
against the 7% limit.

For setup, the tile drives its outputs within 667 - 21 - 498 = 148 ps of its
mean clock. Adding about 5 ps of channel wire, the 20 ps pin skew and the 30 ps
OCV gives 203 ps at the next tile's inputs, inside the 220 ps input budget. The
D side then has 667 - 220 - 21 = 426 ps. Besides the chain register's own
inputs, the label take and the swap of shadow and active labels act on
``fwd_in`` in front of it (hop compare, take and the enables of the label
clock gates), about 3 to 4 gate levels that this budget covers.

============================================================  =====  ===================  ===================
ports                                                         mode   input delay (ps)     output delay (ps)
============================================================  =====  ===================  ===================
``fwd_in_*``, ``res_in_*``, ``scan_in``, ``scan_en_in``       func   -50 min, 220 max
``fwd_out_*``, ``res_out_*``, ``scan_out``, ``scan_en_out``   func                        0 min, 498 max
every input                                                   shift  -50 min, 4,000 max
every output                                                  shift                       0 min, 4,000 max
============================================================  =====  ===================  ===================

The link hops at the two chain ends are timed at the top against the same
budgets.

Sign-off times each level against its budgets and does not check that
they match, so the project's flat timing run across both levels confirms them
on the routed design.

Scan enable feedthrough
-----------------------

``scan_en_in`` is held at 0 in func and is 1 at the scan flops' SE pins in
shift. In shift it also reaches the clock gates' test enables, and it leaves
on ``scan_en_out`` for the next tile, so ``scan_en`` runs through the
feedthroughs of all 16 tiles in series before it reaches the clock gates of
tile 15. Without a bound flat timing measured 452 ps a tile at SS, and the
test enables of the last tiles missed by up to 1.79 ns.

The top's 4 ns input budget and its own enable tree (about 420 ps at SS)
leave some 5.5 ns of the 10 ns period for 15 feedthroughs with their channels
and one tile's own enable tree, about 340 ps a tile. The tile's bounds count
from its clock edge like its port budgets, so they also hold the tile's clock
latency (at most about 150 ps at SS):

====================================================  ==========  ===================
path                                                  bound (ps)  left for the path
====================================================  ==========  ===================
``scan_en_in`` to ``scan_en_out``                     450         about 300 ps
``scan_en_in`` to the clock gates' test enables       600         about 450 ps
====================================================  ==========  ===================

The chain then takes at most 15 x 300 + 450 ps, about 5 ns with the channels.
In the shift constraints they are maximum delays that also count the 4 ns
budget of each port on the way (8,450 and 4,600 ps). The flow holds the same bounds, the
second one to the SE pins of the scan flops and clock gates alike. The tile's
timing views are written from the shift constraints, so they carry the arc
from ``scan_en_in`` to ``scan_en_out`` and the checks at ``scan_en_in``. The
views also give ``scan_en_out`` the function of ``scan_en_in``, so that the
top's case analysis in func reaches every tile.

The routed tile's feedthrough takes 226 ps at SS (release-9), and timed flat
the chain passes tile 15's clock gates with 1,831.0 ps to spare
(speed-grade-1).
About half of the feedthrough is hold padding, because the two enable ports
keep the chain's hold budgets.

Cell limits
===========

SLVT cells are at most 32% of the cells at each level, and hold buffers under
7% of the cell area. The routed tile of release 3.0 has 20.5% SLVT cells and
the top 22.0%, and hold buffers take 5.6% and 2.5% of their cell area
(speed-grade-1). The deepest logic
is in the lanes (popcounts, split sums and their maximum), then the best-list
merge and the engine's distance, argmin and group sums. The RTL is pipelined
until placed timing at SS, with scan flops, clock gates, OCV and uncertainty,
is within 5% of the period.

Sizing
======

The first synthesis is at the slow corner with ``LANES`` = 4, and the top is
synthesized with the tiles as black boxes.

=========================  ===============  ==================================  ========================
quantity                   plan             first synthesis                     layout
=========================  ===============  ==================================  ========================
tile cells                 about 18,000     8,720 (8,711 logic cells by         10,798 routed
                                            sign-off's count)
tile flops                                  1,575
tile cell area             about 1,900 um2  1,200 um2 (1,315 um2 with scan      1,515 um2 routed
                                            flops)
top cells                  about 30,000     38,626                              56,510 placed
clustering engine                           about 23,000
top registers                               8,818
top cell area                               5,716 um2 (6,359 um2 with scan
                                            flops)
=========================  ===============  ==================================  ========================

All levels together come to 16 x 10,798 + 56,510 = 229,278 placed cells in
release 3.0, spare cells included, against the planned 318,000.

``LANES`` is planned at 4 and accepted from 2 to 4. The RTL supports 2 and 4,
because a word holds four patterns and 3 lanes would leave a partial beat at
the end of each table. Both settings give block_cycles x lanes = 192. ``LANES``
stays at 4, the top of its range. The tile is about half the planned 18,000
cells because each lane takes the permutation maximum as the best of six
split sums (see Score), which needs far fewer adders and comparators than 24
separate sums. The top is over its plan, and the engine alone takes about 60%
of its cells.
The planned sizes are corrected to these figures, never padded. The sign-off
limits allow up to 36,000 cells in a tile and 60,000 at the top.

Spare cells and ECO provisions
==============================

Both levels carry spare cells, so that a later change of a few gates can be
made in the metal layers alone. Release 1.1's ECO had to place 34 new cells on
the base layers because neither level held one. This section is the plan; the
spare stage of the flow (``flow/common/spares.tcl``) and the floorplan check
(``scripts/check_floorplan.py``) follow it.

Kinds in use
------------

The kinds come from what the design already uses and from the last edit.
Counted in the routed netlists of revision 0x02 before spares (tile, top):

- inverters and buffers: ``INVx1`` (2,018, 8,005), ``INVx2`` (109, 515),
  ``BUFx2`` (75, 10,106), ``BUFx3`` and wider mostly from repair;
- two- and three-input NAND and NOR: ``NAND2x1`` (322, 458), ``NOR2x1``
  (206, 986), ``NAND3x1`` and ``NOR3x1`` only in small numbers, since
  synthesis prefers the non-inverting ``AND``, ``OR``, ``AO`` and ``OA``
  gates;
- AOI and OAI: ``AOI21x1`` (71, 337), ``OAI21x1`` (51, 298), ``OAI22x1``
  (26, 1,910);
- XOR and XNOR: ``XOR2x2`` (148, 418) and ``XNOR2x2`` (102, 311). In ASAP7
  the x2 cells are smaller than the x1 ones (0.262 against 0.306 um2), so
  the x2 is the spare;
- scan flops: ``SDFHx1`` (1,454, 8,215), with ``SDFHx2`` and ``SDFHx4``
  where repair sized them up.

The edit of revision 0x02 (release 1.1) added, in the ``pclk`` domain, 31
gates (9 ``INVx1``, 4 ``OA332x1``, 4 ``AND2x2``, 2 each of ``OA211x2``,
``AO21x1``, ``AO32x1`` and ``NOR2x1``, and one each of ``OA33x2``,
``OA22x2``, ``AO332x1`` and ``AND5x1``), one ``BUFx2`` for an input that
1.0 did not read, and two ``SDFHx1``. A spare group holds inverting gates
only, from which any of these is built: an AND or AO/OA gate is its
NAND/NOR or AOI/OAI twin and an inverter, and the wide OA332, AO332 and
AND5 take three or four gates each. So mapped, the edit needs about 61
gates, a buffer and two flops, which is four groups' worth of logic (16
logic gates a group) and one group's flops. The APB register file gets five
groups for that reason.

Mix of a group
--------------

A group is 18 spares and 2 tie cells in two abutting rows:

====  ========================================================  =========
row   cells, in order from the west                             width
====  ========================================================  =========
0     ``TIELOx1``, 2 ``SDFHx1``, 2 ``INVx2``, 2 ``BUFx2``,      4.914 um
      ``AOI22x1``, ``OAI22x1``
1     ``TIELOx1``, 2 ``NAND2x1``, ``NAND3x1``, 2 ``NOR2x1``,    4.698 um
      ``NOR3x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x2``,
      ``XNOR2x2``
====  ========================================================  =========

The NAND, NOR, AOI and OAI cells make any function of a few inputs, the
inverters and buffers mend polarity and drive, and the flops add a register
bit or a pipeline stage. The inverters and buffers are x2, so that a spare can
drive the reach's wire (about 14 fF) and buffer a tap on a busy net. The
gates are x1, the design's own size for these kinds.

Every spare is LVT (``_ASAP7_75t_L``). The flops and most of the logic are
LVT already (the clock tree is SLVT), so a spare matches the delay of the
cells it replaces or extends. A metal-only change cannot swap a threshold
voltage, since the implants are base layers. SLVT is not used: its leakage is about 6.4 times LVT's
(Liberty averages at SS), and each spare would raise the SLVT share, which
stays at most 32% at each level. RVT would leak least but is about 30%
slower, too slow for a cell that has to close a 667 ps path on a long new
wire. The share of SLVT cells falls slightly with the spares, since they add
to the count and not to the SLVT cells.

Count and placement
-------------------

Groups are spread by the data flow, over the registers of the units that a
change is most likely to touch, and not by a stock option. Each unit is named
by its instance pattern in ``flow/LEVEL/spares.txt``, with its number of
groups, its clock and its reach limit. The stage runs after global
placement: it clusters the unit's registers by k-means (seeds spread along the
unit's longer side, 40 rounds at most) and puts each group at the nearest
legal two-row place to a cluster centre, within 30 um, clear of fixed cells,
macros and their halos, blockages, fences and other groups. K-means follows
the mass of a unit's registers, so a few registers far from the rest can
end beyond the reach. At the top, while the farthest register lies more
than 80% of the reach from every centre, it therefore becomes a centre in
place of the one whose loss raises the worst distance least, as long as the
worst distance falls. The tile keeps its k-means centres.

=====  =================  ==========================  ======  =====  =====
level  unit               registers                   groups  clock  reach
=====  =================  ==========================  ======  =====  =====
tile   lane logic         ``g_lane*``                 4       clk    18 um
tile   label store        ``u_labels.*``              1       clk    18 um
tile   chain registers    ``u_chain.*``               3       clk    18 um
tile   best lists         ``u_lists.*``               2       clk    18 um
top    APB register file  ``u_apb_regs.*``            5       pclk   40 um
top    engine             ``u_cluster_engine.*``      16      clk    40 um
top    pattern reader     ``u_pattern_reader.*``      7       clk    40 um
top    texel buffer       ``u_input_buffer.*``        9       clk    40 um
top    seed output        ``u_result_collector.*``    11      clk    40 um
=====  =================  ==========================  ======  =====  =====

That is 10 groups (180 spares) in each tile and 48 (864 spares) at the top.
Elsewhere the counts follow each unit's registers and how far they spread,
one group for 84 to 214 registers in the tile and for 61 to 268 at the top,
so that every register lies within the reach. Spread-out units get more
groups for their size (the chain registers along the tile's east edge and
in its middle, the pattern reader beside the SRAMs). The APB register file gets five for
its 189 registers, the size of a change like revision 0x02 (see Kinds in
use).

Reach
-----

The reach of a unit is the largest Manhattan distance from the centre of any
of its registers to the centre of the nearest complete group on the unit's
clock (a flop of a ``pclk`` group would make a new crossing for a ``clk``
register). The limit is
18 um in the tile and 40 um at the top. The top's registers lie in a control
region of about 125 x 140 um with three SRAMs and the launch and capture
fences of the pin channels, which no group may enter, so some registers sit
far from any free place. The pattern reader's SRAM enables sit in the
channels between the SRAM columns at the top edge, where no row is free, and
its reach was 44.8 um in release 2.0. In the release layout of 3.0 it is
29.2 um. With the groups at the k-means centres alone, the first layout of
3.0 left the engine's registers between the SRAM columns 46.1 um from the
nearest engine group. With the farthest registers covered (see Count and
placement) the engine's reach is 30.8 um on the release layout (31.1 um
after the spare stage), and every unit of both levels holds its limit.

A metal-only change typically takes a register's output to a spare and the
spare's output back to a register's input: at most twice the reach of new
wire. At the slow corner the router's wire model gives about 32 ohm and
0.173 fF per um (the signal layers' RC set in the flow). At the top's 40 um:

- 80 um of wire is about 13.8 fF, which an LVT ``NAND2x1`` at SS drives at
  about 5.2 ps per fF: about 72 ps;
- the wire's own delay (half of r times c times the length squared, for each
  40 um half) is about 9 ps;
- with the cell's own delay (about 25 ps) and a second spare stage, the change
  costs under 130 ps on top of the clock-to-output (about 60 ps) and setup
  (about 20 ps) of the registers.

That fits in ``clk``'s 667 ps with the uncertainty and OCV of the
constraints, on a path that had at least 200 ps of slack (the engine's and
the lanes' arithmetic do not have it, and a change there needs a
base-layer ECO or a respin). In the tile at 18 um the wire costs about
32 ps. The ``pclk`` domain (10 ns) is far from binding. A spare cannot mend
a path with little slack; it can add a term, a gate or a register bit.

The new wire also loads the net that it taps. Half the reach's wire on a
register's output (about 7 fF) slows that register's other paths by 35 to
50 ps at SS, so a change taps a net whose paths have 50 ps of slack, or
buffers the tap with a spare ``BUFx2`` next to the source.

The core bridge, the reset synchronizers and the read-data registers in the
SRAM pin channels belong to no listed unit. They are few, sit in fences or
next to the ports, and a change there is a base-layer ECO.

Area, utilization and leakage
-----------------------------

A group covers 2.595 um2 of cells (18 spares 2.411 um2, 2 ties 0.184 um2).

=====  ======  ==========  ========================  ==========================
level  groups  area        share of 1.1 cell area    leakage at SS / TT (lib)
=====  ======  ==========  ========================  ==========================
tile   10      25.95 um2   1.76% of 1,477.3 um2      1.25 uW / 0.13 uW
top    48      124.6 um2   1.56% of 7,973.9 um2      6.0 uW / 0.6 uW
=====  ======  ==========  ========================  ==========================

The outlines, core areas and pins are 1.0's. In the tile the spares add 1.3
points of utilization (of 1,959.6 um2). At the top they add 0.18 points of
the whole core, but the top's cells sit in the control region outside the
SRAM block (about 11,800 um2), where the spares take about 1.05 points. Their leakage (Liberty averages, inputs held low) is under 0.01% of each
level's power. The spare flops are on the clock, so their clock pins switch
every cycle: 20 in the tile and 96 at the top, about 1.3% and 1.1% more
clocked registers; sign-off's power figure of release 2.0 against 1.1 shows
what that costs (see the release record).

Tie-off and connection
----------------------

- Each row of a group has its own ``TIELOx1``, which holds every input of
  that row low on the net ``spare_gNN_low0`` or ``spare_gNN_low1``. A tie net
  has 18 or 24 inputs within 5 um and no other driver, so it is short and
  drives gates only; the tie cell isolates the gates from the supply, as the
  kit's rules want, and a tie net's metal is small against the tie's drain
  area for the antenna rule. A metal-only change cuts one input's branch of
  the tie net and wires that input to its new driver; the other inputs stay
  tied.
- Outputs are left open (no net). An open output drives nothing and needs no
  load.
- The spare flops' clock pins are on the unit's clock root net (``clk``, and
  ``pclk`` for the APB register file's groups), so the clock-tree builder
  takes them as sinks and balances them with the unit's registers. A flop is
  ready for use at the unit's clock without touching the tree. Their D, SI
  and SE pins are tied low, and they are outside the scan chains, so the
  spares change neither the chains nor their lengths. In shift they capture 0
  every cycle, in func they hold 0.
- To use a spare flop, a change lifts D from the tie and wires QN
  (``SDFHx1`` has QN only, so the change inverts where the RTL does not).
  Full scan holds, so the change also lifts SI and SE from the tie,
  connects SE to the scan enable of its neighbours and splices the flop
  into the nearest chain of its clock. The splice reverses the chain's
  inversion after it, and a splice in the tile lands in all 16 tiles, so
  the chain description and the scan check's lengths change with it, as
  release 1.1's chain 11 did. A constant 1 comes from a spare inverter on
  the tie net.
- The spare flops are balanced with the root's other sinks, the clock gates,
  not with the gated registers behind them. A change that uses one on a
  short path checks hold at FF against its gated neighbours; the group's
  two ``BUFx2`` are the hold reserve.
- Spares are named by the prefix ``spare_g`` as ``spare_gNN_KIND_N``, with
  NN the group number and the kind in lower case (for instance
  ``spare_g03_nand2x1_0``). The ties are ``spare_gNN_tielox1_0`` (row 0) and
  ``spare_gNN_tielox1_1`` (row 1). They are found by a query of the
  instance names. The scan checks leave flops of that prefix out of the
  chains, and the spare check holds each of them tied, so a used spare
  whose ties were lifted fails the spare check until the plan and the
  checks are updated with the change.

Stage
-----

The stage runs on the globally placed database with the scan chains
stitched, before repair and detailed placement. It creates the groups at their
sites with placement status FIRM, ties them, and sets dont_touch on the
gates, the ties and the tie nets, so that repair neither sizes nor removes
them and the detailed placer leaves them where they are. The flops stay free
until the clock tree is built, because a dont_touch flop stops the tree
builder; the clock-tree stage sets dont_touch on them after it. The stage
writes ``reports/spares.txt`` with each group's place and each unit's reach.
The floorplan check holds the finished layout to this plan.

RTL freeze
==========

The RTL was frozen at commit 6b61a98. Its last changes were made for placed
timing at the top: the tag queue takes its push through a register, and the
collector registers the stray mark before it counts it. Since the freeze an
RTL change needs a reason from a report, a review or a failing test, and its
commit message names that reason.

Release 1.0 (revision 0x01) was signed off from that RTL at commit d6c816b
(release-3), and release 1.1 (revision 0x02) at commit e6a995a as an ECO on the
1.0 top. Release 2.0 rolls revision 0x02 into ``rtl/``: the RTL is 1.0's with
the change below and nothing else, and both levels are built from it.
Release 2.1 made revision 0x03 as an ECO in the spare cells of the 2.0 top.
Release 3.0 rolls revision 0x03 into ``rtl/`` together with the reset change
(see Resets) and builds both levels from it at 667 ps.

Revision 0x02
=============

Revision 0x02 is the design's revision. Against revision 0x01 it adds one
interrupt, DRAIN, at IRQ_STATUS[3] with its enable at IRQ_ENABLE[3], and reads
0x02 in ID[15:8]. The interface document gives what software sees and every
difference from revision 0x01. No port, tile or other register changes; the
change lies in ``psu_apb_regs`` alone. Release 1.1 made it as an ECO on the 1.0
top; release 2.0 builds it from ``rtl/``.

The compare is made on the APB side, like those of the other three bits. The
snapshot already carries IDLE (``status_idle``), and APB keeps the last kept
value in ``snap_idle_q``. A snapshot that is compared sets DRAIN when the new
IDLE is 1 and ``snap_idle_q`` is 0. The new value is read from the core's hold
register in the cycle in which the synchronized request is first seen, and
the hold register stays still from the rise of the request until the
acknowledge has fallen, so the crossing is the qualified one of the other
snapshot fields and needs no new synchronizer.

Against revision 0x01 the change adds two flops in the ``pclk`` domain
(IRQ_STATUS[3] and IRQ_ENABLE[3]) and changes the next-state logic of
``apb_irq``'s flop, of read data bits 3, 8 and 9 and of nothing else. Both
new flops are in scan chain 11 (``pclk``), which is two flops longer than in
1.0.

Revision 0x03
=============

Revision 0x03 adds CMD_DONE at IRQ_STATUS[4], set when STATUS.CMD_BUSY falls,
with its enable at IRQ_ENABLE[4], and reads 0x03 in ID[15:8]. The interface
document gives what software sees. The change lies in ``psu_apb_regs`` alone,
and release 3.0 builds it from ``rtl/``.

The RTL adds three ``pclk`` flops: ``irq_status_q[4]``, ``irq_enable_q[4]``
and ``cmd_rest_q``, which holds ``~cmd_busy`` of the previous cycle and has no
reset. The setting event is ``~cmd_rest_q & ~cmd_busy``, one cycle after the
fall, and the clear and reset follow bits 3:0. ``cmd_busy`` is an OR of two
``pclk`` flops (``cmd_req_q`` and the synchronized acknowledge), so the
change makes no new crossing. ``apb_pwdata[4]`` is read for the first time.
The three flops are in scan chain 11.
