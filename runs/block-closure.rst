Block closure trials after final-14
===================================

These runs take final-14's open items (``runs/block-outline.rst``) to their causes and judge
each fix before detailed routing, on block-route-14's synthesis and floorplan (RTL bb40419)
in variants of the main build. Flow steps ran at 4 to 8 threads beside other runs; CTS
figures are placement estimates at SS after the tree step's repair, as in
``runs/block-clock.rst``; global-route figures are the flow's own report
(``flow/top_report.tcl``).

Static drop on the north strip's bottom rows
--------------------------------------------

final-14 dropped 2.27% on VDD (limit 2%) at the clock leaf buffer
``clkbuf_leaf_37_clock_region_0_west_0`` (3.834, 736.29 um), while the block's mean drop was
0.20%. Its voltage map, in 6 um bins west of x = 60 um, shows a band and not a point: 12 to
16 mV in the rows just above tile 0's top edge (734.4 um), falling to 9 mV at 744 um, 6 mV
at 750 um and 1 mV at 780 um, at every x across the tile column. The M8 pairs repeat at a
fifth of the tile pitch, aligned to the tiles, so the first pair above tile 0 stands at
744.76 um, and the rows between the tile's edge and that pair (11.2 um) are fed only from
above, down the 0.12 um M5 straps. The window's 1,040 input and middle registers and their
clock leaves stand in exactly those rows (``flow/collect_pull.tcl``).

Fix: one more M8 pair at the bottom of the north strip, 1.0 um above the tile column
(``flow/top_pdn.tcl``; VSS at 734.6 um, VDD at 736.6 um, 6.56 um below the next pair).

Trial (block-ir-1): final-14's routed database with its grid removed and built again by
pdngen from the old and the new ``flow/top_pdn.tcl``, then the sign-off's own VDD analysis
script of final-14 (its per-instance power, source points and layer resistances) run on each
in openroad. Neither has the straps stage's extra M8 and M9 straps, which final-14 has.

=====================================  =========  ==========================================
grid                                   VDD drop   worst point
=====================================  =========  ==========================================
final-14 as signed off (with straps)   2.27%      clock leaf, 3.834, 736.29 um
old grid, no extra straps              2.86%      the same clock leaf
new grid, no extra straps              1.51%      tile 4's lumped supply point (45.3, 349.9)
=====================================  =========  ==========================================

The band is gone with the new pair; the worst point moves to a tile's lumped load. VSS was
not run in the trial.

Track bus register
------------------

final-14's two setup misses (-80.0 ps at SS) are ``trk_in[5]`` into its bus register
``u_select.trk_out[5]``. The pins of ``trk_in`` and ``trk_out`` lie within the bottom 12 um
of the west and east edges; 241 of the 256 bus flops stood in the south strip beside them,
but the placer pulled 15 (bits 1 to 5, 25, 154, 192, 208, 212 and 215 to 220, the crossing
number among them) up to y = 230 to 360 um beside tile 4, toward the selection logic they
feed. The wire from ``trk_in[5]`` then ran up the west edge to y = 223 um and across to
(99.4, 306.2) um: 451 ps from the pin to the register, 220 and 128 ps of it on two repair
buffers.

Fix: every bus flop is held through global placement in the bottom rows of the south strip
east of the tile column, in bit order, every second site pitch free (10 rows,
``flow/collect_pull.tcl``). The selection logic's paths from it are register paths with the
whole cycle.

Slew at global route
--------------------

Routed wires came out slower than the global routes' estimate (final-14: 96 slew misses at
SS on its global routes, 410 routed). ``flow/top_grt_repair.tcl`` now runs repair_design
once on the global routes with a slew margin of ``SAALE_GRT_SLEW_MARGIN`` (30%) and two
thirds of it on capacitance, and routes the touched nets again.

block-route-15 (variant bus)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

block-route-14's floorplan, placed again with the bus hold (6 threads), its tree with the
settings of block-route-14, and the global route with the slew repair:

===========================  ================  ================
figure                       block-route-14    block-route-15
===========================  ================  ================
tree: setup at SS            +2.7 ps           -0.2 ps (1 port)
tree: hold at FF             -0.3 ps (13)      +1.4 ps
GRT overflow                 0                 0
GRT: setup at SS             -5.6 ps (3)       -16.9 ps (5)
GRT: register setup at SS    +30.4 ps          -16.9 ps (2)
GRT: hold at FF              -8.0 ps (14)      -5.9 ps (33)
GRT: slew misses at SS       96                0 (552 cells)
===========================  ================  ================

Its detailed routing (8 threads, set to be the first that the kernel kills for memory) ran
beside the release run's block flow and was killed when the release's router started, 40
minutes in, in its second iteration; block-route-15 has no routed figures.

The worst path at global route is now the bus register's crossing bits into the selection
(``u_select.trk_out[2]`` to ``close_valid``): 300 ps of buffered wire over 365 um from the
south strip to (111.9, 366.7) um, 577 ps of logic, and a capture register clocked 23 ps
before the launch. The input paths have room: the worst ``trk_in`` setup is +161.4 ps
(``trk_in[200]``) and the worst ``trk_out`` +19.0 ps. Hold at FF misses by 5.9 ps on the
short pin-to-register wires of ``trk_in``, before the threshold ECO, which mended a like miss
on block-route-14.

Clock slew
----------

final-14's 40 clock pins over 60 ps at TT lie on four nets (its routed database, its SPEF
and the TT libraries in openroad): the region leaf ``clknet_4_12__leaf_clock_region_6_east_0_regs``
(a BUFx8, 18 loads over 43 x 18 um, 4 pins over, the worst 69.9 ps at
``g_set[1].u_fetch.drop_valid[2]``), the word-gate clone ``g_set[1].u_fetch.u_word_gate.gated_clk_clone_29``
(an ICGx4, 12 registers over 36 x 41 um, 12 pins), and the axi_clk nets
``clknet_3_6_0_axi_clk`` and ``clknet_3_7_0_axi_clk`` (BUFx12f, 12 and 15 registers in a
column 4.3 x 73 um beside the AXI pins, 24 pins).

