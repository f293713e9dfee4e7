Block at the 52% outline
========================

The block was rebuilt on the outline that the starting utilization gives when it is counted
as the floorplan tool counts it, every instance over the core (Saale-TCL specification,
section Outline). The tile was rebuilt first, with its pins from the committed pin file and
the window buffer's holding register (RTL 67b44db).

tile-route-9
------------

The tile's pins now come from ``flow/saale_tile_pins.tcl``, which ``scripts/tile_pins.py``
writes from the tile's ports in bands: window rows and template control at 8 to 17 um from
the tile's south edge, template data from 17 to 63 um, results and status from 63 to 78 um,
the clock and the static controls at the middle of the edge, every pin on an even M4 track.
The floorplan check holds the placed tile and the block's tile master to the file; on
tile-route-8's layout it failed 701 of the 703 pins. The flow skips its placement without IOs
once every pin is fixed, so ``flow/scan_stitch.tcl`` now runs that placement itself before it
stitches the chains by location.

The RTL adds a one-row holding register beside the window buffer's write port (Saale-TCL
specification, section Window buffer; runs bench-19 and bench-20). The tile's figures at SS
and FF, with the flow's own parasitics:

=========================  ==================  ==================
stage                      setup at SS         hold at FF
=========================  ==================  ==================
after the tree             -67.3 ps (36)       +8.5 ps
global route               -6.4 ps (9)         +9.9 ps
routed                     +2.8 ps             +6.2 ps
routed, 15 Vt swaps (ECO)  +5.8 ps             +6.2 ps
=========================  ==================  ==================

The worst paths after the tree ran from ``u_fit.track_recip`` to ``u_fit.scale_high`` (depth
22 to 25), which tile-route-8 had at -23.2 ps. The detailed router reached 0 violations in
nine iterations. The ECO's third session, which resizes and buffers where setup stays under
its margin, left 20 shorts on M2 and M3 after 64 iterations, and routing both nets of each
short again left the same 20, so its margin is now 5 ps and the tile keeps the database of
the Vt swaps. The shorts were not traced further.

The whole sign-off command on tile-route-9 (``--out build/signoff/tile_9``, ``-j 4``) ends::

  PASS  slack        36 of 36 items passed, 369 s
  PASS  ir           2 of 2 items passed, 631 s
  PASS  gatesim      24 of 24 items passed, 824 s
  SIGNOFF PASS saale_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==============  ==============
figure (sign-off)                      tile-route-8    tile-route-9
=====================================  ==============  ==============
setup at SS                            +10.1 ps        +5.8 ps
hold at FF                             +10.0 ps        +6.2 ps
clock latency at SS                    239 ps          229 ps
clock skew                             69 ps           42 ps
IR drop, worst rail                    0.73%           0.73%
cells (placed)                         31,967          31,696
=====================================  ==============  ==============

The clock pin at the middle of the edge gives the routed tile's model a clock tree path of
175.6 to 235.9 ps at SS (tile-route-8: 180.5 to 268.1 ps).

block-route-12
--------------

The block is 168.696 x 843.48 um (``flow/saale_tcl.mk``). The tiles keep the heights they
had in the 745.2 um block, the strip beside them is 44.3 um wide (25.06 um before) and the
north strip 108.0 um tall (9.72 um before). Every window stage is held through global
placement (``TOP_WINDOW_HOLD=1``, now the default): the input and middle registers in 48
rows above tile 0, each stream's check registers in the channel nearest the halfway point to
its pins, and the tile registers beside the tiles' window pins. The flow printed::

  Window input and middle stages: 1040 registers in 48 rows above tile 0
  Window check stage of stream 7: 3 rows from y = 389.1 um, halfway to its pins at 63.3 um
  Window tile registers: 560 held beside the tiles' window pins

The floorplan check reads 52.0% at the floorplan and 53.2% placed. The placed block is
``runs/saale_tcl_placed.png``.

