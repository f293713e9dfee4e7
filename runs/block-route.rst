Block clock tree and routing
============================

These runs take the block from placement to GDS: the clock tree, global and
detailed routing, fill and the final report (``make top-finish``). Timing is
from ``flow/top_report.tcl`` in the flow's own mode, setup at SS and hold at
FF, with placement estimates after the tree, global-route estimates after
global routing and the extracted SPEF, read for each corner, at the end.

Tree runs on block-place-3
--------------------------

These runs used the database of block-place-3 (RTL 9ccc086, placed tile views)
to bring the tree up. The stock tree builder, given the tile's model, balanced
against the late clock tree path of a placed tile (1.45 ns) and put 1,517 delay
buffers into the register tree, which legalisation could not place::

  [INFO CTS-0036]  inserted 1517 delay buffers
  [ERROR DPL-0036] Detailed placement failed.

A placed tile's model has an ideal clock, so the flow now balances its pins
with the registers when the model's early clock tree path is 0, and against
the model's insertion otherwise. The same model puts the tile's whole clock
net on its pin (551 fF), and on a shared leaf that slowed the registers beside
it by up to 1 ns. Each tile then got a tap of its own.

With the taps the tiles' pins came out one tap late (about 210 ps), and the
gated registers 75 to 300 ps after the free ones, because the tree builder
balances a gate's input, not its registers. Hold repair stopped with 9,453
buffers at -137 ps (RSZ-0060), and a second try with 17,206 buffers failed
legalisation. Three changes followed:

- a clock gate of at most 24 registers drives them itself as an ICGx4 and gets
  no tree (160 of the 188 gates); the tree builder is given only the roots and
  the larger gated nets;
- after the tree, every tap and gate is moved, in two passes, to the ungated
  tree net nearby whose arrival brings its own registers nearest the ungated
  registers' mean;
- a hold margin of 3 ps in place of 10, since every scan hop is a bare QN to SI
  wire, and hold repair allowed 40% buffers.

On the same database hold then came to -7.4 ps with 10,845 buffers, and the
legalisation after repair left 72 cells unplaced. With the block's reach,
block-route-1 legalised every cell after its repair.

block-route-1: RTL c6c098a on the routed tile's views
-----------------------------------------------------

The block was rebuilt from synthesis on RTL c6c098a, whose tile has the new
close and drop ports, with the views that the tile flow wrote from its routed
tile (its clock pin: 13.7 fF, clock tree path 179 ps early and 222 ps late at
SS). The tree builder balanced the tiles against that insertion, with one
delay buffer. Two more faults were fixed on the way:

- the stock legalisation after the tree left 31 cells beside the set 1 SRAMs
  unplaced (DPL-0036), so every stock call now gets the block's reach;
- all 512 track bus pins lay half outside the die (GRT-0036). The pin
  placement now keeps them inside, and a step before detailed routing moves
  the pins of older databases onto the edge (512 pins on this one, then 0).

After the tree, repair and 11,655 hold buffers (``report_cts``)::

  slack slow  setup   -531.8 ps (1721 endpoints failing)  hold      5.3 ps (0 failing)
  slack fast  setup    -78.2 ps (2 endpoints failing)  hold     -3.3 ps (3 failing)
  path setup   -531.8 ps  depth  8  g_tile[0].u_tile/res_valid -> u_collect.g_queue[0].u_head_gate.u_icg/ENA
  path setup   -427.3 ps  depth  5  g_tile[0].u_tile/res_data[44] -> u_collect.g_queue[0].head_value[44]$_DFF_P_/D
  clock arrival registers 10506  min  538.9  mean  607.4  max  707.9 ps
  clock arrival g_tile[4].u_tile/clk  438.2 ps  (lowest of the eight; highest g_tile[7], 542.4 ps)

Of the 1,721 setup endpoints that fail at SS, 1,353 are tile results going to
their collection queues, 31 other tile outputs, 208 the window inputs at the
north pins, and the rest select and register paths. The tile's model now
gives ``res_valid`` 900 ps from its clock pin at SS (the placed model gave
532 ps), while the tile's own SDC leaves 200 ps outside its outputs. The
queues stand in the south strip, up to 545 um from tile 0, so these paths
cannot close in the block. This needs a change to the tile's result port or
to the place of the queues.

Global routing did not converge. After five of its 30 extra iterations the
congestion report held 20,000 overflowing gcells (the most it lists) with
78,803 tracks of overflow, horizontal and vertical alike, all in x 50 to 130 um
beside and over the SRAM pairs (y 50 to 270 um and 370 to 540 um)::

  violation type: Horizontal congestion
  comment: capacity:3 usage:8 overflow:5
  bbox = (88.3500, 439.4700) - (88.9200, 440.0400) on Layer -

The SRAMs block M1 to M4 and take 34 um of the 130 um width, the tiles take
M1 to M5 over 88.5 um, and the strip between them is 6.6 um wide. The fetch
units and the record stores, with their 2 x 464 template wires and the
SRAMs' pins, have only that strip and the gaps between the SRAM pairs for
their cells and their M2 to M4 wiring. We stopped the run.

