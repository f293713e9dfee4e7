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
