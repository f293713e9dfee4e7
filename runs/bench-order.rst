Crossing order, ready-cycle reset and fetch index
=================================================

Three defects of RTL 2fd319d were found by reading it against the interface, and a test of
the testbench was written for each before the mend (7288b15). Each test fails on 2fd319d and
passes on 7288b15. The testbench runs are bench-22 (2fd319d) and bench-23 (7288b15).

AXI reset in the ready cycle
----------------------------

The AXI slave raised its request to the core in the cycle after the readies without looking
at the valids again, and it sees its own reset only through its synchroniser. A master reset
in the ready cycle drops the valids, so no handshake takes place, yet the write was carried
out. The test ``ready_reset`` (run with ``registers``) cuts a STAGE0 write, a STAGE1 read and
a CTRL write this way at 16 delays, 0 to 1.875 ns into the ready cycle, at 40 tracks a
crossing, and then reads the registers back::

    BENCH FAIL [20582] STAGE0 write cut 0.000 ns into its ready cycle was carried out: STAGE0 reads fa799154, held 05866eab
    BENCH FAIL [21348] CTRL write of 00000930 cut 0.125 ns into its ready cycle was carried out: CTRL reads 00000930, STATUS 0000002a
    BENCH FAIL [21836] crossing 869 (certain): 36 results, expected 40 to 40

The slave now raises the request only if the valids are still high at the edge that ends the
ready cycle, and goes back to idle otherwise. The read case has no effect that the pins show,
so it checks only that no response comes and that the next transfers are served.

Crossing numbers that do not follow one another
-----------------------------------------------

The tiles chose the window buffer bank by bit 0 of the crossing number and judged a track
lost when its bank held a crossing 1 to 15 numbers later. After 10, 11, 0 (the orbit wrap)
the bank of crossing 0 still held 10, so every track of 0 whose template came before its
first row was lost at once. After a jump by an even step two crossings shared a bank, and the
newer one's first row cleared rows that the older one was still reading. Selection now counts
crossing starts, and the count modulo 32 (the crossing's order) goes with the banks, templates,
rows and closes. The number only matches rows to the open window and goes into the results.

The test ``crossing_numbers`` (run with ``lost``) has five phases, each judged track by track
against the testbench's reference:

===========================================  ===================  ===================
phase                                        2fd319d              7288b15
===========================================  ===================  ===================
orbit wrap, 16 tracks, late rows, offset 10  10 failures          0
orbit wrap at full load, offset 12           0                    0
5 to 9 at full load, offset 5                2 failures           0
16 to 24 at full load, offset 5              2 failures           0
20, 21, 20 at full load, offset 14           2 failures           0
``CNT_ROW_DUP``, ``CNT_TRACK_LOST``          400, 108             0, 0
===========================================  ===================  ===================

The random traffic across the wrap passes on 2fd319d as well, since only a crossing with
rows late in its window shows the early loss.

Fetch round robin index
-----------------------

The round robin indexed the request vector with ``TILE_W'(int'(last) + k)``, a signed
two-bit value, so tiles 2 and 3 of a set read as -2 and -1, outside the vector. A four-state
simulator returns x there and the grant never goes to those tiles. Verilator has two states
and gave the intended grant. The index is now an unsigned two-bit variable.

``make bench-four-state`` runs ``tb/saale_fetch_tb.sv`` in Icarus Verilog: both fetch units
with models of the record stores fetch five templates for each of the eight tiles and check
every word. Icarus cannot read the block or the record store (variable indices in more than
one packed dimension), so this bench stops at the fetch units and does not see tracks fitted
in the tiles. On 2fd319d::

    saale_fetch_tb: tile 2 got 0 of 5 templates
    BENCH FAIL [2505] tile 2 got 0 of 5 templates
    ...
    BENCH FAIL 4 errors

Tiles 3, 6 and 7 fail the same way, and tiles 0, 1, 4 and 5 get 5 of 5. On 7288b15 every tile
gets 5 of 5 and the bench ends with BENCH PASS. The same bench passes in Verilator on 2fd319d.

Figures
-------

bench-23: 16 of 16 items, 40 tracks a crossing, worst latency 46, 13.6 s of simulation
(11.0 s before the new tests). ``make ci-function`` on 7288b15 with the tests passed: coverage
100% of lines and branches at both levels, mutants 96.7% at the tile (95% in control) and
93.3% at the block (95%). Coverage and mutants cannot run on 2fd319d, since they need every
run to pass.
