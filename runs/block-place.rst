Block placement
===============

block-place-1
-------------

The block at full size: eight tile macros from tile-place-1, four template SRAMs, 40,526
cells of its own. The worst register path ran from a fetch unit's registered credit
through each record store's request (a 20-to-1 mux of its head record), the round-robin
and the address mux into the SRAM address register::

  path   -430.4 ps  depth 22  g_set[0].u_fetch.credit[1]$_SDFF_PN0_/QN -> g_set[0].u_fetch.ram_addr[0]$_DFF_P_/D

Each record store now registers its request and head record from its next state, and the
tile's credit pulse enters without an extra register, so the fetch loop keeps its length.

block-place-2
-------------

::

  path   -529.7 ps  depth 15  scan_en -> g_set[0].u_fetch.word[236]$_DFF_P_/SE
  register   -252.9 ps  depth 10  u_collect.g_queue[0].read_slot$_SDFF_PN0_/QN -> u_collect.res_data[58]$_DFF_P_/D
  register paths failing: 230

Two causes. The flow's own mode timed ``scan_en`` and ``test_mode`` at 1 ns, a path of no
real mode (function holds both at 0, shift runs at 10 ns), and it bought buffers and SLVT
cells for 10,120 SE pins. The result collection was both wire and logic: the placer had put
the queues, the arbiter and the output registers in the middle of the column, 350 um from
their pins, and the grant was a serial priority chain.

Fixes for block-place-3:

- a multicycle of 10 (setup) and 9 (hold) on ``scan_en`` and ``test_mode`` in the flow's
  own mode only, with its reason; the sign-off modes are unchanged;
- collection queues with head and tail registers, a registered waiting flag, the
  round-robin pointer as a mask and one-hot grants from OR trees, with no added cycle;
- the 1,790 collection registers held beside tile 7, above the south strip, through global
  placement and then freed (``flow/collect_pull.tcl``, ``flow/collect_release.tcl``), so
  each tile's result crosses the column as a plain wire into its queue;
- the block's own flops cut by location into two chains of 5,083 and 5,082, chain 17
  ending on the 48 ``axi_clk`` flops behind a lockup latch on ``clk``.

block-place-3
-------------

::

  path    -52.6 ps  depth  6  scan_in[0] -> g_tile[0].u_tile/scan_in[0]
  path     20.7 ps  depth 15  g_set[1].u_record_relay.out_data[10]$_DFF_P_/QN -> g_set[1].u_fetch.g_store[3].u_store.request$_SDFF_PN0_/D
  path     21.0 ps  depth  3  u_window.tile_data[498]$_DFF_P_/QN -> g_tile[7].u_tile/win_data[50]

==========================  =============  =============
figure                      block-place-2  block-place-3
==========================  =============  =============
register WNS                -253 ps        +20.7 ps
register endpoints failing  230            0
all paths WNS               -530 ps        -52.6 ps
cells                       41,596         39,354
SLVT cells                  2,767          0
utilization                 58.3%          56.2%
==========================  =============  =============

The one failing path is a scan input into tile 0 at 1 ns in the flow's mode, a shift path
that needs the same exception as ``scan_en``. Not run: clock tree, hold, routing. The
lockup latch and the chain that crosses clocks are not yet judged by the sign-off
command. The block's own cells are still about 2.5 times the requirements' estimate of
16,000 (``num_hyp.rst``).

block-place-4: the outline for the 77.76 um tile
------------------------------------------------

The tile grew to 88.56 x 77.76 um to come back to 58%, and the block was laid out afresh
around it (specification, Floorplan): 143.1 x 715.5 um, the tiles flush with the west edge of
the core, the SRAMs flush with the east edge, a north strip of 8.1 um, channels of 6.48 um and
a south strip of 37.8 um, which leaves 19.1 um between the tile column and the SRAMs. The
first placement of this outline kept the old settings and ran outside the main build on the
netlist of block-route-2 (RTL 806490c) and the tile's placed views of the 73.44 um outline.
The one-pass probe (``make top-probe``) then still overflowed by 518,903 tracks::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3             1373604        880012           64.07%             1 / 223 / 328528
  Total          7818558       2522830           32.27%            17 / 328 / 518903