Fixes: a clock gate's clone group is also split while its registers span more than
``SAALE_CLOCK_GATE_SPAN`` (24 um), and after the tree each leaf buffer whose registers,
moved gates and dummy loads span more than ``SAALE_CLOCK_LEAF_SPAN`` (30 um) gets twins of its
own master on its input net, one for each further group (``flow/clock_groups.tcl``,
``flow/top_pre_cts.tcl``, ``flow/top_post_cts.tcl``). The regions are then tapped again as
before.

Each run is the tree step on block-route-15's placement. The slew counts are placement
estimates at SS, which read far above the routed figures at TT (block-route-15's tree gives
99.9 ps at SS at the register that final-14 routed at 69.9 ps at TT), so they compare runs
only:

==============  ==================================  =========  ======  ========  ============  ==============
run             change                              clones     twins   pins      setup at SS,  registers (ps)
                                                                       > 60 ps   hold at FF
==============  ==================================  =========  ======  ========  ============  ==============
block-route-15  block-route-14's settings           376        --      296       -0.2, +1.4    568.8 to 647.5
block-clock-23  CTS -sink_clustering_max_diameter   422        --      234       +0.9, +5.8    564.2 to 635.5
                25, clones within 24 um
block-clock-24  clones within 24 um, leaves of      422        7       175       +3.6, -0.0    564.2 to 647.5
                registers only split at 30 um
block-clock-25  clones within 24 um, leaves split   422        30      151       +3.6, -0.0    564.2 to 636.0
                at 30 um with gates and dummy
                loads (the committed settings)
block-clock-26  block-clock-25's settings on        427        43      191       +1.2, +6.4    553.7 to 642.6
                block-route-16's placement
==============  ==================================  =========  ======  ========  ============  ==============

The tree builder's clustering diameter left the leaves as they were (block-clock-23), so it
is not used. In block-clock-25 twelve leaves split into 30 twins, among them the region
leaf of final-14's worst pin (13 sinks in 5 groups) and the axi_clk leaf ``clkbuf_3_0_1_axi_clk``
(7 registers over 170 um, 5 groups); the bus registers stand at 574.9 to 605.2 ps (mean
580.0) and the window's input registers at 585.5 to 635.3 ps (mean 599.4). The worst left
on the estimate is the axi_clk net below the repair buffer ``wire45774`` (10 loads over 149
um), which the repair before the tree (``flow/top_pre_cts.tcl``) put on the unbuffered
axi_clk net and which the leaf split does not take, since its driver is no tree buffer;
final-14 routed its like without a miss.

Trials that were not kept
~~~~~~~~~~~~~~~~~~~~~~~~~

On block-route-16's placement (below), two more tree runs were made and their changes taken
back:

- block-clock-27: the clock nets held out of the repair before the tree, on the guess that it
  had buffered the unbuilt axi_clk net. Every figure came out the same as block-clock-26: the
  buffers on that net (``wire45707``, 10 axi_clk registers over 156 um) come from the tree
  builder's own repair of long clock wires.
- block-clock-28: any buffer that drives clock pins only taken as a leaf, the tree builder's
  repair buffers among them. It split 42 leaves into 89 twins, hold at FF fell to -7.6 ps on
  34 endpoints and the latest register moved to 671.6 ps, and the axi_clk leaf of 19
  registers that the estimate puts worst was not split at all: its registers lie within 7 x
  13 um, and its buffer stands 75 um south of them.

block-route-16 (variant all)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All the fixes above together, with the inverter on each bus flop's output held beside it
(``flow/collect_pull.tcl``): on block-route-15's global routes the flop's only output, QN,
ran north to its inverter with the selection logic and the ``trk_out`` wire back south, 388
ps from the flop to ``trk_out[4]`` (+19.0 ps of setup). block-route-14's floorplan with the
new grid, placed again (4 threads, 256 flops and 256 inverters held), its tree
(block-clock-26: the committed tree settings, 427 clones, 17 leaves split into 43 twins),
and the global route with the slew repair (607 cells), at 4 threads:

===========================  ================  ================  ================
figure                       block-route-14    block-route-15    block-route-16
===========================  ================  ================  ================
tree: setup at SS            +2.7 ps           -0.2 ps           +1.2 ps
tree: hold at FF             -0.3 ps (13)      +1.4 ps           +6.4 ps
tree: hold buffers           5,476             6,029             7,416
tree: registers              552.5 to 643.3    568.8 to 647.5    553.7 to 642.6
GRT overflow                 0                 0                 0
GRT: setup at SS             -5.6 ps (3)       -16.9 ps (5)      -6.1 ps (3)
GRT: register setup at SS    +30.4 ps          -16.9 ps (2)      +5.0 ps
GRT: hold at FF              -8.0 ps (14)      -5.9 ps (33)      -6.5 ps (2)
GRT: slew misses at SS       96                0                 0
GRT: worst trk_in setup      --                +161.4 ps         +161.5 ps
GRT: worst trk_out setup     --                +19.0 ps          +177.0 ps
===========================  ================  ================  ================

The worst setup at global route is a clock gate's enable (``read_fetch`` into a clone of set
1's word gate, -6.1 ps), and the bus flops' path into the selection now has +5.0 ps. The
window's input registers span the whole block's range on the tree estimate (553.7 to 642.6
ps, mean 605.2), against 585.5 to 635.3 ps in block-clock-25, so the port skew of the routed
block is the figure to watch.

block-route-16's detailed routing ran after the release run's heavy steps (12 threads, 89
minutes, 37.8 GB, up to sixteen iterations). It converged more slowly than block-route-14 and
release-1 and stopped with 6 violations::

  iteration   0       1      2      3    4    5    6   7   8   9   10  11  12  13  14  15
  violations  28,481  8,596  7,040  853  398  235  150  90  88  88  39  29  23  21  16  16 ... 6

