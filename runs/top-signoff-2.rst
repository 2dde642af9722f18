Top sign-off 2
==============

The top of ``make top`` at commit 9386f65, with the seven-row via stacks of
``top-route-2`` and the crossings and unread inputs listed, went through a
whole sign-off run with ``--record``. The tile's passing run of the same day
served the levels check.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000452 ns (at least 0), tex_tag[11] to
           u_input_buffer.capture_q[523]$_DFF_P_/D; 1 of 22150 endpoints miss
           fail hold/shift/FF: the same endpoint
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M6.W.2: nothing fails under the pending row
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row
   SIGNOFF FAIL psu (not signed off): 27 passed; failed: drc, slack

The DRC rows were stale: the kit's deck found no marker beyond a stock
block's, so they left the pending list. The one hold miss is listed there
instead, so the next run of this layout ends OPEN.

==============================  ============  ==================================
figure                          run 1         run 2
==============================  ============  ==================================
setup slack, func, SS           +5.4 ps       +13.0 ps
hold slack, FF                  +4.2 ps       -0.45 ps (one texel input)
setup slack, shift, SS          +198.7 ps     +205.0 ps
clock skew at the top           18.9 ps       23.7 ps
static drop                     1.24%         1.37%
DRC markers beyond stock        1,017         0
power, TT workload              134.4 mW      134.2 mW
mutants caught                  90%, 90%      90%, 100%
placed cells, top               57,071        56,006
==============================  ============  ==================================

The hold miss sits on a texel input, whose budget leaves only a narrow
window: the inputs change as early as the mean clock edge (0 ps minimum
delay) and must be captured within about 230 ps. The flow repairs hold with
a 5 ps margin and measured +0.8 ps at FF with its own extraction, so sign-off
found 1.25 ps less. An ECO stage on the routed database, sizing or padding
that one input, is the next step.

The figures that touch the SRAM rest on its typical-only view and are
estimates. The power counts each tile with the 4.961 mW of its own run.
