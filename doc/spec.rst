Saale-TCL specification
=======================

Saale-TCL is the shower-shape track-cluster linker of one φ sector of the Level-1
calorimeter trigger. It is hardened on ASAP7 at 1.0 GHz in two levels: ``saale_tile``, a fit
tile with its window buffer, placed eight times, and ``saale_tcl``, the block around the
tiles. The chip places six copies of the block side by side, so the block is a tall, narrow
column between two neighbours. What is seen at the block's ports is given in the Saale-TCL
interface. This document gives how the block is built and derives its sizes and margins.
Figures marked as estimates come from cell counts and are redone from the first synthesis.

Design
------

==============  ============================================================  ================  ==================
level           contains                                                      placed cells      macros
==============  ============================================================  ================  ==================
``saale_tile``  window buffer, template buffer, sequencer, fit, result queue  31,696            one 64x64 two-port
                                                                                                register file
``saale_tcl``   track bus register, selection, record stores, two fetch       61,641 of its     four 256x256 SRAMs
                units, window distribution, result collection, registers      own
                and AXI4-Lite bridge, reset pipeline
total           eight tiles and the block                                     315,209           twelve
==============  ============================================================  ================  ==================

The requirements estimate 24,000 cells a tile, 16,000 of the block's own and 208,000 in all.
The placed counts above are measured on tile-route-9 and block-route-12. ``NUM_HYP`` stays 2,
which keeps both hypotheses and the twelve SRAM macros. The block's own cells are mostly
registers (the window pipeline, the record stores, the template broadcast registers and the
result queues) and, after the tree, 8,483 hold buffers. ``NUM_HYP`` at 1 would lie nearer the
estimate but drops the charged-hadron hypothesis and two of the macros (``runs/num_hyp.rst``),
so the planned size is corrected to the measured one.

The tiles use M1 to M5. The block routes up to M7, and its power grid is on M8 and M9.

A track takes this path through the block:

* Its record arrives on ``trk_in``. Selection keeps it, numbers it n and writes it into the
  record store of tile n mod 8.
* The fetch unit of the tile's half of the column reads the track's template words and
  sends them to the tile's template buffer.
* Its five window rows arrive on stream n mod 8, are checked on their way down the column and
  are written into the tile's window buffer.
* Once the template and all five rows are in the tile, the sequencer reads the rows into the
  fit, one a cycle.
* The result waits in the tile's result queue until the block has room for it, and leaves
  on one of the two result lanes.

The sizes are those of the RTL package, except where the table names a unit:

===================  ======  ==============================================================
name                 value   use
===================  ======  ==============================================================
``NUM_HYP``          2       fit hypotheses, 1 to 3 accepted, one SRAM a hypothesis and set
``NUM_TILES``        8
``NUM_SLOTS``        5       tracks a tile and crossing
``NUM_LANES``        4       track records a bus cycle
``TPL_ENTRIES``      3       template buffer entries a tile
record banks         4       crossings held in the record store of a tile
window banks         2       crossings held in the window buffer of a tile
tile result queues   4 + 4   fitted and lost results held in a tile
``RES_QUEUE``        2       block result queue a tile, and the tile's result credits
result lanes         2       96-bit results a cycle
===================  ======  ==============================================================

Rates
-----

A crossing lasts 25 cycles, and the block links up to 40 tracks in each, five a tile. At that
load:

==========================  ================  ========  ========================================
resource                    use a crossing    capacity  note
==========================  ================  ========  ========================================
track bus                   40 kept records   100       at least 10 bus cycles of records
window stream (one a tile)  25 rows           25        one row a cycle
tile row reads              25                25        busy in every cycle
fetch unit SRAM slots       20 reads          25        5 spare slots for template writes
result lanes                40 results        50        80%
==========================  ================  ========  ========================================

A tile at full load reads a row in every cycle, so a cycle that a tile loses is not made up
within the crossing and carries into the next one. For that reason a lost track takes no read
cycles, and the template buffer has to hold the next template before the current track ends.
The hypotheses of a track sit in separate SRAMs that are read together, so ``NUM_HYP`` does
not change the fetch rate.

The template buffer refill is a loop. A freed entry is valid again 6 cycles after the last
read of its track (tile credit register, block credit register, SRAM address, SRAM read,
output register, entry write), and the round-robin can add up to 3 cycles while it serves the
other three tiles of the unit. The two tracks still buffered cover 10 cycles of reads, so with
three entries the loop has one cycle of slack. With two entries only 5 cycles would be covered
and the tile would idle for up to 4 cycles a track.

Tile
----

Window buffer
~~~~~~~~~~~~~

The 64x64 two-port register file holds two banks of 32 entries, chosen by bit 0 of the
crossing's order (see Selection). A row is written at entry 5 slot + row of its bank, so 25
entries of a bank are used. Each bank has a crossing tag (the order), 25 presence bits and a
closed flag:

* The first row of a newer crossing in a bank clears the bank and tags it with that crossing.
* A row whose (n, row) is already present is not written and pulses ``dup_row``.
* The close of a crossing sets the closed flag of its bank.

