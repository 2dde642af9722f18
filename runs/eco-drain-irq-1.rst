eco-drain-irq-1: revision 0x02 as an ECO on the released top
=============================================================

Revision 0x02 adds the DRAIN interrupt (IRQ_STATUS[3], IRQ_ENABLE[3]) and
reads 0x02 in ID[15:8]. It is made on the released top's routed database
(release-3, commit d6c816b), which ``make top`` still builds byte for byte,
by ``make eco`` (``tools/eco.mk``): synthesis of the patched RTL with the
top's own script, a netlist compare that writes the edit, the patch stage
(``flow/psu_drain_irq/patch.tcl``), the top's own timing ECO and finish in
the ECO's folder, and the GDS. The whole stage takes about 50 s at 6
threads and gives the same DEF at 6 and 8 threads.

The edit
--------

Synthesis restructures almost every cone when any RTL changes (about
14,500 endpoints differed in structure), so ``scripts/eco_patch.py``
compares by function: every register and output by 8,192 random patterns,
and the 368 endpoints of ``u_apb_regs`` exactly. Exactly the expected
registers differ::

    changed u_apb_regs.irq_q
    changed u_apb_regs.prdata_q[3]
    changed u_apb_regs.prdata_q[8]
    changed u_apb_regs.prdata_q[9]
    added u_apb_regs.irq_status_q[3]
    added u_apb_regs.irq_enable_q[3]

Their new cones are copied in down to the register outputs, ports and
macro pins of the released layout, and nets whose function the layout
already has are reused. That adds 31 gates, an input buffer for
``apb_pwdata[3]`` (unread in 1.0) and two scan flops, and removes the 12
gates of the released cones that nothing reads any more. The new cells are
placed in free rows beside their loads, at the APB corner, with every
released cell locked (``runs/psu_drain_irq_eco.png``). Each flop is clocked
from its nearest ``pclk`` leaf buffer (``clkbuf_leaf_0_pclk`` and
``clkbuf_leaf_1_pclk``) and stitched into chain 11, which grows from 188 to
190 flops (``irq_enable_q[3]`` at position 27, ``irq_status_q[3]`` at 51).
The changed nets are routed incrementally. The timing ECO found nothing to
mend, and the finish reports no router DRC, no antenna violation and no
wiring fault.

Sign-off
--------

``signoff run signoff/psu_drain_irq.toml`` (eco-signoff-1) passed every
check but ``record``, which has no row for a new configuration until one
run writes it. eco-signoff-2 is the same run with ``--record``, from the
same layout. The tile's sign-off is that of release 1.0, rerun on this build
(28 passed), because the GDS merge now writes no dates.

==========================  ====================  ====================
figure                      1.0 top (release-3)   ECO top
==========================  ====================  ====================
placed cells                56,006                56,028
cell area                   7,973.9 um2           7,976.2 um2
setup, func, SS / TT / FF   +13.0 / +76.0 / +105.8  +13.0 / +76.0 / +105.7
hold, func, SS / TT / FF    +11.7 / +5.8 / +2.2   +11.2 / +5.8 / +2.2
setup, shift, SS / TT / FF  +205.0 / +379.0 / +473.3  +204.3 / +378.5 / +473.0
hold, shift, SS / TT / FF   +11.7 / +5.8 / +2.2   +11.2 / +5.8 / +2.2
static drop, worst net      1.37%                 1.37%
power at TT, workload       134.2 mW              134.0 mW
wire length                 415,449 um            415,707 um
router violations, DRC      0, 0                  0, 0
stock DRC markers           110,653               110,663
mutants caught              90%, control 100%     93.3%, control 100%
==========================  ====================  ====================

Slack in ps. The shift setup at SS ends on ``u_apb_regs.irq_status_q[2]`` in
both, the ECO's new gates of bit 3 sitting beside it. The workload is 310 ns
longer in 1.1, because each run of the patched bench ends with a read of
IRQ_STATUS 400 cycles after the traffic, so its average power reads 0.2 mW
lower. The ten extra stock DRC markers are of the kinds that stock blocks
also show.

What ``[frozen]`` reported, against the released top's routed DEF::

    PASS  frozen       7 of 7 items passed
       ports | 0 changes           placement | 0 changes
       pins | 0 changes            pin_order | 0 changes
       outline | 0 changes         clock_tree | 0 changes
       listed | 0 frozen.except names that match no change
       note: placement: frozen.except allows 12 changes
       note: clock_tree: frozen.except allows 2 changes

and the ECO's goals, set from the edit before the run::

    cells_added | 34 (at most 34)      cells_removed | 12 (at most 12)
    cells_resized | 0 (at most 0)      cells_moved | 0 (at most 0)
    nets_rerouted | 129 (at most 150)

Of the 129 nets, 34 are new, 12 removed and 83 released nets, 66 of which
have a changed pin and 17 were moved aside by the router.

The equivalence of the ECO netlist with the patched RTL passes in sign-off
(8,838 registers and 233 outputs) and in ``make equiv-eco`` (11 s), whose
bad input (the first inverter of the change made a buffer) fails. The scan
shift passes on every chain with chain 11 at 190 flops.

Not checked: sign-off's DRC deck ran on 143 of the 714 windows, as for 1.0,
and the draw of 30 mutants put none on the DRAIN bit or its enable (coverage
of the patched RTL is 100% of lines and branches).
