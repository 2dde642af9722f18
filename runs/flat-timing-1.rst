flat-timing-1: flat timing with sign-off's port reference
=========================================================

Flat timing reads the top with its 16 tiles as their routed netlist and
parasitics, each mode and corner in a session of its own. Its constraints
take the port budgets from the mean clock arrival of the registers, and
read flat that mean had taken in the tiles' 25,200 registers as well as the
top's 8,651. Sign-off, where the tiles are timing views, averages the top's
own registers alone. On top-route-1 that difference alone failed the texel
capture and two scan outputs flat.

Change
------

``flow/psu/flat_timing.tcl`` now writes a run-time copy of the mode's
constraints in which the sign-off helper's list of clock sinks leaves out
every register inside a tile, and records the reference pin that it then
picks. The summary of each run names that pin, and the worst setup and hold
endpoint with its startpoint. ``make flat-compare`` puts the four runs beside
top-signoff-3 and fails on negative flat slack that ``signoff/pending`` does
not list.

Figures
-------

On the layout of top-eco-1, against top-signoff-3 (ps):

=====  ======  =====  =====  ========  ===============  ==========================================
mode   corner  check  flat   sign-off  flat - sign-off  worst endpoint, flat (sign-off if other)
=====  ======  =====  =====  ========  ===============  ==========================================
func   SS      setup  9.1    13.0      -3.9             ``s4_group_sum[157]``
func   SS      hold   14.3   11.7      +2.6             ``capture_q[525]`` from ``tex_tag[13]``
func   FF      setup  106.3  105.8     +0.5             ``capture_q[431]`` (``capture_q[114]``)
func   FF      hold   2.8    2.2       +0.6             ``capture_q[526]`` (``capture_q[525]``)
shift  SS      setup  201.6  205.0     -3.4             ``irq_status_q[2]``
shift  SS      hold   14.3   11.7      +2.6             ``capture_q[525]`` from ``tex_tag[13]``
shift  FF      setup  472.0  473.3     -1.3             ``irq_status_q[2]``
shift  FF      hold   2.8    2.2       +0.6             ``capture_q[526]`` (``capture_q[525]``)
=====  ======  =====  =====  ========  ===============  ==========================================

::

    CHECK flat_timing PASS flat setup 9.1 ps, hold 2.8 ps; over 5 ps: func/SS clk mean arrival -6.1 ps, shift/SS clk mean arrival -6.1 ps

No flat run has a violation. The functional run at SS also gives the array
clock: the 16 tile clock pins arrive within 266.1 to 268.7 ps, and
``make array-skew`` reads 25.4 ps of skew over 33,848 register pins against
120 ps (78.5 ps with OCV). Before the change, on the same layout, the
func runs read 11.2 ps of hold at SS, 80.9 ps of setup and 1.8 ps of hold at
FF.

Reference pins
--------------

======  =====  ===============================  =====  ==============================  =====
corner  clock  flat pin                         mean   sign-off pin                    mean
======  =====  ===============================  =====  ==============================  =====
SS      clk    ``u_input_buffer.wr_addr_q[5]``  384.4  ``u_datapath.s3_texels[193]``   390.5
SS      pclk   ``snap_records_out_q[3]``        62.8   same                            65.2
FF      clk    ``u_tag_queue.entry_q[9][8]``    230.4  ``req_valid_q``                 235.3
FF      pclk   ``snap_records_out_q[2]``        39.0   ``prdata_q[10]``                40.1
======  =====  ===============================  =====  ==============================  =====

Difference over 5 ps
--------------------

No slack differs by more than 5 ps. The one figure over 5 ps is the mean
clock arrival of clk at SS, 6.1 ps earlier flat. Flat timing reads the
flow's extraction, made once with the platform's rules, and sign-off its
own. With sign-off's SPEF files in place of the top's own in a scratch copy
of the script (not kept), the flat means came to 390.5 and 235.3 ps, equal
to sign-off's, and the slacks to 13.0, 11.6, 105.7 and -0.5 ps against
sign-off's 13.0, 11.7, 105.8 and -0.45 ps on the layout of top-signoff-2.
So the difference is the extraction, and the tiles' netlists against their
timing views account for at most 0.3 ps on these paths. The reference pins
differ although their means agree within 0.1 ps, because many registers lie
within a fraction of a picosecond of the mean.

Not run: the typical corner flat, and a flat run on sign-off's parasitics
for the final layout.