All six are on M3 beside the M5 supply strap at x = 93.2 to 93.4 um, 3.6 um east of the tile
column, at y = 114 um and 263 to 288 um: five spacings between a signal wire and the strap's
via stack (VDD or VSS) and one short of ``net31266`` to VDD. Halfway (iteration 5) 205 of
its 235 violations lay at x = 80 to 100 um, y = 250 to 350 um, the tiles' east edge beside
tiles 4 and 5, where the result relays and the selection's fan-out meet.

block-route-16 after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The finish stage's report on the extracted block (``flow/top_report.tcl``): setup -77.8 ps
at SS on 35 endpoints (TNS -0.688 ns), register setup -77.8 ps on 7; hold at FF -13.7 ps on
34, all of them ``test_mode`` into clock gates' SE pins and AXI outputs, which the flow's SDC
leaves free and the sign-off's modes hold by case analysis; 38 pins over the slew limit at
SS, 36 of them inputs of placement buffers (worst 425.9 ps, limit 320). 62,308 cells, 54.0%.

The four worst setup paths start at the bus flop ``u_select.trk_out[2]`` (crossing number
bit 1), held in the south strip at (96.2, 1.1) um, and end at ``u_select.a_kept[0..3]`` at
y = 346 um. The path climbs to the crossing compare at y = 361 um (three repeaters, 250 ps),
comes back down to the lane's AND at y = 108 um and climbs again to the register through
four more: about 400 ps of the path is wire between the strip and the selection logic. The
bus flop serves two ends that lie 350 um apart, the ports and the decode. Fix at the cause:
the 25 bits that the decode reads (each lane's valid and sector, lane 0's crossing number)
get a register of their own from the same bus word (RTL 2fd319d, specification section
Track bus), which the placer puts beside the decode.

Threshold ECO (``flow/top_eco_swap.tcl``, variant allswap, 8 threads): 337 cells swapped
for setup in one round, 34 slew drivers and 27 cells for hold; setup -77.8 to -16.3 ps on
2 endpoints, hold at FF unchanged (the ``test_mode`` pins).

Leftover ECO (``flow/top_drc_eco.tcl`` on the threshold ECO's database, variant alldrc, 8
threads, 35 GB): the router stopped at the end of its first iteration, 17 minutes in, with
DRT-1231 on the SE pin of ``g_set[0].u_fetch.g_store[2].u_store.read_slot[2]``, a net it had
not touched. The stage now takes that net's wires off too and runs the router again in the
same session; the second attempt passed that point, and by 80% of its first iteration it
counted 96 violations, when it was stopped to give its memory to block-route-17's routing.
block-route-16's straps, finish and sign-off were not run.

The slew misses after routing then joined the leftovers in one routed ECO before the finish
stage (``flow/top_route_eco.tcl``, ``make top-route-eco``), which replaces the leftover ECO:
the wires are extracted in the session as the finish stage extracts them, slew and
capacitance are repaired (``repair_design`` at a 10% margin, new and resized cells legalised
with the rest locked), and the router's violation nets and every net that reaches a new,
resized or moved cell are routed again in one pass of the router. Its trial on the threshold
ECO's database (variant alleco2, 4 threads, stopped before the router): 18 slew and
capacitance misses at the three corners on the extracted wires, and the repair, which
estimates every net at M2's values, repaired 108 nets with 121 buffers; 233 nets lost their
wires; setup at SS stayed at -16.3 ps (3 endpoints). Its router pass was not run on
block-route-16.

Clock: SLVT trunk, compact slices, leaf moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three causes on block-route-16's tree (placement estimates at SS):

- Flat insertion: release-1's tiles' latest register stood at 595.1 ps and its block's at
  607.2 ps, against 595 ps. The trunk from the pin to the tiles' nodes is common to both
  levels, so its buffers are now SLVT BUFx12f (``flow/saale_tcl.mk``): every register of both
  levels moves alike.
- Slices: a side's sinks were cut into strips by count. The northmost tile's slice
  ``clock_region_0_west_1`` held the channel below the tile (y = 648 um) and the north strip
  above it (y = 732 to 752 um); the tree builder hung north-strip registers at (53, 740) um
  on a buffer at (1.2, 655) um, and within one 10 x 6 um bin registers stood at 562 and 642
  ps. Slices are now compact: bisected on the wider side until at most 600 sinks and 50 um
  span (``flow/top_clock_trunk.tcl``, ``flow/clock_groups.tcl``).
- Leaf far from its sinks: an axi_clk leaf of 19 registers within 7 x 13 um had its buffer 75
  um south of them. A leaf buffer more than the leaf span (30 um) from the centre of the sinks
  it keeps now moves there (``flow/top_post_cts.tcl``).

block-route-17's tree (below) has all three. Its slices came out compact, but the bisection
by count isolated far sinks by halving: region 7's east side had slices of 28, 14, 7, 3, 2
and 1 sinks, 92 slices in all. Two trials on its placement (s2 clone, 4 threads):

- block-clock-29 (fc625a1): a set within the sink limit but too wide is cut at the middle of
  its span. About 60 slices; a slice of clock gates alone then had no ungated register for
  the retap (FLW-9314), so such a slice is now set by the registers behind its gates
  (e5366cf, kept). Registers 492.8 to 606.6 ps (mean 544.1), against 491.6 to 604.4 ps; the
  south strip's gated queue registers spread from 492.8 to 606.6 ps in two slices, since the
  tree builder hung some gates at its first level and others at its fourth.
- block-clock-30 (e07c72a): clock gates in slices of their own. The queue registers came
  within 528.8 to 553.5 ps, but gates that the subtree moves put on register trees of region
  4 reached 615.5 ps; registers 508.2 to 615.5 ps (mean 539.4).

Neither lowered the latest register or the spread, the figures that flat insertion and skew
measure, so both were taken back and block-route-17 keeps the count bisection.

