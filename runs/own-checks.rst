Own checks
==========

The sign-off command leaves five things to the project: the scan shift through every
chain, the state of the control outputs after a reset from X, timing and clock tree of the
block flat with its eight tiles, and the area figures of the final databases. Each has a
short script under ``scripts/`` and a make target, and ``make own-checks`` runs them all.
The targets take the final databases (``6_final.odb``, and ``6_final.spef`` for timing)
unless ``CHECK_TILE_ODB``, ``CHECK_TOP_ODB``, ``CHECK_TILE_SPEF`` or ``CHECK_TOP_SPEF``
name others. A script given a database writes its netlist with OpenROAD into
``build/checks``, and every script also takes a netlist.

=====================  ===================  ==================================================
target                 script               fails when
=====================  ===================  ==================================================
``check-scan``         ``check_scan.py``    a chain is open or forks in the netlist, or one
                                            bit at a scan output differs from the pattern
``check-reset``        ``check_reset.py``   a control output is X or Z in any sample after
                                            the resets
``check-flat-timing``  ``check_timing.py``  setup WNS at SS or hold WNS at FF is negative, a
                                            SPEF is missing, or a driver with a load has no
                                            parasitics
``check-clock``        ``check_timing.py``  insertion delay is over 595 ps or skew over
                                            100 ps, a SPEF is missing, or a driver with a
                                            load has no parasitics
``check-area``         ``check_area.py``    utilization is over 75%, SLVT is over 32% of the
                                            cells, the outline is not 5:1 north-south within
                                            1%, or a channel is over 10 um
=====================  ===================  ==================================================

How the checks work
-------------------

Scan. The script follows each chain from ``scan_in`` through buffers, inverters, lockup
latches and the SI to QN of every scan flop up to ``scan_out``, and so finds its length
and whether it inverts. At the block the tiles are taken from the tile's own netlist, so
the tiles' chains are traced and shifted through the block's pins. Icarus then shifts,
with ``scan_en`` and ``test_mode`` at 1 and both clocks at 100 MHz, a random pattern 64
bits longer than each chain into all chains at once, and compares every scan output in
every cycle against the pattern delayed by the chain's length, inverted where the chain
inverts. A chain gets zeros after its pattern, so the tiles' chains stop toggling while
the block's longer chains shift on.

Reset. Both levels start from X. ``rst_n`` is held low for 16 cycles of ``clk`` (1 GHz)
and ``axi_rst_n`` for 8 cycles of ``axi_clk`` (500 MHz, asynchronous), both from time 0,
and the inputs stay idle at 0. The control outputs are sampled on each falling edge of
their clock for 400 ns after both resets end. Control outputs are those that the Saale-TCL interface (section Resets) and the
specification's tile ports define from reset on: the valids, readies and
credits (``res_valid``, ``tpl_credit``, ``dup_row`` at the tile), every AXI output,
which the AXI reset drops to 0, and ``trk_out``, which follows ``trk_in`` during reset too.
``res_data`` and ``scan_out`` hold flop contents that no reset clears, and they are
left out.

Cell models. The simulations use the kit's Verilog models as installed. The kit gives
them for R cells only, so ``build/checks`` gets L and SL modules that instantiate the R
model, and a copy of the sequential file with 10 ps on every flop and latch output. The
clock tree is zero-delay in Icarus, and the delay keeps every flop output from moving
before the last clock edge has arrived. The macros use the models in ``rtl/macros``.

Timing. OpenSTA links the block's netlist with the tile's netlist in all eight places (no
timing model of the tile is read), reads the block's SPEF for the top and the tile's SPEF
with ``-path`` for each copy, and applies the block's SDC in func mode with propagated
clocks, plus the tile's 10% derate of its window buffer. SS and FF run as separate
sessions, one after the other. A session fails when a driver with a load has no
parasitics or has them for only some of its loads, or when a line of OpenSTA's list of
unannotated drivers cannot be matched to the netlist. The list also holds outputs left
open and nets without a load, which have no wire to extract, and these are counted by
kind and pass. The clock figures come from the SS session: the arrival at every register and
macro clock pin (clock gates left out), taken midway between the early and late arrival
so that the 5% derate cancels. Insertion delay is the latest of these, skew the latest
less the earliest.

Area. ``check_area.py`` uses the parsing of the floorplan check. Utilization is that of
the Saale-TCL specification (section Outline): cells and macros over the core, less the
tiles' footprints at the block, with taps counted and fill cells left out. SLVT counts standard cells without taps and
fill.

own-checks-1
------------

