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
IR drop, VDD                           0.72%           0.73%
cells (placed)                         31,967          31,696
=====================================  ==============  ==============

The clock pin at the middle of the edge gives the routed tile's model a clock tree path of
175.6 to 235.9 ps at SS (tile-route-8: 180.5 to 268.1 ps).
