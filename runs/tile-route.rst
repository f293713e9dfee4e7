Tile clock tree and routing
===========================

The tile goes from placement to GDS in the stages ``make tile-cts``, ``tile-grt``,
``tile-route``, ``tile-eco`` and ``tile-finish``. Each stage keeps the flow's database
(``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``6_final.odb``), so a stage can be run
again with ``make tile-clean-STAGE`` and the target after it. The stage reports come from
``flow/tile_report.tcl``, which reads both corners in one session, the routed SPEF once for
each corner, and must end on its last line or the stage fails. ``make tile-views`` writes the
hand-off views from the routed database, and ``make tile-signoff`` runs the sign-off command
on it.

Figures are setup at SS and hold at FF, with 5% derates and 30 ps and 8 ps of uncertainty.
Tree figures are late arrivals at SS, derate included, at the register and window buffer
clock pins, counted from the loads of the clock port's net. The port's own delay (35 to
50 ps) comes from the SDC's BUFx4 driver, which stands for the block's tap.

tile-route-1
------------

RTL 9ccc086, the tree of the stock flow with BUFx4, BUFx8 and BUFx12f in LVT and clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``). The registers were clocked 246 to 347 ps
after the edge at the port, 101 ps apart::

  245.8         network latency u_fit.track_thresh[10]$_DFF_P_/CLK
          347.0 network latency u_fit.amp[2]$_SDFF_PP1_/CLK
  [INFO CTS-0036]  inserted 19 delay buffers

The tree builder puts the eleven clock gates and the window buffer on one tree of their own,
three buffer levels deep, and pads the register tree and the window buffer with delay
buffers (four and six) until they match its estimate of the deepest gated branch. The
clock gates were reached at 146 to 253 ps, and the trees below them add 90 to 150 ps.
Trials on the same placement, without timing repair, gave these late arrivals, counted
from the clock edge at the port:

===========================================================  ==============================
tree                                                         registers (1% to 99%)
===========================================================  ==============================
stock, BUFx4 to BUFx12f                                      284 to 344 ps
window buffer off the tree, hung on a leaf                   286 to 320 ps
the same, clock gates clustered in one group                 277 to 346 ps
the same, without insertion delay                            195 to 359 ps
BUFx12f and BUFx16f only, BUFx16f root, window buffer off    278 to 296 ps
===========================================================  ==============================

We kept the last. The window buffer's clock pins load 50 fF, which slowed the leaf that
took them by 25 ps, so they get a BUFx16f of their own, fed two levels above the nearest
ungated leaf (``flow/tile_clock_attach.tcl``). The window buffer is then clocked about
20 ps ahead of the registers, within the sign-off's 30 ps of their mean arrival.

tile-route-2
------------

RTL c6c098a (lost-track ports), the new tree, window buffer 12 um from the east edge.
After the tree and its repair at both corners, setup was -4.2 ps and hold +9.7 ps. Global
routing did not converge: it ran 150 extra congestion iterations, and the congestion
report of iteration 25 had 4,879 tracks of overflow, all east of x = 60 um::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
  [INFO GRT-0102] Start extra iteration 29/30

The window buffer blocks M1 to M4. Standing 12 um from the east edge, it covered 28 um of
the port edge, whose pins are all on M4, so their wires had to turn round it through the
corners north and south of it. Most of the 2,725 BUFx2 hold buffers of the repair stood
there too, up to 290 in 100 um². They serve the template and window inputs (``tpl_data``
fans out to three entries, with a minimum input delay of 0) and the scan inputs of the
template registers. We stopped the run.

