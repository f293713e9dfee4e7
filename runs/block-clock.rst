Block clock trunk
=================

These runs replace the stock tree builder's tree of ``clk`` with the trunk of
``flow/top_clock_trunk.tcl`` (the specification, section Floorplan, Clock).
Each run is the flow's tree step (``do-cts``) on a placed database, followed by
``flow/top_report.tcl``. Timing uses placement estimates, setup at SS and hold
at FF after repair. An arrival is the mean of the early and late latency at
SS, as the sign-off command's SDC procedures take it. The flat insertion of a tile's registers
is its pin's arrival plus its model's clock tree path (181 to 223 ps on the
new tile, 180 to 225 ps on the old one).

Trunk estimate
--------------

Before the trunk was built, an openroad session on the placed database of
block-route-2 hung chains of buffers from the clk pin up the strip and read the
arrival at each at SS. With the wire estimated as M7, a BUFx12f every 120 um
took 0.36 ps/um, every 60 um 0.46 ps/um, and BUFx24 every 150 um 0.40 ps/um.
Estimated as M5 the best was 0.47 ps/um (BUFx12f, 120 um). A rule of double
width on the nets changed nothing, since the placement estimate ignores it.
The trunk was built with BUFx12f at most 120 um apart.

Runs on the old floorplan
-------------------------

Runs block-clock-1 to block-clock-7 used the placed database of block-route-2
(130.68 x 653.40 um, RTL 806490c) and the views of the routed tile of
tile-route-4, copied aside, since the tile flow rewrote the shared views during
the runs.

block-clock-1 built the trunk: the tile pins arrived within 6 ps of each other,
at 385.5 to 391.9 ps, and the block's registers at 573 to 707 ps. The late end
was the 534 registers of each fetch unit's word gate, whose own tree is 189 ps
deep, and which found no tree net early enough. From block-clock-2 on, the
region buffers and chains could take a gate, and the word gates moved to the
chains (max 667 ps). ``-balance_levels`` (block-clock-3) changed no arrival and
was dropped.

