correlation-1: flow against sign-off slack
==========================================

The top's second whole sign-off run (top-signoff-2) failed hold at FF by
0.45 ps on ``tex_tag[11]`` into ``u_input_buffer.capture_q[523]``, where the
flow's own final report read +0.8 ps. The flow's margins had been set without
a measure of how far its timing is from sign-off's, so this run measured it
on the layouts of top-signoff-2 (top) and tile-route-2 (tile), each against
its own last whole sign-off run.

``make correlate-tile`` and ``make correlate-top`` time each sign-off mode
in a layout session on the flow's database and extracted parasitics, with SS
and FF loaded together as in the flow and the sign-off constraints of that
mode. ``scripts/correlate.py`` then takes sign-off's worst 50 endpoints of
each mode, corner and check and looks up the flow's slack at the same
endpoint. An endpoint that cannot be matched stops the script.

Table
-----

The difference is sign-off's slack minus the flow's, in ps, so a negative one
is where sign-off reads worse. The shift rows for hold repeat the functional
ones and are left out here.

========  =====  ======  =====  ====================  =========  =====  =====  ====  ========
level     mode   corner  check  class                 endpoints  worst  mean   best  sign-off
========  =====  ======  =====  ====================  =========  =====  =====  ====  ========
psu_tile  func   SS      setup  register to register  42         3.6    6.3    9.0   35.2
psu_tile  func   SS      setup  chain hop             8          0.6    17.4   23.0  25.8
psu_tile  func   SS      hold   register to register  50         -1.8   -0.6   0.2   14.6
psu_tile  func   FF      setup  chain hop             50         11.7   12.1   13.0  84.4
psu_tile  func   FF      hold   register to register  50         -0.9   -0.3   0.1   9.5
psu_tile  shift  SS      setup  chain hop             50         -0.4   4.5    11.1  48.6
psu_tile  shift  FF      setup  chain hop             50         0.0    2.1    5.0   227.6
psu       func   SS      setup  port to register      44         -3.2   -2.8   -1.9  16.0
psu       func   SS      setup  register to register  6          2.9    3.7    4.8   13.0
psu       func   SS      hold   port to register      23         -0.8   1.8    3.4   11.7
psu       func   SS      hold   register to register  27         -2.0   -0.6   0.3   21.7
psu       func   FF      setup  port to register      50         -0.1   0.1    0.3   105.8
psu       func   FF      hold   port to register      23         -1.4   -0.7   0.2   -0.5
psu       func   FF      hold   register to register  27         -0.8   -0.3   0.1   5.7
psu       shift  SS      setup  port to register      1          5.1    5.1    5.1   440.2
psu       shift  SS      setup  register to register  49         1.2    3.1    5.5   205.0
psu       shift  FF      setup  port to register      1          1.8    1.8    1.8   580.3
psu       shift  FF      setup  register to register  49         0.3    1.1    2.2   473.3
========  =====  ======  =====  ====================  =========  =====  =====  ====  ========

At the tile every port crosses a channel, so its port paths are chain hops.
Chain hops at the top (pins of a tile) and SRAM paths do not reach the worst
50 of any mode and corner. Over all endpoints, which the script also gives
with ``--worst`` set high, hold into the tiles reads up to 4.8 ps worse at
SS and 4.1 ps at FF, into the SRAMs 11.3 ps at SS and 5.1 ps at FF, and into
the tile's registers from its chain inputs 12.4 ps at SS and 4.6 ps at FF.
Those endpoints have 60 ps or more in hand, and the difference grows with
the length of the path.

Diagnosis
---------

The port paths carry a constant offset. The flow's session picks one
reference pin for the port budgets from both corners together, and it did
so when the constraints were read, before any parasitics, while sign-off
picks a pin for each corner on its extracted tree:

=====  =====  ========================================  ========================================  ===================================
level  clock  flow                                      sign-off SS                               sign-off FF
=====  =====  ========================================  ========================================  ===================================
psu    clk    ``u_datapath.partial_sum[32]``            ``u_datapath.s3_texels[193]``             ``u_result_collector.req_valid_q``
psu    pclk   ``u_apb_regs.irq_enable_q[0]``            ``u_apb_regs.snap_records_out_q[3]``      ``u_apb_regs.prdata_q[10]``
=====  =====  ========================================  ========================================  ===================================

Timed in the flow's session, sign-off's SS pin arrives 1.1 ps later (late
edge) and 2.1 ps later (early edge) than the flow's, and its FF pin 1.2 and
0.8 ps earlier. That is the mean of -2.8 ps on the top's port setup at SS
and of -0.7 ps on port hold at FF. Of the texel endpoint's gap of 1.29 ps,
about 0.8 ps is the reference pin and 0.5 ps the extraction. Register paths
carry no offset and differ by extraction alone, within 2 ps.

The 5 ps hold margin of the route stage did not leave 5 ps on this endpoint
because that repair works on global-route estimates: it aimed at 5 ps there,
and the extracted detailed routes read 0.8 ps.

Fix
---

- The ECO stage and the finish stage read the constraints after the
  extracted parasitics, so that the reference pin is chosen on the
  extracted tree, as in sign-off. The two corners still share one pin.
- The ECO stage repairs on the flow's extraction with margins set from this
  table (``flow/psu/eco.tcl``, ``flow/psu_tile/eco.tcl``): hold 2.5 ps and
  setup 0.5 ps for every endpoint, 3.5 ps more setup on the top's input
  ports, 2 ps more hold into the tiles, 3 ps more into the SRAMs, and at the
  tile 2.5 ps more hold from the chain inputs. A class margin is clock
  uncertainty on its capture pins in the ECO's session only.
- The route stage keeps its margins (5 ps at the top, 10 ps at the tile),
  which cover the step from global-route estimates to extraction and are not
  measured by this table.

Not measured: the typical corner, which sign-off times but the flow does
not, and the correlation of the route stage's global-route estimates with
sign-off.