Two changes followed. The window buffer moved to 24 um from the west edge, still in R0 with
its pins facing the logic, which leaves the whole port edge open. The kit's delay cells
(HB1xp67 to HB4xp67, barred by the platform's ``*xp*``) were freed for the tile, so that
hold takes fewer cells.

tile-route-3
------------

RTL c6c098a, window buffer moved, delay cells. Hold took 2,388 HB4xp67 (1,809 on scan
inputs) in place of 2,725 buffers. Global routing met no overflow in 9 s::

  Total           687816        217308           31.59%             0 /  0 /  0

Setup after global routing was -26.2 ps on 8 endpoints, from one register of the fit's
operand buffer to two partial products::

  path setup    -26.2 ps  depth 20  u_fit.buffer_et[24]$_DFF_P_/QN -> u_fit.product_te[52]$_DFF_P_/D
  path setup    -15.3 ps  depth 20  u_fit.buffer_et[24]$_DFF_P_/QN -> u_fit.product_te[53]$_DFF_P_/D

``buffer_et[24]`` drives 29 partial-product gates through one BUFx10 (34 fF). Detailed
routing ended with 0 violations in its fifth iteration (7,679 after the first), and the
extracted tile missed by 0.9 ps on that one path. The sign-off run on this layout failed
slack (the same -0.88 ps), ir and gatesim::

  fail drop/VDD: 2.3884 % (at most 1), 16.7 mV at u_win_ram.u_regfile (28.696, 36.624)
  fail drop/VSS: 2.7566 % (at most 1), 19.3 mV at u_win_ram.u_regfile (28.696, 36.624)

The window buffer draws 1.5 mW, and with straps 5.4 um apart only one pair of M5 straps
crossed its 8.36 um width. Its current went down that one strap to the feed points 10 um
away, while no standard cell dropped more than 6 mV. Its position between two feed rows is
the worst a tile copy can have, since the block's M8 straps fall at a different height on
each copy.

tile-route-4
------------

RTL c6c098a, M5 straps 2.7 um apart (three pairs over the window buffer), feed points on
every strap, and the ECO stage. The placement changed with the grid (-40.4 ps placed).
After the tree setup was -0.4 ps and hold +9.4 ps. Global routing met no overflow after
four extra iterations, with setup -14.4 ps on 15 endpoints::

  path setup    -14.4 ps  depth 22  u_fit.buffer_et[11]$_DFF_P_/QN -> u_fit.product_te[29]$_DFF_P_/D
  path setup    -11.2 ps  depth 19  u_fit.track_recip[29]$_DFF_P_/QN -> u_fit.scale_high[48]$_DFF_P_/D

Detailed routing took 26 minutes and ended with 0 violations (8,787 after the first
iteration). The routed tile missed setup by 3.8 ps on two endpoints. The ECO stage
(``flow/tile_eco.tcl``) moved the 32 cells of those paths to a faster threshold of the
same size, which keeps every wire, and in its final form also the driver of the net
below (33 cells)::

  ECO before slow: setup -3.8 ps, hold 26.1 ps
  ECO round 0: 2 paths within 5.0 ps, 32 cells swapped
  ECO after slow: setup 9.8 ps, hold 26.1 ps
  ECO after fast: setup 364.6 ps, hold 8.0 ps

Its first version wrote the database from the session that had run the extraction, which
drops the router's 46,219 patch wires, and the sign-off's lvs then found two M2 wires of the
database missing from the GDS. The swaps are now found in one session and applied in a
fresh one (``flow/tile_eco_apply.tcl``). That sign-off run also showed the slew of one net
over its limit at FF: ``u_fit.row_first`` drives 74 gates through one BUFx8 (60 fF), up to
330.7 ps against 320 ps. A faster threshold on its driver gave only 328.5 ps, so the net
needs a split before detailed routing, which is not done.

``signoff run signoff/saale_tile.toml -j 8 --record --out build/signoff/tile_full`` on this
layout, every mode and corner, ended FAIL with 24 checks passed (slack, clocks, lvs, drc,
routing, equiv and rtl among them) and three failed::

  PASS  slack        36 of 36 items passed, 84 s
  FAIL  electrical   11 of 13 items passed, 84 s
          fail slew/func/FF: 11 pins over; worst _40883_/A 0.3285 ns (at most 0.32), _40889_/A 0.3284 ns (at most 0.32)
  FAIL  gatesim      22 of 24 items passed, 808 s
          fail synth/test=select: fails from seed1, seed2, seed3, ones: BENCH FAIL [3312] crossing 128 (certain): ...
  FAIL  ir           0 of 2 items passed, 878 s
          fail drop/VDD: 1.1514 % (at most 1), 8.06 mV at u_win_ram.u_regfile (28.696, 36.624)
          fail drop/VSS: 1.2393 % (at most 1), 8.68 mV at u_win_ram.u_regfile (28.696, 36.624)
  figures: ... setup_slack_ns=0.009812 hold_slack_ns=0.007954 ...

The straps at 2.7 um halved the drop at the window buffer, but it is still over 1%. The
gatesim failure is on the synthesised netlist as well, so it does not come from the layout.
All three stand in ``signoff/pending``. The run ran on the working copy's RTL at 806490c,
whose tile sources equal those of c6c098a (that commit changes the block's record store
only), and the sign-off's rtl check proved the final netlist against it. A synthesis of
806490c in a scratch folder gave the tile's netlist again, equal line for line but for the
source paths in its attributes. The record check
wrote its figures to ``runs/signoff.csv``.

The views (``make tile-views``) come from ``6_final.odb`` with ``6_final.spef``, one corner
in each session, and the SDC without port drivers: ``saale_tile.lef`` and
``saale_tile_{slow,fast,typical}.lib`` in ``build/saale_tile``, where the block reads them.
Their arcs were not compared with the layout here.

=====================  ============  ============  ============  ============
figure                 tile-route-1  tile-route-2  tile-route-3  tile-route-4
=====================  ============  ============  ============  ============
RTL                    9ccc086       c6c098a       c6c098a       c6c098a
stage reached          tree          global route  routed        routed, ECO
WNS after the tree     -1.5 ps       -4.2 ps       -0.3 ps       -0.4 ps
WNS at global route    --            --            -26.2 ps      -14.4 ps
TNS at global route    --            --            -47.1 ps      -62.9 ps
overflow               --            4,879         0             0
WNS routed             --            --            -0.9 ps       +9.8 ps
TNS routed             --            --            -0.88 ps      0
hold at FF             +9.5 ps       +9.7 ps       +6.6 ps       +8.0 ps
router violations      --            --            0             0
tree, 1% to 99%        see above     --            210 to 231    210 to 234
cells                  31,637        31,693        30,016        30,023
SLVT share             2.6%          2.3%          4.1%          3.7%
hold cells             1,073         2,725         2,440         2,432
utilization            68.8%         70.2%         69.4%         69.4%
=====================  ============  ============  ============  ============

Tree figures of runs 3 and 4 are routed, in ps from the port's net; the port's own delay
was 35 ps there. Hold cells are BUFx2 in runs 1 and 2 and HB4xp67 after. Runs 1 and 2
give cells, SLVT share and utilization after the tree, runs 3 and 4 after routing. Utilization
counts cells, taps and the window buffer over the core (4,393 of 6,330 um² in run 4).

tile-route-5
------------

RTL cd4d448, in which ``res_valid`` and ``res_data`` come from a register loaded one cycle
ahead (commit 8648e20) and lost tracks wait for the fits started before them. Four things
changed in the flow at once, each for a cause found in tile-route-4 or tile-budget-1:

* The outline grew to 88.56 x 77.76 um (288 rows), with the same width, the pins on the
  east edge and the window buffer 24 um from the west edge. The floorplan of tile-route-4
  held 3,856 um² of cells, taps and window buffer, and 58% of that needs a core 76.0 um
  tall. On this RTL the floorplan check measured 58.5% at the floorplan (target 58%) and
  62.5% placed.
* The SDC carries the block's budgets of tile-budget-1: 400 ps outside every input,
  500 ps for ``res_credit`` and 600 ps outside every output.
* The six M5 straps that cross the window buffer's pins are 0.6 um wide, with ten-cut vias
  to its M4 pins (``flow/tile_window_straps.tcl``).
* Repair aims 20% under the slew limit (``SLEW_MARGIN = 20``).

The drop of tile-route-4 came from its vias. Each crossing of a 0.12 um strap with one of
the buffer's 0.096 um M4 stripes took one via of two V4 cuts (5.9 ohm). The sign-off's
current report put 1.02 mA through the M4 stripe beside the feed point at y = 26.5 um,
0.78 mA through its via, and little through the stripes further up, since 1.5 um of the
narrow strap costs as much as a via. We first gave the window's macro grid its own M5
stripes. pdngen then cut the core straps over the buffer and left the new stripes without
pins or any join to the rest of the grid, so that was dropped. A wide patch laid over each
strap was worse in a scratch run of ``analyze_power_grid``, because the solver puts its
nodes on the centre line of the merged shape and the feed points then missed them. Each
strap is therefore replaced whole, pin included, and keeps the x of its inner edge, so
every feed point of the block still lands on it. (With the buffer's 1.5 mW alone, the patch
took the scratch run's drop from 3.8 to 14.1 mV.) The sign-off's ir check, run alone on the
tile-route-4 layout with only this change (``--only ir``), gave::

  pass drop/VDD: 0.44757 % (at most 1), 3.13 mV at u_win_ram.u_regfile (28.696, 36.624)
  pass drop/VSS: 0.67286 % (at most 1), 4.71 mV at u_win_ram.u_regfile (28.696, 36.624)

``u_fit.row_first`` drove 74 gates through one BUFx8 in tile-route-4. In this run the placer's
repair split it into two BUFx3 of 42 and 33 loads before routing, and at global route its
worst load saw 195 ps at either corner. The slew margin repaired one net at placement and
six at global route.

After the tree and its repair, setup was -3.0 ps on 13 endpoints at SS and hold +9.3 ps at
FF, with none of the worst paths at a port. Global routing met no overflow (32.9% of the
resources). It started at -63.9 ps on 375 endpoints and its repair ended at -6.4 ps on 21,
all inside the fit. Detailed routing took 21 minutes at 8 threads and ended with 0
violations, and the ECO stage moved six cells::

  ECO before slow: setup 0.9 ps, hold 24.4 ps
  ECO after slow: setup 10.2 ps, hold 24.4 ps
  ECO after fast: setup 213.8 ps, hold 7.0 ps

``make tile-signoff`` on this layout passed 23 checks (slack, electrical limits, drc, lvs,
routing, equiv, rtl, ir, power, bench, coverage and mutants among them). The lost run now
passes gatesim on both netlists, and slew and IR pass, so their pending rows failed as
empty::

  pass drop/VDD: 0.62271 % (at most 1), 4.36 mV at u_win_ram.u_regfile (28.696, 38.784)
  pass drop/VSS: 0.54814 % (at most 1), 3.84 mV at u_win_ram.u_regfile (28.696, 38.784)
  pass slew/func/FF: 0 pins over; worst _45888_/B 0.3085 ns (at most 0.32)
  pass output_setup/func/SS: 0.041664 ns (at least 0), u_result.res_data[28]$_SDFF_PN0_/QN to res_data[28]

Two checks failed for this layout::

  fail slew/func/TT: 65.362 ps (at most 60), u_fit.post_te[6]$_DFF_P_/CLK; 12 of 3480 pins over
  fail cell_area_um2: 4339.3, recorded as 4126.1 (within 82.5)

The record check compares with the figures of tile-route-4 and failed on area, wire length
and endpoints, as the new outline and RTL must. The clock slew came from one leaf of the
tree below ``u_fit.u_post_gate``. Its tap fell on the window buffer, the tree builder
legalized the leaf buffer on the macro's east side, and its wire ran round the macro to 12
registers on the west side, 22 um away. Five more leaves of that tree and of
``u_fit.sum_clk`` reached four or more sinks across the buffer in the same way. The
routed views of this layout are in ``build/saale_tile`` for the block.

A second run on the same layout, ``signoff run signoff/saale_tile.toml -j 8 --record --out
build/signoff/tile_full``, wrote its figures to ``runs/signoff.csv``. By then the checkout
held RTL 2c8df48 and the testbench of commit 6b21978, and two more checks failed for that
reason alone::

  fail registers: 166 of 3479 registers' next states differ from the RTL: u_result.ahead_q[0], ...
  fail synth/test=lost: fails from seed1, seed2, seed3, ones: BENCH FAIL [6977] crossing 274: last result 50 cycles after its last input

The tile has not been built on RTL 2c8df48. These misses, and the clock slew, stand in
``signoff/pending``.


tile-route-6
------------

The same RTL and flow, run again from the tree with one more step after it: a leaf buffer
whose sinks all lay across the window buffer was moved beside them, and where four or more
of a leaf's sinks did, those got a BUFx16f of their own, fed from the net above the leaf::

  Leaf clknet_4_1__leaf_u_fit.post_clk: 10 of 11 sinks across the window buffer to clkbuf_across_2
  Leaf clknet_4_0__leaf_u_fit.post_clk: buffer moved beside its 12 sinks across the window buffer
  Leaves across the window buffer: 1 buffers moved, 5 added

After the tree setup was -3.0 ps on 15 endpoints and hold +8.3 ps. Global routing met no
overflow and ended at -24.4 ps on 14 endpoints, from ``u_fit.sum_te[3]``, whose clock now
came through one of the new buffers. Detailed routing ended its 64 iterations with one
short of ``clknet_0_u_fit.amp_clk`` against the window buffer's M4 at its east edge. The
marker ends where the macro's M4 obstruction ends, 0.1 um inside its boundary::

  violation type: Short
      srcs: inst:u_win_ram.u_regfile net:clknet_0_u_fit.amp_clk
      bbox = (32.7250, 42.3360) - (32.7760, 42.3600) on Layer M4

A rip-up of that net and a second detailed route in the same session left three shorts of
the same kind. We stopped the run before the ECO stage, so its clock slew was not measured,
and kept the layout of tile-route-5. Neither step is in the committed flow. The next try
should keep clock buffers and their wires off the macro's east edge (an M4 blockage over
the whole of its boundary, or a clock buffer placed at least 2 um from it) before the leaf
step goes in again.

================================  ==============  ==============
figure                            tile-route-4    tile-route-5
================================  ==============  ==============
RTL                               c6c098a         cd4d448
outline                           88.56 x 73.44   88.56 x 77.76
port budgets (in, credit, out)    200, 200, 200   400, 500, 600
utilization at the floorplan      60.9%           58.5%
WNS after the tree                -0.4 ps         -3.0 ps
WNS at global route               -14.4 ps        -6.4 ps
overflow                          0               0
WNS routed, SS                    +9.8 ps         +10.2 ps
TNS routed, SS                    0               0
hold at FF                        +8.0 ps         +7.0 ps
router violations                 0               0
cells                             30,023          32,219
hold cells                        2,432           2,419
SLVT share                        3.7%            9.4%
utilization routed                69.4%           68.7%
IR drop VDD / VSS                 1.15% / 1.24%   0.62% / 0.55%
worst slew at FF                  328.5 ps        308.5 ps
tree, 1% to 99%                   210 to 234 ps   209 to 231 ps
clock latency, skew (sign-off)    239, 25 ps      235, 26 ps
clock slew at TT (sign-off)       at most 60 ps   65.4 ps
``res_valid`` in the slow view    900 ps          455 ps
================================  ==============  ==============

WNS and hold come from ``flow/tile_report.tcl`` (routed: extracted), IR, slew and clock
figures from the sign-off runs. The clock latency is the mean arrival at the registers at
SS. ``res_valid`` is the slow view's arc from ``clk`` at 5 fF, and the worst output arc of
that view is ``res_data[24]`` at 512 ps. Utilization routed counts cells, taps and the
window buffer over the core (4,607 of 6,708 um²).

What is open
------------

* Clock slew at TT, 65.4 ps against 60 ps, on the 12 registers of one leaf of
  ``u_fit.post_clk`` whose wire runs round the window buffer (tile-route-5). The step tried
  in tile-route-6 removes such leaves but left router shorts at the macro's east edge, so
  it waits for a keep-out there.
* Hold at FF is +7.0 ps after routing, 3 ps short of the flow's 10 ps margin. Flat timing
  with the block was not run.
* The worst paths are still in the fit's products and scaling (``sum_te`` into
  ``scale_low``, ``buffer_et`` into ``product_te``), 22 to 28 levels deep. Routed, the tile
  has 10.2 ps of setup slack after the ECO.