=================  ========  ========  =========  =========  ============  ==============
tree               setup SS  hold FF   reg setup  hold bufs  registers     tile pins
=================  ========  ========  =========  =========  ============  ==============
block-route-16     +1.2      +6.4      +1.2       7,416      553.7-642.6   393.5-394.1
block-route-17     -9.5      +10.0     +9.3       9,276      491.6-604.4   338.4-339.1
block-clock-29     +1.5      -0.4      +1.5       8,283      492.8-606.6   --
block-clock-30     +0.2      -0.4      +13.6      9,125      508.2-615.5   --
=================  ========  ========  =========  =========  ============  ==============

block-route-17
~~~~~~~~~~~~~~

The block from synthesis on RTL 2fd319d (the selection's head register) with the clock
changes above (flow of f9d264f), in a clone with the release's routed tile, 8 threads from
synthesis to global route. Synthesis, floorplan and placement took about 15 minutes, the tree
5 and global route with its repair 40 (its signal pass needed more than six extra
iterations to clear its overflow).

Global route: no overflow on any layer; setup -1.5 ps at SS on 4 endpoints, all ``read_back``
of set 1 into the clones of its word gate (depth 27); register setup +30.5 ps; hold at FF
-0.9 ps on one (``s_axi_bready`` into ``s_axi_bvalid``); no slew miss at SS; 553 cells new
or resized by the slew repair; 62,751 cells, 54.0%. The bus paths: ``trk_in[2]`` into the
head register +8.7 ps, the worst ``trk_in`` to bus flop +37.3 ps, the worst bus flop to
``trk_out`` +212.2 ps. On the global-route estimate the tile pins stand at 249 ps and the
block's registers at 410.4 to 513.9 ps.

Detailed routing (12 threads, 1 h 45 min, 36.8 GB at its peak) stopped after sixteen
iterations with 59 violations::

  iteration   0       1       2      3      4      5    6    7    8    9    10   11   12  13  14  15
  violations  30,713  10,237  9,768  2,239  1,329  973  866  760  628  384  187  112  62  60  60  59

They are 28 end-of-line keep-outs, 12 metal spacings, 8 end-of-line spacings, 7 shorts, 4
cut spacings and 2 cut shorts, on M3 (31), M4 (18) and M2 (5), and 45 of them lie in one
10 um bin at x = 90 to 100 um, y = 320 to 330 um, on the tile column's east edge beside
tile 4, where block-route-16's router had its hotspot too. In the 12 x 24 um around it stand
70 window tile registers (held beside the tile's pins), 99 cells of fetch set 1 (the
template data to the tiles), 18 clock leaf buffers and repeaters; the cells cover 46% of the
area, so the crowding is in the wires to the tile's pins, not in the cells.

On the wires extracted in the routed ECO's session, before any repair: setup -74.9 ps at SS
on 43 endpoints and hold -8.0 ps at FF on 10 (the flow's SDC), and 36 slew and capacitance
misses. The worst paths at SS are of four kinds: the window's ``open_xing[4]`` into
``bad_rows[2]`` (-74.9 ps; the path climbs from y = 479 um to an XOR at y = 663 um and comes
back), the result relay ``queue_valid[1]`` beside tile 1 (y = 633 um) into its queue's clock
gate in the south strip at (8.7, 11.3) um, 620 um in one cycle (-71.5 ps), the head register
of the crossing number, which the placer put at y = 176 um halfway to the bus pins, into
``window_xing`` at y = 510 um (-68.3 ps), and ``read_back`` of set 1 into its word gate's
clones (-67.6 ps). Every kind lost 60 to 75 ps between the global route's estimate and the
extraction; the cause of that loss was not traced in this session.

The routed ECO with the slew repair (``SAALE_ECO_SLEW=1``): the repair, on its M2 estimate,
found 87 slew violations and inserted 110 buffers in 86 nets, and 226 nets lost their wires
with the 31 nets of the router's violations; after the incremental global route the router
stopped in its first iteration with "pin not visited" on nets routed by it (checkConnectivity
break on ``win_data[262]``). The repair is therefore off by default, and the routed ECO routes
the router's leftovers alone on the global route's own guides.

Threshold ECO, straps and finish (s2 clone, 12 threads): the routed database as the router
left it (the routed ECO was not run, see below), extracted in a session of its own
(``flow/extract_spef.tcl``), 352 cells swapped (300 for setup in one round, 27 slew drivers,
25 for hold): setup at SS -74.9 to +5.1 ps, hold at FF (the flow's SDC) -8.0 ps on 10
endpoints to +1.8 ps. The straps stage added 177 M8 and 39 M9 straps of 2 um and 7,224 M8 to M9
vias. The finish stage's report: setup +3.9 ps at SS, register setup +11.0 ps, hold +5.1 ps
at FF and +13.2 ps at SS, no endpoint failing; 62,751 cells (409 SLVT, 0.7%), 54.0%; the
block's registers (SRAMs left out) at 472.1 to 577.8 ps at SS, mean 528.9 ps.

A first run of this chain extracted the parasitics inside the threshold ECO's session, which
then wrote the database: its sign-off counted 53,917 routing violations (30,190 of them
minimum area on M2, and corner spacing on M2 to M7) where the router had left 59, and the
DEF reader warned of short-edged wire segments. An extraction changes the wires of its
session's database; the same is the likely cause of the 243,295 violations that a router
counted after one in the routed ECO's trial. The extraction now runs in a session that
writes no database, and that sign-off was stopped and run again on the chain above: its
routing check lists the router's 59 leftovers and nothing else.

Sign-off of block-route-17 (``signoff run signoff/saale_tcl.toml -j 10`` in the clone, 48
minutes): **SIGNOFF FAIL**, 20 checks passed, among them equiv, rtl, gatesim, crossings,
macros, grid, power, corners, parasitics, constrained, sdc and exceptions. Setup passes at
every corner and mode (+11.0 ps at SS, ``u_window.row_data[507]`` into
``u_window.tile_valid[7]``; ``runs/block-route-17-paths.txt``), and hold at SS (+13.2 ps).
The clocks check (clock slew at TT and port skew) and the ir check (VDD 1.94%, VSS 1.83%,
limit 2%) pass their items and fail only on their pending rows, which release-1's misses
had left and which are now removed. The rest:

- slack: hold at FF -0.14 ps at ``win_valid[0]`` into ``u_window.in_valid[0]``, one of
  29,271 endpoints, in both modes.
- electrical: 19 pins over the slew limit at SS (worst 0.427 ns at ``place34892/A``, limit
  0.32 ns), 9 at TT, 4 at FF, in both modes.
- routing: the router's 59 leftovers; lvs: their 7 shorts.
- drc: 6 markers of M4.S.2 (M4 spacing) at (92.7, 325.2) um, in the router's hotspot.
- levels: no run of the tile's own had judged the tile's GDS in the clone, where only the
  block's sign-off ran; in ``make signoff`` the tile's sign-off runs first.
- record: no row for the block.

The routed ECO (leftovers alone) was started on block-route-17's router database beside the
first sign-off, 8 threads, and the kernel killed it for memory before the end of its first
iteration. Run again alone (12 threads), it took the 31 nets of the 59 leftovers off and
routed them again: 532 violations after its first iteration (about 18 minutes) and 66 after
its second (about 12); it was stopped in its third iteration at the end of the session, so it
has no final count and its database was not used.


Own checks on the final database with the release's routed tile:

- Flat clock (``make check-clock``): **fails**. clk insertion 615.1 ps at the clock pin of
  the SRAM ``g_set[1].u_fetch.g_ram[0]`` (limit 595), skew 143.0 ps (limit 100) from the
  window's tile register ``u_window.tile_data[500]`` at 472.1 ps; block registers 472.1 to
  615.1 ps, tile registers 496.2 to 546.4 ps. axi_clk: 201.9 to 255.1 ps, skew 53.2 ps. An
  SRAM takes the leaf net of the nearest register of its fetch unit
  (``flow/sram_clock_attach.tcl``), and its pin comes 37 ps after the block's latest
  register; the earliest registers are the window's tile registers beside tile 7, on a slice
  that the retap put one chain stage early on the placement estimate.
- Flat timing (``make check-flat-timing``): **fails**. Setup -8.8 ps at SS (TNS -0.010 ns),
  ``u_window.tile_close[0]`` (clocked at 552.2 ps) into tile 7's ``close_mask[1]`` (471.4
  ps): 81 ps of clock skew against the path, through a tile input hold buffer (HB1xp67, 210.8
  ps at 102 ps of input slew). Hold -3.5 ps at FF, ``win_valid[0]`` into
  ``u_window.in_valid[0]``.

Causes traced on block-route-17's databases
-------------------------------------------

Three analyses on block-route-17's databases (s2 clone, openroad sessions of 1 to 2 threads,
scripts outside the flow), each with a fix in the flow of block-route-18:

- Global routes against extraction. The five worst paths at SS, reported on the global
  routes' estimate (``5_1_grt.odb``, ``estimate_parasitics -global_routing``) and on the
  extraction of the router's output, lost 66 to 167 ps (``open_xing[4]`` into
  ``bad_rows[2]``: +92.7 to -74.9 ps; ``queue_valid[1]`` into its tail gate +75.6 to -71.5;
  ``status_xing[0]`` into ``window_xing[3]`` +40.7 to -68.3; ``read_back`` of set 1 into its
  word gate -1.5 to -67.6; ``queue_data[16]`` into its head register +103.4 to -41.3). On
  44 long nets the routed wire length was 0.97 times the global route's (median 0.98), so
  nothing detoured; their capacitance was 1.23 times the estimate in sum. The worst net of
  the first path (``net34476``, 170 um, on M7 among neighbours) had 45.4 fF extracted against
  24.9 fF estimated, 0.27 against 0.15 fF/um. A fit of the extraction by layer
  (``flow/rc_fit.py``, 7,819 sampled signal nets and all 1,129 clock nets; median
  capacitance error 11.8% and 10.5%) gives M2 to M7 0.172 to 0.202 fF/um, against the
  platform's 0.147 to 0.189 (M7: 0.195 against 0.147, M5: 0.202 against 0.172), and less
  resistance on M2 and M3 (30 and 31 ohm/um against 46 and 36). Fix: ``flow/top_rc.tcl``
  takes the fit for the placement estimate and the global routes' layers, and the tree
  stage's setup repair has a margin of 20 ps (``SETUP_SLACK_MARGIN``) for the spread among
  neighbours that no average holds.
