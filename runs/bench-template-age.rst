Template age after a reload
===========================

The template buffer keeps one age bit for each pair of entries, set when the higher entry
is loaded and cleared when the lower one is. We looked at the fault in which the clear is
lost (``rtl/saale_tile_template.sv`` line 100, under ``if (load[i])``, emptied). Once both
entries of a pair have been loaded the bit then stays set, so the lower entry always counts
as the older one and the sequencer's pick becomes a fixed priority of entries 0, 1 and 2.
The RTL is unchanged. The testbench now shows the fault at ``res_valid`` and ``res_data``.

Cause
-----

The Saale-TCL interface, section Results, fixes the order that the fault breaks. A tile takes
its tracks in crossing order and then slot order among those whose five rows have all been
accepted, and its fitted results leave in the order in which it finishes them. With the
fault, a track fetched into a freed entry 0 is started ahead of an older track in entry 1 or
2 when both are ready in one cycle, and its result leaves first.

The bench missed it for two reasons:

- Results are compared with the reference track by track, which does not look at order.
- The only slot order check covered a tile whose rows of a crossing were all in before its
  first record. Entries are then loaded with slots 0, 1 and 2, and slot 3 goes back into
  entry 0 only after slot 2 has started, so index order and age order agree.

The mutant passed all 12 runs at the block (16 of 16 items) with the bench of c8fb89e. It
made no read of a window buffer entry on the edge of its write in any run, so the register
file's collision check (``FAKEREGFILE_64X64_CHECK``) does not see it either.

Test
----

We added a check and a directed test to ``tb/saale_tb.sv``:

- A pair check in ``check_order``, for every crossing whose selection is certain. For two
  fitted tracks of one tile, the one of the lower slot must leave first when its five rows
  were all in before those of the other. Templates are fetched in slot order, so whenever the
  later track can be picked the earlier one is buffered and ready as well.
- Row mode 6 and the test ``age``. On every stream slot 0 comes whole, then rows 0 to 3 of
  slots 1, 3 and 2, slot 4, and the last rows of slots 2, 1 and 3. Slot 0 frees entry 0,
  which takes slot 3 while slot 1 waits in entry 1. The last rows of slots 1 and 3 arrive
  while slot 2 is read, so both are ready when it ends, and slot 1 must leave first. Records
  come in the crossing's first cycles and ``ROW_OFFSET`` is 20.
- The test sends this pattern in every third crossing of 36, with no own tracks in the two
  between. With only one crossing between, slot 4 still held entry 0 when the next slot 0
  was fetched, the reloaded entry was entry 1, and the mutant failed on two tiles of eight.
  The test requires at least 176 pairs that completed within five cycles of each other.

``age`` runs after ``order`` in the same run (``+test=order,age`` in ``design.json`` and
``designs/saale_tile.json``), so the number of runs stays at 12 and the order test's draw
is unchanged.

Runs
----

The real RTL (7288b15) on the project tree, then a copy of the tree outside it with line 100
emptied and the same bench::

    signoff run signoff/saale_tcl.toml --only bench -j 3 --out /var/cache/saale/work/mutant/tcl_bench
    signoff run signoff/saale_tile.toml --only bench -j 3 --out /var/cache/saale/work/mutant/tile_bench
    (in the copy) signoff run signoff/saale_tcl.toml --only bench -j 3 --out /var/cache/saale/work/mutant/mutant_tcl_bench
    (in the copy) signoff run signoff/saale_tile.toml --only bench -j 3 --out /var/cache/saale/work/mutant/mutant_tile_bench

=======================  ================  ================  ==================
bench                    RTL               block             tile
=======================  ================  ================  ==================
c8fb89e                  mutant            16 of 16 pass     not run
with the pair check      7288b15           16 of 16 pass     15 of 15 pass
and ``age``
with the pair check      mutant            0 of 12 runs      0 of 12 runs
and ``age``
=======================  ================  ================  ==================

On the real RTL the order run prints::

    age: CNT_RESULT = 480
    age: 576 pairs of fits judged by the order their rows completed in, 192 within five cycles
    order,age: 12004 cycles, 475 crossings judged, worst latency 42
    BENCH PASS

The simulation takes 17.3 s over the 12 runs at the block and 15.8 s at the tile. Worst
latency stays 46 and tracks a crossing 40.

On the mutant the order run fails in both of its tests. The order test's random phases fail
on the pair check 10 times, and ``age`` fails on every tile in each of its 12 pattern
crossings (96 failures)::

    BENCH FAIL [10997] crossing 435, tile 0: track 24 left in cycle 10945, before track 8 in cycle 10950; their rows were all in by cycles 10919 and 10918 (Results)
    BENCH FAIL [10997] crossing 435, tile 1: track 25 left in cycle 10946, before track 9 in cycle 10951; their rows were all in by cycles 10919 and 10918 (Results)
    BENCH FAIL 106 errors in order,age

The pair check also fails every other run on the mutant, for example::

    fail run/test=workload: BENCH FAIL [15314] crossing 608, tile 5: track 21 left in cycle 15265, before track 13 in cycle 15270; their rows were all in by cycles 15234 and 15224 (Results)

The sign-off's mutant check on the real RTL with the new bench (``--only mutants -j 3``)
passed at both levels with the figures of bench-23. The tile caught 29 of 30 and 19 of 20
(96.7% and 95%, 169 s), and the block 28 of 30 and 19 of 20 (93.3% and 95%, 808 s). The
drawn mutants do not include the fault above, so these figures do not change.

Not checked
-----------

- Gate-level simulation of the block was not run with the new bench. Since the bench's
  commit, CI on cfe1ae5 passed coverage (3 of 3 items) and mutants at both levels and the
  block's bench (16 of 16), and the tile's sign-off in block-route-23 passed its bench (15 of
  15), coverage and gate-level simulation (24 of 24) on the rebuilt tile.