The trunk's 14 nets keep their double-width rule and are global-routed first and alone on M6
and M7 (1,475 um, no overflow), then the clock trees, then the signal nets. At the signal
pass the router needed six of its extra iterations and ended with no overflow on any layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2023179        303537           15.00%             0 /  0 /  0
  M3             2653352        881556           33.22%             0 /  0 /  0
  M4             2026637        385300           19.01%             0 /  0 /  0
  M5             2357687        547612           23.23%             0 /  0 /  0
  M6             2596607        164051            6.32%             0 /  0 /  0
  M7             3443558        778726           22.61%             0 /  0 /  0
  Total         15101020       3060782           20.27%             0 /  0 /  0

``runs/saale_tcl_congestion.png`` draws the guides' share of the tracks in 5 um bins for the
pairs M2-M3, M4-M5 and M6-M7, green at none and red at full (``flow/congestion_map.py``),
and ``runs/saale_tcl_congestion_route8.png`` the same for block-route-8's global routes. Over
the tiles M2 to M5 belong to the tiles and show as unused. The fullest bin is 92% of M2 and
M3 in the strip beside the SRAM pairs (103% on block-route-8), and M6-M7 reaches 82% (93%).
``flow/report_detours.py`` compares each long net's guides with its pins' span:

==================  ===================================  ===================================
group               block-route-8 (global routes)         block-route-12
==================  ===================================  ===================================
template            1,031 of 3,824 over 1.5 x, worst 4.06  31 of 3,902 over 1.5 x, worst 2.13
window              233 of 1,080, worst 4.31               1 of 1,257, worst 1.54
result              5 of 232, worst 2.10                   1 of 131, worst 1.60
==================  ===================================  ===================================

Timing at SS and FF on the global routes (``flow/top_report.tcl``, the flow's parasitics):

=============================  ================  ================  ================
figure                         block-route-8     block-route-11    block-route-12
=============================  ================  ================  ================
global-route overflow          85                316 (1,302 after  0
                                                 its repair)
setup at SS                    -597.2 ps         -403.2 ps         +4.1 ps
hold at FF                     --                +6.1 ps           +2.8 ps
slew misses at SS              --                --                50
tile clock pins at SS          --                --                312.0 to 312.5 ps
block registers at SS          --                --                513.9 to 623.0 ps
=============================  ================  ================  ================

The worst setup paths are the track bus (``trk_in[91]`` into its register, +4.1 ps) and
selection (``u_select.a_kept`` into the record fields, +10.2 ps). The 50 slew misses are the
inputs of template fan-out buffers, up to 431 ps against 320 ps. The block's registers spread
over 109 ps on the flow's estimate, and the latest of them lie 28 ps past the flat limit of
595 ps.

The routed trunk trial (``make top-trunk-trial``) stopped before routing: the detailed router
reads the guides of the nets held as special and refused them (DRT-0218). The script now
removes those guides in its own session, but it was not run again, so the trunk's arrival is
taken from the routed block below.

The detailed router (12 threads, 57 minutes, 36.7 GB at its peak) ended at 0 violations in
its eighth iteration::

  iteration   0       1      2      3    4   5  6  7
  violations  24,268  5,520  4,235  178  17  3  3  0

against 40,658 after block-route-8's first and 44,571 after block-route-11's. No antenna
violation was reported. The supply straps then went on as before (``make top-straps``: 180
straps of 2 um beside the 112 M8 straps, 39 beside the 17 M9 straps, 7,273 vias), and the
flow's own report on the extracted block (final-12, ``flow/top_report.tcl``) reads::

  slack slow  setup   -103.1 ps (148 endpoints failing)  hold     -2.1 ps (1 failing)
  slack fast  setup    112.7 ps (0 endpoints failing)  hold     -9.2 ps (16 failing)
  clock arrival g_tile[0].u_tile/clk                          371.2 ps
  clock arrival g_tile[7].u_tile/clk                          369.7 ps
  clock arrival registers 11396  min  568.4  mean  625.6  max  707.3 ps

The worst paths are template data from set 1's output registers into tiles 6 and 7 (-103.1
ps, ``g_set[1].u_fetch.tpl_data[207]`` to ``g_tile[7].u_tile/tpl_data[207]``), the result
queues' inputs (-61.2 ps, ``queue_data[64]`` to ``u_collect.g_queue[0].head_value[64]``) and
selection (-41.9 ps). The trunk reaches the tile pins at 369.7 to 371.2 ps, within the bound
of 372 ps (final-8: 401 to 416 ps). The block's own registers stand 568.4 to 707.3 ps after the
clock pin, so the latest of them miss the flat limit of 595 ps by 112 ps and spread 139 ps
among themselves: the region trees below the slice buffers are 120 to 200 ps deep and differ
from region to region.