* The worst signal slew at FF is 308.5 ps, 3.6% under the limit.

tile-route-7: RTL 2c8df48
-------------------------

RTL 2c8df48 (results by age) came after tile-route-5 had started, so the routed tile of
the main build and the block's tile views stay of RTL cd4d448. We built the tile again on
commit ecebb6c (RTL 2c8df48, the flow of tile-route-5) in a second checkout with a build
folder of its own, through ``make tile-views`` (placement at 4 threads, the rest at 6), and
ran ``signoff run signoff/saale_tile.toml`` on it. Its views were not given to the block.

The new result logic itself timed with margin: the worst path through it, ``res_credit``
into the result register, has 8.5 ps after routing. But the fit's amplitude product came out
worse on this placement, and the ECO stage, which only swaps thresholds on paths within
5 ps of a miss, could not recover it::

  path setup    -71.9 ps  depth 26  u_fit.sum_te[20]$_DFF_P_/QN -> u_fit.scale_low[50]$_DFF_P_/D
  ECO round 4: 6 paths within 5.0 ps, 0 cells swapped
  fail setup/func/SS: -0.071905 ns (at least 0) ... 5 of 7050 endpoints miss, by 0.2412 ns in all

The same path had 10.2 ps in tile-route-5, so a placement of the fit datapath that varies
with the netlist decides it, and the tile needs a setup ECO that can resize and buffer on
the routed database, not only swap thresholds.

