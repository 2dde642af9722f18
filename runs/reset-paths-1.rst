reset-paths-1
=============

The top laid out again from global placement after the reset timing check
failed on the layout idle-skew-1, in the working build (``make top``, 8
threads), with the unchanged tile of release-9. The design is that of
commit 9f0184a.

Cause
-----

The reset timing check read 246.2 ps from ``rst_n`` to ``tex_ready`` at SS
on idle-skew-1, against its 186 ps bound (157.8 ps in release-9)::

    rst_n (in)                                               1.4
    input11253/Y (BUFx3_ASAP7_75t_SL)                       24.9
    max_length12118/Y (BUFx2_ASAP7_75t_L)                   61.2
    rebuffer16652/Y (BUFx2_ASAP7_75t_R)                     99.7
    u_core_reset.pin_q[1]$_DFF_PN0_/QN (DFFASRHQNx1_SL)    166.8
    rebuffer17120/Y (BUFx2_ASAP7_75t_SL)                   193.6
    remap16748/Y (NOR2x1_ASAP7_75t_SL)                     211.8
    output12027/Y (BUFx3_ASAP7_75t_SL)                     246.9
    tex_ready (out)                                        247.6

The port-reset flops stood at y = 117.7 and 122.9 um, 55 um from ``rst_n``
(y = 67.8 um) and 12 um from ``tex_ready`` (y = 135.0 um), with a wire
buffer and a repair buffer of LVT and RVT on the way. The timer stops at
clear pins unless told otherwise, so no stage of the flow had timed this
path: the placement of these flops and the cells on it followed the other
paths alone, and release-9's 157.8 ps was not built for either. With the
clear arcs enabled on idle-skew-1's database, only this path and
``presetn`` to ``apb_pready`` (whose 667 ps bound from the constraints is
not its own) ended at timed endpoints with negative slack, and the hold
paths at FF were the same (830 ends under 15 ps either way).

A first try enabled the arcs in the ECO stage alone, on idle-skew-1's routed
database. Sizing took the path to 200.0 ps (the two buffers to BUFx6f
SLVT, the NOR to NOR2x2), still 14 ps over the bound: the flops' place and
the port buffers, which keep their cells from placement on, were left as
they were.

Fix
---

``flow/psu/clear_paths.tcl`` enables the clear arcs and bounds the three
pin-to-port paths by the clock period less the setup uncertainty and 10 ps,
which is the check's bound less 10 ps. Global placement, placement, the
clock tree stage, routing and the ECO stage source it after their
constraints, and the ECO stage reports the paths before and after its
repair (``reports/eco_clear_before.txt``, ``eco_clear.txt``).

Result
------

The flops now stand beside ``rst_n`` (y = 67.8 and 68.3 um), and the long
wire lies after the NOR, with a BUFx6f on it::

    rst_n (in)                                               1.4
    input11193/Y (BUFx3_ASAP7_75t_SL)                       20.6
    u_core_reset.pin_q[1]$_DFF_PN0_/QN (DFFASRHQNx1_SL)     84.0
    rebuffer17387/Y (BUFx6f_ASAP7_75t_SL)                  106.6
    _45918_/Y (NOR2x2_ASAP7_75t_SL)                        126.3
    rebuffer10556/Y (BUFx6f_ASAP7_75t_SL)                  146.7
    output11967/Y (BUFx3_ASAP7_75t_SL)                     176.0
    tex_ready (out)                                        176.6

``make reset-timing`` on the routed top::

    rst_n tex_ready ss max 175.2 min 141.4 bound 186 ps
    rst_n seed_valid ss max 206.7 min 167.4 bound 326 ps
    presetn apb_pready ss max 264.3 min 208.1 bound 5979 ps
    rst_n tex_ready ff max 101.1 min 82.7 bound 186 ps
    rst_n seed_valid ff max 111.8 min 92.0 bound 326 ps
    presetn apb_pready ff max 129.9 min 103.5 bound 5979 ps
    CHECK reset_timing PASS 6 paths within their bounds, least margin 10.8 ps
    on rst_n to tex_ready at ss (175.2 of 186 ps)

The ECO stage read the ``tex_ready`` path 0.6 ps over its tighter bound and
changed no cell, since the flops have one size and the port buffers keep
theirs.

The new placement also changed the clock tree stage's choices: five delay
buffers on the register tree (three before), a BUFx4 (RVT) capture feed at
66.4 ps lead. The flat skew over every register pin is 85.7 ps at SS
(130.2 ps with OCV), from the capture registers to
``g_tile[0].u_tile/u_chain.pat_data_q[41]``.

========================  ============  =============
figure                    idle-skew-1   reset-paths-1
========================  ============  =============
``rst_n`` to tex_ready    246.2 ps      175.2 ps
flow setup at SS, final   +10.8 ps      +9.1 ps
flow hold, final          +5.4 ps       +5.0 ps
hold cells                3,536 (3.6%)  3,555 (3.5%)
array skew, every pin     97.7 ps       85.7 ps
========================  ============  =============

Sign-off's slack and electrical groups on this layout (``signoff run
--only slack,electrical``, its own folder) passed: setup +5.0 ps at SS on
``tex_tag[12]`` to ``u_input_buffer.capture_q[524]``, hold +5.0 ps at FF,
and +30.4 ps on ``u_core_reset.pin_q[1]`` to ``tex_ready`` as an output
setup path. The whole sign-off is the release run release-10.
