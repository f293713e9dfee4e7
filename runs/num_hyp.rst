Choice of NUM_HYP
=================

The requirements set the block at about 208,000 placed cells (eight tiles and the block's
own cells) and accept one to three fit hypotheses a track, the parameter that moves the size
most. We counted cells with ``NUM_HYP`` = 2 at the first synthesis and placement of both
levels, and estimated the other two settings from a quick mapping of the tile alone.

Counts
------

The placed figures are from the flow's report after detailed placement (run
``tile-place-1`` and ``block-place-1`` in the table of runs), counting every standard cell
but taps, fill and macros. The tile's quick mapping is Yosys (``synth -flatten -booth``,
then ``abc`` on the SS libraries) with only ``NUM_HYP`` changed in the package.

=======  ====================  =====================  ================================
NUM_HYP  tile, quick mapping   tile, placed           block, placed (8 tiles + own)
=======  ====================  =====================  ================================
1        13,165                about 17,600 (scaled)  about 179,000 (estimate)
2        20,392                27,233                 258,390
3        28,109                about 37,500 (scaled)  about 340,000 (estimate)
=======  ====================  =====================  ================================

The block's own cells are 40,526 after placement at ``NUM_HYP`` = 2, against the
requirements' estimate of about 16,000. They are mostly registers: the window pipeline,
four-crossing record stores for eight tiles, the template broadcast registers and the
result queues, about 10,200 flip-flops at synthesis. The estimates for 1 and 3 scale the
placed tile by the quick-mapping ratio and keep the block's own cells at 38,000 and 45,000.

Choice
------

We keep ``NUM_HYP`` = 2. On cell count alone ``NUM_HYP`` = 1 lies nearer the target (29,000
under against 50,000 over), but the count at 2 is not settled: the block's own cells carry
repair buffers from a first placement at 84% utilization, and both levels change with the
timing fixes that followed. ``NUM_HYP`` = 2 also keeps the twelve SRAM macros that the
requirements name (four template SRAMs and eight window buffers) and the electron and
charged-hadron hypotheses. The choice stays open until the counts of the first routed
levels, and is taken again then by the same rule.

Counts at the tile's routing
----------------------------

The tile routed at RTL c6c098a has 30,023 cells (tile-route-4), and the block's own logic
after its clock tree 56,238, of which 11,655 are hold buffers (block-route-1). With eight
tiles the block stands at about 296,000 cells, 42% over the target. At ``NUM_HYP`` = 1 the
quick-mapping ratio (0.65) would give a tile of about 19,500 cells and the block about
210,000 with the same own logic, which lies nearer the target.

We keep ``NUM_HYP`` = 2. The requirements name twelve SRAM macros, and with one hypothesis
the block has ten (two template SRAMs and eight window buffers), and it loses the charged
hadron hypothesis that the requirements plan for. The count rule and the macro count
cannot both be met. The block's own logic is where the count is high: its hold buffers
come from the tile interface that the block's tree has not yet balanced, and its registers
from the window pipeline and the record stores. These counts are taken again once the
block routes.