M3 was asked for 64% of its tracks over the whole block, so the strip was no longer short of
tracks on the whole. The overflow stood in one gcell column, at x = 89.5 um (23,333 tracks of
it), and in the columns over the tiles' east edge, where only M7 is left. The nets there
were the template wires: each runs from its output register to the same pin of four tiles,
every tile pin stands on the tiles' east edge at x = 89.6 um, and the router lays a net's
trunk along its pins. The 974 template trunks and the 256 template-write trunks, which do the
same along the SRAMs' west edge, shared one column each. The vertical span of all long wires
came to 1.15 m: the results (252,000 um), the template fan-out (223,000 um), the window rows
(139,000 um) and the template writes (104,000 um). Half of the result repeaters stood in the
strip (1,658 of 3,124), and the fetch units were packed into the strip at 55 to 60%.

Five fixes went into the flow:

- every tile pin of a template wire and every SRAM write-data pin gets a buffer of its own,
  level with the pin, and the buffers of one wire stand at one distance from the edge, which
  steps across the strip in 31 columns of 0.54 um (``flow/top_fanout_buffers.tcl``); timing
  repair keeps them (``SKIP_BUFFER_REMOVAL``);
- the repeaters of the result wires are moved into the channel nearest their height, each
  wire at a column of its own over the east 80 um of the tiles, so that results run south on
  M7 above the tiles (``flow/collect_repeaters.tcl``);
- the window pins stand above the tile column only, and the result queues are held in the
  south strip below it;
- M5 to M7 lose 10% of their tracks at global routing instead of the platform's 25%, M4 20%,
  M2 and M3 25% (``flow/top_grt_layers.tcl``, read by the probe too);
- placement density 0.5 instead of 0.62.

Outside the main build (with the tile LEF copied and grown to 77.76 um, and the buffers and
repeaters inserted on the placed database by hand) the probe fell step by step.
block-place-4 is the main build with all five in the flow, on RTL cd4d448 and the tile's
views placed at its new outline:

========================================================  =========  ========  ======
probe, one pass without congestion iterations             overflow   M3        max V
========================================================  =========  ========  ======
trial: new outline, old settings, 73.44 um tile views       518,903   328,528     223
trial: window pins, queues, layers, density 0.5             252,695   122,314     193
trial: and template fan-out buffers                         134,525    69,247      24
trial: and result repeaters in the channels                  67,199    35,716      20
block-place-4                                               106,825    58,491      24
========================================================  =========  ========  ======

Timing at SS with placement parasitics (``make top-report``)::

  tns max -72.07
  wns max -26.91
  path    -26.9 ps  depth  3  u_window.tile_data[376]$_DFF_P_/QN -> g_tile[5].u_tile/win_data[56]
  path     -7.6 ps  depth  4  u_window.tile_close_xing[4]$_DFF_P_/QN -> g_tile[0].u_tile/win_close_xing[4]

The tile's result port now comes from a register (RTL 8648e20), and no result path is among
the ten worst, with the repeaters in the channels. The worst are the window rows into tile 5
and the close crossing number, a register that synthesis shares between all eight tiles.

The overflow left stands beside the two SRAM pairs, where the strip's gcells are asked for 32
to 35 vertical tracks of 30, and over the tiles' east edge. A trial of the full router on the
same database, with the flow's 30 congestion iterations, had 21,378 tracks left after five
(the congestion report of iteration 5), moved onto the SRAMs and over the tiles, at about a
minute an iteration. We stopped it after seven.

block-place-5 and -6
--------------------

The probe of block-place-4 showed the register file's stage register beside the set 1 SRAMs
(its 256 flops at y = 170 to 232 um), so the read-back from set 0 ran down the strip through
set 1's trunks. block-place-5 holds it in the column between the two SRAM pairs, east of the
strip, through global placement (``flow/collect_pull.tcl``), widens the result repeaters'
columns to 80 um and lowers the density to 0.45. The probe fell to 84,820, but the strip
beside set 1 stayed at 50% and the window checks spread out::

  wns max -100.30
  path   -100.3 ps  depth 20  u_window.open_xing[4]$_DFF_P_/QN -> u_window.bad_rows[2]$_SDFF_PN0_/D

block-place-6 keeps the stage register's place and the columns and returns to a density of
0.5. The tile's routed views replaced its placed views in ``build/saale_tile`` while it ran, so
its netlist and floorplan had the placed views and its report the routed ones. That report
reads the tile's results as the worst paths::

  wns max -374.24
  path   -374.2 ps  depth 13  g_tile[0].u_tile/res_valid -> u_collect.g_queue[0].count[1]$_SDFF_PN0_/D
  1   31.4  454.3  454.3 ^ g_tile[0].u_tile/res_valid (saale_tile)
  1    0.7  127.6  581.9 ^ place33263/Y (BUFx3_ASAP7_75t_L)