Commit f7cc2c4 with the changes of the next commit to ``check_scan.py`` (a pattern of
its own length for each chain, progress in the log). The databases are the placed ones;
there is no routed database or SPEF yet.

* tile: ``3_place.odb`` of the tile's run started at 19:40, netlist
  ``build/checks/saale_tile_3_place.v``;
* tile after clock tree: ``4_cts.odb`` of the same run (20:43);
* block: ``3_place.odb`` of 20:30, placed on the views of that tile run, netlist
  ``build/checks/saale_tcl_3_place.v``.

The databases do not record their RTL revision. Both placements were started before
commit c6c098a.

======================================  ==============================================
check, database                         figures
======================================  ==============================================
scan, tile placed                       chains of 1,604 and 1,603 flops, 1,668 and 1,667
                                        bits compared, no mismatch; chain 0 does not
                                        invert, chain 1 does
scan, tile after clock tree             the same lengths, no mismatch
scan, block placed                      chains 0 to 15 through the tiles as in the tile,
                                        16 and 17 of 5,083 and 5,082 flops (17 with one
                                        lockup latch, 16 inverting), 5,147 and 5,146
                                        bits; no mismatch on any of the 18 chains in
                                        10,230 cycles (57 minutes)
reset, tile placed and after tree       ``res_valid``, ``tpl_credit``, ``dup_row`` known in
                                        all 400 samples (X before the first edge)
reset, block placed                     all ten control outputs known in all samples (400
                                        on ``clk``, 200 on ``axi_clk``); ``res_valid`` X in
                                        5 samples during reset, the AXI outputs in 3
area, tile placed                       utilization 61.5%, SLVT 29 of 26,346 cells (0.1%)
area, block placed                      utilization 56.2%, SLVT 0 of 39,354 cells,
                                        outline 130.68 x 653.40 um (5.000:1), channels
                                        5.38 to 5.42 um
flat timing and clock                   not measured: no SPEF. Run without parasitics on
                                        the placed netlists for a trial of the script
                                        (8 tiles, 35,915 registers), which fails as it
                                        must
======================================  ==============================================

The trial of the timing script without parasitics and without a clock tree gave setup
WNS -12.6 ns, hold WNS -2.2 ns and a ``clk`` insertion delay of 13.0 ns, which only show
that the sessions run to the end and are read. These are not figures of the design.

own-checks-2
------------

The tile's first routed database, ``6_final.odb`` of 22:17 from the RTL of commit c6c098a
(copied to ``build/checks/saale_tile_6_final.odb``), at the commit that adds this record.

===========================  ==============================================================
check                        figures
===========================  ==============================================================
scan, tile                   chains of 1,683 and 1,682 flops (chain 0 inverting), 1,747 and
                             1,746 bits compared, no mismatch
reset, tile                  ``res_valid``, ``tpl_credit``, ``dup_row`` known in all 400
                             samples
area, tile                   utilization 69.4%, SLVT 1,217 of 30,016 cells (4.1%)
===========================  ==============================================================

The block is not routed yet, so the block's checks and the flat ones did not run on this
tile. A trial of the SPEF reading linked this tile's netlist into the placed block's
netlist and read the tile's SPEF with ``-path`` into all eight copies. It ran, with
warnings only for the tile's new ``drop_id`` pins, which the older block netlist does not
connect.

own-checks-3
------------

The block placed again at 22:45 from the RTL of commit c6c098a on the routed tile's views
(copied to ``build/checks/saale_tcl_place2.odb``), with the routed tile of own-checks-2
in its eight places, at commit d864174.

===========================  ==============================================================
check                        figures
===========================  ==============================================================
scan, block                  chains 0 to 15 of 1,683 and 1,682 flops through the tiles, 16
                             and 17 of 5,259 and 5,258 (17 with one lockup latch), 5,323
                             and 5,322 bits; no mismatch on any of the 18 chains in 10,582
                             cycles (68 minutes)
reset, block                 all ten control outputs known in all samples (400 on ``clk``,
                             200 on ``axi_clk``)
area, block                  utilization 58.0%, SLVT 0 of 43,046 cells, outline 130.68 x
                             653.40 um (5.000:1), channels 5.38 to 5.42 um
===========================  ==============================================================

own-checks-4
------------

The routed tile of tile-route-8 (RTL 2c8df48, commit bbe5df2), from its final database.

===========================  ==============================================================
check                        figures
===========================  ==============================================================
scan, tile                   chains 0 and 1 of 1,740 flops each, no lockup latch, not
                             inverting; 1,804 bits compared a chain in 3,544 cycles, no
                             mismatch
