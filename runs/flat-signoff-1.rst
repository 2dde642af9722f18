flat-signoff-1: hold at FF, flat on sign-off's parasitics of both levels
========================================================================

The top's worst hold (+2.2 ps at FF, release-3) rests on the tile's timing
views, which are written on the flow's extraction. ``make flat-signoff``
times the release-3 layouts flat at FF instead: the top's netlist with the
top's sign-off SPEF, each of the 16 tile instances with the tile's sign-off
SPEF, sign-off's constraints and reference pins, one mode a session. Every
hold endpoint of the top's sign-off table is compared with its flat slack.

=====  ==========  ==============  ========  ================  =========================================
mode   worst flat  worst sign-off  compared  worse by over 1   largest difference
=====  ==========  ==============  ========  ================  =========================================
func   +2.2        +2.2            22,395    3,535             -5.6 ps, tile 12 ``res_in_data[34]``
shift  +2.2        +2.2            22,411    3,551             -7.4 ps, tile 15 ``scan_en_in``
=====  ==========  ==============  ========  ================  =========================================

The worst endpoint is the same in both (``u_input_buffer.capture_q[525]``
from ``tex_tag[13]``) and reads the same flat. The mean clock arrival at
sign-off's reference pins agrees to 0.00 ps.

All but 9 of the endpoints listed as more than 1 ps worse are tile input
pins: ``fwd_in_pat_data`` 1,900, ``res_in_data`` 659, ``fwd_in_lbl_data``
474 and the 16 ``scan_en_in`` pins in shift. The other 9 are
``u_result_collector.link_*`` registers fed by tile 15, at up to 1.5 ps
worse. The top's own endpoints, its ports and the SRAM pins agree within
0.05 ps. The listed endpoints have 49.8 ps of flat slack or more, so none is
near a miss.

The cause is the tile's extraction. The tile's views read the flow's
extraction, which gives the tile's input paths a few ps more hold delay
than sign-off's. With the flow's tile SPEF in place of sign-off's, no
endpoint reads more than 0.3 ps worse. The views also read up to 24 ps more
pessimistic than flat on some ``res_in_data`` pins, so the error has both
signs.

These sessions run in the open timer that sign-off runs, because the
router's timer read up to 27 ps less hold than sign-off on the same inputs
(``tools/flat_signoff.mk`` says where). Time: about 105 s (func) and 115 s
(shift) at 4 threads, 3.4 GB each.

The check fails on a missing or cut report, a sign-off endpoint with no
flat slack and any negative flat slack. ``make check-flat-signoff-bad``
shows a cut report failing and an endpoint made 5 ps better in the sign-off
table listed (and failing with ``--fail-worse``).