final-12
--------

The whole sign-off command on final-12 (``--out build/signoff/tcl_final12``, ``-j 10``, about
45 minutes, drc the longest at 2,244 s) ends::

  OPEN  electrical   7 of 13 items passed, 265 s
  OPEN  slack        29 of 36 items passed, 269 s
  FAIL  macros       10 of 11 items passed, 276 s
  OPEN  clocks       13 of 16 items passed, 808 s
  FAIL  ir           0 of 2 items passed, 887 s
  PASS  lvs          7 of 7 items passed, 624 s
  PASS  routing      6 of 6 items passed, 1663 s
  PASS  drc          3 of 3 items passed, 2244 s
  SIGNOFF FAIL saale_tcl (not signed off): 24 passed; failed: macros, ir; open: slack, clocks, electrical, record

==================================  ==================  ==================
figure (sign-off)                   final-8             final-12
==================================  ==================  ==================
die                                 149.04 x 745.2 um   168.696 x 843.48 um
setup at SS                         -558.6 ps (771)     -103.1 ps (160)
setup at TT                         -287.3 ps           +57.2 ps
hold at FF                          -18.1 ps            -9.2 ps (15)
slew misses at SS                   2,040               371
clock slew at TT                    81.5 ps (674 pins)  75.3 ps (372 pins)
port skew                           passed              57.1 ps (limit 50)
IR drop, VDD                        1.91%               2.65%
router violations                   0                   0
==================================  ==================  ==================

The IR drop peaks at the clock leaf buffers of the window's input and middle registers, 1,040
flops in 48 rows at the bottom of the north strip (3.8, 736.3 um). A trial with a denser bump
array, four column pairs 40 um apart a rail (``--only ir``, scratch configuration, not kept),
gave 2.59% at the same place, so the drop is local to those rows. The port skew is the same
registers' clock, 568.4 ps against the port registers' mean of 625.6 ps. The macros item
compares the tile master in the database with the routed tile's LEF: the block was placed on
the placed tile's abstract, whose obstructions and supply straps end 36 nm short (y 0.517 to
77.592 um against 0.481 to 77.597 um). The straps stage now takes the routed abstract first
(``flow/top_tile_master.tcl``); final-12 was made before it.

ECO on block-route-12 (block-eco-2)
-----------------------------------

``make top-eco`` repaired the routed block (base variant, with the parasitics that its finish
stage extracted) in a session of its own::

  REPAIR routed, extracted slow: setup -102.9 ps (145 failing), hold -2.6 ps (1 failing)
  REPAIR routed, extracted fast: setup 113.9 ps (0 failing), hold -9.7 ps (20 failing)
  [INFO RSZ-0038] Inserted 752 buffers in 486 nets.
  REPAIR after setup repair slow: setup -76.4 ps (6 failing), hold -2.6 ps (1 failing)
  [INFO RSZ-0032] Inserted 217 hold buffers.
  REPAIR after hold repair slow: setup -76.4 ps (6 failing), hold 24.1 ps (0 failing)
  REPAIR after hold repair fast: setup 44.5 ps (0 failing), hold 8.0 ps (0 failing)
  ECO: 1352 cells new or resized, 2388 nets routed again

The figures after repair are estimates, with the new wires at M2's resistance. The first run
was killed by the kernel for memory (26 GB) while its detailed router ran beside the
sign-off run and an IR trial. The second reached 7,871 violations at 30% of its first
iteration, with 36 GB, and was stopped to leave the machine to CI and the sign-off of the
straps stage, since it could not finish, be given its straps and be signed off in this
session. It is the next step, alone on the machine.

final-12b
---------

final-12b is block-route-12 given its straps again with the first form of
``flow/top_tile_master.tcl``, which added the routed abstract's shapes to the tile master but
left the placed ones beside them. Its whole sign-off run (``build/signoff/tcl_final12b``)
ends::

  FAIL  routing      5 of 9 items passed, 2228 s
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL saale_tcl (not signed off): 22 passed; failed: routing, levels; open: macros, ir, slack, clocks, electrical, record

