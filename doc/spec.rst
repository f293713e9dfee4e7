Saale-TCL specification
=======================

Saale-TCL is hardened in two levels on ASAP7 at 1.0 GHz: ``saale_tile``, one fit tile with
its window buffer, eight copies, and ``saale_tcl``, the block, which holds track selection,
template fetch, the template SRAMs, window distribution, result collection, AXI4-Lite, clocks
and resets. What is seen at the block's ports is in the interface document. This document
gives how the block is built, and derives its sizes and margins.

Tile ports
----------

The tile is identical in all eight places and does not know its index. Every tile input
is driven from a register of the block, and every tile output feeds a register of the
block, so that a path crosses the tile boundary in one cycle with a budget on each side.

========================  ===  ==============================================================
port                      dir  use
========================  ===  ==============================================================
``clk``                   in   core clock
``rst_n``                 in   synchronous reset, active low, from the block's reset pipeline
``scan_en``               in   scan shift enable
``test_mode``             in   test mode (clock gates open)
``scan_in[1:0]``          in   scan chain inputs
``scan_out[1:0]``         out  scan chain outputs
``win_valid``             in   an accepted window row (already checked by the block)
``win_data[63:0]``        in   the row's beat, as at the block's pins
``win_close``             in   the window of crossing ``win_close_xing`` has closed
``win_close_xing[4:0]``   in
``tpl_valid``             in   a template for one of the tile's tracks
``tpl_xing[4:0]``         in   the track's crossing
``tpl_n[5:0]``            in   the track's number n
``tpl_id[11:0]``          in   the track identifier
``tpl_data[463:0]``       in   ``NUM_HYP`` template words, hypothesis h in bits 232h+231:232h
``tpl_credit``            out  a template buffer entry has freed (one pulse an entry)
``res_valid``             out  a result
``res_data[95:0]``        out  the result record, as at the block's pins
``res_credit``            in   the block has taken a result from its queue for this tile
``dup_row``               out  a repeated row was dropped
========================  ===  ==============================================================

Window close follows the same pipeline as the rows, so every accepted row of crossing c
reaches the tile before the close of c.

The block starts with 3 template credits and ``RES_QUEUE`` = 2 result credits for each
tile. A tile sends a result only while it holds a result credit, and the block frees one
with ``res_credit`` as it moves a result of that tile to an output lane.