================================  ==============  ==============
figure                            tile-route-5    tile-route-7
================================  ==============  ==============
RTL                               cd4d448         2c8df48
setup at SS after the tree        -3.0 ps         -11.6 ps
setup at SS routed, after ECO     +10.2 ps        -71.9 ps (5 endpoints)
hold at FF routed                 +7.0 ps         +6.7 ps
router violations                 0               0
cells                             32,219          31,903
SLVT share                        9.4%            9.1%
utilization routed                68.7%           68.3%
IR drop VDD / VSS                 0.62% / 0.55%   0.62% / 0.55%
clock latency, skew (sign-off)    235, 26 ps      238, 29 ps
clock slew at TT (sign-off)       65.4 ps         70.1 ps
sign-off checks passed            22              22
================================  ==============  ==============

The sign-off run failed slack (above), and clocks on the slew at TT again, now 70.1 ps on
the 12 registers of a leaf that ends at ``u_fit.sum_te[25]``. It passed rtl, equiv and the
gate-level runs, the lost run included, on both netlists of this RTL, and drc, lvs, ir,
electrical, bench, coverage and mutants. The pending list now follows this build, since a
clean checkout builds this RTL. Not run on this tile: the views' model check and flat timing
with the block.

tile-route-8
------------

RTL 2c8df48 again, in the checkout and build folder of tile-route-7, run from the tree with
two changes in the flow: a step after the tree for leaves across the window buffer, and a
setup ECO on the routed database that can buffer and move clock edges. Synthesis,
floorplan and placement are those of tile-route-7, so the pins are too.

