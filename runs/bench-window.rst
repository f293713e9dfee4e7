Window buffer collisions
========================

Each tile's window buffer is one two-port register file, read by the sequencer and written
with the rows of the crossing two later in the same bank. The Saale-TCL specification,
section Window buffer, gives no cycle of margin between the last read of a bank and the
first row of its next crossing, and the kit's views do not state what the register file
returns when one entry is read and written on one edge. We added a check of that collision
and a model of the register file that returns the new word, and ran both levels' benches
both ways before and after the RTL change that holds such a row for a cycle.

Check and model option
----------------------

The sign-off's design check refuses a testbench that reaches inside the design. A bind of a
checker from the testbench into ``fakeregfile_64x64`` failed it with
``fail bench/inside: 1 places where the bench reaches inside the design``. The check is
therefore part of the register file's simulation model, where it holds in every copy, in RTL
and in netlists alike. Two defines select what the model does:

===============================  ==============================================================
define                           effect
===============================  ==============================================================
``FAKEREGFILE_64X64_CHECK``      a read and a write of one entry on one edge fail the testbench
                                 (a ``BENCH FAIL`` line and one error each)
``FAKEREGFILE_64X64_NEW_WORD``   such a read returns the written word, else the old word
===============================  ==============================================================

The check is in the bench defines of both levels' design files, and the sign-off's bench,
coverage and mutants builds carry it (gatesim was not run). The testbench turns it on at the release of
its power-on reset, since random starts can enable both ports before the reset has acted.
It then fails if the check is not in all eight window buffers, adds every collision to its
errors, and prints the count at the end of the test. Without the define every run fails.
The old word stays the default. ``tb/bench_new_word.py`` runs the sign-off command on a copy
of a level's configuration and design file under ``build/bench_new_word`` with the new word
added to the bench defines:

    signoff run signoff/saale_tile.toml --only design,bench -j 4 --out build/signoff/tbwin_tile
    python3 tb/bench_new_word.py signoff/saale_tile.toml --only design,bench -j 4 --out build/signoff/tbwin_tile_new

The tile's bench is the block's, with all eight tiles under test, so every figure below is
the same at both levels.

Before the fix (bench-18)
-------------------------

The testbench, model and design files of commit bc684e6 on the RTL of commit 033e2c6 (the
tile's sources as of 2c8df48). The check fired in 8 of the 12 runs, 174 times in all, as
often as the specification's count for bench-13. With the old word those collisions were the
only errors. With the new word the same 8 runs also sent wrong results, and the other 4
passed:

    BENCH FAIL saale_tb.dut.g_tile[7].u_tile.u_win_ram.u_regfile: entry 24 written on the edge of its read at 15316.5 ns
    BENCH FAIL [15364] crossing 610 (certain): track 39: result 30a1c70000080f3ac5b3f388, expected 30a1fda00009624685b07388

A build of the testbench without ``FAKEREGFILE_64X64_CHECK`` failed all 12 runs on
``window buffer collision check not built``.

After the fix (bench-19)
------------------------

The same testbench on RTL 67b44db, in which a row that meets the read of its entry is held
one cycle beside the write port. Every run passed both ways at both levels. The reads in
each run are as many as before the fix, and none met a write of its entry.

=============================  ============  ====================  ====================
run                            reads         collisions, 033e2c6   collisions, 67b44db
=============================  ============  ====================  ====================
workload                       16,000        13                    0
latency                        12,800        2                     0
errors                         12,440        6                     0
select                         41,419        1                     0
resets                         85,481        80                    0
resets, seed 2                 85,633        63                    0
registers                      4,400         8                     0
vectors                        2,000         0                     0
enable                         7,000         0                     0
order                          15,990        0                     0
commit                         111,660       0                     0
lost                           26,410        1                     0
=============================  ============  ====================  ====================

=========  =======  ==========  =====================  ===============  ==================
run        RTL      word        runs passed            FIGURE tracks    FIGURE latency
                                (tile, block)          per crossing     cycles
=========  =======  ==========  =====================  ===============  ==================
bench-18   033e2c6  old         4 of 12, 4 of 12       40               46
bench-18   033e2c6  new         4 of 12, 4 of 12       40               46
bench-19   67b44db  old         12 of 12, 12 of 12     40               46
bench-19   67b44db  new         12 of 12, 12 of 12     40               46
=========  =======  ==========  =====================  ===============  ==================

The worst latency of each run is the same before and after the fix (42 to 46 cycles).

Coverage and mutants (bench-20)
-------------------------------

The testbench of bench-18 and -19 did its counting in the test's finish, and the sign-off's
line coverage build of it did not compile:

    Vbench___024root__1.cpp:389:79: error: '__Vfork_2__sync' was not declared in this scope

Verilator had split the main process between the power-on reset's fork and its join. The
original testbench compiled, so the few added statements had moved the split. In commit
b925fbb the switch and the count run as processes of their own, and the test only prints
the count. We ran ``--only design,bench,coverage,mutants`` at both levels on RTL 67b44db,
the new word's bench at both levels, and the bench both ways on the RTL of 033e2c6 again:

=====  =======  ==========================================  ===================  ============
level  RTL      bench                                       lines / branches     mutants
=====  =======  ==========================================  ===================  ============
tile   033e2c6  old and new word: 4 of 12, 174 collisions   --                   --
block  033e2c6  old and new word: 4 of 12, 174 collisions   --                   --
tile   67b44db  old and new word: 12 of 12, 0 collisions    388/388, 116/116     29/30, 18/20
block  67b44db  old and new word: 12 of 12, 0 collisions    968/968, 326/326     28/30, 19/20
=====  =======  ==========================================  ===================  ============

The figures stay at 40 tracks a crossing and 46 cycles. The block's survivors are 7 (a
fraction index bit of tile 1), 92 (``alloc_valid`` of fetch set 1) and 10, bit 1 of the read
address stuck at 0 in the hold's comparison of ``saale_win_ram`` (tile 6). Every collision
of bench-18 was at entry 24 or 56, the last read of a bank, where that bit is 0, so the
mutant only holds some rows that need no hold. The tile's survivors are 14, 91 and 109, as in
bench-17.

Not run
-------

Gatesim was not run with the check, and coverage and mutants were not run with the new word.
The layouts in the flow's build folders are from RTL before 67b44db, so the sign-off's gatesim
on their netlists can be expected to fail on the check until the tile is built again.