reset, tile                  ``res_valid``, ``tpl_credit`` and ``dup_row`` known in all 400
                             samples after the release at 16.2 ns
area, tile                   utilization 68.4%, SLVT 2,946 of 31,967 cells (9.2%)
model, tile                  the routed views against the extracted tile, 1,400 timed arcs a
                             corner: worst 7.4 ps at SS, 7.1 ps at FF and 6.7 ps at TT, each
                             at ``scan_out[1]``; no arc off (``scripts/check_model.py``)
===========================  ==============================================================

own-checks-5
------------

The routed block of block-route-6 (RTL df1bb00, commit 1ff7f40) with the routed tile of
tile-route-8, from their final databases and the flow's SPEF. The scan and reset checks ran
side by side, each in its own work folder (``CHECKS_DIR``); a first reset run that shared
the scan check's folder read a netlist that the scan check was writing and stopped on it.

===========================  ==============================================================
check                        figures
===========================  ==============================================================
scan, block                  chains 0 to 15 of 1,740 flops through the tiles, 16 and 17 of
                             5,651 and 5,650 (16 inverting, 17 with one lockup latch); no
                             mismatch on any of the 18 chains in 11,366 cycles (75 minutes with the tile)
reset, tile and block        every control output known in all samples after the release
                             (400 on ``clk``, 200 on ``axi_clk``)
area, block                  utilization 37.4%, SLVT 292 of 60,512 cells (0.5%), outline
                             149.04 x 745.20 um (5.000:1), channels 8.64 um
flat timing                  FAIL: setup WNS -1,141.6 ps at SS (TNS -348.0 ns), hold WNS
                             -51.2 ps at FF, 2,477 drivers without parasitics (limit 100)
flat clock                   FAIL: ``clk`` insertion 1,073.4 ps (limit 595), skew 261.0 ps
                             (limit 100); block registers 848.0 to 1,073.4 ps, tile
                             registers 812.4 to 953.1 ps; ``axi_clk`` 154.4 ps, skew 19.6 ps
===========================  ==============================================================

own-checks-6
------------

The routed block of block-route-8 (RTL df1bb00, every flop kept, clock-first global route)
with the routed tile of tile-route-8, from their final databases and the flow's SPEF.

===========================  ==============================================================
check                        figures
===========================  ==============================================================
reset, tile and block        every control output known in all samples after the release
area, block                  utilization 37.4%, SLVT 206 of 59,683 cells (0.3%), outline
                             149.04 x 745.20 um (5.000:1), channels 8.64 um
flat timing                  FAIL: setup WNS -1,572.7 ps at SS (TNS -116.3 ns) on the scan
                             path into tile 0, hold WNS -22.5 ps at FF, 2,497 drivers
                             without parasitics (limit 100)
flat clock                   FAIL: ``clk`` insertion 713.3 ps (limit 595), skew 114.8 ps
                             (limit 100); block registers 620.0 to 713.3 ps, tile registers
                             598.5 to 690.4 ps; ``axi_clk`` 76.6 ps, skew 3.2 ps
scan, block                  chains 0 to 15 of 1,740 flops through the tiles, 16 and 17 of
                             5,703 each (17 with one lockup latch); no mismatch on any of
                             the 18 chains in 11,470 cycles
abutment, block              the routed block's views (``make handoff`` steps, one corner a
                             session): 256 track bus bits, no geometry miss; across the seam
                             setup 54.3 ps at SS and hold 79.6 ps at FF at worst, PASS
model, block                 FAIL: the slow model differs from the layout by up to 50.7 ps
                             and the fast one by 53.0 ps, both at ``trk_out[23]`` max (limit
                             10 ps or 3%, 2,664 timed arcs); the layout session at typical
                             stopped on ``BUFx4_ASAP7_75t_R`` not found, since the check
                             gives that session no typical cell views (own-checks-7)
scan isolation               ``scripts/check_scan.py --structure`` on both netlists: the
                             scan inputs and the lockup latch reach only SI pins of flops
                             whose SE follows ``scan_en``, PASS (own-checks-7)
===========================  ==============================================================

own-checks-8
------------

final-8 (block-route-8 with the supply straps) with the routed tile of tile-route-8, from
their final databases and the flow's SPEF: ``make check-flat-timing check-clock
check-area``. The scan shift and reset checks were not run again, since the straps leave
the netlist of block-route-8 unchanged.

===========================  ==============================================================
check                        figures
===========================  ==============================================================
area, tile and block         tile 68.4%, SLVT 9.2%; block utilization 37.4%, SLVT 206 of
                             59,683 cells (0.3%), outline 149.04 x 745.20 um (5.000:1),
                             channels 8.64 um, PASS