Both misses of tile-route-7 came from the same place. The 76 registers of ``u_fit.sum_clk``
(``sum_te`` and ``sum_ee``) are loaded from the window buffer's read pins and were placed
west of it, while the amplitude product that reads them stands east of it. The tree builder
put the nodes of that gated tree on the macro and legalized them on its east side, so three
leaves of ``u_fit.sum_clk`` and one of ``u_fit.amp_clk`` reached most of their registers
round the macro. The leaf that ends at ``u_fit.sum_te[25]`` had 12.3 fF of wire for 12
registers, which gave the 70.1 ps of slew at TT. On the failing path the same leaf clocked
``sum_te[20]`` at 267.6 ps against 214.7 ps at ``scale_low[50]``, the flop's QN drove
14.5 fF round the macro (112 ps with 167 ps of slew), and all 26 cells of the path were
SLVT already, which left the threshold swap of the ECO stage nothing to do.

The tree step (``flow/tile_clock_leaves.tcl``, from ``flow/tile_clock_attach.tcl``) moves a
leaf buffer whose registers lie mostly across the window buffer to their centre, with its
dummy loads. The four leaves above moved, and the estimate of the first fell from 12.3 to
4.1 fF. A root net that then crosses the macro takes the default rule, and the macro's east
edge gets an M4 obstruction over the 0.1 um that the macro's own obstruction leaves free,
where tile-route-6 had its short, and a placement keep-out of 2 um beside it::

  Leaf clknet_3_0__leaf_u_fit.sum_clk: clkbuf_3_0__f_u_fit.sum_clk moved beside its 12 registers (12 across the window buffer)
  Clock net clknet_0_u_fit.sum_clk crosses the window buffer: default rule
  Window buffer east edge: M4 obstruction, no cells from x = 34.020 to 35.912 um