- The SRAMs' clock pins. All four SRAMs hang alone on leaf twins of the tree, which the leaf
  split placed at the centre of its sinks taken by instance origin: for an SRAM that is its
  lower left corner, 84 um south of its clock pin on the west edge. The SRAMs' pins came 8 to
  40 ps after the latest register behind 18 fF of leaf wire and a 100 um input net (slew 129
  ps). Fix: the leaf groups take pin positions (``flow/top_post_cts.tcl``).
- The spread of the block's registers. Per region slice, the routed arrivals were 22.2 ps
  earlier than the tree stage's estimate on average (standard deviation 7.0 ps over 92
  slices), so the routing did not make the spread. The tree stage's own estimate already
  spread the slice means from 492.1 to 597.8 ps, where the retap's last round expected
  503.8 to 540.4 ps: the retap had put 23 of region 0's region buffers on its fourth chain
  stage, one BUFx12f whose net then reached them with 173 to 221 ps of slew and 45 to 68
  ps of wire, and those slices came 60 ps later than expected. Fix: a chain stage takes at
  most four region buffers, its next stage counted, and further ones get twins of the
  stage's buffer at its place (``flow/top_clock_trunk.tcl``, ``SAALE_CLOCK_TAP_LOADS``).

block-route-18's tree
~~~~~~~~~~~~~~~~~~~~~