The routed tile's model gives ``res_valid`` 454 ps after its clock pin at SS, its own tree
included (the clock tree path is 181 to 239 ps), and the placed figures have ideal clocks.
The tile's output then drove 31.4 fF into the channel, because the first repeater had been
moved there too, and the moved repeaters stood at columns of their own, so a wire ran west
in one channel and back east in the south strip. Its probe read 94,663 tracks.

block-place-7: on the routed tile
---------------------------------

block-place-7 was built from synthesis with the tile's routed views (RTL cd4d448). Two
changes came from block-place-6: the first repeater of a result wire stays beside the tile pin,
and the others move to the column of the wire's queue registers, so a result runs west in
one channel and straight south from there. The flow's lines::

  Stage register: 256 flops held between the SRAM pairs
  Fan-out buffers: 4630 on 1773 wires, 31 trunk columns
  Result repeaters: 2482 moved on 697 wires

The probe::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3             1263307        600804           47.56%             0 / 23 / 43934
  M5             1192655        497362           41.70%             0 / 11 / 16799
  M7             2477622       1024664           41.36%             1 / 11 / 13092
  Total          8448555       2778493           32.89%            16 / 48 / 75815

and the timing at SS with placement parasitics and ideal clocks::

  wns max -294.78
  path   -294.8 ps  depth  8  g_tile[0].u_tile/scan_out[0] -> scan_out[0]
  path   -133.8 ps  depth 12  g_tile[0].u_tile/res_valid -> u_collect.g_queue[0].count[0]$_SDFF_PN0_/D

The five worst paths run from the tiles' scan outputs to the south pins, which the flow's own
mode times at 1 ns. They are shift paths, like the scan inputs that already have the flow's
multicycle, but the block's flow SDC has no such exception for ``scan_out``. The worst
register path is tile 0's ``res_valid`` into its queue, 660 um south. The model counts the
tile's own tree into the output (its clock tree path is 181 to 239 ps at SS), and the block's
tree is to clock the tiles' pins that much ahead of the registers, which these figures with
ideal clocks do not show.

What is left of the overflow stands beside the set 1 SRAMs (x = 80 to 110 um, y = 200 to
290 um), where the strip's column nearest the tiles is asked for 34 to 38 vertical tracks of
30 in a gcell, and less beside set 0. This database was handed to the clock tree as it is.

A trial of the full router on it (30 congestion iterations, 6 threads) then stalled. The
congestion reports of iterations 5, 10 and 15 hold 19,004, 9,898 and 9,627 tracks, nearly all
beside the set 1 SRAMs, and each iteration took two to three minutes, so we stopped it after
15. A placement that held each set's record stores (2,000 cells a set) in the empty column
on the far side of its SRAM pair, to thin out the strip, did not converge in global
placement (overflow 0.14 after 2,100 iterations against 0.10 after 455 in block-place-7)
and was stopped too. Not run on any of these placements: the clock tree, hold, global and
detailed routing.

========================  ==============  ==============  ==============  ==============  ===============
figure                    block-route-1   block-place-4   block-place-5   block-place-6   block-place-7
                          (c6c098a)       (cd4d448)       (cd4d448)       (cd4d448)       (cd4d448)
========================  ==============  ==============  ==============  ==============  ===============
outline                   130.68 x 653.4  143.1 x 715.5   143.1 x 715.5   143.1 x 715.5   143.1 x 715.5
tile views                routed          placed          placed          mixed           routed
stage                     placed          placed          placed          placed          placed
setup WNS at SS           -397.7 ps       -26.9 ps        -100.3 ps       -374.2 ps       -294.8 ps (port),
                                                                                          -133.8 ps (reg)
setup TNS at SS           -101.7 ns       -0.07 ns        -0.69 ns        -54.4 ns        -2.80 ns
hold WNS at FF            --              --              --              --              --
probe overflow            --              106,825         84,820          94,663          75,815
DRC                       --              --              --              --              --
cells                     43,046          48,079          48,592          48,441          49,089
utilization               58.0%           41.4%           41.5%           41.5%           41.8%
SLVT                      0%              0%              0%              0%              0.0% (3 cells)
========================  ==============  ==============  ==============  ==============  ===============

The block-route-1 probe was run on its tree database (763,148 tracks), so it is left out here.
The cells count every standard cell but taps and fill, the fan-out buffers among them.