After the tree setup was -23.2 ps on 30 endpoints and hold +6.2 ps, and at global route
-47.1 ps on 37 (tile-route-7: -93.5 ps on 46). Detailed routing ended with 0 violations in
27 minutes at 6 threads, without a short at the macro. Routed, setup was -32.3 ps, and the
threshold swaps took it to -29.8 ps, again on ``u_fit.sum_te[22]`` into
``u_fit.scale_low[48:51]``. The launch had not come earlier: the wire round the macro moved
from the leaf to the root net (32 fF), and the register was still clocked at 269.6 ps.

The new ECO session (``flow/tile_eco_repair.tcl``, the third of ``make tile-eco``) reads the
extraction of the first session, since an extraction would drop the router's patch wires
from the database it writes. Where setup at SS is under 10 ps it buffers long wires on the
failing paths, delays the clock of registers that still capture under the margin, resizes,
repairs hold to 10 ps, places the changed cells with all others locked, destroys the wires
of the nets that changed and routes them. Several steps did not work on this database and
are avoided in the script:

* The resizer's rebuffering stopped on a short net whose global route it could not follow
  (RSZ-0074, a route to 1 of 3 pins) with the guides read back or made afresh, and crashed
  in the global router without them. The session buffers long wires itself, and buffers
  are not removed.