flat timing                  FAIL: setup WNS -570.2 ps at SS (TNS -112.7 ns), hold WNS
                             -19.1 ps at FF, 2,497 drivers without parasitics (limit 100);
                             the scan inputs' setup is false in function mode now, so the
                             worst path is no longer the scan path into tile 0
flat clock                   FAIL: ``clk`` insertion 723.1 ps (limit 595), skew 121.1 ps
                             (limit 100); block registers 624.7 to 723.1 ps, tile registers
                             602.0 to 692.9 ps; ``axi_clk`` 77.6 ps, skew 3.2 ps
model, block, typical        block-route-8's views and database (``--corners typical``),
                             now that the block's flow settings give the typical cell views:
                             FAIL, 2,664 timed arcs, worst difference 52.1 ps at
                             ``trk_out[23]`` max; 24 arcs off: ``trk_out[23]``, ``[171]`` and
                             ``[184]`` max and min, and 18 ``scan_in`` min arcs that the
                             layout times and the model does not
===========================  ==============================================================

own-checks-9
------------

The model check on views rewritten by the corrected writers: the block's views of final-8
(``flow/block_views.tcl``, one corner a session) and the tile's views of tile-route-8
(``flow/abstract.tcl``), both in a scratch folder, so the hand-off folder and the tile's
build folder still hold the views written before. The abutment check ran on the same
block views.

The 50.7 ps at ``trk_out[23]`` (own-checks-7) came from the views. The port is driven from
``u_select.trk_out[23]`` through ``wire5721`` (BUFx16f) over a detour of 4.4 kOhm and
19.5 fF to the east edge. Two faults of the writer meet on such a net. First, the timer
keeps a net's reduced parasitics from its first delay calculation and ignores a later
``set_load`` on the port, and the output tables were measured after
``write_timing_model`` had timed the block once. In one SS session on block-route-8, first
timed at 11.52 fF and then at other loads::

  first 11.52 driver 894.16 port 976.29 wire 82.13 slew 249.46
  dmp 1.44 driver 894.16 port 976.29 wire 82.13 slew 249.46
  dmp 23.04 driver 894.16 port 976.29 wire 82.13 slew 249.46
  dmp 46.08 driver 913.75 port 913.75 wire 0.00 slew 55.95