With the routed abstract's wider obstructions in the master, the routing item finds 126
spacing violations between block wires and the tiles' edges (117 on M5, 4 on M4, 3 on M2, 2
on M3), all within 36 nm of a tile's north or south edge, such as ``net34109`` at
(89.278, 311.514 um) beside tile 4. The block was routed on the placed abstract, whose
obstructions end 36 nm inside the routed one, so final-12's routing item passed on the same
wires only because it checked them against the shapes they were routed to. The sign-off's DRC
of the merged GDS passed on both, on 289 of 1,445 windows. The block must therefore be placed
and routed on an abstract with the routed tile's extents; the tile's pins are already fixed, so
only the abstract's obstructions and supply shapes are in question. levels failed because the
tile's sign-off report predates the bridge fix (bb40419), whose file the tile's bench also
compiles; the tile's sign-off run again on the present sources (``build/signoff/tile_9b``)
ends SIGNOFF PASS with 29 checks. Every other item matches final-12.

block-route-13
--------------

block-route-13 is the block on the RTL with the register bridge's fix (bb40419), placed on the
routed tile's abstract (tile-route-9), so that the obstructions it is routed to are those of
the tile it holds, with the tree of block-clock-18 (``runs/block-clock.rst``: clock gates
cloned into ICGx4 clones of at most 24 registers, delay chains of BUFx12f, no buffer on the
trunk's east run of no length) and the window's input and middle registers two site pitches
apart (64 rows above tile 0). Placement, tree and global route ran at 12 threads. The floorplan
check read 52.1% at the floorplan and 53.3% placed, with all 703 tile pins where the pin file
puts them.

The global route ended with no overflow on any layer after five extra iterations of the
signal pass. On its routes the trunk reaches the tile pins at 294.5 ps and the block's
registers stand 450.6 to 577.2 ps (block-route-12: 312.0 ps and 513.9 to 623.0 ps); setup
at SS is -14.0 ps at one AXI output port and +18.8 ps between registers, hold at FF +2.9 ps.
The detailed router (12 threads, 53 minutes, 37.4 GB) reached 0 violations::

  iteration   0       1      2      3    4   5   6   7   8
  violations  24,910  5,782  4,658  206  34  13  12  12  0

On the extracted block (``flow/top_report.tcl``, stage 6_final of the base variant)::

  slack slow  setup    -62.1 ps (87 endpoints failing)  hold      1.9 ps (0 failing)
  slack fast  setup    157.9 ps (0 endpoints failing)  hold     -4.1 ps (9 failing)
  clock arrival g_tile[0].u_tile/clk                          352.4 ps
  clock arrival registers 11396  min  503.4  mean  560.3  max  649.7 ps

The trunk reaches the tile pins at 351.3 to 353.9 ps (final-12: 369.7 to 371.2 ps). The worst
setup path is the window check (``u_window.open_xing[1]`` into ``u_window.bad_rows[1]``). The
latest registers are the south strip's, on the slice west of the trunk (ungated 596.8 to
602.4 ps, gated up to 649.7 ps); every other slice ends by 595.1 ps. There are 536 pins over the slew limit at SS, against 92 on the global
routes.

The threshold ECO (``make top-eco-swap``, ``flow/top_eco_swap.tcl``) changes only cells of
the same size and pins, so it needs no routing. On block-route-13 it printed::

  REPAIR routed, extracted slow: setup -62.1 ps (87 failing), hold 1.9 ps (0 failing)
  REPAIR routed, extracted fast: setup 157.9 ps (0 failing), hold -4.1 ps (9 failing)
  ECO setup round 1: 87 paths within 5 ps, 698 cells swapped
  ECO slew: 224 drivers swapped
  ECO hold round 1: 68 cells swapped
  ECO hold round 2: 4 cells swapped
  REPAIR after hold swaps slow: setup 6.3 ps (0 failing), hold 15.9 ps (0 failing)
  REPAIR after hold swaps fast: setup 165.3 ps (0 failing), hold 5.0 ps (0 failing)
  ECO swapped: 997 cells