* Resizing alone, in a trial build, estimated -8.8 ps but came to -14.1 ps routed. Its
  changes were threshold and pin swaps on paths that were SLVT already, and the data
  arrival at ``scale_low[50]`` stayed the same (1193.2 ps before, 1194.1 ps after).
* The detailed router stopped on a scan enable pin of an untouched net (DRT-1231). That
  net's wire is destroyed and the router runs again.
* Read back under the tree's double-spacing rule, the root nets' own wires gave 110
  spacing violations against the rails at their drivers' pins, which 64 iterations left
  unchanged. The nets take the default rule in the ECO, the spacing that sign-off holds
  them to.
* Nets named like the inserted buffers made SPEF nodes read as instance pins (158
  STA-1652 warnings), so the new nets have names of their own.

The capturing registers ``scale_low[48:51]`` had over 300 ps on their paths out and 17 to
26 ps of hold at their inputs, so they take the clock later. Each BUFx2 stage gives about
20 ps at SS, and stages are added while the worst register misses the margin, each D pin
keeps 20 ps of hold and each path out 100 ps::

  ECO repair: leaf clknet_leaf_46_clk_regs, 4 registers at -29.8 ps, clock stage 1
  ECO repair: leaf clknet_leaf_46_clk_regs, 4 registers at -8.6 ps, clock stage 2
  ECO repair: leaf clknet_leaf_46_clk_regs, 4 registers at 7.7 ps, clock stage 3
  ECO repair: leaf clknet_leaf_12_clk_regs, 1 registers at 3.0 ps, clock stage 1
  ECO repair: 23 cells new or resized, 44 nets routed again
  ECO repair after slow: setup 10.1 ps, hold 28.7 ps
  ECO repair after fast: setup 213.7 ps, hold 10.0 ps

No long wire qualified, since the flop's QN now had a BUFx10 beside it, and resizing found
nothing left. Hold repair added 19 buffers, the first on ``scale_low[50]/SI`` (-16.1 ps
estimated after the clock stages). The router ended with 0 violations.

``make tile-signoff`` (``-j 6``, ``--out build/signoff/tile_full``) passed 24 checks, slack,
clocks, electrical, drc, lvs, routing, ir, equiv, rtl, gatesim, bench, coverage and
mutants among them::

  pass setup/func/SS: 0.010065 ns (at least 0), u_fit.buffer_frac[67]$_DFF_P_/QN to u_fit.product_te[160]$_DFF_P_/D
  pass hold/func/FF: 0.010045 ns (at least 0), u_fit.product_te[148]$_DFF_P_/QN to u_fit.product_ee[50]$_DFF_P_/SI
  pass slew/func/TT: 32.856 ps (at most 60), u_fit.post_te[34]$_DFF_P_/CLK; 0 of 3480 pins over
  fail bench_latency_cycles: 46, recorded as 45 (within 0.9)

The run ended FAIL on slack, clocks and record, because four pending rows (setup, its
record and the slew at TT in both modes) now had nothing under them, and on the bench's
worst latency. That figure comes from the block's RTL of commit df1bb00, which puts a
register beside each tile, and not from this layout. The rows went and a row for the
latency came in. A run with ``--only bench,slack,clocks,record`` on the same layout then
passed slack, clocks and bench and left record OPEN on that row alone.

The bench's figures were then recorded anew with ``signoff run signoff/saale_tile.toml --only
bench --record`` (46 cycles, 40 tracks a crossing), and the whole command ran on the same
layout (``-j 4``, default report folder ``build/signoff/saale_tile``, 18 minutes)::

  PASS  record       16 of 16 items passed, 0 s
  figures: ... setup_slack_ns=0.010065 hold_slack_ns=0.010045 timed_endpoints=14326 exceptions=2
  SIGNOFF PASS saale_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The tile is signed off on tile-route-8 (RTL 2c8df48, GDS sha256 e9896b15...).