One pass of the router without congestion iterations
(``flow/top_grt_probe.tcl`` on the tree database) shows where the demand
lies. M3, the lowest vertical layer, is asked for 111% of its tracks::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3              789466        879158          111.36%             1 / 307 / 522147
  M5              699663        482263           68.93%             1 / 64 / 147269
  M7             1575169        731040           46.41%             1 / 22 / 78220
  Total          5286658       2606054           49.29%            44 / 404 / 763148

With the supply straps and via stacks on M5 to M7 taken out
(``SAALE_PROBE_STRIP=1``) the total overflow is 759,370, 0.5% less, so the
grid is not the cause. The vertical wiring of the logic beside the SRAMs
does not fit on the layers left to it there, and no setting of the router
gives the missing tracks. The floorplan has to give the fetch units and stores room
beside the SRAMs before the block can route. Detailed routing, fill, the GDS,
the final report and the routed picture were not made.

========================  ===============  ==================  ===================  ===================
figure                    block-place-3    block-route-1,      block-route-1,       block-route-2,
                          (9ccc086)        placed (c6c098a)    tree (c6c098a)       tree (806490c)
========================  ===============  ==================  ===================  ===================
stage                     placed           placed              tree and repair      tree and repair
tile views                placed           routed              routed               routed, after ECO
setup WNS at SS           -52.6 ps         -397.7 ps           -531.8 ps            -501.5 ps
setup TNS at SS           -0.05 ns         -101.7 ns           -222.9 ns            -247.0 ns
hold WNS at FF            --               --                  -3.3 ps (3 failing)  -2.1 ps (1 failing)
clock, registers          ideal            ideal               539 to 708 ps,       504 to 649 ps,
                                                               mean 607 ps          mean 557 ps
global-route overflow     --               --                  78,803 tracks after  not run
                                                               5 iterations
DRC                       --               --                  not run              not run
cells                     39,354           43,046              56,238, 11,655 hold  56,748, 12,559 hold
utilization               56.2%            58.0%               61.7%                61.7%
SLVT                      0%               0%                  2.1%                 7.1%
========================  ===============  ==================  ===================  ===================

block-route-2: RTL 806490c
--------------------------

RTL commit 806490c changed the record store, and the tile flow rewrote its
views from the tile's routed database after an ECO (its clock tree path
180 ps early at SS). ``make top-cts`` rebuilt the block from synthesis on
both. Global routing was not run again, since the floorplan and the demand
beside the SRAMs are unchanged. After the tree and repair (``report_cts``)::

  slack slow  setup   -501.5 ps (1565 endpoints failing)  hold      0.6 ps (0 failing)
  slack fast  setup    -73.5 ps (10 endpoints failing)  hold     -2.1 ps (1 failing)
  path setup   -501.5 ps  depth  9  g_tile[0].u_tile/res_valid -> u_collect.g_queue[0].u_head_gate.u_icg/ENA
  path hold     -2.1 ps  depth  1  g_set[1].u_fetch.tpl_data[303]$_DFF_P_/QN -> g_tile[5].u_tile/tpl_data[303]
  clock arrival registers 10506  min  504.4  mean  556.6  max  648.7 ps
  cells cells 56748 L 21757 R 30955 SL 4036 other 0 hold 12559 clock 883

The tiles' clock pins arrive at 441.5 to 537.6 ps and the SRAMs' at 541.2 to
596.8 ps. The worst paths are still the tiles' results into the collection
queues.

Not run: detailed routing, antenna repair, fill, the GDS merge with the
tile's GDS, the final report with each corner's SPEF, the IR drop, and the
sign-off command's layout and timing checks. The power grid is in every
database: each tile's M5 straps are joined to the M8 straps every 20 um (3 or
4 rows of via stacks over a tile's 73 um, 51 to 68 stacks a net and tile, read
from the floorplan database), and the IR sources are an assumed bump array
in the sign-off configuration.

Sign-off
--------

``signoff run signoff/saale_tcl.toml -j 4 --out build/signoff/tcl_full`` was run
on RTL 806490c with the synthesised netlist of block-route-2 and no final
database. It passed lock, design, size, bench (16 runs), coverage, mutants and
goals. gatesim failed the select run on the synthesised netlist from every
start (81 errors, first at crossing 128), as the tile's own sign-off does,
while the RTL passes it. Every layout and timing check, gatesim's final
netlist, levels and record could not run, for want of the final database.
Each stands in the pending list.

``signoff run --early`` on block-route-2's tree database passes lock,
placement (taps), constrained, exceptions and sdc. On block-route-1's tree
database it had failed exceptions on four bounds of the clock crossings whose
reason stood only above their group; each now has its own.


block-route-3: the new outline through its tree and global routing
------------------------------------------------------------------