so the view held one arrival up to 11.52 fF and lost the wire's delay above it. Second,
``write_timing_model`` gives an output pin the capacitance of its whole net (19.52 fF, the
SPEF's total), and the reader adds that to the load, so the model side read its table at
24.52 fF, in the part without wire delay::

  24.52   36.12  903.25  903.25 ^ u_level/trk_out[23] (saale_tcl)

against 953.97 ps on the layout. Every output with a long resistive net was off the same
way (``trk_out[184]``, ``[171]``, ``[30]`` by 21 ps). A third fault hid from the check:
``set_drive 0`` after the function SDC leaves its BUFx4 driving cell on ``clk`` (5.5 ps at
the block's clock port), in the views and on the check's layout side alike, so every arc
of the block's views carried it.

The writer now reads the output nets' SPEF again after each load. With that, one session
gives 942.20, 953.97 and 976.29 ps at 1.44, 5 and 11.52 fF, as fresh sessions at each load
do. It writes every output pin with 0 capacitance, since the tables hold the level's own
wire, and reads the
block's SDC through ``constraints/saale_tcl.views.sdc``, which keeps ``set_driving_cell``
from running. Function mode makes the block's scan inputs' setup and its scan outputs
false, so the writer measures the scan ports again with ``scan_en`` at 1 and adds the scan
inputs' setup checks. ``test_mode`` stays at 0 there, because OpenSTA passes no edge
through a clock gate whose test enable is held at 1, and ``test_mode`` drives nothing
else. The shortest output arcs carry conditions on ``scan_en`` alone, so one of them holds
in every setting of the test controls.

The check now times both sides without port drivers and with the same 5 fF load before the
first delay calculation, compares every port on each edge in function mode (views mode at
the tile) and the scan ports in shift mode, and fails on an arc that either side leaves
untimed unless the make target lists it with its reason. Compared port by port on the
binding edge only, it had passed a block view with ``scan_in[0]``'s rising setup
constraint 20 ps early, since the falling edge binds there. The old check skipped such
arcs, among them two constant outputs (``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, tied
low, since the block answers only OKAY and SLVERR), and at TT it gave the 18 scan inputs
no clock on the model side, since it took a port's clock from setup paths only.

=====================  ============================  ============================
level, corner          before: ``trk_out[23]`` /     after: ``trk_out[23]`` /
                       worst arc                     worst arc
=====================  ============================  ============================
block, SS              50.7 ps / the same            0.1 ps / 0.2 ps, ``res_data[114]`` max fall
block, TT              52.1 ps / the same            0.1 ps / 0.2 ps, ``res_data[168]`` max fall
block, FF              53.0 ps / the same            0.1 ps / 0.1 ps, ``trk_out[175]`` max fall
block shift, SS to FF  not compared                  worst 0.2 ps, ``scan_out[14]`` max at SS and TT
tile, SS               7.4 ps worst                  0.4 ps, ``res_data[69]`` max fall
tile, TT and FF        6.7 and 7.1 ps worst          0.2 and 0.2 ps
=====================  ============================  ============================

The figures before are block-route-8's views (own-checks-7 and -8) and tile-route-8's
views as the tile's build folder holds them; after, final-8's views and database and
tile-route-8's rewritten views. The block compares 5,328 arcs in function mode and 144
in shift mode at each corner, rising and falling edge apart, with 128 listed as untimed
(``scan_en`` and ``test_mode``, the resets' hold, the scan inputs' setup and the scan
outputs, the two tied outputs), and PASS; ``trk_out[23]`` is within 0.1 ps on every edge at
every corner. The tile compares 2,800 and 16 arcs, with ``scan_en`` and ``test_mode``
listed, and PASS. The abutment check on the block's new views passes with setup 63.3 ps at
SS and hold 76.4 ps at FF across the seam (54.3 and 79.6 ps on block-route-8's views).

The views rewritten at SS with the hand-off files written ahead of the timing model gave a
Liberty view and LEF equal byte for byte to the ones checked here. The hand-off SDC had
been written after the input constraints set every clock's uncertainty to 0, and now keeps
the SDC's 30 and 8 ps on ``clk`` and 60 ps on ``axi_clk``.

own-checks-10
-------------

We traced the 2,497 drivers without parasitics of own-checks-8 on the same inputs (final-8
with tile-route-8, their final databases and the flow's SPEF) with OpenSTA's list of
unannotated drivers, and then ran ``check_timing.py --measure slack`` of commit d375245 on
them as ``make check-flat-timing`` passes them. None of the drivers is on a net that the
SPEF names differently or leaves out. Every one either has no net on its output or drives
a net with no load, so the extractor had no wire to write. Reading the block's SPEF leaves
256,073 drivers without parasitics, each tile copy read with ``-path`` takes away 31,697,
and after the eighth copy 2,497 are left, with no partly annotated driver and no warning
from the SPEF reader. The netlists written from the databases equal the flow's
``6_final.v`` except for fill, decap and tap cells, and the flow's netlists give the same
count.

=========================================================  =======  =========  ==========
driver without parasitics                                  block    each tile  flat
=========================================================  =======  =========  ==========
dummy clock loads of the tree builder (``clkload*``),      716      205        2,356
output open
window buffer read bits ``rdata_out[50]`` to ``[63]``,     0        14         112
net without load
tie cells (TIELOx1) driving nothing                        2        2          18
leaf buffers without sink, ``clock_region_3_east_1`` (7)   11       0          11
and ``clock_region_7_west_0`` (4)
driver with a load and no parasitics                       0        0          0
=========================================================  =======  =========  ==========

The eleven leaf buffers drive nets that the SPEF names in its map but gives no
``*D_NET``. The eighth leaf of ``clock_region_3_east_1`` drives only its dummy load
(``clkload531``). The post-tree step of the block's flow moves clock gates from their
leaf onto other tree nets, which would leave such leaves empty. We did not confirm this
from the tree's log, which is not kept with final-8. These buffers cost area and clock
power but no timing, and the flow could remove leaves left without sink after the moves.
The SPEF needs no change.

The limit of 100 hid that all of these were harmless and would have let up to 100 real
misses pass. The script now walks OpenSTA's list and counts every driver that has a load
anywhere in the hierarchy (a leaf pin or a top port) as a miss. The check fails on one such
driver, on any partly annotated driver, and on a line of the list that it cannot match to
a pin. Open outputs and nets without load are printed by kind and cell. A net whose
driver abuts its load could have a load and no wire. The script counts such a driver as a
miss, and final-8 has no driver with a load left without parasitics. The two corners
now run one after the other, and a flat session took about 4.4 GB at its peak.

===========================  ===================================  ===================================
figure                       before (own-checks-8)                after (own-checks-10)
===========================  ===================================  ===================================
setup WNS at SS              -570.2 ps, TNS -112.7 ns             -570.2 ps, TNS -112.743 ns
hold WNS at FF               -19.1 ps                             -19.1 ps
drivers without parasitics   2,497, FAIL (limit 100)              2,497: 2,356 open, 141 without
                                                                  load, 0 missed, at SS and FF
partly annotated drivers     not checked                          0
result                       FAIL                                 FAIL on setup and hold only
===========================  ===================================  ===================================

The setup and hold figures are unchanged, since every net with a load had its parasitics
before. The two bad inputs for this check (see Bad inputs) ran with ``--measure clock`` on
the same commit. The check's log reads::

  slow: drivers without parasitics 2497, partly without 0
    output open: 2356
    net without load: 141 (fakeregfile_64x64 112, TIELOx1_ASAP7_75t_L 18, BUFx8_ASAP7_75t_L 11)
    with load, missed: 0

Bad inputs
----------

Every script was run once on an input that must fail. The spoiled netlists are copies
under ``build/checks/bad`` made with ``sed`` on one line of the real netlist.

========================================================  ===========================================
bad input                                                 result
========================================================  ===========================================
tile netlist, SE of ``u_fit.amp[0]`` tied to 0            FAIL: chain 0, 1,235 of 1,668 bits wrong,
                                                          the first at cycle 1,604
tile netlist, SI of one flop of chain 1 tied to 1         FAIL: chain 1 open after 1,254 flops
block netlist, buffer after ``scan_in[5]`` fed with 0     FAIL: chain 5 open after 0 flops
block netlist, SE of ``u_collect.g_queue[0].count[0]``    FAIL: chain 17, 4,364 of 5,146 bits wrong,
tied to 0                                                 the first at cycle 5,082
tile netlist, input buffer of ``rst_n`` cut               FAIL: ``res_valid`` and ``tpl_credit`` X in
                                                          400 of 400 samples
block netlist, input buffer of ``axi_rst_n`` cut          FAIL: all eight AXI outputs X in 200 of 200
                                                          samples
tile database given as the block                          FAIL: outline 0.829:1, no tiles, no channels
tile database with 10,195 R cells swapped to SL           FAIL: SLVT share 38.8% over 32%
placed netlists, no SPEF                                  FAIL: parasitics missing, and the figures
                                                          above
tile's SPEF given as the block's, on the netlists of      FAIL: 22,293 drivers without parasitics
own-checks-3                                              (limit 100)
final-8's SPEF without the ``*D_NET`` of                  FAIL: 1 driver with a load and no
``g_set[0].relay_data[25]``, final-8 with tile-route-8    parasitics (``_45621_/Y``, 9 loads)
tile-route-8's SPEF not read into ``g_tile[3].u_tile``    FAIL: 31,697 drivers with a load and no
(a scratch copy of the script), final-8                   parasitics, all in ``g_tile[3].u_tile``,
                                                          and 703 partly annotated
tile netlist, SE of ``u_fit.amp[0]`` moved to             ``--structure``: FAIL, SE does not follow
``test_mode``                                             ``scan_en``
tile netlist, ``scan_in[0]`` into a gate's D input        ``--structure``: FAIL, ``scan_in[0]`` reaches
                                                          ``_24726_.D`` (AND4x1)
tile's rewritten slow view, longest rise arc of           model check FAIL: ``close_mask[0]`` max rise
``close_mask[0]`` 30 ps later                             layout slack 492.7 ps, model 462.8 ps
tile's rewritten slow view, hold group of ``drop_valid``  model check FAIL: ``drop_valid`` min rise and
removed                                                   fall not timed (layout -114.5 and -99.9 ps,
                                                          model none)
block's rewritten slow view, longest rise arc of          model check FAIL: ``trk_out[23]`` max, layout
``trk_out[23]`` 40 ps later, rising setup of              slack 51.3 ps, model 11.2 ps. ``scan_in[0]``
``scan_in[0]`` 20 ps early                                passed on the binding edge only; edge by
                                                          edge (model side run again against the stored
                                                          layout figures) FAIL, max rise 20.0 ps off in
                                                          shift mode
the spoiled block view above, run again in full against   model check FAIL: 4,090 arcs off at SS, for
the block database that replaced final-8 in the flow's    example ``scan_out[0]`` max rise layout
final folder (written at 12:51)                           slack 8,608.4 ps, model 8,253.0 ps
block's LEF of final-8, ``trk_out[7]`` 0.2 um north       abutment check FAIL: bit 7, west
                                                          ``('M6', 1.472, 1.504)`` against east
                                                          ``('M6', 1.672, 1.704)``
========================================================  ===========================================

Note that the SE cut is seen only by the simulation: the chain is whole in the netlist,
but the flop takes its functional input.

What is open
------------

* Flat timing and the flat clock fail on block-route-6 and -8 (own-checks-5 and -6) and
  on final-8 (own-checks-8 and -10). On final-8 the 2,497 drivers without parasitics are
  open outputs and nets without load, none of them missed (own-checks-10). Those of
  block-route-6 were not sorted. The eleven leaf buffers without sink were not traced to
  the step that emptied them.
* ORFS extracts one SPEF a level, so the FF session uses the same parasitics as the SS
  session.
* The hand-off folder still holds block-route-8's views, written before own-checks-9. The
  tile's views of tile-route-8 as its build folder held them failed in shift mode
  (``scan_out[0]`` min 48.1 ps off at SS), since their shortest arcs were conditioned on
  both test controls and fall away with ``test_mode`` at 0, so the longest arc served for
  hold. The block's views and check read the tiles through those views, so in own-checks-9
  the block's scan outputs 0 to 15 were held through the tiles' longest arcs in shift mode
  on both sides. The tile's build folder now holds tile-route-9's views, written with the
  corrected writer, and the tile's half of ``make check-model`` passes on them: 2,800 arcs
  in views mode and 16 in shift mode at each corner, worst 0.3 ps at SS.
* Arcs listed as untimed are not compared in any mode where the layout has none: the
  test controls (constant in both modes), the resets' hold and the two tied outputs.
* The flow's final folder no longer holds final-8, so own-checks-9 cannot be run again on
  it. The views of the block now there have not been written with the corrected writer,
  and the model check has not run on them.

own-checks-11
-------------

The flat clock and timing checks and the area check on final-12 with tile-route-9 (the
block's files kept under ``/var/cache/saale/final12``, since the flow's ``final`` folder is
rebuilt by the ECO; ``scripts/check_timing.py`` and ``scripts/check_area.py`` with the paths
given)::

  clk at SS, tile registers: 28408 sinks, 560.6 to 617.6 ps
  clk at SS, flat: insertion 705.4 ps at g_set[1].u_fetch.word[510]$_DFF_P_/CLK, skew 144.8 ps
  FAIL clock: clk insertion delay 705.4 ps, over 595 ps
  FAIL clock: clk skew 144.8 ps, over 100 ps
  setup at SS: WNS -106.6 ps, TNS -3.500 ns
  hold at FF: WNS -10.7 ps
  PASS area top          (53.9%, 168.70 x 843.48 um, 5.000:1, channels 8.64 um, SLVT 0.3%)
  PASS area tile         (68.1%, SLVT 6.3%)

Of the 2,534 drivers without parasitics none has a load: 149 drive a net without load (112
window buffer read bits, 19 clock leaf buffers, 18 tie cells) and the rest have their output
open. Against own-checks-8 on final-8, flat setup moved from -570.2 to -106.6 ps, hold from
-19.1 to -10.7 ps, insertion from 723.1 to 705.4 ps and skew from 121.1 to 144.8 ps.

own-checks-12
-------------

The project's own checks on final-14 with tile-route-9 (``make own-checks``, ``make
check-model`` and ``make check-abutment`` in the checkout that built block-route-14, whose
``build/handoff`` holds final-14's views, written one corner a session)::

  clk at SS, block registers: 11400 sinks, 498.6 to 597.8 ps
  clk at SS, tile registers: 28408 sinks, 543.5 to 594.5 ps
  clk at SS, flat: insertion 597.8 ps at g_set[1].u_fetch.g_store[2].u_store.g_bank[0].g_slot[1].value[6]$_DFF_P_/CLK, skew 99.2 ps (earliest u_select.trk_out[214]$_DFF_P_/CLK)
  FAIL clock: clk insertion delay 597.8 ps, over 595 ps
  axi_clk at SS, flat: insertion 213.1 ps, skew 33.3 ps
  setup at SS: WNS -88.5 ps, TNS -0.112 ns
  hold at FF: WNS 4.2 ps
  FAIL slack: setup WNS -88.5 ps at SS
  PASS reset top
  PASS area top          (53.9%, 168.70 x 843.48 um, 5.000:1, channels 8.64 um, SLVT 0.7%)
  PASS area tile
  check_model PASS saale_tile: 0 misses (2,800 arcs in views mode and 16 in shift mode at
                                         each corner, worst 0.3 ps)
  check_model slow func: 5328 arcs compared, 128 listed as untimed, worst difference 0.3 ps at out trk_out[203] max fall
  check_model typical func: 5328 arcs compared, 128 listed as untimed, worst difference 0.2 ps at out trk_out[140] max fall
  check_model fast func: 5328 arcs compared, 128 listed as untimed, worst difference 0.2 ps at out res_data[89] max fall
  check_model PASS saale_tcl: 0 misses  (144 scan arcs in shift mode at each corner, worst 0.2 ps)
  check_abutment: saale_tcl is 168.696 x 843.48 um; 256 track bus bits, 0 geometry misses
  check_abutment slow: setup across the seam, worst slack 49.0 ps; hold 132.3 ps
  check_abutment typical: setup 185.3 ps; hold 94.8 ps
  check_abutment fast: setup 272.1 ps; hold 69.6 ps
  check_abutment PASS: 0 misses

Every driver with a load is annotated; the 2,315 without parasitics have an open output
(2,179) or a net without load (136). Against own-checks-11 on final-12, flat insertion moved
from 705.4 to 597.8 ps, flat skew from 144.8 to 99.2 ps, setup from -106.6 to -88.5 ps and
hold from -10.7 to +4.2 ps. The latest register is a record store register of set 1 and the
earliest a track bus register on the south strip's east slice.

The scan shift simulation (``scripts/check_scan.py``) passes at both levels: the tile's two
chains (1,775 flops each) and the block's 18 chains with the tiles in place (16 of 1,775 and
two of 5,703 flops, one lockup latch) each shift 64 bits more than their length, 11,470
cycles, with no mismatch (``PASS scan tile``, ``PASS scan top``, about an hour). ``make handoff`` at first copied the
project's ``saale_tcl.sdc`` over the view session's SDC of the same name; the mode SDCs now go
into ``constraints/`` of the hand-off folder, and the slow view session was run again for its
SDC.


own-checks-22 on block-route-22
-------------------------------

The project's checks on tile-route-10 and block-route-22's final databases (RTL 7288b15), run
one by one beside the block's sign-off::

  PASS clock   clk: block registers 459.9 to 547.5 ps, tile registers 489.1 to 537.9 ps,
               flat insertion 547.5 ps at u_collect.g_queue[5].tail[95], skew 87.6 ps;
               axi_clk 244.8 to 282.0 ps, skew 37.2 ps
  FAIL slack   setup WNS -2.8 ps at SS, TNS -0.003 ns; hold at FF +5.0 ps
  PASS reset tile, PASS reset top (no control output unknown in 400 cycles after the release)
  PASS area tile (68.8%, SLVT 8.6%), PASS area top (54.0%, 168.70 x 843.48 um, 5.000:1,
               channels 8.64 um, SLVT 0.7%)
  PASS scan tile (two chains of 1,783 and 1,782 flops), PASS scan top (18 chains)

The one flat setup miss is the block's input path from ``trk_in[2]`` into
``u_select.status_xing[1]``, five SLVT buffers (one of them a hold buffer) into an SLVT
register, which the block's sign-off passes at +7.2 ps. The block's SDC counts its port
budgets from the register at the mean clock arrival; in the flat session that register is
another one (547.5 ps, against 537.5 ps in the block's own session), so the input path loses
10 ps there. Every path between registers passes flat (the next endpoints: +5.0 ps on
``u_select.status_xing[3]``, another port path, and +7.5 ps into ``u_fit.sum_ee[21]`` of tile
0). Every driver with a load is annotated; the 2,439 without parasitics have an open output
(2,241) or a net without load (198).

The block's scan shift simulation ran on the database of the threshold ECO's second run,
which differs from the final one by the threshold of one register (``u_select.status_xing[1]``,
SDFHx1 from LVT to SLVT), so its chains are the same. The block's 18 chains hold 1,782 or
1,783 flops a tile chain and 5,808 each on chains 16 and 17 (one lockup latch), with the
bridge's data flops now on them. Each shifts 64 bits more than its length, 11,680 cycles,
with no mismatch (``PASS scan top``, about 75 minutes of Icarus).

After the sign-off, ``make handoff-views`` wrote the block's views from the final database
(three corners, one session each), and the model and abutment checks ran on them::

  check_model PASS saale_tile: 0 misses (2,820 arcs in views mode and 16 in shift mode at
                                         each corner, worst 0.3 ps)
  check_model PASS saale_tcl: 0 misses  (5,328 function arcs, 128 listed as untimed, and
                                         144 scan arcs at each corner, worst 0.4 ps)
  check_abutment: 256 track bus bits, 0 geometry misses; setup across the seam 302.5 ps at SS,
                  hold 88.2 ps at FF
  check_abutment PASS: 0 misses
