Tile placement
==============

tile-place-1
------------

The first placement of the tile at full size (``NUM_HYP`` = 2), 1.0 GHz at SS with scan
flops swapped in and the clock gates of the RTL.

::

  tns max -6200.74
  wns max -86.74
  path    -86.7 ps  depth 24  u_fit.resid[0]$_SDFF_PP0_/QN -> u_result.g_entry[1].entry_q[81]$_SDFF_PN0_/D
  cells cells 27233 L 9625 R 17456 SL 152 other 0

The worst paths ran from the residual registers through the pick of the smaller residual,
the link compare against the picked threshold, the linked-energy limit and the neutral
subtraction into the result queue: four dependent steps in one stage. We moved the link
decision and both energies per hypothesis one stage earlier (they depend only on the
amplitude, the sums and the residual of their own hypothesis), so the pick stage only
selects. Latency is unchanged.

tile-place-2
------------

::

  tns max -13797.35
  wns max -58.34
  path    -58.3 ps  depth 25  u_fit.product_te[37]$_DFF_P_/QN -> u_fit.row_te[16]$_DFF_P_/D
  path    -57.7 ps  depth 25  u_fit.track_recip[27]$_DFF_P_/QN -> u_fit.scale_high[50]$_DFF_P_/D
  path    -53.3 ps  depth 25  u_fit.resid[0]$_SDFF_PP0_/QN -> u_result.g_entry[1].entry_q[31]$_SDFF_PN0_/D
  cells cells 27569 L 9643 R 17808 SL 118 other 0

======================  ============  ============
figure                  tile-place-1  tile-place-2
======================  ============  ============
WNS                     -86.7 ps      -58.3 ps
TNS                     -6.20 ns      -13.80 ns
cells                   27,233        27,569
SLVT share              0.6%          0.4%
======================  ============  ============

The worst slack fell while TNS grew. The failing endpoints are now spread over the row
sums, the S·R partial products and the pick, each about 25 levels deep. The tile is within 6% of the period at placement, before the
clock tree's timing repair. Not run: clock tree, hold, routing.

tile-place-3
------------

The tile's result port now comes from the queue head without an output register (for the
latency margin), which removed 96 flops.

::

  tns max -2988.44
  wns max -50.39
  path    -50.4 ps  depth 24  u_fit.post_te[23]$_DFF_P_/QN -> u_fit.model_low[48]$_DFF_P_/D
  path    -49.1 ps  depth 26  u_fit.amp[18]$_SDFF_PP1_/QN -> u_fit.model_high[47]$_DFF_P_/D

The worst paths are the A·S partial products of the residual, at 24 to 26 levels, 5% of
the period. They are left to the clock tree's timing repair for now. Not run: clock
tree, hold, routing.

The picture is ``saale_tile_placed.png``: the window buffer stands at the east edge beside
the pins on M4, with the M5 straps that the block feeds.