``make top-cts`` rebuilt the block from synthesis on RTL 2c8df48 (the tile's result order
changed, the block's own RTL as in cd4d448) with the tile's routed views, the placement
scripts of block-place-7 and the clock trunk of commit cb2b354 (Block clock trunk). After the
tree and repair (``report_cts``)::

  slack slow  setup   -115.5 ps (3 endpoints failing)  hold      5.6 ps (0 failing)
  slack fast  setup    133.3 ps (0 endpoints failing)  hold      0.9 ps (0 failing)
  path setup   -115.5 ps  depth 12  g_tile[0].u_tile/res_valid -> u_collect.g_queue[0].u_head_gate.u_icg/ENA
  path setup    -85.1 ps  depth 11  g_tile[0].u_tile/res_valid -> u_collect.g_queue[0].u_tail_gate.u_icg/ENA
  path setup    -64.7 ps  depth  7  u_collect.res_credit[0]$_SDFF_PN0_/QN -> g_tile[0].u_tile/res_credit
  clock arrival registers 10506  min  591.6  mean  641.5  max  687.2 ps
  cells cells 59972 L 28640 R 30942 SL 390 other 0 hold 9209 clock 909

The tiles' pins arrive at about 405 ps, 236 ps ahead of the registers' mean, so the tiles'
scan outputs, the worst ports of block-place-7 with ideal clocks, now pass. The three
endpoints that fail are tile 0's result valid into its queue's gates and the queue's credit
back to tile 0, each about 660 um of wire.

Global routing (``make top-grt``, 8 threads) came much closer than the trial on the placed
database of block-place-7, since the tree's database carries the tree and the repaired nets
in place of the ideal clock nets. Its congestion reports, each listing every overflowing
gcell:

==========================================  ==========  ========  ===========
congestion report                           overflow    gcells    horizontal
==========================================  ==========  ========  ===========
first round, iteration 5                    2,765       1,868     1,209
first round, iteration 10                   876         607       --
second round, iteration 5                   928         712       --
second round, iteration 10                  689         510       426
third round, iteration 5                    933         721       659
third round, iteration 10                   701         520       434
==========================================  ==========  ========  ===========

After the first 15 iterations the router took the double-width rule off the trunk net
``clock_trunk__3_net`` and started again, and after the second off a word gate's clock net
(``GRT-0273``). What is left lies beside both SRAM pairs, in the strip (x = 90 to 120 um)
and over the tiles' east edge, and is now mostly horizontal, one track over a gcell at the
SRAMs' west edge, where the template and write wires turn to their pins::

  violation type: Horizontal congestion
          comment: capacity:8 usage:9 overflow:1
          bbox = (108.8700, 504.4500) - (109.4400, 505.0200) on Layer -

The overflow went up and down between 689 and 933 tracks over the three rounds, so we stopped
the stage in its third round, after more than 40 iterations and about an hour. It wrote no
global-route database, and the stage's repair, the timing at global route, detailed routing,
fill, the GDS and the routed picture were not made.

More horizontal tracks do not help. A trial of the router on the tree's database with M2
losing 20% and M4 10% of their tracks (in place of 25% and 20%) left 2,867 and 1,003 tracks
after 5 and 10 iterations, against 2,765 and 876 in the flow, and was stopped.

The rest beside the SRAMs is the set's own wiring: each gcell row of the strip beside an SRAM
pair carries the horizontal stubs of about five tile pins and four SRAM pins, the fan-out
buffers' stubs and the cells' own wiring, under the vertical template, write and read-back
trunks. A next floorplan has to thin this out beside the SRAM pairs, for instance by moving
the record stores and the read-back path away from them, or by giving each tile pair its
own copy of the template output register, which is an RTL change. Holding the record stores
beyond the SRAM pairs was tried once on a placement and did not converge in global placement
(Block placement, block-place-7).

========================  ===================  ===================  ====================
figure                    block-route-2,       block-route-3,       block-route-3,
                          tree (806490c)       tree (2c8df48)       global route
========================  ===================  ===================  ====================
outline                   130.68 x 653.4 um    143.1 x 715.5 um     143.1 x 715.5 um
clock                     stock tree           trunk                trunk
setup WNS at SS           -501.5 ps            -115.5 ps            not reached
setup TNS at SS           -247.0 ns            -0.27 ns             not reached
hold WNS at FF            -2.1 ps (1 failing)  +0.9 ps              not reached
clock, registers          504 to 649 ps,       592 to 687 ps,       --
                          mean 557 ps          mean 642 ps
global-route overflow     not run (78,803 in   --                   689 to 933 tracks
                          block-route-1)                            after 15 to 43
                                                                    iterations, stopped
DRC                       not run              not run              not run
cells                     56,748 (12,559       59,972 (9,209        --
                          hold)                hold)
utilization               61.7%                43.9%                --
SLVT                      7.1%                 0.7%                 --
========================  ===================  ===================  ====================


block-route-4 and -5: the wider outline, the result relays and the SRAM edge
------------------------------------------------------------------------------

block-route-3 left three paths from tile 0's result port and about 700 tracks of global-route
overflow beside the SRAM pairs. Two trials on its tree database showed where the overflow came
from. With the supply via stacks from M5 to M8 taken out, with their M6 and M7 pads, the
overflow after five iterations fell from 2,848 to 1,809 tracks, and the gcells with no
horizontal capacity from 385 to none: a full stack under a 1.6 um M8 strap cuts every M6 track
across it, and over the SRAMs and the tiles M6 is the only horizontal layer. What was left lay
over the SRAMs and in the strip, where each set's 464 template trunks, the 256 write trunks
and the 256 read-back wires run north-south. Taking the supply shapes out alone left::

  A_congestion-5   gcells 2061  overflow 2848  (vias removed east of x = 88 um)
  B2_congestion-5  gcells 1307  overflow 1809  (vias and their pads removed everywhere)

block-route-4 was built from synthesis on RTL df1bb00, whose result relay adds a register
beside each tile on its result and credit, with these changes (commit 49720b7):

- the outline grows to 149.04 x 745.2 um, which widens the strip from 19.1 to 25.06 um;
- the tiles stand on a 2.16 um grid with 8.64 um channels, since place_macro moved a tile
  placed on the row grid alone onto the pin grid, 0.012 um off its rows, with pitches of
  87.456 and 87.504 um in a first try;
- the M8 pairs repeat five times a tile pitch (17.28 um), so every tile gets the same five
  rows of via stacks, and each stack from M5 to M8 holds at most four rows of cuts;
- the clock pin stands under the trunk;
- each tile's 98 relay registers, and the reset gate and output inverter beside them, are
  held beside the tile's result pins through global placement (800 cells).

After the tree the results of tile 0 met, and only port inputs failed::

  slack slow  setup    -11.5 ps (16 endpoints failing)  hold     14.2 ps (0 failing)
  slack fast  setup     89.8 ps (0 endpoints failing)  hold     12.0 ps (0 failing)
  slack slow  register setup      0.0 ps (0 failing)
  path setup    -11.5 ps  depth  2  win_data[287] -> u_window.in_data[287]$_DFF_P_/D

Global routing came down to 91 tracks after 10 iterations, but did not reach zero in 15. The
router then took the double-width rule off a trunk net and began its 15 iterations again
(689 and 106 tracks after 5 and 10), then off a second, and we stopped it. What was left lay
in the gcells along the SRAMs' west edge and over the tiles' east edge. The SRAM edge stood
0.126 um into a gcell, so the gcell of the SRAM pins was mostly macro, and the pins' stubs
could reach it on M6 only.

block-route-5 placed the SRAM column 0.036 um west of a gcell edge (x = 114.534 um), so the
pins' gcell is almost free of the macro, and dropped the tree builder's spacing rule on the
gated and leaf clock nets before global routing. After the tree::

  slack slow  setup    -16.9 ps (32 endpoints failing)  hold     14.6 ps (0 failing)
  slack fast  setup     88.8 ps (0 endpoints failing)  hold     11.9 ps (0 failing)
  path setup    -16.9 ps  depth  6  u_window.tile_data[498]$_DFF_P_/QN -> g_tile[7].u_tile/win_data[50]
  clock arrival registers 11290  min  584.5  mean  632.9  max  718.0 ps
  cells cells 59444 L 30514 R 28645 SL 285 other 0 hold 6805 clock 1018

Global routing left 3,578 tracks after 5 iterations and 141 after 10, again mostly along the
tiles' east edge and on both sides of the SRAM edge, and the router began to take the rule off
the trunk nets once more. We stopped it and ran the stage again on the same tree database
with no non-default rule on any clock net, the trunk's included. One round of 15 iterations
then ended with 80 tracks of overflow (77 in 69 gcells in the final congestion report), 66 of
them on M6, along the tiles' east edge and the SRAMs' west edge::

  M6             1844518        385627           20.91%             2 /  0 / 66
  Total          9907321       3423235           34.55%             4 /  3 / 80

The stock stage then stopped twice. Its repair at global route worked through about 800 nets
a minute (27,000 of 62,229 after 20 minutes), so the block now leaves it out
(``SKIP_INCREMENTAL_REPAIR``). Without it, the incremental routing after power recovery
stopped on the overflow, which the first call had allowed, and wrote no database::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The block's global route is therefore a stage of its own (``flow/top_global_route.tcl``):
one global route with the overflow allowed, antenna repair (no violations were found), and
the guides and database for the detailed router. Timed with the global routes, the block then
missed by far more than after the tree::

  slack slow  setup   -525.4 ps (324 endpoints failing)  hold    -63.7 ps (124 failing)
  slack fast  setup   -182.2 ps (7 endpoints failing)  hold    -69.9 ps (634 failing)
  path setup   -525.4 ps  depth  7  u_window.tile_data[477]$_DFF_P_/QN -> g_tile[7].u_tile/win_data[29]
  path setup   -483.7 ps  depth  7  queue_data[65]$_DFF_P_/QN -> u_collect.g_queue[0].head_value[65]$_DFF_P_/D

The router's layer assignment had put long wires on the lower layers. On the worst path one
repeater of the window wire to tile 7 took 560.7 ps for 23.1 fF, and in the clock the trunk
net below the first node took 323.4 ps, so tile 7's window registers were clocked 1,050 ps
after the edge. block-route-5's detailed routing was still run on these guides, to see the
block's routing and sign-off to the end. For the next run the worst 10% of nets by slack get
resistance-aware layer assignment (``-critical_nets_percentage 10 -resistance_aware``) and
clock nets stay on M5 to M7. A trial of two iterations on the same tree database read
-214.8 ps with these settings, against -525.4 ps after 15 without them.

block-route-6 is built on the tile views of tile-route-8, the tile of RTL 2c8df48. That tile
was placed again with its new RTL, and 592 of its 705 pins stand elsewhere than in the
tile-route-5 views that block-route-4 and -5 used, so the block cannot take the new tile
without being placed again. After its tree::

  slack slow  setup    -18.0 ps (2 endpoints failing)  hold     12.5 ps (0 failing)
  slack fast  setup    126.8 ps (0 endpoints failing)  hold     11.6 ps (0 failing)
  clock arrival registers 11290  min  601.5  mean  643.3  max  750.4 ps
  cells cells 60512 L 30571 R 29649 SL 292 other 0 hold 7852 clock 1014

Detailed routing of block-route-5 (8 threads) ended its first pass with 23,676 violations and
was stopped in its second, at 25,402, once block-route-6 had its global routes, since the
guides of block-route-5 carry the layer assignment above and its tiles are of the older RTL.
block-route-6's global routing ended with 29 tracks of overflow (16 gcells), and timed with
its global routes it still misses::

  slack slow  setup   -376.7 ps (235 endpoints failing)  hold    -26.0 ps (55 failing)
  slack fast  setup     72.5 ps (0 endpoints failing)  hold    -31.9 ps (196 failing)
  path setup   -376.7 ps  depth  3  u_window.tile_data[372]$_DFF_P_/QN -> g_tile[5].u_tile/win_data[52]

Repair at global route, which the block leaves out for its run time, and the layers of the
window wires into the tiles are the next work on timing. Its detailed routing at 12
threads left 36,175 violations after the first pass (16 minutes, 29.6 GB), most of them on
M2 to M4 (5,115 end-of-line keep-outs and 3,859 rechecks on M2, 2,264 spacing and 1,339
shorts on M3) and 788 shorts on M7. It was started again at 14 threads with a limit of five
iterations, so that the database with its violations reaches the GDS and the sign-off run.

========================  ===================  ===================  ===================
figure                    block-route-3,       block-route-5,       block-route-6,
                          global route         global route         global route
========================  ===================  ===================  ===================
outline                   143.1 x 715.5 um     149.04 x 745.2 um    149.04 x 745.2 um
tile views                tile-route-5         tile-route-5         tile-route-8
setup WNS at SS, tree     -115.5 ps            -16.9 ps             -18.0 ps
hold WNS at FF, tree      +0.9 ps              +11.9 ps             +11.6 ps
global-route overflow     689 to 933 tracks,   80 tracks after 15   29 tracks after 15
                          stopped after 43     iterations           iterations
                          iterations
setup WNS at SS, global   not reached          -525.4 ps            -376.7 ps
hold WNS at FF, global    not reached          -69.9 ps             -31.9 ps
detailed routing          not run              stopped, 25,402      running
                                               violations
cells after the tree      59,972               59,444               60,512
========================  ===================  ===================  ===================

The placed picture of block-route-6 is ``runs/saale_tcl_placed.png``.

block-route-6 ended its five iterations of detailed routing with 121 violations (36,175,
11,211, 11,705, 1,074, 231, 121) and no antenna violation, went through fill and the final
report, and its GDS was merged with the tile's (``do-gds``). The final report's own IR
analysis, fed from every top strap, read a worst drop of 28.1 mV on VDD (4.46%) and 26.0 mV
on VSS (4.13%), over the block's 2.0%. The sign-off command and the own checks have not run
on this database.

Sign-off of block-route-6
-------------------------

The sign-off command ran on block-route-6 in two parts, every check but drc, levels and
record at 8 threads (``--out build/signoff/tcl_a``, 26 minutes) and drc alone
(``build/signoff/tcl_drc``). The tile had passed its whole run on the views that the block
used. Seventeen checks passed, among them bench, coverage, mutants, gatesim on the synthesis
and final netlists, equiv, sdc, constrained, exceptions, power and the grid. Structure failed
on the scan lockup latch and on the two response bits that are always 0, and crossings on
the register handshake between ``axi_clk`` and ``clk``, which the configuration had not
listed; with those entries both pass (7 of 7 items each). The layout fails::

  fail setup/func/SS: -0.61767 ns, scan_in[0] to g_tile[0].u_tile/scan_in[0]; 1112 of 28598 endpoints miss
  fail hold/func/SS: -0.078428 ns, u_select.trk_out[43]$_DFF_P_/QN to g_set[1].u_fetch.tpl_data[283]$_DFF_P_/SI
  fail hold/func/FF: -0.050107 ns, ...; 515 of 28592 endpoints miss
  fail slew/func/SS: 1796 pins over; worst fanout_buffer_215740616/A 1.145 ns (at most 0.32)
  fail capacitance/func/SS: 18 pins over; worst u_window.tile_data[327]$_DFF_P_/QN 59.97 fF (at most 46.08)
  fail port_skew/func/SS/clk: 0.071693 ns (at most 0.05); 340 of 972 port registers over
  fail slew/func/TT: 128.57 ps (at most 60); 1267 of 11383 pins over
  fail drop/VDD: 3.0713 % (at most 2), 21.5 mV at g_set[0].u_fetch.g_ram[1].u_ram.u_sram
  fail drop/VSS: 2.0771 % (at most 2), 14.5 mV at clock_trunk_sn_1
  fail shorts: 14 shorts (lvs), 23 shorts and 19 rule items (routing), all at x 93 to 102 um, y 247 to 310 um

The routing and LVS failures are the router's last violations, in the strip beside tiles 4
and 5. The rtl check also fails (3 of 491 outputs, 4,512 of 11,353 registers and 88 of 5,804
tile inputs differ, with 246 RTL registers and 128 netlist registers unpaired), although
equiv and gatesim pass on the same netlist. Its cause is open.

The final report of the flow (``flow/top_report.tcl`` on ``6_final``, the flow's SPEF read
for both corners) shows where the time goes::

  slack slow  setup   -564.2 ps (1114 endpoints failing)  hold    -78.4 ps (140 failing)
  slack fast  setup    -16.8 ps (1 endpoints failing)  hold    -50.1 ps (594 failing)
  clock arrival g_tile[0].u_tile/clk                          636.4 ps
  clock arrival g_tile[5].u_tile/clk                          618.1 ps
  clock arrival registers 11290  min  851.0  mean  918.7  max 1075.7 ps

The tile pins came 615 to 678 ps after the clock pin, against 390 ps in the tree's estimate,
and the block's registers 851 to 1,076 ps. The global router had taken the trunk's M7 runs
round the congested strip: the run from ``clock_trunk__2`` to ``clock_trunk__3`` (118 um
apart) is 330 um long in the routed block, west over the tiles to x = 28 um and back, and
carries 76 fF with 186 ps of wire delay and 558 ps of slew at SS. The worst data paths are
the window rows into tile 5, whose last repeater, an INVx1, drives the tile pin through a
detoured wire (377 ps), and the template fan-out, where an INVx3 drives 260 um to four
fan-out buffers (1.1 ns of slew). Neither was repaired after global routing.

The own checks on this database (own-checks-5) agree: flat setup at SS -1,141.6 ps, hold at
FF -51.2 ps, flat insertion delay 1,073.4 ps and skew 261.0 ps on ``clk``, with 2,477 drivers
that the flow's SPEF leaves without parasitics. Reset and area pass at both levels.

For block-route-7 the clock nets are routed first and alone, on the same tree database.
Alone, every trunk run lies straight on M7. The signal nets are then routed around them,
with 15% of the tracks kept under the clock's runs over four cells long, and ended with 56
tracks of overflow (29 before). The detailed router stops after eight iterations.

block-route-7 and -8
--------------------

block-route-7 took block-route-6's tree database through the clock-first global route. It
was stopped during that stage, by a mistake in the script that watched for its end, and is
not kept. The stage had already shown, on the same database, that the clock nets alone
route in 45 seconds with every trunk run straight on M7, and that the signal nets then
keep 56 tracks of overflow.

The rtl check of block-route-6 had left 246 RTL registers unpaired. Synthesis had merged
108 registers into equal copies (``opt_merge``): the reset leaves of tiles 1 to 7 and of the
six units into tile 0's, so that one flop reset every tile, the two sets' relays, the close
registers of tiles 1 to 7 and ``s_axi_wready`` into ``s_axi_awready``. ``fsm_recode`` had also
recoded the AXI slave's and the bridge's states. Each merged pair has the same inputs, and
the bench on the synthesis netlist beside the RTL showed no difference after reset in about
290,000 cycles, so the netlist was right, but the merges undid copies that the floorplan
places apart. Synthesis now keeps every flop (``keep`` before the merge passes) and the
RTL's state encoding (``-nofsm``).

block-route-8 is built from synthesis with these settings and the clock-first global route,
on the tile views of tile-route-8. Synthesis gave 11,487 flops (11,382 before). From
synthesis to the tree took 18 minutes at 4 threads, and after the tree::

  slack slow  setup      1.9 ps (0 endpoints failing)  hold      8.7 ps (0 failing)
  slack fast  setup    120.0 ps (0 endpoints failing)  hold      9.9 ps (0 failing)

The clock pass routed 1,295 clock nets and the signal pass ended with 85 tracks of
overflow in 29 minutes. The detailed router then refused the database, because 161
clock-gate output nets had no guides: the clock pass had not routed them, and the signal
pass held them back with the other clock nets. A last stage of the global route
(``flow/top_grt_remaining.tcl``) now routes such nets alone, and fails if a connected net is
left without a route. The flow's ``do-route`` step, which the route target called, also
began with the stock global route; that run was stopped before it wrote anything, and the
route target now calls the detailed-route steps by name.

With that stage the detailed router ran its eight iterations at 12 threads in 71 minutes
(40,658, 12,457, 12,726, 1,052, 279, 73, 17 and 0 violations, 30 GB), and fill, the final
report and the GDS followed. The flow's final report (``flow/top_report.tcl``, the flow's
SPEF for both corners)::

  slack slow  setup   -550.0 ps (742 endpoints failing)  hold    -23.7 ps (15 failing)
  slack fast  setup   -116.1 ps (11 endpoints failing)  hold    -17.7 ps (14 failing)
  path setup   -550.0 ps  depth  5  g_set[1].u_fetch.tpl_data[437]$_DFF_P_/QN -> g_tile[4].u_tile/tpl_data[437]
  path setup   -486.9 ps  depth  8  queue_data[26]$_DFF_P_/QN -> u_collect.g_queue[0].head_value[26]$_DFF_P_/D
  path setup   -433.2 ps  depth  4  u_window.tile_data[498]$_DFF_P_/QN -> g_tile[7].u_tile/win_data[50]
  clock arrival g_tile[0].u_tile/clk                          414.3 ps
  clock arrival g_tile[7].u_tile/clk                          400.9 ps
  clock arrival registers 11396  min  622.8  mean  652.0  max  716.1 ps
  cells cells 59683 L 30325 R 29152 SL 206 other 0 hold 7251 clock 1021

