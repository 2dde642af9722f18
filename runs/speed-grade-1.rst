speed-grade-1
=============

Release 3.0 moves the core clock from 709 to 667 ps in the same outlines. These
runs took release 2.1's design (revision 0x03 rolled into ``rtl/``) to the new
period, then fixed each class of failing path at its cause. Each run is
``make tile`` and ``make top`` at 8 threads. Flow figures are the flow's own
summaries (setup at SS, hold the worse of SS and FF); sign-off figures are
``signoff run`` with its own extraction.

First route at 667 ps
---------------------

Commit c0b517b changed only the period (constraints, crossing and reset
bounds, and the tile's output budget of 498 ps, which keeps the tile's launch
at 667 - 21 - 498 = 148 ps after its mean clock).

The tile closed with no change. Sign-off's timing groups gave +36.5 ps setup
and +9.2 ps hold. The lanes' popcount and permutation minimum, which the map
from release 2.1 put under 42 ps, ended above +19 ps in the flow.

The top failed on one class of path alone. After routing, all 267 failing
``clk`` endpoints were texel capture registers in the input buffer
(``u_input_buffer.capture_q``), and no path of the engine, the result
collector or the reader failed. The worst after the ECO step:

.. code-block:: text

   Startpoint: tex_tag[14] (input port clocked by clk)
   Endpoint: u_input_buffer.capture_q[526]$_DFF_P_
     440.6  ^ u_input_buffer.capture_q[278]$_DFF_P_/CLK   (reference pin)
     460.0  900.6 ^ input external delay
            ^ hold28908/Y (BUFx4_ASAP7_75t_R)     38.7
            ^ hold28909/Y (BUFx2_ASAP7_75t_SL)    16.7
            ^ hold31255/Y (BUFx2_ASAP7_75t_L)     18.4
            ^ hold25714/Y (BUFx2_ASAP7_75t_SL)    25.6
           1012.3   data arrival time
           1054.0 ^ u_input_buffer.capture_q[526]$_DFF_P_/CLK
            -21.0   clock uncertainty
            -34.3   library setup time
            998.7   data required time
            -13.5   slack (VIOLATED)

Cause: the input budget counts from the mean clock arrival, and the 5% derates
act on the whole latency of the reference and of the capture clock (about
420 ps nominal at SS), with no reconvergence credit between them. At FF the capture register's clock
was 12 ps behind the reference before derates, so hold repair put
about four buffers on every texel input (111 ps at SS on this one), and setup
had 186 ps less the derates, the scan flop's 34 ps setup and those buffers.
More padding could not close both.

Texel capture clock
-------------------

Commit 71aef15 gives the 529 capture registers a clock branch of their own: a
tree of 58 SLVT buffers (leaves of up to 16 sinks), hung from the register
tree's net whose arrival puts the registers about 70 ps ahead of the mean at
SS. The window is derived in the specification, section Port budgets. After
routing the registers led the mean by 65.6 ps at SS and 44.9 ps at FF
(sign-off's clocks check), and the texel inputs took no delay cells.

Sign-off's timing groups on that layout passed slack (+12.5 ps setup, +4.8 ps
hold) and failed two checks, both mended in the next run:

- clocks, port_skew: 529 port registers over 5% of the period from the mean,
  as designed. They are listed under ``[[timing.offset]]`` with the reason.
- electrical, port_buffers: ``tex_tag[15]``, ``tex_tag[6]``, ``tex_tag[7]``
  and ``seed_ready`` met logic with no buffer. Without the hold cells, setup
  repair had taken out their port buffers. Placement now keeps the port
  buffers (commit c58530f).

Resets and the routed top of 3.0
--------------------------------

Commit 36f5075 closes the ports at the fall of their reset: asynchronous-assert
synchronizers (four DFFASRHQNx1 flops, off the chains) and handshake outputs
gated by the synchronizer. A first try failed at the clock tree stage (ODB-0362,
a dont-touch buffer that the scan enable's tree removes), because the port
buffers' protection also caught the repair buffers on ``scan_en``, which the
clock tree stage rebuilds. ``scan_en`` was taken out of it and the run
repeated.

On the routed top the worst setup path by unit at SS, from sign-off:

========================================  ===========  ==========================================
unit                                      setup (ps)   endpoint
========================================  ===========  ==========================================
engine datapath                           +16.1        ``s2_pair_distance[476]``
divider                                   +30.4        ``stage_remainder[0][33]``
input buffer (texel capture)              +31.3        ``capture_q[289]``
result collector                          +41.0        ``slot_q[1][156]``
engine control                            +70.5        ``centroid[1][6][0]``
pattern reader                            +96.8        ``lbl_data_q[12]``
tile inputs                               +102.4       ``g_tile[0]/fwd_in_rst``
========================================  ===========  ==========================================

The worst hold at FF is +4.9 ps, on a scan input of the engine, and the texel
capture registers' worst is +7.7 ps (``capture_q[24]``) with no delay cell: of
the 529 texel inputs, each reaches its register through its port buffer alone.
The engine's ``s2`` stage is the worst path at +16.1 ps, so no engine stage
was added, and the schedule (a block every 32 cycles, labels out in 75) stays.

The outline restored
--------------------

The layout above had a die one grid step wider than release 1.0's (505.008
against 504.576 um): the floorplan sized the control region from the scan
netlist's area, and 3.0's netlist rounded up a step. The region now keeps its
134.352 um (commit 3b07750). That small shift changed the clock tree stage's
course, and three runs failed before the fourth closed:

- **-208.4 ps setup, -209.0 ps hold.** The balance put a delay in front of the
  array split, and the searches for the SRAM and capture taps, which started
  at the split's input net, found no path to the register tree and took that
  net at 114 ps. The SRAM pins ended about 250 ps ahead of the registers and
  the capture registers far from their window. The searches now start at the
  clock port and pass the feed trunk.
- **-91.6 ps.** The capture branch loaded the delay chain net that it hung
  from, the registers moved 75 ps later, and the last balance added delay on
  the array side: every register near 560 ps, the capture lead 124 ps, and
  the capture, collector and engine paths failing. The branch now hangs from
  a feed buffer beside the tapped net's driver.
- **-80.0 ps.** The taps were right, but the balance still matched the tiles
  exactly, which again took a delay on the array side (registers near
  500 ps). The failing paths were the capture registers (lead 72 ps plus the
  derates of the longer latency), the engine's ``s2`` and ``s3`` stages and
  ``records_out_q`` behind ``seed_ready``.
- **+4.5 ps setup, +4.5 ps hold (flow).** The register tree now stops within
  60 ps ahead of the tiles (35.3 ps here, control registers at 390.8 ps,
  tiles at 426.1 ps), and the feed buffer's cell trims the capture lead to
  its aim: BUFx6f (RVT) gave 70.6 ps at SS, where the tapped nets alone
  offered 7.6 or 99.7 ps. Sign-off's timing groups on this layout: +12.1 ps
  setup at SS (``s3_nearest[12]``), +3.1 ps hold at FF (``capture_q[300]``),
  texel setup +18.0 ps.

Spare groups for the far registers
----------------------------------

The first pass of release-9 found the engine's spare reach at 46.1 um
against 40 um on this layout: placement had put some engine registers between
the SRAM columns, far from every k-means centre. The top's spare stage now
moves a group to the farthest register while that lowers the worst distance
(commit 7bd1e19). The groups moved, and with them the placement and the
tree: the engine's reach is 30.75 um, and the flow ends at +23.0 ps setup at
SS and +2.5 ps hold (SS; +3.3 ps at FF), with the capture lead at 66.2 ps.
This is the release layout, signed off in release-9's second pass.

In the last two layouts the capture lead at FF is smaller than the window
asks with the flow's 5 ps hold margin on top: sign-off read it at 31.6 ps on
905d7ad's layout. Hold repair put one buffer on 356 of the 529 texel inputs
there and on 57 in the release layout, against about four on every input
without the branch (counted in the final DEF from each port to its
register).

Figures
-------

===================================  ==============  ==============  ==============  ==============  ==============
top, flow after finish               first route     capture clock   resets          3.0, outline    3.0, spares
===================================  ==============  ==============  ==============  ==============  ==============
commit                               c0b517b         71aef15         36f5075         905d7ad         7bd1e19
die width                            not recorded    not recorded    505.008 um      504.576 um      504.576 um
setup WNS at SS                      -15.7 ps        +8.5 ps         +15.1 ps        +4.5 ps         +23.0 ps
setup TNS at SS                      -350.6 ps       0               0               0               0
hold WNS (FF)                        +0.8 ps         +4.6 ps         +4.6 ps         +4.5 ps         +3.3 ps
cells                                61,811          58,026          55,556          56,468          56,321
cell area                            8,676.9 um2     8,291.1 um2     7,990.1 um2     8,039.3 um2     8,053.1 um2
SLVT share of cells                  27.0%           23.2%           20.1%           20.8%           22.0%
hold cells, share of cell area       6,834, 7.2%     3,173, 3.2%     2,124, 2.3%     2,752, 2.7%     2,374, 2.5%
hold cells on texel input paths      about 4 each    0               0               356, one each   57, one each
router DRC markers                   0               0               0               0               0
===================================  ==============  ==============  ==============  ==============  ==============

The reset pins' paths to the ports, which sign-off's timer does not follow
through the clear arcs, were timed by ``make reset-timing`` on the 3.0 layout:
``rst_n`` to ``tex_ready`` 182.2 ps at SS (bound 186), to ``seed_valid``
220.5 ps (326), and ``presetn`` to ``apb_pready`` 272.3 ps (5,979); at FF
100.8, 115.7 and 133.1 ps.

The layout of 36f5075 was signed off whole in the working build (+16.1 ps
setup, +4.9 ps hold), but with the wider die it is not the release. The
release layout is 7bd1e19's, signed off whole from a fresh clone in
release-9.