The block from synthesis on the same RTL with the fixes above, in a clone with the release's
routed tile (s3), 6 threads through global route. On the tree step's estimate before its
repair (``4_1_tree.odb``, every register's clock arrival at SS as the retap reads it):

- With the stage twins alone (a first tree, not kept): registers 488.1 to 640.2 ps. Region
  0 took 6 twins, region 7 4, region 3 3. The south strip's gated queue registers came 40 to
  70 ps after the ungated registers of their slices (``clock_region_7_east_12``: 583.0 to
  640.2 ps against 545.1 to 546.2), since the gates had been moved before the retaps moved
  their slices. Fix: the gates are moved again on the final taps (``flow/top_post_cts.tcl``,
  32 of 608 moved in its second pass).
- With that (block-route-18's tree): registers 488.1 to 599.7 ps, 504.2 to 589.9 ps between
  the first and the 99th percentile, mean 542.2 ps. The earliest slices are region 0's east
  ones (488.9 to 516.7 ps, target 524.5), where one chain stage is 25 to 53 ps after the one
  before it; the latest are gated queue registers of the south strip (576.0 to 587.9 ps).
- block-clock-31, trim buffers (not kept): up to two BUFx2 in series between a tap and its
  region buffer, chosen with the stage (348 retap lines, measured 29.3 ps each). Registers
  491.2 to 603.4 ps, 508.9 to 597.2 ps between the first and the 99th percentile: no gain,
  since the spread is now set inside the slices, where the south strip's one slice of 498
  gated registers (``clock_region_7_west_0``) runs from 509.4 to 600.6 ps.

Pin bands
~~~~~~~~~

Each tile has its window, close and template control pins on every M4 track of its east
edge from 8 to 20 um above its origin (about 115 pins in 12 um; ``flow/saale_tile_pins.tcl``),
and the window's tile registers stand beside them. The router's hotspot of block-route-16
and block-route-17 lies beside tile 4's band; on block-route-18's placement the same 12 x 24
um box holds 95 cells of fetch set 1 and the 70 window registers (40% of its area, 46% on
block-route-17 after the tree). A partial blockage (``create_blockage -max_density``) beside
every tile's band now limits the global placer there to 35% and is taken out after global
placement, before legalisation (``flow/top_macros.tcl``, ``flow/top_fanout_buffers.tcl``).
Trial on block-route-17's placement input (global placement alone, 2 threads, without the
flow's held registers): 503 cells on 78.0 um2 of the 11.4 x 14 um box beside tile 4 without
the blockage, 169 cells on 29.1 um2 with a limit of 0.3, so the global placer honours it.

block-route-19
~~~~~~~~~~~~~~

block-route-18's flow with the pin bands (a2d684a), from synthesis in a clone of its own (s4)
with the release's routed tile, 4 threads to placement and 8 to global route. In the box
beside tile 4 that held 95 cells of fetch set 1 on block-route-18's placement, 24 stand now
(71.2 um2 of 288, 25%), beside the 70 window registers.

Tree (the flow's report on the tree stage's database): setup +20.2 ps at SS, register setup
+39.2 ps, hold +8.7 ps at FF, 7,234 hold buffers; SRAM clock pins 547.0 to 563.2 ps among
registers at 487.1 to 607.0 ps (the report's own arrival figure), where block-route-17's SRAMs
came after every register.

Global route (signal pass in 3 extra iterations, about 30 minutes in all): no overflow on any
layer (M3 32.8%, M7 22.2% of the resources used); after the slew repair (1,501 cells new or
resized at a 30% margin, against 553 on block-route-17's estimate) setup -18.0 ps at SS on 7
endpoints, the worst from fetch set 1's record stores (``g_store[2].u_store.read_bank[0]``
into its ``request``, depth 15), and the queue gates' enables (-12.5 ps); hold -10.6 ps at FF
on one. These figures are on the fitted wires, against which block-route-17's -1.5 ps stood
on the platform's. Detailed routing was started on it (12 threads).

block-clock-32, eight gates a net (not kept): on block-route-19's placement (3 threads, beside
its detailed routing), the subtree moves may put up to eight gates on one tree net instead of
four. The latest register of block-route-19's tree, a south-strip queue register at 607.0 ps,
hangs on a clone of its queue's tail gate that stands at the fourth level of its slice's tree
(its input at 601.7 ps, late arrival) while the slice's first level reaches 496.0 ps 11 um
away. With eight gates a net: registers 487.1 to 611.0 ps, 502.2 to 603.3 ps between the first
and the 99th percentile (block-route-19: 487.1 to 607.0, 499.2 to 590.2): the nets that took
more gates came later themselves.

block-route-19's detailed routing (12 threads) was stopped in its eighth iteration:

  iteration   0       1       2       3       4      5      6      7
  violations  42,203  21,088  18,244  10,755  9,598  9,051  8,507  8,217

where block-route-17 had 30,713, 10,237, 9,768, 2,239, 1,329, 973, 866 and 760. The
router's report after its fifth iteration (9,051 violations: 3,691 shorts, 2,970 end-of-line
keep-outs, 946 metal spacings; M3 3,721, M5 2,036, M4 1,396) puts 8,311 of them in the 10 um
column at x = 90 to 100 um and 739 at x = 80 to 90 um, nearly all between y = 200 and 350 um:
beside tiles 4 and 5 (y = 230 to 290 um, 6,847), along tile 5's template data pins and tile
4's bands, not at the box that the pin band cleared. The cells there cover 16% to 40% of the
strip's first 11 um on the global routes' database, about as on block-route-18 (same flow
without the pin bands), so the crowding is in the wires. Which change caused it is decided by
block-route-18's routing (below), which has the fitted wires and the tree changes but no pin
bands.

block-route-18's detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started on block-route-18's global routes after block-route-19's was stopped (s3 clone, 12
threads; the routed ECO is left out of this chain, since on block-route-17 it stood at 66
violations after four iterations and then ran one thread for over ten minutes):

  iteration   0       1       2       3      4      5      6      7      8      9      10     11     12
  violations  43,336  19,462  17,349  8,139  6,654  5,649  5,209  4,764  4,483  4,113  3,051  2,220  1,756