The whole sign-off command on it (``-j 10``, ``build/signoff/tcl_full``, 31 minutes, drc the
longest at 1,886 s) passed 21 checks, among them rtl (every register paired, 2 of 40,726
points on random cycles), routing, lvs, drc, levels (the tile's own run passed on this GDS),
equiv, gatesim, structure and crossings. It failed only on four pending rows of
block-route-6 (rtl, routing, lvs, drc) under which nothing failed any more, and stayed open
on::

  setup/func/SS: -0.76554 ns, scan_in[1] to g_tile[0].u_tile/scan_in[1]; 755 of 28808 endpoints miss
  hold/func/SS: -0.025139 ns, win_data[96] to u_window.in_data[96]$_DFF_P_/D; 16 of 28802 endpoints miss
  hold/func/FF: -0.020459 ns; 17 of 28802 endpoints miss
  slew/func/SS: 2011 pins over; worst fanout_buffer_4839380/A 2.012 ns (at most 0.32)
  capacitance/func/SS: 42 pins over; worst u_window.row_data[266]$_DFF_P_/QN 78.49 fF (at most 46.08)
  slew/func/TT (clock): 81.773 ps (at most 60); 677 of 11488 pins over
  drop/VDD: 3.3271 % (at most 2), 23.3 mV at g_set[0].u_fetch.g_ram[0].u_ram.u_sram
  drop/VSS: 2.7679 % (at most 2), 19.4 mV at place34640 (80.271, 736.02)

and on record, since the block has no recorded figures. The port skew that failed on
block-route-6 passes. The rows went, the others were written with these figures, and the
command was run again in full (``-j 12``, ``build/signoff/tcl_full2``, 33 minutes)::

  SIGNOFF OPEN saale_tcl (not signed off): 25 passed; open: ir, slack, clocks, electrical, record

==============================  ===================  ===================
figure                          block-route-6        block-route-8
==============================  ===================  ===================
synthesis                       stock merges         every flop kept
global route                    one pass             clock nets first
overflow at global route        29 tracks            85 tracks
router violations, last         121 (5 iterations)   0 (8 iterations)
tile pins after the clock pin   615 to 678 ps        401 to 416 ps
block registers                 851 to 1,076 ps      623 to 716 ps
setup at SS, sign-off           -617.7 ps            -765.5 ps (scan port)
setup at SS, flow's report      -564.2 ps            -550.0 ps
endpoints failing at SS         1,112                755
hold, sign-off (SS / FF)        -78.4 / -50.1 ps     -25.1 / -20.5 ps
slew misses at SS               1,796                2,011
LVS shorts, DRC markers         14, 9                0, 0
IR drop VDD / VSS               3.07% / 2.08%        3.33% / 2.77%
cells (block's own)             60,512               59,683
==============================  ===================  ===================

Routing the clock first took the clock pins of the tiles 200 to 260 ps earlier and the
block's registers 230 to 360 ps earlier, and with them most of the hold misses. Setup is
still missed on long data wires that nothing repaired after global routing: the template
fan-out, the result queue inputs, the window rows into tile 7, and the scan inputs of tile
0, whose ports stand on the south edge about 650 um away. That repair, placement of the
scan ports beside the tiles they feed, the grid over the SRAM column and the strips, and
the clock-gate leaves' slew are the next work. The routed picture is
``runs/saale_tcl_routed.png``.

block-route-9
-------------

block-route-9 tried to place the window pipeline by script ahead of global placement, on the
synthesis of block-route-8 (RTL df1bb00). On block-route-8 the four stages of a window row
(input, middle, check and tile register) had bunched together, so one stage drove the whole
way to its tile: tile 7's tile registers lay between y = 112 and 737 um. The trial held the
input registers in the north strip and put the middle and check registers of each tile into
the channels at a third and two thirds of the way down, and the tile register into the
channel above its tile, each tile's bits in one band of the column's width (2,049
registers). The script was not kept. After the tree the window inputs missed setup by up
to 277 ps behind 13 hold buffers each (9,954 hold buffers in all, 7,251 in block-route-8),
and global routing ended with 14,716 tracks of overflow, 7,624 of them on M6, where
block-route-8 had 85::

  M6             1781879        399715           22.43%             8 /  1 / 7624
  Total          9741464       3521757           36.15%            27 / 18 / 14716

The rows leave the channels eastwards to the tiles' pins on M6, and seven channels of
8.64 um cannot carry them beside the result relays. The run stopped there, without detailed
routing.

ECO on block-route-8 (block-eco-1)
----------------------------------

``make top-eco`` takes the routed block and the parasitics that its finish stage extracted
into a variant of its own (``eco``) and repairs there, with unchanged nets on their extracted
parasitics and new nets estimated at M2's resistance and capacitance (``flow/top_eco.tcl``).
On block-route-8 the session read, with the flow's own SDC::

  ECO routed, extracted slow: setup -550.0 ps (742 failing), hold -23.7 ps (15 failing)
  ECO routed, extracted fast: setup -116.1 ps (11 failing), hold -17.7 ps (14 failing)
  ECO: 161 clock-gate outputs over 55 ps buffered
  [INFO RSZ-0038] Inserted 2370 buffers in 2185 nets.
  ECO after design repair, new wires estimated slow: setup -290.1 ps (248 failing)
  ECO after setup repair, new wires estimated slow: setup -108.2 ps (9 failing)
  ECO after hold repair, new wires estimated slow: setup -108.2 ps (9 failing), hold 8.2 ps (0 failing)
  ECO after hold repair, new wires estimated fast: setup 102.5 ps (0 failing), hold 8.0 ps (0 failing)
  ECO: 3452 cells new or resized, 6241 nets routed again

The 161 clock-gate outputs are the record stores' ICGx4 gates, each driving its 20
registers without a buffer. The nine endpoints left are window rows into tile 7, whose
tile registers stand in the north strip (block-route-9 above). The repair itself took
about five minutes.

The touched nets then go through the global router incrementally. With its stock 50
congestion iterations the router ran for over 20 minutes on the 6,241 nets in the block's
congestion and was stopped; it now stops after three and leaves the overflow to the
detailed router. The detailed router (12 threads, at most 64 iterations) did not come
near the block's own run, which reached 0 violations in eight iterations from 40,658::

  iteration    0       1      2      3     4     5     6     7     8     9    10    11    12    13    14
  violations   104234  15340  11046  6631  5647  4846  4119  3287  3080  2705  1881  1455  1248  1113  1059

with 6 to 24 minutes an iteration. In its 15th iteration, after 3 h 40 min, the kernel
killed the session for memory (31 GB resident) while a sign-off run on the supply straps
shared the machine. The ECO therefore has no routed database, no finish and no sign-off,
and block-route-8 stays the block's layout. The detailed router's first pass over guides that an incremental
global route with three iterations left in overflow is the likely cause; a global route of
the repaired placement with the block's own clock-first stage gave 1,643 tracks of overflow
(85 for block-route-8), so that path was not taken either.

Supply straps
-------------

The block's IR drop is in its east half, beside the tiles and over the SRAM column (VDD at
2 to 3.3%, west of x = 89 um under 1%), away from the bump columns at x = 28 and 88 um.
Trials of the sign-off's IR check (``signoff run --only ir``) on copies of block-route-8's
final database with the M8 and M9 straps changed:

========================================  ============  ============
straps                                    VDD           VSS
========================================  ============  ============
1.6 um, as built                          3.33%         2.77%
widened to 3.2 um                         2.19%         under 2%
widened to 4.8 um                         2.00%         under 2%
widened to 6.4 um                         1.90%         1.71%
two parallel 2 um straps beside each      1.96%         1.81%
========================================  ============  ============

The deck allows at most 2 um of width on M8 and M9 (M8.W.5, M9.W.5), a rule that stock
blocks do not break, so the widened straps cannot stand. The parallel straps keep the
width and the 1 um spacing of long edges, and the grid's M8 to M9 via joins them at every
crossing of one net (187 M8 and 27 M9 straps, 4,938 vias). ``flow/top_straps.tcl`` adds them
after the ECO. The worst point, 1.96% against 2%, lies at a clock buffer of the trunk at
x = 91 um, and the ECO's new buffers will add to it.

To check the straps on a whole layout, block-route-8's routed database got them alone, in a
variant of its own (``straps8``: ``flow/top_straps.tcl``, the flow's finish and GDS merge),
and the sign-off command ran ir, lvs, routing and drc on it (``-j 6``,
``build/signoff/tcl_straps8``). Its timing is that of block-route-8, since M8 and M9 carry
no signal::

  PASS  lvs          7 of 7 items passed, 577 s
  PASS  ir           2 of 2 items passed, 999 s     (VDD 1.88%, VSS 1.68%)
  PASS  routing      6 of 6 items passed, 1036 s
  FAIL  drc          3 of 6 items passed, 2554 s
    fail rule/M8.W.5: 9 of 'Max. width of M8 : 2000nm' at (47.74, 302.08) ... and 6 more
    fail rule/V8.S.1-2: 2772 of 'Min. spacing between V8 : 57.nm' at (90.94, 303.86) ... and 2769 more
    fail rule/V8.W.1: 4620 of 'Exact width of a V8 instance' at (90.96, 303.35) ... and 4617 more

All three are new classes, which stock blocks do not break. The V8 markers stand where the
script put a via next to one that was already there: it looks for an existing via only by
its centre inside the new crossing, so a via of a neighbouring strap segment or of the grid
that overlaps the new one is missed. The nine M8 width markers, one a tile pitch apart at
x = 47.7 um, are places where a new M8 strap merges with a shape of its own net into metal
wider than 2 um; the script checks the gap only to the other net. Both checks must look at
the shapes themselves before the straps can stand, so the straps are not in any signed-off
layout.