================================  ==============  ==============
figure                            tile-route-7    tile-route-8
================================  ==============  ==============
RTL                               2c8df48         2c8df48
setup at SS after the tree        -11.6 ps        -23.2 ps
setup at SS at global route       -93.5 ps        -47.1 ps
setup at SS routed, before ECO    -72.1 ps        -32.3 ps
setup at SS, sign-off             -71.9 ps        +10.1 ps
hold at FF, sign-off              +7.0 ps         +10.0 ps
router violations                 0               0
cells                             31,903          31,967
hold cells                        2,438           2,441
SLVT share                        9.1%            9.2%
utilization routed                68.3%           68.4%
IR drop VDD / VSS                 0.62% / 0.55%   0.62% / 0.55%
clock latency, skew (sign-off)    238, 29 ps      239, 69 ps
clock slew at TT (sign-off)       70.1 ps         32.9 ps
sign-off checks passed            22              24
================================  ==============  ==============

The skew of 69 ps comes with the three stages before ``scale_low[48:51]``: the flow's
report puts the latest of 3,481 clock pins at 282.5 ps from the port's net (99% by 235.4 ps),
and its latest register at ``scale_low[48]``. The pins are those of tile-route-7, and
592 of the 705 stand elsewhere than in the views of tile-route-5, which the block reads.
The views of this build are in ``build/saale_tile``, and the layout picture of the
repository is of this build. Not run on this tile: the views' model
check, flat timing with the block, and a block built on these views.

The IR feed points of the tile's sign-off configuration follow the block's new grid since
commit 49720b7 (five M8 pairs a tile, VSS centred 2.52 um and VDD 4.52 um into the tile, then
every 17.28 um), while the sign-off run above used the old points 20 um apart. ``signoff run
signoff/saale_tile.toml --only ir`` on tile-route-8 with the new points passed, with a worst
drop of 5.04 mV on VDD and 5.11 mV on VSS (0.72% and 0.73% of 0.7 V, against 1.0%).

tile-route-10
-------------

The tile built again from synthesis on RTL 7288b15, in which the window buffer's banks and
the sequencer's age test follow the crossing's order and not its number, with the template's
order on five new pins (``tpl_order``) and the close ports renamed (``win_close_order``,
``close_order``). The pin file was written again by ``scripts/tile_pins.py`` (708 pins, the
window and template band from 7.6 um). The shift constraints now hold ``test_mode`` at 0, so
the gated registers are timed in shift. ``make tile-views NUM_CORES=10`` on an empty
``build/``, then ``make tile-signoff NUM_CORES=4``. The flow's scan swap at this build read
the flow SDC again after the swap; the committed swap (from commit e38b291 on) writes the
synthesis SDC as the floorplan's SDC instead. The tile's SDC names no swapped instance, so
both give it the same constraints.

================================  ==============
figure                            tile-route-10
================================  ==============
setup at SS after the tree        -34.2 ps
setup at SS, sign-off             +5.7 ps
hold at FF, sign-off              +10.0 ps
router violations                 0
cells                             32,117
hold cells                        2,454
SLVT share                        8.6%
utilization routed                68.8%
IR drop VDD / VSS                 0.72% / 0.73%
clock slew at TT (sign-off)       31.6 ps
port skew at SS (sign-off)        13.5 ps
sign-off checks passed            29
================================  ==============

The first sign-off failed only its record (exceptions 3 against 2, timed endpoints 14,666
against 14,326): the shift mode's two case analyses count as two exceptions, and the gated
registers are now timed in shift. ``signoff run signoff/saale_tile.toml --only
exceptions,constrained --record`` wrote the new figures, and the full sign-off then ended
**SIGNOFF PASS** with 29 checks. The sign-off notes that ``test_mode`` is held at 0 in both
modes, so its value 1 is never timed; it is a static test control.

tile-route-11
-------------

The same RTL (7288b15) built again on commit cfe1ae5 from an empty ``build/`` by ``make
tile-views`` at 8 threads (``FLOW_CORES``), beside CI, then ``make tile-signoff`` at 6
threads inside ``make signoff`` (block-route-23 in ``block-closure.rst``). Every figure of
the table above came out the same: setup -34.2 ps at SS after the tree, +5.7 ps (5.683) in
the sign-off, hold +10.0 ps (9.998) at FF, 32,117 cells of which 2,454 hold cells, 68.8%
routed; the threshold ECO swapped 48 cells and the repair ECO changed 33 cells and 66 nets.
The sign-off ends **SIGNOFF PASS** with 29 checks, its record unchanged.