(block-route-17: 187 after its eleventh iteration, 62 after its thirteenth). Its later
iterations took 10 to 20 minutes each; the router was still running at the end of this record,
so it has no final count, routed timing or sign-off here.

Its report after the fifth iteration (5,649: 2,065 shorts, 2,027 end-of-line keep-outs; M3
2,575, M5 1,077, M4 870) puts 5,077 of them at x = 90 to 100 um, y = 200 to 350 um, beside
tiles 4 and 5 again, and names the template data of fetch set 1 (``g_set[1].u_fetch.tpl_data``)
in 1,355 of them, the window's tile data in 254 and the rows in 220. So block-route-19's
leftovers were not made by the pin bands, which only made them worse (8,507 against 5,209
after the seventh iteration); the pin bands were taken out of the flow again (8462859).

What made both worse than block-route-17 (30,713 after the first iteration, 866 after the
seventh) is not decided. Read so far, on the global routes' databases: the layers' use over the
die is the same within a point (M3 32.9% against 33.5%); in the strip x = 85 to 100 um, y =
200 to 350 um the guides have 8% more M3 and 10% less M7 than block-route-17's; the template
data registers of set 1 and the fan-out buffers stand in the same columns; the slew repair on
the global routes made 1,465 cells new or resized against 553, with about 100 more long-wire
repeaters in that strip. Every change of fb58334 to 53d83c4 is common to both runs: the fitted
wires (which also enter the global router's resistance-aware layer choice), the tree stage's
20 ps setup margin, the SRAM leaf positions and the clock taps.

block-route-20
~~~~~~~~~~~~~~

Built from synthesis in the main checkout's empty ``build/`` on the flow of e1a87be (RTL
2fd319d, the tile from the same commit). The tile went to GDS from committed files and its
sign-off (``make tile-signoff``, 6 threads) ended **SIGNOFF PASS** with 29 checks, setup
+5.764 ps at SS and hold +6.163 ps at FF, the figures of release-1 and tile-route-9. To save
the tile's 45 minutes the block was synthesised, floorplanned and placed on the views of the
placed tile (``make tile-abstract``) while the tile was routed, and the routed tile's views
were then given the placed views' file times, so that the tree and all later stages read the
routed tile's views without placing the block again; the two LEFs have the same pins (the
committed pin file), only the timing models differ. A ``make signoff`` places the block on
the routed tile's views.

Changes against block-route-18's flow (b4ead85, e1a87be):

- Global route again after the slew repair. The detailed router's first iteration had
  followed the number of cells that the slew repair on the global routes changed and then
  routed incrementally: release-1 had no such repair and ended its router with 7 violations;
  block-route-17 repaired 553 cells and started from 30,713; block-route-18 repaired 1,465
  and started from 43,336. block-route-10 and -11 had shown the same for the
  repair rounds (119,191 violations on incremental guides, 120 left after a full global
  route again), so the block's global route now runs again on the repaired placement
  whenever a repair ran (Makefile, ``TOP_GRT_AGAIN``).
- Slew margin at global route 10% instead of 30%: the fitted wires already carry the
  median of the gap that the margin was set for on the platform's figures.
- The clock threshold ECO (``flow/top_clock_swap.tcl``, in the threshold ECO's session):
  clock buffers and gates whose registers all lie outside the flat window move one
  threshold step. Tried on this run's tree database with placement estimates (not the
  chain's run): 38 cells in six rounds (26 gate clones of the south strip's queues to SLVT,
  8 gates and 4 buffers to RVT) took the block's registers from 495.9-624.4 ps to
  501.7-589.6 ps, with the tiles' registers at 514.2-574.9 ps by their model, and left
  setup at SS at +22.0 ps.