The regions' trees below their buffers took 127 to 209 ps. A path of the
latest region (block-clock-3, whose arrivals equal block-clock-2's) shows why: its buffer had been legalised 78 um
from the centre of its sinks, and they lay in the channels above and below the
tile and in the strip::

  clkbuf_leaf_35_clock_region_3_regs   BUFx8_ASAP7_75t_L    658.8 ps fanout   6
  clkbuf_3_6__f_clock_region_3_regs    BUFx8_ASAP7_75t_L    615.6 ps fanout  13
  clkbuf_2_3_0_clock_region_3_regs     BUFx12f_ASAP7_75t_L  562.1 ps fanout  12
  clkbuf_0_clock_region_3_regs         BUFx8_ASAP7_75t_L    526.6 ps fanout   4
  clkbuf_regs_0_                       BUFx8_ASAP7_75t_L    492.5 ps fanout   1
  clock_region_buffer_3                BUFx12f_ASAP7_75t_L  451.0 ps fanout   2

block-clock-4 let a node of two tiles drive both pins (9 ps off the pins) and
cut the regions into slices. The port registers then missed hold by 18.6 ps in
the report: the SDC had been read before the taps and gates moved, and the
registers that the port budgets reference had moved with them. From
block-clock-5 on, the SDC is read once the moves are done, and hold met again.
block-clock-5 also gave each channel and each east side a tree of its own.

Within a slice, the ungated registers then lay within 2 to 25 ps, but the
slices' means were 583 to 656 ps apart. Gates hung on the chains loaded them
(five queue gates of 96 registers on one chain stage, whose slice came out
77 ps late), and a moved tap changed the wire and slew at its buffer.
block-clock-6 kept the gates off the chains and chose the taps again after
each round of gate moves. One region buffer then took 16 queue gates, and the
registers spread from 488 to 718 ps. block-clock-7 takes at most four gates on
any net and chooses the taps once after the gates. With one round the slices'
means still spread from 549 to 625 ps, so the taps are now chosen in three
rounds.

New floorplan
-------------

Runs block-clock-8 to block-clock-14 used the placed database of the new
floorplan (143.1 x 715.5 um, RTL cd4d448) and the views of the routed tile of
88.56 x 77.76 um (clock tree path 181.3 ps early, 222.8 ps late at SS).
block-clock-8 is the stock tree on the same database, with the tree hooks of
commit 3cba3c9 given to the flow from a scratch copy.

block-clock-9 had the tile pins at 404 to 421 ps: a slice buffer whose best
stage was the node itself hung some 60 um of wire on the trunk's last net, and its
two tiles came 17 ps late. The node is no longer offered (block-clock-10), and
the pins then lay within 2.1 ps. In block-clock-10 the port registers missed
hold at FF by 8.1 ps in the report, 345 endpoints, against the repair's own
margin of 3 ps::

  path hold     -8.1 ps  depth  3  win_data[162] -> u_window.in_data[162]$_DFF_P_/D
  path hold     -8.1 ps  depth  3  trk_in[229] -> u_select.trk_out[229]$_DFF_P_/D

block-clock-14 held the clock buffers while the repair's cells were
legalised and got the same figures, clock arrivals included, so the clock did
not move. The difference lies in how the report reads the constraints: it
loads the SDC that the flow wrote, whose input delays already have a
reference pin, and reads the project's SDC again. This was not traced
further. A hold margin of 12 ps (block-clock-11) met hold in the report with
7,341 buffers, still a third fewer than the stock tree's 10,688. The trunk's stages in block-clock-11 at SS::

  trunk clock_trunk_root/Y       27.9
  trunk clock_trunk_east_1/Y     71.8
  trunk clock_trunk__3/Y        237.0
  trunk clock_trunk_s_2/Y       330.4
  trunk clock_trunk_ss_1/Y      380.8
  clock arrival g_tile[0].u_tile/clk    404.7 ps
  clock arrival registers 10506  min  591.4  mean  643.3  max  680.1 ps

Seven of the 18 slices took the chain's first stage and were still expected
11 to 55 ps after the tile's registers, since their trees are 153 to 186 ps
deep below the slice buffer. These set the block's late end.

Two tries to make those trees shallower were not kept. block-clock-12 cut the
slices at 300 sinks. Its trees were as deep (151 to 176 ps for 257 to 276
sinks), and it was stopped during hold repair. The deep slices were those that
held clock gates: the tree builder splits such a net into a tree for the gates
and one for the registers (``clock_region_3_east_0_regs``), which adds a
buffer level. block-clock-13 gave each tile region's gates a slice of their
own. The deepest trees came to 153 to 162 ps and setup at SS to -112.0 ps, but
the gates left on those slices came early, the registers spread from 572.7 to
696.5 ps (flat skew 124 ps), and hold took 9,062 buffers.

Results
-------

Flat insertion is the tile pin plus the model's clock tree path for the
tiles' registers, together with the block's registers, and the flat skew is
its spread. The report's own ``report_clock_skew`` (337 ps in block-clock-5)
counts a tile pin as a register, whose registers lie about 200 ps behind it,
and is not used.

=========================  ===============  ===============  ===============  ===============
figure                     block-route-2    block-clock-7    block-clock-8    block-clock-11
                           (stock tree)     (trunk)          (stock tree)     (trunk)
=========================  ===============  ===============  ===============  ===============
floorplan                  old              old              new              new
tile pins                  441.5 to 537.6   376.5 to 381.2   462.2 to 577.3   403.9 to 406.0
block registers            504.4 to 648.7   526.2 to 666.0   584.9 to 707.8   591.4 to 680.1
block registers, mean      556.6            586.6            638.0            643.3
SRAM clock pins            541.2 to 596.8   597.6 to 625.6   643.7 to 663.1   637.2 to 673.0
flat insertion             504 to 763       526 to 666       585 to 800       585 to 680
flat skew                  259              140              215              95
setup WNS at SS            -501.5 ps        -380.5 ps        -284.1 ps        -145.8 ps
setup TNS at SS            -247.0 ns        -94.9 ns         -7.29 ns         -0.37 ns
hold WNS at FF             -2.1 ps          +0.7 ps          +2.4 ps          +0.7 ps
hold buffers               12,559           5,054            10,688           7,341
cells                      56,748           49,406           61,412           58,041
=========================  ===============  ===============  ===============  ===============

Arrivals are in ps at SS. On the new floorplan the trunk takes 58 to 172 ps
off the tiles' pins and 28 ps off the latest block register, brings the flat
skew within the 100 ps limit and halves the worst setup slack, whose path is
still tile 0's ``res_valid`` into its queue's head gate (-145.8 ps). Hold at
FF is met in both runs on the new floorplan, with 1.7 ps less slack in
block-clock-11. block-clock-7 also missed hold at SS by 0.8 ps on one
endpoint. The flat insertion misses the 595 ps limit by 85 ps. With every clock wire of
block-clock-11 estimated at M7 instead of M5, the tile pins arrive at 339 to
341 ps and the block's registers at 520 to 602 ps, 7 ps over.

Not run or not checked: global and detailed routing of the trunk (its nets
carry the double-width rule, but nothing holds them on M7), the tree at TT and
its clock slew, extraction and the sign-off command's timing and clocks
checks, and a tile model with the new tile's own sign-off latency.

Gate clones and branches (block-clock-15 to -22)
------------------------------------------------

On final-12 the block's registers stood 568.4 to 707.3 ps after the clock pin at SS, and
the latest were set 1's word registers: their gate of 534 registers had a tree of four
levels below it, 207 ps from the gate's output to the registers, so the template data into
tiles 6 and 7 was launched at 748 ps and missed setup by 103 ps. Per region of the trunk,
read from final-12's database and SPEF, the gated registers stood 30 to 60 ps after the
ungated ones, and the south strip's ungated registers 658 ps on average against 574 to 628
ps elsewhere.

These runs are the tree step alone (``do-4_1_cts``, 4 threads) on block-route-13's
placement, each judged by the last of the retap rounds: the spread of the slices' expected
means about their target (the tile pin plus the model's insertion, less 20 ps), and how many
slices were on the chain's first stage and still more than 10 ps late. block-clock-15 is
block-route-13's first tree step, at 12 threads. In every run a gate with more than 24
registers (12 from block-clock-20 on) is cloned by place into ICGx4 clones, each driving its
registers itself (26 gates and 101 clones at 24).

=================  ==========================================  ==============  =========  ====
run                change                                      expected less   mean       late
                                                               target (ps)     (ps)
=================  ==========================================  ==============  =========  ====
block-clock-15     clones, chains of BUFx4, gates onto region  0 to +106       +35.7      12
                   buffers too
block-clock-16     15 with slices of 300 sinks                 -6 to +87       +35.9      30
block-clock-17     15 with sink clusters of 40 and 80 um       0 to +113       +40.0      12
block-clock-18     chains of BUFx12f, gates onto tree nets     -10 to +53      +10.2      5
                   only
block-clock-19     18 with slices of 300 sinks                 -5 to +51       +9.3       6
block-clock-20     18 with clones of at most 12 registers      -10 to +42      +7.8       4
block-clock-21     20 with slices of 300 sinks                 -8 to +38       +7.2       5
block-clock-22     20 with a branch buffer for each leaf's     -9 to +14       +1.5       0
                   chains
=================  ==========================================  ==============  =========  ====

A chain's first stage, a BUFx4, drove the wires to the slice buffers that tapped it, up to
130 um, and took 70 ps after the tile pin; as a BUFx12f it takes about 40. Gates moved onto
the slice buffers' nets loaded them and made their regions 25 to 35 ps later, and since no
gate has a deep tree any longer, they now move onto the tree builder's nets only. The south
strip's trees are still about 50 ps deeper than the others, since its slices spread over 90
by 50 um, and even the first stage of tile 7's chain was too late for them. In
block-clock-22 each leaf's two chains hang on a branch buffer beside the leaf's driver, on
the same input, so the tiles' net carries no chain and a slice may take the branch itself;
the tile pins came 0.7 ps later. The slices' size and the tree builder's clustering changed
little. Over all the block's registers, on placement estimates at SS:

==========================  ================  ================  ================
figure                      block-route-13    block-clock-20    block-clock-22
                            (block-clock-18)
==========================  ================  ================  ================
block registers             555.7 to 690.3    555.7 to 676.1    552.5 to 643.3
block registers, mean       603.7             600.5             591.4
south strip, ungated        581.1 to 656.4    568.0 to 646.8    552.5 to 607.3
south strip, gated          582.3 to 690.3    597.5 to 676.1    575.5 to 614.2
==========================  ================  ================  ================

block-route-13 was routed with block-clock-18's settings, and block-route-14 with
block-clock-22's (``SAALE_CLOCK_GATE_SINKS`` of 12). A clone of 24 registers in the south
strip loaded 34 fF at global route, with 112 ps of slew at its registers at SS.