Its first run stopped in the hold round on a path read after a swap had changed the timing
graph, and its margins were taken in seconds where the tool's unit is the picosecond; both
are fixed. The swaps leave 367 pins over the slew limit: those need buffers, and so routing.
The straps stage then stopped at the GDS merge, which reads every LEF beside the DEF and found
the tile's master twice (``saale_tile_routed.lef``, the tile-master step's copy); the copy now
stands in the objects folder.

With its straps (final variant), block-route-13 went through the sign-off command's layout
groups that had failed on final-12 (``--only slack,electrical,clocks,ir,macros,routing``,
``-j 3``, beside block-route-14's detailed router)::

  OPEN  routing      5 of 6 items passed, 306 s
  FAIL  macros       11 of 12 items passed, 402 s
  OPEN  electrical   7 of 13 items passed, 432 s
  OPEN  slack        34 of 36 items passed, 432 s
  OPEN  ir           1 of 2 items passed, 688 s
  OPEN  clocks       13 of 16 items passed, 1330 s

Setup passes in every mode and corner (+7.1 ps at SS). Hold at FF misses by 0.03 ps at one
window input (``win_data[251]``). The macros item failed only on its pending row, which
nothing fails under any more, so the row is removed. The routing item's rule check was
killed by the kernel for memory (its process had the highest OOM score), so routing is not
judged here. The static drop is 2.29% on VDD (final-12: 2.65%) at a clock leaf buffer of the
north strip's west slice (3.834, 736.29 um), and VSS passes. Clock slew at TT is 100 ps at
1,633 clock pins, the worst at a clone of 24 registers in the south strip, and port skew
55.6 ps (limit 50) at 24 of 970 port registers, the earliest a window input register at
511.7 ps against a mean of 567.4 ps. Slew: 374 pins over at SS. drc, lvs and the function
groups were not run on block-route-13.

block-route-14
--------------

block-route-14 keeps block-route-13's placement and builds the tree of block-clock-22
(``runs/block-clock.rst``): each leaf's chains on a branch buffer beside the leaf's driver,
and clock gates cloned into ICGx4 clones of at most 12 registers (186 gates, 377 clones).
Tree, global and detailed route ran at 8 threads, the Makefile's default, in a second
checkout of the same commit with block-route-13's synthesis and placement. The tree step
inserted 5,476 hold buffers (block-route-13: 6,496).

The global route ended with no overflow after seven extra iterations of the signal pass::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2022093        314503           15.55%             0 /  0 /  0
  M3             2652447        888362           33.49%             0 /  0 /  0
  M4             2024932        394573           19.49%             0 /  0 /  0
  M5             2356154        544527           23.11%             0 /  0 /  0
  M6             2595832        169557            6.53%             0 /  0 /  0
  M7             3440448        785343           22.83%             0 /  0 /  0
  Total         15091906       3096865           20.52%             0 /  0 /  0

On its routes the tile pins arrive at 295.5 ps and the block's registers at 447.0 to 518.5
ps (block-route-13: 450.6 to 577.2 ps); setup at SS is -5.6 ps at three AXI ports and +30.4
ps between registers, hold at FF -8.0 ps on 14 endpoints. The detailed router (8 threads,
63 minutes, 35.3 GB) reached 0 violations::

  iteration   0       1      2      3    4   5   6   7   8
  violations  25,237  5,603  4,520  246  33  11  10  10  0

On the extracted block the registers stand 491.4 to 593.1 ps (mean 556.2 ps), every slice
within 595 ps, and setup at SS is -83.8 ps on 49 endpoints. The threshold ECO printed::

  REPAIR routed, extracted slow: setup -83.8 ps (49 failing), hold 6.0 ps (0 failing)
  REPAIR routed, extracted fast: setup 23.3 ps (0 failing), hold -3.8 ps (4 failing)
  ECO setup round 1: 55 paths within 5 ps, 236 cells swapped
  ECO slew: 212 drivers swapped
  ECO hold round 1: 41 cells swapped
  REPAIR after hold swaps slow: setup -72.5 ps (1 failing), hold 21.4 ps (0 failing)
  REPAIR after hold swaps fast: setup 26.6 ps (0 failing), hold -0.9 ps (1 failing)
  ECO swapped: 490 cells

The path left is ``trk_in[5]`` into its bus register ``u_select.trk_out[5]``: its wire takes
220 ps into one repair buffer and 128 ps into the next, and the register sits on the south
strip's east slice, whose registers came 27 ps earlier than the block's mean (the input
delay counts from the mean, 587.8 ps, and the register is clocked at 527.0 ps). Neither is
mended by a swap. With its straps (final variant) the flow's report reads::

  slack slow  setup    -72.8 ps (2 endpoints failing)  hold     19.2 ps (0 failing)
  slack fast  setup     26.6 ps (0 endpoints failing)  hold     -2.4 ps (2 failing)
  slack slow  register setup      8.2 ps (0 failing)
  clock arrival g_tile[0].u_tile/clk                          356.3 ps
  clock arrival g_tile[7].u_tile/clk                          353.4 ps
  clock arrival registers 11396  min  498.6  mean  562.1  max  597.8 ps

with the SRAMs' clock pins at 585.0 to 593.9 ps and 410 pins over the slew limit at SS.

final-14
--------

final-14 is block-route-14 after the threshold ECO and with its supply straps (180 straps of
2 um beside the 112 M8 straps, 39 beside the 17 M9 straps). The whole sign-off command
(``-j 10``, in the checkout that built it, with tile_9b's report for levels) ended::

  PASS  equiv        6 of 6 items passed, 115 s
  OPEN  electrical   7 of 13 items passed, 233 s
  OPEN  slack        34 of 36 items passed, 234 s
  PASS  gatesim      24 of 24 items passed, 374 s
  PASS  macros       11 of 11 items passed, 455 s
  PASS  lvs          7 of 7 items passed, 538 s
  OPEN  clocks       13 of 16 items passed, 722 s
  OPEN  ir           1 of 2 items passed, 869 s
  FAIL  routing      6 of 7 items passed, 1395 s
  PASS  drc          3 of 3 items passed, 2026 s
  SIGNOFF FAIL saale_tcl (not signed off): 23 passed; failed: routing; open: ir, slack, clocks, electrical, record

routing failed only on its pending row, under which nothing failed; with the row removed,
``--only routing`` passes 6 of 6 items (``build/signoff/tcl_final14_routing``). lock is not
applicable in that checkout. The figures, against final-12:

==================================  ==================  ==================
figure (sign-off)                   final-12            final-14
==================================  ==================  ==================
setup at SS                         -103.1 ps (160)     -80.0 ps (2)
setup at TT                         +57.2 ps            -18.6 ps (1)
hold at FF                          -9.2 ps (15)        +1.0 ps
slew misses at SS                   371                 410
clock slew at TT                    75.3 ps (372 pins)  69.9 ps (40 pins)
port skew                           57.1 ps (189)       63.5 ps (1)
IR drop, VDD                        2.65%               2.27%
IR drop, VSS                        2.08%               passes
macros                              fails               passes
mean clock arrival at SS            625.6 ps            562.1 ps
==================================  ==================  ==================

The routed trunk trial (``make top-trunk-trial``) ran on block-route-14's global routes and
stopped with a segmentation fault (exit 139) in the detailed router, after it had taken the 13
trunk nets and while it built its pin queries, at 8 threads and again at 4. It was not traced, so the trunk's arrival is
again taken from the routed block (353.4 to 356.3 ps).

Repair at global route for the slew (trial)
-------------------------------------------

The routed block's slew misses (410 at SS on final-14) were 96 on its global routes, where no
repair runs. A scratch session on block-route-14's global routes (``repair_design
-slew_margin 30 -cap_margin 20``, then an incremental global route, nothing written) printed::

  REPAIR global routes slow: setup -5.6 ps (3 failing), hold 4.9 ps (0 failing)
  TRY slew misses at SS before: 96
  [INFO RSZ-0034] Found 420 slew violations.
  [INFO RSZ-0038] Inserted 639 buffers in 396 nets.
  REPAIR after repair_design slow: setup -11.4 ps (4 failing), hold 4.9 ps (0 failing)
  TRY slew misses at SS after: 0; cells new or resized: 674

So a slew repair with a margin at global route costs 674 cells and 5.8 ps of setup at the
ports. Whether the detailed router then converges as it did on block-route-14 is not known:
block-route-10's full repair of setup, hold and slew at global route left it 119,191
violations to start from.