Tree (the flow's report, ``report_cts``): setup +22.0 ps at SS, hold -16.4 ps at SS and
-29.3 ps at FF (scan hops into the south strip's queue registers), 59,932 cells with 7,566
hold buffers and 1,089 clock cells; tile clock pins 338.6 to 338.9 ps, SRAM clock pins 541.3
to 561.3 ps, block registers 495.9 to 624.4 ps (mean 543.3), the latest the gated queue
registers of the south strip again.

Global route, first pass (on the fitted wires): no overflow, setup +7.0 ps at SS, hold
-10.4 ps at SS and -20.7 ps at FF; the slew repair at 10% changed 595 cells (block-route-18:
1,465 at 30%). Second pass, the whole block again on the repaired placement: no overflow on
any layer (M3 34.4%, M5 25.7%, M7 21.7% of the resources used); setup -50.7 ps at SS on 8
clock-gate enables of the south strip's queue 0 (``queue_valid[0]`` from region 0's east
slices at y = 719 um down to the gates at y = 20 um; one 190 um repeater wire of that path
took 156 um of M3 in the strip beside the tiles, about 150 ps), register-to-register setup
+20.3 ps, hold -10.4 ps at SS and -20.7 ps at FF; 79 pins over the slew limit at SS on the
new routes, against none after the repair on its incremental routes, since the second
pass gave long nets in the strip lower layers. 60,512 cells, 53.9%.

Detailed routing (14 threads):

  iteration   0       1      2      3    4   5
  violations  22,769  4,638  4,121  152  18  0

The router reached 0 in its sixth iteration after 1 hour 0 minutes of its own (the route
stage, with pin access and fill, 1 hour 7 minutes; block-route-17: 30,713 and 10,237 in its first two iterations and 59 left after sixteen;
block-route-18: 43,336 and 19,462), with 1,824,986 um of wire (M3 533,581 um, M7 426,694
um) and 785,533 vias, at a peak of 37.3 GB. The routed ECO then had nothing to route. So
the incremental routes of the slew repair were what block-route-17 and -18 had started
from; the fitted wires, the tree margin and the clock changes route.

Threshold ECO (``5_4_eco_swap``, on the router's database extracted in a session of its
own): setup -76.6 ps at SS on 24 endpoints and hold -20.4 ps at FF on 14 before it. The
clock swaps read the tiles' registers at 472.3 to 536.2 ps (by their model) and the block's
at 450.2 to 570.1 ps; 19 cells in two rounds took the block's to 463.3 to 552.1 ps, 13
registers still 1 ps or less under the window's low edge with no cell left to swap. Then 148
cells on the setup paths (setup +7.3 ps), 220 drivers of nets over the slew limit and 271
cells on hold paths: setup +9.6 ps at SS, hold +17.3 ps at SS and -1.9 ps at FF on one
endpoint. The report after it still lists 329 pins and nets over their slew or capacitance
limit, up to 506.6 ps of slew against 320 at SS: long wires that the second global route
put on M3 in the strip. The flow's report on the final database (after the straps and the
finish stage's extraction): setup +8.7 ps at SS (register to register +14.6 ps), hold
+18.4 ps at SS and -2.1 ps at FF on two endpoints, 326 pins over the slew limit at SS and
none over capacitance; tile clock pins at 303.6 ps, SRAM clock pins 504.4 to 529.4 ps, the
block's registers 468.9 to 558.9 ps (mean 507.8); 60,512 cells, 0.8% SLVT, 53.9%.

Routed ECO with the slew repair, on the same routed database (flow of 5cb72ee, 14 threads,
started after the final database above was kept aside): the extraction in a session of its
own and the ECO's reading of it gave the same slack as the threshold ECO's (-76.6 ps at SS,
-20.4 ps hold at FF) and 453 slew and capacitance misses; the repair changed 484 cells and
left 871 nets to route. Its router named two scan-enable pins of record store flops without
an access point (DRT-1231) in its first attempt and one data pin in its third; the stage
took one pin an attempt, about ten minutes each (mended in 5c2568a), and the third
attempt's first iteration stood at 9,696 violations at 70% when it was stopped, 38 minutes
in, for want of time before the sign-off. The sign-off below is of the database without it.

Sign-off of block-route-20 (``make top-signoff``, 12 threads, on the final database of the
chain without the routed ECO): **SIGNOFF FAIL**, 24 items passed (among them clocks,
crossings, equiv, rtl, gatesim, bench, coverage, mutants, power, parasitics, macros, levels
and goals; ir with VDD 1.97% and VSS 1.93% on the assumed bump array); failed drc and lvs
only on their stale pending rows (nothing fails under them, and both rows are out now);
open:

- routing: 138 metal spacing markers between block wires and the tiles (M5 119, M2 8, M4 6,
  M3 5), all at the tiles' obstruction edges, y = tile origin + 77.597 um or + 0.481 um.
  The block's databases show why: its router's database holds the tile master of the
  placed abstract (obstructions 0.517 to 77.592 um), the final one that of the routed
  abstract (0.481 to 77.597 um), which the final stage puts in (``flow/top_tile_master.tcl``).
  The wires were legal against the first and reach 5 to 36 nm into the second: the cost of
  floorplanning this block on the placed tile's views (see above). In the flow's order the
  floorplan reads the routed abstract.
- slack: setup -4.8 ps at SS on 2 of 29,251 endpoints, ``trk_in[1]`` and ``trk_in[4]``
  into ``u_select.status_xing[0]`` and ``[3]``: the port's budget counts from the window
  registers' clock (541.7 ps on this path), the capture register is clocked at 475.8 ps,
  and the input wire takes three repeaters, one of them 145 ps. Hold -2.1 ps at FF on the
  scan hop ``u_axi.u_core_sync.sync_out`` into ``u_axi.req``, both modes. Worst paths in
  ``block-route-20-paths.txt``.
- electrical: 326 pins over the slew limit at SS (worst 509.4 ps at ``place35559/A``, limit
  320), 249 at TT and 236 at FF, none over capacitance.
- record: left while the layout fails.

The project's own checks on the same databases: ``make check-clock`` **passes** (clk: block
registers 468.9 to 558.9 ps, tile registers 492.3 to 542.5 ps, flat insertion 558.9 ps at a
south-strip queue register, skew 90.0 ps; axi_clk 225.2 to 272.7 ps), against 615.1 ps and
143.0 ps on block-route-17; ``make check-flat-timing`` fails with setup -15.1 ps at SS
(``trk_in[1]`` into ``u_select.status_xing[0]``) and hold -2.1 ps at FF (the same scan hop).
Both runs report 2,353 drivers without parasitics, all of them open outputs (2,140) or nets
without a load (213), none with a load.

The global route now checks that the tile master in the block's database has the
obstructions of the abstract that the final stage will read, and stops if not
(``flow/top_tile_abstract_check.tcl``, 78a3edd): run alone on block-route-20's router
database it stops (M5 obstructions 0.517 to 77.592 um against 0.481 to 77.597 um), and on its
final database it passes.

The slew misses traced (an odb script on the two global-route databases, after the
sign-off): the 327 pins over the limit at SS lie on 141 nets. On the repaired placement's
incremental routes (``5_1_grt_repaired.odb``, after the slew repair) those nets had 32,833 um
of guides, 45.7% of them on M7, 26.0% on M5 and 12.2% on M3; on the second, full global route
(``5_1_grt.odb``) they had 35,603 um, 27.6% on M7, 31.7% on M5 and 20.1% on M3. The second
route took them off M7 and made them 8% longer, and the repair had sized their drivers and
repeaters for the first routes.

What block-route-20 leaves for the next block: the slew misses on the second global route's
wires (the routed ECO's slew repair is now on, and its router restarts on every pin without
an access point; it has not finished on a block), the early capture registers of the track
bus's status, and the chain's order: the block is floorplanned on the routed tile's views.

