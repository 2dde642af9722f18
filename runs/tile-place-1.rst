tile-place-1: first placed tile
===============================

This was the first run of the tile at full size (``LANES`` = 4) through
placement. Synthesis gave 8,720 cells, 1,575 of them flops, and 1,200 um2 of
cell area, with 13.6% SLVT. Swapping every DFFHQN for its SDFH twin raises the
cell area to 1,315 um2, and the outline was sized from that at 68%:
36.288 x 54.000 um, 200 rows of 672 sites. The eight chains were stitched with
196 or 197 flops each.

Worst paths
-----------

The first run missed setup by 141.8 ps, and every failing endpoint was a scan
port::

    Startpoint: scan_en_in (input port clocked by clk)
    Endpoint: scan_en_out (output port clocked by clk)
                          220.0  220.0 v input external delay
         1    0.7   9.5   27.0  260.4 v _16662_/Y (BUFx6f_ASAP7_75t_SL)
         1   10.0  30.3   29.0  289.4 v output708/Y (BUFx3_ASAP7_75t_SL)
                         -540.0  148.0   output external delay
                                -141.8   slack (VIOLATED)

    Startpoint: stage_last_q[0]$_DFF_P_
    Endpoint: scan_out[3] (output port clocked by clk)
         2    3.7  64.5  101.5  101.5 v stage_last_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    0.7  13.3   46.7  148.2 v scan_out[3]_buffer/Y (BUFx2_ASAP7_75t_R)
         1   10.0  30.3   30.0  178.2 v output712/Y (BUFx3_ASAP7_75t_SL)
                                 -30.6   slack (VIOLATED)

- The flow's constraints leave the scan enable free, so the feedthrough from
  ``scan_en_in`` to ``scan_en_out`` was timed at the chain budgets, 220 ps in
  and 540 ps out. Together they leave nothing of the 709 ps period, and no
  layout can meet that. In the sign-off modes the path is constant in func and
  has 1,979 ps in shift.
- Each scan output had two buffers in series, the one that stitching placed at
  the pin and the port buffer. With the 100 ps clock-to-output of SDFHx1 at
  SS, that takes more than the 148 ps left by the output budget.
- The first functional path (a lane's permutation maximum into
  ``mismatch_q``) had 11 ps of slack.

Fixes
-----

- In the flow's constraints the scan enable ports take the whole period for
  setup (a delay of 0 from the mean clock arrival) and keep the hold budget.
  The sign-off constraints are unchanged.
- Stitching no longer adds a buffer. The scan output port moves onto the last
  flop's output net and gets its buffer with the other ports.
- Each chain now starts and ends with the flop of its end columns that lies
  nearest to its port.
- The M5 straps were widened from 0.12 to 0.408 um for static drop, which the
  first run had sized for a fifth of the tile's power.

========================  ===========  ===========
figure                    first run    after fixes
========================  ===========  ===========
WNS at SS (ps)            -141.8       -3.2
TNS at SS (ps)            -222.6       -3.2
failing endpoints         5            1
hold WNS (ps)             -45.9        -47.0
cells placed              9,382        9,340
SLVT share                15.6%        16.6%
utilization               71.1%        71.1%
========================  ===========  ===========

The one path left is functional::

    Startpoint: g_lane[0].u_lane.partial_best_q[1][0]$_DFF_P_
    Endpoint: g_lane[0].u_lane.mismatch_q[1]$_DFF_P_
         3    8.1  104.5   70.7  506.3 ^ _11247_/Y (AO32x1_ASAP7_75t_L)
         1    5.4   84.2   46.3  627.6 ^ _11252_/Y (INVx1_ASAP7_75t_R)
                         -60.7  627.3   library setup time
                                 -3.2   slack (VIOLATED)

It runs through 16 cells of the lane's permutation maximum. Two small drivers
see slow edges (an AO32x1 at 8.1 fF and the last INVx1 at 5.4 fF), and the
slow edge at D costs 61 ps of setup. Sizing those two cells is enough, so the
path needs no change of RTL.

What should change
------------------

- The stage after placement needs setup repair for the lane path above, and
  hold repair on every chain input. The inputs miss hold by 47 ps before the
  clock tree, about two hold cells each on some 260 inputs. The platform's
  bar on ``*xp*`` cells also bars the HB delay cells, which that repair wants.
- The port buffers came out as BUFx3 in SLVT, 522 of the 1,546 SLVT cells. RVT
  buffers would serve the inputs better for hold and lower the SLVT share.
- The placer's routing estimate puts its top 1% of bins at 1.04 of the target,
  with the M5 straps taking about a fifth of M5. Routability has to be judged
  at global routing, which was not run.
- The tile draws about 14 mW at TT with its inputs toggling once in ten
  cycles. The M5 straps hold the tile's 0.5% of static drop only if the top's
  M8 straps cross the tile 12 um apart or closer, not 20 um.
- The tile is less than half of the planned 18,000 cells, so its outline is
  36.3 x 54.0 um rather than 43.2 x 64.8 um.

Not checked
-----------

No clock tree, hold repair, routing, extraction or power run was made. Only
``signoff run --early`` was run on the placed DEF. With the committed
configuration it fails before judging the constraints, because it has no
``[[mode]]``. With a configuration that adds the two modes, the port budgets
and the inserted scan ports, lock, placement (taps), sdc, constrained and
exceptions pass (SIGNOFF PARTIAL).
