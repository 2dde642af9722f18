idle-skew-1
===========

The top laid out again for the repair of IDLE during loads and for the array
skew counted over every register pin, in the working build (``make top``,
8 threads), with the unchanged tile of release-9. The design is that of
commit 0c57016. Both levels were then signed off there with ``signoff run``.

Cause and fix
-------------

- IDLE returned to 1 in one cycle of every five during a back-to-back load,
  since the idle term counted a load beat only through the writer's
  registered ``wr_valid``. The input buffer now reports a held beat or a
  write step, and the idle term also counts the reader's SRAM write
  register.
- The restored skew check reads 123.3 ps on release 3.0's layout
  (45bf799)::

    CHECK array_skew FAIL 123.3 ps on clk over 34254 register pins (limit 120 ps,
    161.5 ps with OCV), latest g_tile[0].u_tile/u_chain.pat_data_q[41]$_DFF_P_/CLK,
    earliest u_input_buffer.capture_q[205]$_DFF_P_/CLK

  The capture registers led the control registers by about 52 ps, and
  those led the tiles' registers by about 60 ps. The register tree's last
  delay buffer is now trimmed to aim 15 ps ahead of the tiles (stage
  estimate), and the capture lead aims at 60 ps instead of 70.

Layouts
-------

Figures from the flow's final report and from the flat timing of the routed
top at SS.

===  ==========================================  ========  =====  ====  ==========
run  change                                      skew      setup  hold  hold cells
===  ==========================================  ========  =====  ====  ==========
1    idle term; trim aim 5 ps, one buffer only   117.4 ps  +3.8   +4.7  2,751
2    more buffers while over 15 ps; adder count  85.0 ps   -25.0  +2.5  3,110
3    count enabled by ``seed_ready``             105.3 ps  +6.0   +5.1  3,730
4    aim 15 ps, capture lead 60 ps               97.7 ps   +10.8  +5.4  3,536
===  ==========================================  ========  =====  ====  ==========

- Run 1 first stopped at the floorplan: the idle change made synthesis build
  the top 180 um2 (3%) larger, 63.8% planned fill against the 63% allowed.
  Runs 1 and 2 went ahead with the allowance widened, which was undone.
- Run 2 missed setup on ``seed_ready`` to ``records_out_q`` (a ten-level
  carry chain behind the port's 320 ps budget). With ``seed_ready`` as the
  count's enable, synthesis came back to 34,191.5 um2 (62.3% planned).
- Run 3 put the capture registers 61 ps ahead of the control registers
  after extraction, which cost texel setup and hold cells; run 4 lowered the
  aim.

Run 4 is kept. The stage's figures: three delay buffers (BUFx4, BUFx4,
BUFx2), control registers 2.4 ps ahead of the tiles' on estimates, capture
feed BUFx4 at 64.5 ps lead. After extraction: tiles' registers 398.2 to
409.4 ps, the top's other registers 374.5 to 419.7 ps (mean 382.7), capture
registers 322.0 to 330.0 ps, tile clock pins 265.4 to 269.1 ps::

    CHECK array_skew PASS 97.7 ps on clk over 34255 register pins (limit 120 ps,
    138.7 ps with OCV), latest spare_g37_sdfhx1_0/CLK,
    earliest u_input_buffer.capture_q[283]$_DFF_P_/CLK

Sign-off
--------

Tile: SIGNOFF OPEN, 24 passed, with the figures of release-9 (setup +36.5 ps,
hold +9.2 ps, 5.188 mW, 0.39%). Top: SIGNOFF FAIL, 24 passed, failing only
the record check against release-9's recorded cell area and wire length::

    setup/func/SS 0.013901 ns (at least 0), seed_ready to u_result_collector.slot_q[0][44]$_DFFE_PP_/D
    hold/func/FF 0.002767 ns (at least 0), tex_data[471] to u_input_buffer.capture_q[471]$_DFF_P_/D
    recovery/func/SS 0.58859 ns (at least 0), rst_n to u_core_reset.pin_q[1]$_DFF_PN0_/RESETN
    drop/VDD 1.3046 % (at most 2.5), 9.13 mV at clk_sram_tap (78.894, 132.57)
    fail cell_area_um2: 8254.4, recorded as 8061.4 (within 161)
    fail wire_length_um: 4.323e+05, recorded as 4.1348e+05 (within 8.27e+03)

========================  ============  ============
figure                    release-9     idle-skew-1
========================  ============  ============
setup at SS               +21.9 ps      +13.9 ps
hold                      +2.5 ps (TT)  +2.8 ps (FF)
power, TT workload        140.9 mW      141.3 mW
drop on VDD               1.35%         1.30%
placed cells              56,510        58,686
cell area                 8,061.4 um2   8,254.4 um2
array skew, every pin     123.3 ps      97.7 ps
========================  ============  ============

The gate-level ``core_reset`` failures are on the synthesized and final
netlists of both levels, from the seed3 start alone, as before. The other
sign-off misses are the listed ones.

Own checks run on this layout: ``load-idle`` (8 of 8 runs),
``load-idle-bad`` (fails as it must), ``load-idle-gates`` (4 of 4 runs, on
run 2's netlist, before the change of the record count; not repeated on run
4's), and ``array-skew``.
The locked bench's ten passing runs pass on the new RTL. Not run on this
layout: the other own checks of ``make signoff``, the passing-run coverage
and mutant draws, ``make handoff``, a CI trial and the release run from a
fresh clone (release-10 was started and stopped unfinished at the end of
the session).