Since the rows of a crossing come in one window of 25 cycles at a constant offset (see the
Saale-TCL interface, section Window of a crossing), the first row of crossing c+2 can reach
the pins 26 cycles after the last cycle of the window of c, and it takes the same path to the
buffer as the rows of c. The latency recount below gives the last read of c 28 cycles after
that cycle in the worst order after an idle tile, and a tile at full load carries up to 2
more cycles from crossing to crossing (the testbench measures 46 against the table's 44), so
a bank is reused on the edge of its last read. The testbench's runs on RTL cd4d448
(bench-13) saw the first row of c+2 meet c's last read on one entry 174 times in 8 of the
12 runs, and never a read after such a write. The kit's views do not state what the register
file returns in that case, and with a model that returns the new word that RTL fails those
8 runs.

The buffer therefore never writes the entry that it reads in the same cycle. It has a holding
register for one row (address and word) beside the register file's write port:

* A row whose entry is read in its arrival cycle goes into the holding register.
* In every cycle the held row is written first, unless its entry is read in that cycle. The
  arriving row is written only if the port is free and its entry is not read, and otherwise
  it is held.
* The presence bit is set on arrival as before, whether the row is written or held.

No read can meet a write, since the port compares the read address before every write. A
fit reads entries 5 slot to 5 slot + 4 in consecutive cycles and the next fit starts at
5 slot', so no entry is read in two consecutive cycles, and a held row that meets the read in
one cycle is written in the next. When a held and an arriving row both wait, at most one of
them meets the read, so one of them is written and the holding register never needs a second
place. Two rows for the same entry are the one exception, and then the arriving row replaces
the held one because it is the later write. A row that arrives in cycle t is therefore written
on the edge of t, t+1 or t+2, and on t+2 only if its entry is not read there. The first read
of its own crossing comes on the edge of t+2 at the earliest (presence register, then read
enable register), so every read finds its row without forwarding, and the read path is
unchanged. No row is written earlier than on its arrival edge, so no read of c comes after
the write of a row of c+2 to its entry. The hold adds no cycle to any order, and the latency
recount is unchanged.

Template buffer
~~~~~~~~~~~~~~~

The buffer has three clock-gated entries, each with the track's crossing, n, identifier and
its ``NUM_HYP`` template words. A template is written into the lowest free entry, and the
order of loading is kept in one age bit a pair of entries. The tile pulses ``tpl_credit``
once for each entry that frees. When two entries free in one cycle (a lost track and the end
of a fit) the second pulse follows a cycle later.

Sequencer
~~~~~~~~~

A buffered track is ready to fit when its bank holds its crossing and all five of its
presence bits are set. It is lost when its bank is closed with a row missing, or when the bank
already holds a newer crossing, that is when the bank's order less the track's is 1 to 15
modulo 32. Among the ready and lost tracks whose queue has a free place
(see Result queue and credits) the sequencer starts the one loaded first, which is the oldest
crossing and then the lowest slot, because the fetch unit sends templates in that order. A
track without a place does not hold back younger ones, so a lost track that waits for a lost
place takes no read cycles from the fits loaded after it. Fits share one queue and the read
port, so among themselves they still start in loading order.

A fit reads rows 0 to 4 in five consecutive cycles. The next track can be started in the
cycle of the last read, so reads run back to back. A lost track is retired in the cycle in
which it is picked. It takes no read, frees its entry, and its result (``lost`` = 1, fit fields
zero) goes to the result queue.

At the close of a crossing the tile reports the slots that are still missing a row
(``close_mask``). The block then sends the records of those slots that it has not yet fetched
on the drop port, without a template. They wait in a drop buffer of two entries, which the
tile frees with ``drop_credit``. The sequencer retires a drop in a cycle in which it picks no
buffered track and the lost queue has a free place. Otherwise the drop waits.

Datapath
~~~~~~~~

=====  ===============  ================================================================
stage  name             work
=====  ===============  ================================================================
1      data             window buffer read, the row's fractions travel beside it
2      row buffer       ETs and fractions registered
3      products         t E for five columns and each hypothesis, E², row ΣE
4      row sums         the five columns summed
5      accumulate       S_h, Q and ΣE, one row a cycle
6, 7   amplitude        S_h R as two partial products, then round and saturate
8, 9   residual         A_h S_h as two partial products and the linked energy, then
                        1024 Q - A_h S_h with rounding and saturation, pick, link and split
10     tile queue       result written into its queue, and into the result register
                        that drives ``res_valid`` and ``res_data`` when it leaves next
=====  ===============  ================================================================

The accumulation is a loop of one cycle. Tracks are at least five cycles apart, so the sums
and the track's fields are held from the end of accumulation for the whole post-fit instead
of moving stage by stage. The multipliers of stages 6 and 8 are split in halves to fit the
cycle. The accumulate loop and these multipliers are where SLVT is expected.

Result queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Fitted results and lost tracks wait in two queues of four places. A track reserves a place in
its own queue from the cycle in which it is started until its result is sent, and the
sequencer starts a track only while its queue has a free place, so the fit never stalls. The
tile sends its results in the order in which it started or retired the tracks. A lost track
therefore leaves after every fit started before its pick and ahead of every fit started after
it. The tile sends a result while it holds a result credit. It starts with ``RES_QUEUE`` = 2
credits, and ``res_credit`` returns one.

A lost track is known one cycle after its pick, a fit 15 cycles after its start. Sent as soon
as they are known, the lost tracks of crossing c+1 would take the tile's credits and its places
in the block queue while the last fits of c are still in the fit pipeline, and those fits
would then wait behind them at the lanes. Sent only after every waiting fit, the lost tracks
of c would instead wait for the fits of c+1, which start while they are held. For this the
result unit counts the fits that are started and not yet loaded into the result register, and
each lost entry keeps the number of them that are ahead of it. With a single count of places
for both queues, lost tracks held this way would keep the sequencer from starting fits.

The result port is driven by a result register, which in each cycle is loaded with the result
that leaves in the next one:

* the head of the lost queue, once no fit is left ahead of it,
* else the head of the fit queue,
* else a fit that finishes in this cycle,
* else a lost track retired in this cycle, if every fit started before it has been loaded.

It is loaded only if a credit is left for the next cycle, and a credit returned on
``res_credit`` in this cycle counts. A result therefore leaves in the same cycle as it did from
the queue head, while the port is driven from flops. A result that passes straight into the
register is still written to its queue, and the head moves past it, so ``res_credit`` does not
reach the queue's clock gates. The register is zero between results.

Tile ports
----------

The tile is identical in all eight places and does not know its index. Every tile input
is driven from a register of the block, and every tile output feeds a register of the
block, so that a path crosses the tile boundary in one cycle with a budget on each side.
Every output of the tile comes straight from a flop, with no logic after it: the result
register, the close report, ``tpl_credit``, ``drop_credit`` and ``dup_row``. ``scan_out`` is
tied off in the RTL and driven by the last flop of its chain once the flow has stitched it.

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
``win_data[63:0]``        in   the row's beat, as at the block's pins, with the crossing's
                               order in bits 63:59 in place of its number
``win_close``             in   the window of crossing order ``win_close_order`` has closed
``win_close_order[4:0]``  in
``close_valid``           out  the tile has applied a close
``close_order[4:0]``      out  its crossing order
``close_mask[4:0]``       out  slots of that crossing with a row missing
``tpl_valid``             in   a template for one of the tile's tracks
``tpl_xing[4:0]``         in   the track's crossing number
``tpl_order[4:0]``        in   the track's crossing order
``tpl_n[5:0]``            in   the track's number n
``tpl_id[11:0]``          in   the track identifier
``tpl_data[463:0]``       in   ``NUM_HYP`` template words, hypothesis h in bits 232h+231:232h
``tpl_credit``            out  a template buffer entry has freed (one pulse an entry)
``drop_valid``            in   a record of a slot reported at the close, lost without a template
``drop_xing[4:0]``        in   its crossing
``drop_n[5:0]``           in   its number n
``drop_id[11:0]``         in   its track identifier
``drop_credit``           out  a drop buffer entry has freed
``res_valid``             out  a result
``res_data[95:0]``        out  the result record, as at the block's pins
``res_credit``            in   the block has taken a result from its queue for this tile
``dup_row``               out  a repeated row was dropped
========================  ===  ==============================================================

Window close follows the same pipeline as the rows, so every accepted row of crossing c
reaches the tile before the close of c.

The block starts with 3 template credits and ``RES_QUEUE`` = 2 result credits for each
tile. A tile sends a result only while it holds a result credit, and the block frees one
with ``res_credit`` as it moves a result of that tile to an output lane. Results and credits
pass a relay register of the block beside the tile (see Result collection).

Port budgets count from the mean clock arrival at the registers of each level, as the
sign-off command reads them once the trees are built, so a register that launches or captures
at a port is timed against its own level's mean and not against the clock pin. The tile's
budgets follow from the block's floorplan (run tile-budget-1):

====================  ============  ==========================================================
ports                 outside       block side
====================  ============  ==========================================================
data inputs           400 ps        clock-to-output of the block register, about 300 um of
                                    buffered wire along a fetch set's four tiles, half the skew
``res_credit``        500 ps        from the collection queues in the south strip, up to about
                                    660 um from tile 0
every output          600 ps        wire to the south strip, the queue's enable logic and its
                                    clock gate's setup, and skew
====================  ============  ==========================================================

The minima are 0, since hold is repaired at the block. With 600 ps outside and 30 ps of
uncertainty the tile keeps 370 ps for its outputs, so each must come straight from a flop.

The result and credit budgets were derived for wires that cross the column. With the relay
registers beside the tiles these paths start and end beside the tile, so the budgets should
leave room. They are kept as derived and have not been derived again for the relays.

Block
-----

Track bus
~~~~~~~~~

``trk_in`` is registered once into ``trk_out``. The register has no reset. It is placed in the
south strip between the west and east pins. Since block-route-16 every one of its 256 flops is
held there through global placement, in the bottom rows east of the tile column, with the
inverter on its QN output beside it (``flow/collect_pull.tcl``): the placer had pulled 15
flops 300 um north toward the selection logic, and ``trk_in[5]`` then missed setup by 80.0 ps
at SS on final-14.

The fields that selection decodes (each lane's valid bit and sector, and lane 0's crossing
number, 25 bits) are registered a second time from the same bus word, in a head register that
the placer puts beside the decode. On block-route-16, where selection still read them from the
bus register in the south strip, the decode's paths ran up the strip, back to the south and
up again, and missed setup by 77.8 ps at SS after detailed routing (``trk_out[2]`` to
``a_kept[1]``). The template address and track id of each record are only copied, one
register to the next, and are still taken from the bus register.

Selection
~~~~~~~~~

Selection follows the rules of the Saale-TCL interface, section Selection. A crossing start
is found from lane 0's crossing field in the bus register. One cycle later the kept records of
the four lanes are numbered and sent to their tiles. Consecutive numbers go to different
tiles, so a tile receives at most one record a cycle. Each kept crossing takes the next of
four record banks in turn, and the bank number travels with its records.

Crossing numbers need not follow one another, so selection also counts crossing starts, and
the count modulo 32 is the crossing's order. The order goes with the bank to the fetch units
and from there with each template, with the window state to the window distribution, which
sends it to the tiles in the crossing field of each row, and with every close. The tiles and
the record stores tell crossings apart and judge their age by the order alone. The crossing
number only matches rows to the open window and goes into the results. The start of the
next crossing tells the record stores that the bank's crossing has ended. Selection also
keeps the row window of the current and the previous crossing, from which it sends the window
state and the close of each crossing to the window distribution.

Record store
~~~~~~~~~~~~

Every tile has a record store of four banks of five slots. A slot holds the template address
and the track identifier (20 bits), so a store holds 400 bits in clock-gated entries. A fetch
pointer walks through the slots of a bank in order and through the banks in turn. A bank is
released once its last record has been fetched and its crossing has ended on the bus.

The tile's close report marks the reported slots in the bank whose crossing order it names. A marked
record at the fetch pointer is sent to the tile's drop port in place of a fetch, one a cycle
while the store holds a drop credit (two after reset). Without this, the records of a
crossing whose rows never come would still wait for their templates after the close, at one
fetch a tile every four cycles, and hold back the templates of the next crossing. The marks
of a bank are cleared when the bank takes a new crossing, since a report can also arrive
after the bank has been released.

Four banks are needed because three crossings can be live in a tile with rows trailing by a
whole crossing (``ROW_OFFSET`` = 25). While crossing c is fitted, the records of c+1 wait for
their rows and those of c+2 arrive. Crossing c's fifth template is fetched only when its
second track has been read, about 14 cycles after the start of c+2, while c+2's record n = 32
can reach the store 12 cycles after that start. With two banks it would overwrite c's record.

Fetch units
~~~~~~~~~~~

There are two fetch units. Set 0 serves tiles 0 to 3 from the north copies of the tables, and
set 1 serves tiles 4 to 7 from the south copies. A set has one 256x256 SRAM a hypothesis.
Records, commands and answers between the south strip and a set pass through one relay
register.

A tile requests a fetch when the record at its fetch pointer is present and it holds a
template credit. It starts with 3 credits. A round-robin picks one request a cycle. The
fetch registers the address, reads the ``NUM_HYP`` SRAMs of the set at that address, and
loads the words into an output register beside the macros. That register drives the four
tiles of the set with one ``tpl_valid`` a tile. Bits 255:232 of a word stay in the block.

Template writes and read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A COMMIT with READ = 0 is sent to both sets. Each set writes its copy into the SRAM of
hypothesis HYP in its next cycle without a fetch, and the commit is answered once both sets
have reported. Fetches always go first, and at full load a set has 5 cycles without a fetch
in a crossing, so a commit waits only for the next of them. A COMMIT with READ = 1 reads the
selected copy in the same way and loads the word into the staging registers.

Window distribution
~~~~~~~~~~~~~~~~~~~

Each stream has a separate pipeline: an input register in the north strip, two further
registers, and the tile register beside its tile. The rows are checked in the third stage,
where they meet the window state of the same bus cycle, which selection sends up from the
south strip. Accepted rows go on to the tile, and rejected rows are counted. The close of a
crossing is sent to all tiles in the first bus cycle after its window and reaches each tile
in the same cycle as the window's last possible row. The tile applies the row first.

Result collection
~~~~~~~~~~~~~~~~~

The block has a queue of ``RES_QUEUE`` = 2 results for each tile. An arbiter takes the
first two waiting queues from a round-robin pointer, one result a tile and cycle, so that the
results of a tile keep their order. Each queue keeps its head in a register and its waiting
flag registered, and the two grants are one-hot, so the granted heads go through an AND-OR
straight into the output registers at the pins. ``res_credit`` pulses the cycle after a take.
The result and lost-result counters count at the output registers.

The queues stand in the south strip, up to about 650 um from tile 0. Wired straight, tile 0's
``res_valid`` missed its queue's clock gate by 115.5 ps and the queue's credit missed tile 0
by 64.7 ps (block-route-3). Each tile's ``res_valid``, ``res_data`` and ``res_credit`` therefore
pass one relay register beside the tile (RTL df1bb00), so that the long wire runs between two
block flops with a whole cycle. The relay registers of a tile take the tile's own reset leaf,
and the data relay has no reset, since a queue loads data only with a valid.

The relays lengthen the credit loop from 3 to 5 cycles. For a result that leaves the tile
in cycle X and is granted at once:

=======  ===================================================================
cycle    event
=======  ===================================================================
X        result on the tile's ``res_valid``
X+1      in the relay register
X+2      waiting in the block queue, granted
X+3      at the pins, and ``res_credit`` from the collection register
X+4      ``res_credit`` at the tile through its relay, result register loaded
X+5      the next result on the credit
=======  ===================================================================

At most two results of a tile are on their way from its port until their credits return,
so the block queue of two never overflows. Two credits still carry the fits at full load:

- A tile starts a fit at most every 5 cycles (five row reads), so its fits finish at least 5
  cycles apart, and the credit of one result is needed again by the result two behind it, at
  least 10 cycles later.
- The loop takes 5 of these cycles, so a result may wait 5 cycles at the lanes before its
  tile stalls. The lanes drain the results of eight tiles finishing together in 4 cycles.
- The lanes carry 40 results a crossing against 50, one result every 5 cycles a tile on
  average, against two in 5 cycles on the credits.

Lost tracks retire one a cycle, and a burst of them leaves at two results in 5 cycles, so
fits can wait for credits behind such a burst. Lost tracks wait in their own queue of four
and take no fit cycles, so the fit rate holds, and the testbench measures 40 tracks a
crossing with the relays (run bench-16). A monitor in a scratch copy of the testbench saw no
fit wait for a credit in the runs without lost tracks.

Configuration and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The registers, the staging word and the counters are on ``clk``. The AXI4-Lite slave on
``axi_clk`` serves one transfer at a time. Its readies are registered and raised for one cycle
once the valids are seen. It holds the request and passes it to the core by a four-phase
handshake (``req`` and ``ack``), whose fields are held while the strobe is high. The slave
starts a transfer only while it sees ``req`` and ``ack`` low and ``core_ready`` high. The core
holds ``core_ready`` low while it serves a request whose ``req`` has fallen before the answer,
which only an AXI reset can cause, so no later transfer is started during that service or
takes its answer. A write to CTRL also pulses ``ctrl_written``, which stops selection until
the next crossing start.

Clocks, resets and modes
------------------------

===========  ========  ===============  ==================  =====================================
clock        func      shift            uncertainty         note
===========  ========  ===============  ==================  =====================================
``clk``      1.0 GHz   100 MHz          30 ps setup, 8 ps   setup at SS 0.63 V 100 C with 5% OCV,
                                        hold                hold also at FF
``axi_clk``  500 MHz   100 MHz          60 ps               asynchronous to ``clk``
===========  ========  ===============  ==================  =====================================

In function ``scan_en`` and ``test_mode`` are 0. In shift both are 1 and all clock gates are
open. Shift timing holds ``test_mode`` at 0 instead, since the timer passes no clock edge
through a gate whose test enable is held at 1, so the clock reaches the gated registers
through the same cells. Every flop but the first stage of each two-flop synchroniser is on
one of 18 scan chains (two a tile and two for the block), stitched by the flow. A first stage
takes an asynchronous input and may feed only its second stage, so the six of them (the two
resets, the request, the acknowledge and the ready level of each side) stay off the chains.
Clock gates use the kit's integrated clock gate, with ``test_mode`` as its test enable. They
gate the record store entries, the template buffer entries, the fit's held
operands, the fetch output register, the result queue entries and the staging words.

The scan inputs reach only the SI pins of scan flops whose SE follows ``scan_en``, directly
or through the tiles' pins, and the lockup latch of chain 17 reaches only the SI pin of the
first register on ``axi_clk``. In function mode ``scan_en`` is 0, so none of them is
observed there. The tile's Liberty view keeps the setup checks of its scan inputs without
that condition, so the block's function SDC declares setup from the scan inputs false and
bounds the lockup latch like the other crossings. ``scripts/check_scan.py --structure``
proves the isolation on the netlists of both levels.

Resets
~~~~~~

``rst_n`` passes a two-stage synchroniser on ``clk``, then a register in the middle of the
column, then one leaf register a tile and a block unit. All leaves are at the same depth, so
all parts leave reset on the same edge. Assertion takes the same path as release, and all
core resets are synchronous from the leaves. ``axi_rst_n`` passes a two-stage synchroniser on
``axi_clk`` into the AXI slave.

These signals cross between the clocks, and no other:

==============  ==================  ==============================================================
signal          direction           meaning, fields held while it is high
==============  ==================  ==============================================================
``rst_n``       pin to ``clk``      core reset
``axi_rst_n``   pin to ``axi_clk``  AXI reset
``req``         AXI to core         a transfer, with address, write data, direction and strobes
``axi_ready``   AXI to core         the AXI side is out of reset
``ack``         core to AXI         the answer, with read data and error
``core_ready``  core to AXI         the core is out of reset, has seen ``req`` low and serves no
                                    request whose ``req`` has fallen
==============  ==================  ==============================================================

Each of them passes a two-stage synchroniser.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The interface asks for ``rst_n`` low for 16 cycles of ``clk`` and ``axi_rst_n`` low for 8
cycles of ``axi_clk``. The leaves see the pin's pulse delayed and at most one cycle
shorter, and a synchronous reset needs one cycle, so the lengths are set by the handshake between the
clocks. We count from the pin in nanoseconds, taking the worst case at each synchroniser
(a first sample that is missed).

Core reset, with a transfer waiting for its answer:

* The leaves are in reset 5 ns after the pin (two synchroniser stages after a missed sample,
  column and leaf register), and ``core_ready`` falls at 6 ns.
* The AXI side sees it at 12 ns, answers SLVERR and drops ``req`` at 14 ns.
* The core sees ``req`` low at 17 ns at the latest.
* With 16 cycles at the pin the leaves hold the core in reset up to the edge at 20 ns at the
  earliest, so the core leaves reset with the handshake idle. A pulse of 13 cycles would be
  enough, which leaves 3 cycles of margin.

AXI reset, with the core answering:

* The AXI slave is in reset from 8 ns and drops ``req`` and ``axi_ready``.
* The core sees ``req`` low at 11 ns and drops ``ack`` at 12 ns. If it is still serving the
  request, also one that it took at 11 ns from the last high sample, it drops ``core_ready``
  at 12 ns instead. The AXI side sees either at 16 ns at the latest.
* With 8 cycles at the pin the slave runs again from the edge at 22 ns at the earliest, after
  the handshake is idle. A pulse of 6 cycles would be enough, which leaves 2 cycles of
  margin.

A commit that the core has started is not stopped by an AXI reset. If the core sees ``req``
low before both writes are done, it finishes them with ``core_ready`` low, raises ``ack`` for
one cycle, and drops it on the edge that raises ``core_ready`` again. The AXI side accepts no transfer until it sees ``core_ready``
high and ``ack`` low, so the first transfer after the reset waits for the commit and is then
served normally. A core reset stops a commit, which may then have written one copy only.

Latency
-------

T is the later of a crossing's last kept record and its last accepted row, at the pins. The
interface requires the last result by T + 48, and we keep at least 4 cycles of margin. The
count below follows the implemented stages of the window distribution, selection, the record
relay, the fetch unit, the tile's window bookkeeping, sequencer, fit and result queue, the
result relay and result collection.

In the worst order for the rows, the three buffered tracks of each tile complete last, at
T-2, T-1 and T, and the tile's other two tracks wait for a free template entry. All eight
tiles finish together.

=======  ====================================================  =====================================
cycle    event                                                 stages
=======  ====================================================  =====================================
T-2      first of the three buffered tracks has its last row
T+2      the row at the tile port                              north input register, two stages,
                                                               tile register
T+3      presence bit set, track started                       presence register
T+4      first read                                            read enable register
T+28     last of the tile's 25 reads                           reads back to back
T+38     result at the tile output                             10 fit stages, result register
T+39     result in the relay register beside the tile          relay register
T+41     first two of the eight results at the pins            block queue and output registers
T+44     last result at the pins                               8 results drain in 4 cycles
T+48     budget                                                margin 4
=======  ====================================================  =====================================

The other orders:

===========================================================  ===========  ======
order                                                        last result  margin
===========================================================  ===========  ======
three buffered tracks completing last, ``ROW_OFFSET`` = 0    T+44         4
the same with rows trailing by a whole crossing (25)         T+44         4
all 40 records in the last 10 cycles, rows early             T+42         6
records late and rows in the worst order together            T+44         4
``NUM_HYP`` = 3                                              unchanged
===========================================================  ===========  ======

For late records the last tile is tile 7. Set 1 receives its first records at T-8, they are
in the store 5 cycles later (bus register, selection, record register, relay, store), the
round-robin serves tile 7 three cycles after tile 4, and a fetched template is in the tile 4
cycles after its grant. Tile 7 reads from T+5 to T+29, and the results of the tiles leave
staggered without a queue at the lanes. With ``NUM_HYP`` = 3 the pick among three
residuals stays in stage 9, so no stage is added. The testbench's latency run drives these
orders and prints the worst latency it sees.

A first count from the RTL gave T+45, one cycle short of the margin, because the window path
has one more stage than planned, the sequencer starts a track from the registered presence
bit, and the fit has a separate row buffer. We took the lane register out of result
collection: the round-robin grant now selects the queue heads straight into the output
registers, which restores the 4 cycles.

The count above is for one worst order after an idle tile. At full load a tile has no
spare cycle, so a cycle that it loses waiting for rows or templates is carried into the
crossings after it, and the testbench measures more than the table. With the tile's
output register also taken out (the queue head drives the tile's result port), the
testbench at commit fa7d700 measured a worst latency of 45 in its workload run and at most
45 in the order, latency and errors runs (run bench-3 in the table of runs). After crossings
whose tracks on four tiles are all lost, the lost run measured 49 to 50 there, for two
reasons. The lost tracks of slots 3 and 4 still waited for template fetches after the
close, and the lost tracks of a crossing entered the tile's result queue ahead of the last
fits of the crossing before. With the close report and drop port, and the separate queue for
lost tracks, run bench-4 measured 46 in the lost run and at most 45 in every other run. A
later order of the lost run (bench-8), late records and rows with every tile's tracks lost
in every other crossing, measured 49: the lost tracks of a close left their tiles while the
last fits of the crossing before were still in the fit pipeline, and those fits then waited
behind them in the block queues. Since lost tracks leave only after the fits started before
them, with a place of their own in the tile (run bench-11), the lost run measures 45 and the
order run 41, and every other run is unchanged.

The tile's result register (run bench-10) is loaded one cycle ahead with the result that
leaves next, so it adds no cycle. In all twelve runs every tile sent the same results in the
same cycles as from the unregistered queue head.

The relay registers beside the tiles (see Result collection) add one cycle to every order,
so the worst order after an idle tile now ends at T+44 and keeps exactly the 4 cycles of
margin. Every run of the testbench moved by that one cycle (run bench-16 against bench-15):

=====================================================  ========  ========
runs                                                   bench-15  bench-16
=====================================================  ========  ========
workload, errors, resets (both), registers, lost       45        46
latency, select, vectors                               44        45
enable                                                 43        44
order, commit                                          41        42
the lost run's late, lost and early crossings          43        44
=====================================================  ========  ========

Floorplan
---------

Outline
~~~~~~~

Utilization is counted as the floorplan tool counts it: the area of every instance over the
core area. At the block that includes the eight tile macros and the four template SRAMs, as
the tile's own figure includes its window buffer. A tile starts at 58% and the block at 52%,
both at the floorplan, before timing repair. The outline follows from the frozen areas (see
Outline from the frozen areas below) and from the arrangement of the tile column.

The tiles stand in one column flush with the west edge of the core, tile 0 in the north, and
the template SRAMs flush with its east edge, pins west. Between the two columns a strip holds
the fetch units, the record stores, the template output registers and their fan-out buffers,
with the tiles' pins on its west side and the SRAMs' pins on its east side. Beside each SRAM
pair it carries the set's 464 template trunks, the 256 write trunks to all four SRAMs and the
256 read-back wires of the set. Each set's SRAM pair is centred on the span of its four tiles,
set 0 beside tiles 0 to 3 and set 1 beside tiles 4 to 7.

The tiles stand on a 2.16 um grid, the least common multiple of the row height (0.27 um) and
the M4 and M5 pitch (0.048 um), because the macro placer moves a macro onto the pin grid and
would otherwise leave the tiles off the rows and unevenly spaced. The column of eight tiles
and seven channels of 8.64 um is 682.56 um tall. Of the core's width, the tiles take 88.56 um
and the SRAM column 33.25 um, and the strip takes the rest. Of its height, the south strip
keeps the 50.76 um that the track bus pins (16.4 um of M6 edge on each side, see Pins), the
bus registers, selection, the result queues, the registers and the AXI slave need, and the
north strip takes the rest:

- The north strip holds the window's input and middle registers (1,040 flops) in its bottom
  rows, just above tile 0, so that they are clocked with tile 0's registers. Their input
  wires cross the strip from the pins.
- A channel holds the check registers of the window rows whose halfway point lies nearest to
  it (65 a stream).
- The west part of the strip holds, beside each tile's pins, the tile registers of its window
  row and its result relay (see Window path).

======================================  ====================================================
item                                    size
======================================  ====================================================
die                                     168.696 x 843.48 um (5:1), 142,291 um²
core                                    166.536 x 841.32 um, inset 1.08 um, 140,110 um²
tile                                    88.56 x 77.76 um (288 rows), 58.3%
tile column                             8 tiles and 7 channels, 682.56 um
north strip                             108.0 um (400 rows)
channels between tiles                  8.64 um (32 rows), at most 10 um
south strip                             50.76 um (188 rows)
strip between tiles and SRAMs           44.3 um
SRAM column                             33.25 um
block utilization at the floorplan      52.0% from the frozen areas
======================================  ====================================================

The first block was built at 149.04 x 745.2 um with a strip of 25.06 um (block-route-4 to
final-11). By the count above it stood at 66.8%. Its template and window nets left the full
strip and ran round the die edge (701 um of wire for a 172 um span), and it missed setup at SS
by 559 ps after routing (final-8) while its placement estimate was within 20 ps.

Outline from the frozen areas
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit df1bb00, the tile's sources at 2c8df48. At the floorplan the
tile's cells and window buffer take 3,911 um², and the block's own cells and SRAMs 17,781 um²,
both with their scan flops (block-route-4 and the CI run of commit bbe5df2). The block's
instances then take 17,781 + 8 x 6,886.43 = 72,872 um².

==========  ==========================================  =========================================
level       from the utilization target                 as built
==========  ==========================================  =========================================
tile, 58%   6,743 um² of core                           88.56 x 77.76 um, 6,708 um² of core
                                                        (inset 0.54 um), 58.3%, die 6,886 um²
block, 52%  140,139 um² of core, 5:1 with the 1.08 um   168.696 x 843.48 um (3,124 sites by 3,124
            inset: 168.7 x 843.6 um, 142,300 um² of     rows), 140,110 um² of core, 52.0%
            die
==========  ==========================================  =========================================

The limits hold the die to 51% to 53% at the frozen areas, 139,600 to 145,100 um² for the block
and 6,806 to 7,042 um² for the tile. The built width is rounded down to the site grid, and
the height is five times the width.

Pins
~~~~

The routing pitch of the ASAP7 technology is 48 nm on M4 (horizontal) and M5 (vertical), and
64 nm on M6 (horizontal) and M7 (vertical).

===========  =====  ==========================================  ====================================
edge         pins   signals                                     room
===========  =====  ==========================================  ====================================
north        520    ``win_valid`` 8, ``win_data`` 512           88.56 um above the tile column, 1,845
                                                                M5 and 1,383 M7 tracks, 32% of every
                                                                other track
west         256    ``trk_in``                                  in the south strip, 128 on M4 and
                                                                128 on M6 at every other track,
                                                                12.3 and 16.4 um of edge
east         256    ``trk_out``                                 the same offsets and layers as west
south        334    ``res`` 194, AXI 98, clocks 2, resets 2,    166.5 um on M5 and M7
                    scan 2 x 18 + 2
===========  =====  ==========================================  ====================================

The window pins stand above the tile column only, so that the rows run south on M7 over the
tiles and leave the strip beside the SRAMs to the template wires.

The west and east pins of a bit have the same offset and layer, so two abutted copies meet at
the seam. The path from one copy's ``trk_out`` register to the next copy's bus register has
500 ps on each side and is checked for setup and hold across the seam at every corner.

A tile has 703 signal pins, all on M4 on its east edge facing the strip. On a 77.76 um edge
that is 43% of the 1,620 M4 tracks. With ``NUM_HYP`` = 3 the tile has 935 pins, 58% of the
tracks.

Template fan-out
~~~~~~~~~~~~~~~~

The output register of a set drives ``NUM_HYP`` x 232 = 464 bits, with 23 bits of track
fields, to four tiles. The four tiles span 336.96 um, so with the register at the middle of the
set the farthest tile pin is about 170 um away. All four pins of a wire stand on the tiles'
east edge, and the router lays a wire's trunk along its pins, so the 974 trunks of both sets
would share the one gcell column beside that edge. Each tile pin of a template wire therefore
gets a buffer of its own at the pin's height, and the four buffers of a wire stand at one
distance from the edge, which steps across the strip from wire to wire in 42 columns. The
trunks then run on M3, M5 and M7 over the width of the strip, and on M5 and M7 above the
SRAMs, which block M1 to M4 only. The 256 template write wires, each to the same pin of all
four SRAMs, get the same buffers beside the SRAMs' west edge. With ``NUM_HYP`` = 3 the
fan-out grows to 696 bits and a set needs three SRAMs. Three SRAMs take 252 um beside a set's
336.96 um, and the block then has fourteen macros.

Window path
~~~~~~~~~~~

The 520 bits enter on the north edge above the tile column. Stream s goes to tile s only, so
its four registers can be spread along its route. Every stage is held at a place set by
``flow/collect_pull.tcl`` through global placement:

- The input and middle registers stand in the bottom rows of the north strip, just above tile
  0, stream by stream from west to east. Their input wires cross the 108 um strip from the
  pins, and they are clocked with tile 0's registers.
- Each stream's check registers stand halfway between the middle registers and the stream's
  tile pins, in the channel (or the north strip) nearest that height. For tile 7 that is the
  channel between tiles 3 and 4, about 340 um from either neighbour stage.
- The tile registers stand beside the tile's window pins, just east of its edge, in the four
  columns that the result relays share.

Over the tiles the block has M6 and M7 only. If the window rows for the tiles further south and the results of
the tiles further north both run above the tiles, they take up to 686 of the 1,383 M7 tracks
above a tile (50%).

A tile's result takes one cycle from its result register to a relay register of the block
beside the tile, and one more from there to its block queue. The credit comes back the same
way. The block queues, the arbiter and the output registers are held in the south strip
below the tile column during global placement, so that a result crosses the column as a
plain wire (about 680 um from tile 0) and the arbiter's loop through a queue stays local.
The repeaters that timing repair puts on these wires, all but the first, are moved into the
channel nearest their height at the column of the wire's queue registers, so that the results
run south on M7 above the tiles and not in the strip. The first placement, which let the
placer choose, put the queues mid-column and missed by 253 ps.

The relay registers (RTL df1bb00) are held beside their tile's result pins, just east of its
edge, through global placement, so that the tile's output drives a short wire and the relay
has the whole cycle to the queue (block-route-4).

Clock
~~~~~

``clk`` enters on the south edge under the strip between the tiles and the SRAM column, 1 um
east of the tiles. Its trunk of SLVT BUFx12f buffers runs up the strip as a binary tree whose
last nodes drive the tiles' clock pins, two tiles a node. Each node stands midway between the
outer tiles below it, so every tile pin lies behind the same buffers and the same length of
wire. A run between two nodes has a buffer at least every 120 um. ``flow/top_clock_trunk.tcl``
places the buffers from the positions of the pin, the tiles and the SRAMs. The trunk's nets
have a rule of double width and spacing on M7. Routed with the other nets, global routing
dropped such rules one net at a time and began its iterations again each time
(block-route-5), and the trunk, routed at single width, reached the tile pins at 401 to 416 ps
(final-8). The trunk is therefore global-routed first and alone, on M6 and M7, where nothing
competes for its tracks, and keeps its rule into detailed routing (block-route-12).

Routed together with the signal nets, the trunk found the strip's M7 tracks taken and ran
round it over the tiles, so one 118 um run became 330 um long, with 186 ps of wire delay
(block-route-6). The global router therefore routes the clock nets first and alone, keeps
15% of the tracks under each of their runs over four cells long, and then routes the signal
nets (``flow/top_global_route.tcl``).

The block's own sinks (registers, clock gates and lockup latches) are grouped by tile. A sink
in a channel or in the north or south strip belongs to the tile just above it, and a sink in
the strip or east of it to the tile whose centre is nearest in y; the north strip, with no tile
above it, belongs to the northmost tile. Each group is bisected on its wider side into compact
slices of at most 600 sinks and 50 um span. Cut by count alone into strips, the northmost
tile's group put the channel below the tile and the north strip above it into one slice, and
the tree builder hung north-strip registers on a buffer 85 um south of them: the slice's
registers spread from 553.7 to 642.6 ps at SS after the tree (block-route-16). A slice has a buffer at the centre of its sinks, and the tree builder
builds the slice's tree below it and nothing else. The slice buffer takes its clock from a
chain of BUFx12f buffers. Each node that drives two tile pins has a branch buffer beside it, on
the same input, and both tiles' chains start there, so the tiles' net carries no chain and a
slice may take the branch itself. Once the trees are built, each slice buffer is moved to the
branch or the chain stage that brings its ungated registers' mean nearest the tile's registers
less 20 ps, the amount by which the placement estimate put the block's registers late against
the tile pins after routing (block-route-12). The SRAMs take the leaf net of a register of
their own fetch unit.

A clock gate drives at most 12 registers itself, as an ICGx4, and gets no tree. A gate with
more registers is cloned by place before the tree is built, one clone for each group of at
most 12 (186 gates, 377 clones). Since block-route-16 a group is also split while its registers
span more than 24 um, and after the tree each leaf buffer whose registers, gates and dummy
loads span more than 30 um gets twins on its input net, one for each further group
(``flow/clock_groups.tcl``): final-14's clock slew misses at TT lay on one clone over 36 x 41
um, one leaf over 43 x 18 um and two axi_clk leaves 73 um tall (``runs/block-closure.rst``). Below one gate of 534 registers the tree builder had built
four levels, and those registers stood 139 ps after the block's earliest (final-12); a clone
of 24 registers loaded 34 fF and its registers saw up to 100 ps of clock slew at TT
(block-route-13). Each gate is then moved onto the tree net whose arrival brings its registers
nearest the ungated registers' mean, never onto a slice buffer or a chain.

On the routed block (final-14) the trunk reaches the tile pins at 353.4 to 356.3 ps and the
block's registers stand 498.6 to 597.8 ps at SS.

The split between the tile and the block follows from the tile's model. The routed tile's
clock tree path is 181 ps early and 223 ps late at SS, and its registers stand at the mean,
202 ps after its pin. With the tile pins at T, the tile's registers lie between T + 181 and
T + 223 ps, and the block's registers are centred on T + 202 ps. The flat insertion delay
limit of 595 ps then needs T below 372 ps. The block's registers may spread from T + 123 to
T + 281 ps within the skew limit of 100 ps, and to at most 595 ps. The one bound that every
document states is therefore 372 ps for the trunk at SS, with the tile's model of
tile-route-8. The model of tile-route-9 gives 176 to 236 ps, and in the flat session of
final-14 its registers stand 543.5 to 594.5 ps, 190 to 241 ps after the pins, which moves the
bound to 354 ps (own-checks-12).

The trunk's parts at SS, from the flow's placement estimate, are listed below (run
block-clock-11). The flow estimates every clock wire at M5's resistance and capacitance
(19.3 ohm/um, 0.17 fF/um). The trunk is routed on M7, which has 12.5 ohm/um at single width
and half that at double width, so the table also gives the same database with every clock
wire estimated at M7's single-width values. That overstates the gain below the slice
buffers, whose trees run on the lower layers.

==================================  ======  ==========================  ===================
part                                length  clock wires as M5 (flow)    clock wires as M7
==================================  ======  ==========================  ===================
port and root buffer                --      28 ps                       28 ps
run east to the strip               89 um   44 ps                       36 ps
run to the first node, 3 buffers    333 um  165 ps                      131 ps
second level, 2 buffers             168 um  93 ps                       78 ps
third level, 1 buffer               84 um   50 ps                       43 ps
node to the tile pins               42 um   24 ps                       24 ps
tile pin                            717 um  404 to 406 ps               339 to 341 ps
block registers                     --      591 to 680 ps               520 to 602 ps
==================================  ======  ==========================  ===================

With the pin under the trunk (block-route-5) the run east is gone, and after the tree the
flow's estimate puts the tile pins at 390 to 392 ps and the block's registers at 584.5 to
718.0 ps (mean 632.9 ps), so the latest block register misses the 595 ps limit by 123 ps in
that estimate. The routed figure is the one that counts.

In block-clock-11 the flow's estimate put the tile pins 32 ps after the 372 ps bound, and the latest
block registers 85 ps after the 595 ps limit. The flat skew, from the tile's earliest
register (585 ps) to the latest block register, is 95 ps. With the clock wires taken as M7
the tile pins meet the bound and the latest register is 7 ps over the limit. The kit's SS
tables give an LVT buffer 0.79 times the delay of an RVT buffer, so the clock buffers are
LVT. Release-1 put the tiles' latest registers at 595.1 ps and the block's at 607.2 ps, so
since then the trunk, which both levels share up to its last nodes, is built of SLVT buffers:
it moves every register of both levels alike and adds no skew between them.

Power
~~~~~

The static IR drop is limited to 3% a rail and shared between the levels, since their drops
add. A tile gets 1.0% and the block 2.0%. The tile's top supply layer is M5. The block's grid
on M8 and M9 feeds the tile's M5 straps through via stacks. The M8 pairs repeat five times a
tile pitch (17.28 um), so every tile gets the same five rows, the VSS strap centred 2.52 um and
the VDD strap 4.52 um into the tile and then every 17.28 um. Each stack holds at most four rows
of cuts: a full stack under a 1.6 um strap cut every M6 track across it, which took the
horizontal capacity of the rows under the M8 straps above the tiles and the SRAMs, and without
the stacks the block's global-route overflow fell by a third (trial on the tree database of
block-route-3). The tile's IR run takes its supply only at these via points, so that the strap
segments between them are counted in the tile. Since block-route-16 one more M8 pair stands
at the bottom of the north strip, 1.0 um above the tile column: the rows between tile 0's top
edge and the first periodic pair above it (11.2 um) were fed only from above through the M5
straps, and the window's input and middle registers stand there (final-14: 2.27% on VDD at
their clock leaves; the same database with its grid built again, without the extra straps,
2.86% with the old grid and 1.51% with the new, ``runs/block-closure.rst``). The template SRAMs draw 4 mW each and the
window buffers 1.5 mW each, 28 mW in all.

The block's IR run is fed from an assumed bump array, which chip integration must meet:

- bumps of 16 um, each rail's rows 50 um apart and the VDD and VSS rows 25 um apart, from
  y = 20 um (VDD) and 45 um (VSS) up to the north edge;
- three column pairs, VDD at x = 28, 88 and 148 um and VSS at x = 46, 106 and 146 um, two
  pairs over the tile column and the strip and one over the SRAM column, its two rails
  staggered by the 25 um between their rows;
- each bump lands on the M9 strap of its net under it, with three points along the strap.

``scripts/bump_array.py`` writes the points into the block's sign-off configuration from the
floorplan's grid (153 VDD and 144 VSS points on the 168.696 x 843.48 um die). On final-12 the
drop is 2.65% on VDD and 2.08% on VSS, over the block's 2.0%, at the clock leaf buffers of the
window's input and middle registers in the bottom rows of the north strip, and a denser array
of four column pairs gave 2.59% there, so the drop is local to those rows.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT first and then RVT. SLVT is left to timing repair and is limited to 32% of the
cells, 10,142 of a tile's 31,696 and 19,725 of the block's own 61,641 (tile-route-9,
block-route-12).
