Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in
control logic. The bars are 26 of 30 and 14 of 20. The tile's draw is made in tile 0 as the
block's testbench instantiates it, and the block's draw covers every module of the block.
The draw follows the text of each expression, so it has stayed the same while only the
testbench changed.

Block, bench-1 (8 runs)
-----------------------

25 of 30 and 18 of 20, so the first bar was missed. The survivors and the tests that
answered them:

=========================================================  =========================================
survivor                                                   answer
=========================================================  =========================================
``previous_kept_now`` stuck at 1 (select)                  run enable: rows of the crossing before
                                                           the first kept one, inside its own window
``tpl_op_done[0]`` stuck at 1 (commit done, north)         run commit; still survives (below)
threshold constant bit 5 inverted (tile 7)                 vectors 1 to 40 above 256 H on every tile
fraction index bit 6 stuck at 1 (tile 1)                   survives (below)
``entry_older[3]`` stuck at 0 (tile 0 pick)                run order: a tile's results in slot order
``alloc_valid`` stuck at 1 (fetch crossing tags)           run enable; still survives (below)
``!first_found`` inverted (lanes)                          run order: eight results in 4 cycles
=========================================================  =========================================

With the new runs, and the failing lost run left out for that one draw, the check gave 28
of 30 and 19 of 20.

Tile, bench-1 (8 runs)
----------------------

29 of 30 and 17 of 20, both bars met. The survivors were the newer-crossing case of a lost
track, ``head_q[1]`` inverted in the result queue and ``issue_lost`` stuck at 1 as the load
enable of the lost track's fields.

Both levels, bench-4 and bench-5 (12 runs)
------------------------------------------

Bench-4 is the testbench at the RTL of commit c6c098a, the first with the close report and
the drop port. Bench-5 is the testbench of this record's commit on the same RTL. Both were
run with ``signoff run`` and ``--only lock,design,bench,coverage,mutants`` at both levels.

=====  =======  =============  ===============  ==============  =========================
level  run      all            control          lines/branches  bench run time (12 runs)
=====  =======  =============  ===============  ==============  =========================
tile   bench-4  28 of 30       18 of 20         100% / 100%     8.1 s
tile   bench-5  29 of 30       18 of 20         100% / 100%     9.1 s
block  bench-4  27 of 30       18 of 20         100% / 100%     7.8 s
block  bench-5  28 of 30       19 of 20         100% / 100%     9.7 s
=====  =======  =============  ===============  ==============  =========================

In both tile runs the command proved one mutant of the first draw equivalent and replaced
it. The bench run time is the command's ``rtl_simulation_s`` figure for the 12 runs. Both
bench-5 runs pass every run with no mutant on, with 40 tracks a crossing and a worst latency
of 45 cycles in the workload run.

Survivors of bench-4 and what became of them:

=====  =====  ================================================  ==========================================
level  no.    mutant                                            status in bench-5
=====  =====  ================================================  ==========================================
tile   20     ``close_valid`` stuck at 1 (tile 0)               killed, run resets (reset between two closes)
tile   13     newer-crossing term of ``lost_ready`` stuck at 0  survives, not reached by legal traffic
tile   91     ``drop_credit`` high in every cycle               survives, not reached by the bench
tile   105    close fields loaded in every cycle                equivalent at the block's ports
block  11     ``close_valid`` next value inverted (tile 0)      killed, run resets (reset between two closes)
block  107    bank 3's lost marks cleared by the other banks    killed, run resets (stale bank tags)
block  7      fraction index bit 6 stuck at 1 (tile 1)          survives, not seen on this simulator
block  19     ``tpl_op_done[0]`` stuck at 1                     survives, no test yet
block  92     ``alloc_valid`` stuck at 1 (fetch bank tags)      survives, not reached by legal traffic
=====  =====  ================================================  ==========================================

Each kill was first shown on a copy of the RTL with the one change, built with the bench's
Verilator command: mutant 20 in tile 0's window bookkeeping only, mutant 107 in tile 7's
record store only (for each of its four banks in turn). With the change, runs resets and
resets with seed 2 fail, and they pass on the unchanged RTL. The sign-off draw then
confirmed the kills.

Killed
~~~~~~

Mutant 20 reports a close in every cycle, also in reset, with the crossing and mask of the
last real close. After a core reset that last close is still reported. The run resets now
keeps an empty crossing A in record bank 0, resets the core after A's close has reached the
tiles and before the next close, and keeps crossing B, which takes bank 0 again before any
close follows the reset. Bank 0's tag still names A, so the held report marks all of B's
slots in tile 0 and B's tracks there leave as lost. Four trials at ROW_OFFSET 4, 9, 14 and 19
all fail with the mutant.

Mutant 11 is drawn on the register's next value, which Yosys builds as one AND of the reset
and ``win_close``. Inverting it raises ``close_valid`` in almost every cycle, so the same
trials catch it. A copy of the RTL with only the reset value inverted passes every run; that
narrower change is equivalent, because its single report in the first cycle after the reset
only marks banks that are allocated, and so cleared, before they take a record.

Mutant 107 is drawn on bank 3 of tile 7's record store. Its marks are cleared when another
bank is allocated and kept when bank 3 itself is. The run resets now keeps crossings X to X+3
in the four banks after a core reset and stops selection. After a second reset it resumes at
crossing K = X+34 and gives tracks first to crossing K+j, for j = 0 to 3 in four trials. The
close of K+j-2 (the unkept X+32 or X+33, or K or K+1 without tracks) equals bank j's old tag
and marks all its slots just before K+j takes bank j. The RTL clears the marks at that
allocation. With the mutant on bank j they stay, and K+j's records of tile 7 are dropped.

Equivalent
~~~~~~~~~~

Mutant 105 loads ``close_xing`` in every cycle instead of only with ``win_close``. The block
reads it only in a cycle with ``close_valid``, which is ``win_close`` of the cycle before and
zero after reset, so in every such cycle the register holds the value loaded with that
``win_close`` in either version. The tile's port differs only between reports, where the
tile's port table gives it no meaning, and the block's ports cannot see it. With the change
in all eight tiles, all 12 runs pass.

Still surviving
~~~~~~~~~~~~~~~

- 13: the newer-crossing term matters only for a template of crossing c that reaches the
  tile after the first row or the close of c+2 has retagged its window bank. Records of c
  whose slot lacks rows at c's close are dropped without a template, and the others are
  fetched and read within the latency bound, while c+2's first row comes 30 cycles after
  c's window. We found no legal sequence that delays a template by that much.
- 91: with a drop credit in every cycle the record store sends dropped records one a cycle.
  The tile's two-entry drop buffer overflows only when three dropped records reach it before
  it retires the first, that is, at least three unfetched records of one crossing at the
  close while the tile picks or has no room for two cycles. A probe in a copy of the RTL,
  with this mutant in every tile, flagged such an arrival in about 1,400 runs over ROW_OFFSET
  0 to 25, lost patterns, row and record orders and seeds, and flagged none. Where bursts
  were counted, at most three records of one tile were dropped in consecutive cycles. The
  lost run now includes the setting that gives such bursts on tile 0 (ROW_OFFSET 0, records
  and rows late, half the tiles without rows in every other crossing), so that on the RTL a
  third drop waits for a credit.
- 7: the bit adds 512 to the fraction's bit offset, past the 464-bit entry. The part-select
  is built with a 10-bit signed offset, and the simulator returns the right fraction. On the
  RTL, runs vectors, workload and order pass with the bit forced, and in the command's netlist
  every run passes.
- 19: COMMIT is answered when the south copy is written, and the north copy follows at set
  0's next cycle without a fetch. A read-back or a template use between the two needs set 0
  to fetch for about 20 cycles in a row while set 1 has a free cycle. Not tried in this round.
- 92: the mutant writes the bus crossing into the tag of the bank after the current one.
  That bank's records were fetched or dropped before the current crossing began, and a close
  always names a crossing older than the bus, so the tag is never compared equal.

RTL defect found
~~~~~~~~~~~~~~~~

A probe while answering mutant 107 showed tracks with all five rows leaving as lost at
ROW_OFFSET 24. At that offset the close of crossing c reaches the record stores in the same
cycle as the allocation of crossing c+2. The allocation clears the bank's marks first, and the
close is then compared with the bank's old tag. When the bank was last used by a crossing
32k before c (after a pause in selection, or with the tags left from power-on), the close's
mask marks the slots of the new crossing, whose records are then dropped. The enable run
(from the commit after bench-5) pauses selection for 30 crossings at ROW_OFFSET 24 and fails
on the RTL of c6c098a:

.. code-block:: text

   BENCH FAIL [7226] crossing 284 (certain): track 0: result 652000000000000000000071, expected e52277b0000dc6dba58c6070
   BENCH FAIL [7251] crossing 285 (certain): track 0: result 445000000000000000000075, expected 44522bc00009c603246c2074

Crossing 284 takes bank 0 as the unkept crossing 282 closes, and 285 takes bank 1 as 283
closes. The run and the coverage and mutant checks, which could not run while it failed, stood
in the pending list until RTL 806490c fixed the defect (below).

Both levels at RTL 806490c, bench-6 and bench-7 (12 runs)
----------------------------------------------------------

RTL 806490c makes a close report skip the record bank that a new crossing takes in the same
cycle, which fixes the defect above. Bench-6 is the testbench of commit 49009f6 (with the
enable run's pause at ROW_OFFSET 24) on that RTL, and bench-7 the testbench of commit
e23edce on the same RTL. Both were run with ``signoff run`` and ``--only
lock,design,bench,coverage,mutants`` at both levels.

=====  =======  =============  ===============  ==============  =========================
level  run      all            control          lines/branches  bench run time (12 runs)
=====  =======  =============  ===============  ==============  =========================
tile   bench-6  28 of 30       18 of 20         100% / 100%     6.7 s
tile   bench-7  29 of 30       18 of 20         100% / 100%     9.3 s
block  bench-6  27 of 30       19 of 20         100% / 100%     9.1 s
block  bench-7  29 of 30       19 of 20         100% / 100%     9.0 s
=====  =======  =============  ===============  ==============  =========================

Every run passes with no mutant on in both, the enable run included, with 40 tracks a
crossing and a latency figure of 45 cycles. In both tile runs the command proved mutant 21
(one input bit of the multiplexer that reads an entry's reciprocal) equivalent and replaced
it.

Survivors of bench-6 and what became of them:

=====  =====  ================================================  ==========================================
level  no.    mutant                                            status in bench-7
=====  =====  ================================================  ==========================================
tile   13     newer-crossing term of ``lost_ready`` stuck at 0  survives, not reached by legal traffic
tile   20     ``close_valid`` stuck at 1 (tile 0)               killed, run resets (long reset)
tile   91     ``drop_credit`` high in every cycle               survives, not reached by the bench
tile   105    close fields loaded in every cycle                equivalent at the block's ports (above)
block  7      fraction index bit 6 stuck at 1 (tile 1)          survives, not seen on this simulator
block  11     ``close_valid`` next value inverted (tile 0)      killed, run resets (long reset)
block  19     ``tpl_op_done[0]`` stuck at 1                     killed, run commit (close burst)
block  92     ``alloc_valid`` stuck at 1 (fetch bank tags)      survives, not reached by legal traffic
=====  =====  ================================================  ==========================================

Mutants 20 and 11 survived again because their kill in bench-5 went through the defect
that 806490c fixed. Each kill below was first shown on a copy of RTL 806490c with the one
change, built with the bench's Verilator command, and passes on the unchanged copy.

Killed
~~~~~~

Mutant 19 answers a COMMIT with READ = 1 and COPY = 0 one cycle after it starts, without
waiting for the north set's read. The interface specification answers the write only when
the operation has finished (section Template write and read-back), so STAGE must hold the
word at ADDR when software reads it after the answer. The first STAGE read reaches the core
about 20 cycles after the COMMIT write does, so the north set must be busy for that long
when the read-back arrives. The commit run now does this in the crossing after each
half-lost one. Its north tiles hold three templates each until the close of the lost
crossing, so at the close the next crossing's 20 north records wait, and with all 40
tracks, records in the crossing's first cycles and rows slot after slot, the north set
fetched for 20 cycles in a row (cycles 27184 to 27203 in one trial). STAGE is written with
another word first. Twelve read-backs alternate between the copies and start in cycles 0 to
5 of the crossing. With the mutant, the first STAGE word of every copy-0 read-back is still
the one written before:

.. code-block:: text

   BENCH FAIL [27202] read-back of copy 0 at 200 in the close burst (cycle 0 of the crossing) reads e6ec36069b295c0000170000002800000000002217000000010000000b0b0b0b, stored e6ec36069b295c0000170000002800000000002217000000010000000015581a

All six copy-0 trials fail with the mutant at seeds 1 and 2.

Mutant 20 reports a close in every cycle with the fields of the last real close. Closes
come for every crossing once the core has seen a start, kept or not, so the held report
meets only banks whose tag names the last closed crossing, and those it has marked already.
The exception is a core reset, after which no close comes until the first window after it
passes. The run resets now resets the core midway between the closes of crossings P-1 and P
and holds it for 30 crossings, so the first crossing kept after it, B = P+31, has the low
bits of P-1. B takes its bank about 30 cycles after the reset ends and before the first
close after it, and the held report of P-1 (all five slots, since P-1 had no rows) marks all of
B's slots in tile 0, whose records then leave as lost:

.. code-block:: text

   BENCH FAIL [25005] crossing 996 (certain): track 0: result 35a000000000000000000011, expected b5a2f370000d33f9c68c2010

The CTRL write after the reset lands about 11 cycles into crossing B-1, so the trials use
ROW_OFFSET 3, 6 and 9; a larger offset would end the window of B-1 at that write and send a
close before B takes its bank. All three trials fail with the mutant at seeds 1 and 2.
Mutant 11 raises ``close_valid`` in every cycle without a ``win_close`` and in reset, so it
acts as mutant 20 with each new report one cycle late. A copy with tile 0's next value built
as the inverse of the AND of reset and ``win_close`` fails the same three trials.

Still surviving
~~~~~~~~~~~~~~~

- 13 and 92: as above.
- 7: as above.
- 91: with the mutant, tile 0's drop credits wrap through 0 to 3, so the record store sends
  dropped records one a cycle. A probe in a copy of the RTL with the mutant in tile 0 counted
  six bursts of three drops into tile 0 in the lost run of bench-7 at seeds 1 to 12 (five at
  seeds 2 and 7) and no overflow of its two-entry buffer, so in each burst the tile retired
  one drop before the third arrived. In the burst we traced, the lanes had no waiting result
  in the cycle before the drops, so the tile's result credits were free. A sweep of the lost
  run's late setting over row orders 1 to 4, ROW_OFFSET 0 and 2, and four or all eight tiles
  losing their tracks in every other crossing gave bursts of at most three and no overflow.

RTL defects
~~~~~~~~~~~

The lost run of bench-8, the testbench of commit b883797 on RTL 806490c, adds 24 crossings
with the late setting of its third part and every tile's tracks lost in every other
crossing. It fails on the RTL:

.. code-block:: text

   BENCH FAIL [6127] crossing 241: last result 49 cycles after its last input
   BENCH FAIL [6227] crossing 245: last result 49 cycles after its last input

Crossings 249, 253 and 257 fail in the same way. In a trace of the results, the last eight
fits of crossing 241 leave between cycles 6094 and 6098, among the lost results of crossing
242, whose close sends its 40 lost results to the lanes from cycle 6086 on. The last input
of crossing 241 was at 6049, so its bound ends at 6097. The lanes serve waiting tiles in turn whatever the
kind of result, so tiles that have finished their fits send lost results ahead of the last
fits of other tiles. Through ``signoff run`` with the same checks, bench-8 fails the bench
check on run test=lost at both levels, and the coverage and mutant checks stop with an error
because that run fails with no mutant on (in the coverage build it first fails at crossing
239). The run and both checks stand in the pending list, and the bench-7 figures above are
the last with every run passing.

Bench-9
-------

Bench-9 is the testbench of commit 5d0c022 on RTL 806490c. Records of other sectors now take
pool addresses, as the crossing's own records do. The select run keeps them once CTRL names
their sector, and their random addresses had never been written since power-on, so the fits
were judged against SRAM words that the interface leaves undefined. From a random start the
select run failed from crossing 128 on, on the RTL as on both netlists. A kept record that
still points at such a word is judged on its lost flag, crossing, n and ID only, and the run
reports how many there were (none in any of the 12 runs).

With the default start every run reports the same counts and figures as with bench-8, and
the lost run fails as before. The mutant and coverage checks were not run, because that run
still fails with no mutant on.

Both levels at RTL cd4d448, bench-12 (12 runs)
----------------------------------------------

Bench-12 is the testbench of commit 5d0c022 on RTL cd4d448, in which the tile's result port
has its own register and a lost track waits for the fits started before it. The lost run
now passes, so the coverage and mutant checks ran again, with ``signoff run`` and ``--only
lock,design,bench,coverage,mutants`` at both levels.

=====  ========  =============  ===============  ==============  =========================
level  run       all            control          lines/branches  bench run time (12 runs)
=====  ========  =============  ===============  ==============  =========================
tile   bench-12  29 of 30       18 of 20         100% / 100%     7.6 s
block  bench-12  29 of 30       19 of 20         100% / 100%     6.7 s
=====  ========  =============  ===============  ==============  =========================

Both bars are met at both levels. Every run passes with no mutant on, with 40 tracks a
crossing and a latency figure of 45 cycles. Repeated once the coverage and mutant rows had
left the pending list (commit f300b61), the same checks passed at both levels with the same
figures and survivors (bench run time 6.5 s for the tile, 6.9 s for the block). The command proved mutant 20 of the tile (one
input bit of the multiplexer that reads an entry's reciprocal) and mutant 29 of the block (a
constant bit of the tile choice in selection) equivalent and replaced them. The numbers
differ from bench-7 since the RTL has new expressions, and the last column below names the
same change in earlier runs.

The survivors are open, and no test was written for them in this run:

=====  =====  =========================================================  ==========================
level  no.    mutant                                                     earlier
=====  =====  =========================================================  ==========================
tile   14     newer-crossing term of ``lost_ready`` stuck at 0           13 in bench-7
tile   91     ``issue_drop`` stuck at 1 as the next ``drop_credit``      91 in bench-7
tile   108    ``win_close`` stuck at 1 as the load of ``close_xing``     105 in bench-6
block  7      fraction index bit 6 stuck at 1 (tile 1)                   7 in bench-7
block  93     ``alloc_valid`` stuck at 1 (fetch bank tags)               92 in bench-7
=====  =====  =========================================================  ==========================

Both levels at RTL cd4d448, bench-13 (12 runs)
----------------------------------------------

Bench-13 is the testbench of commit 5d0c022, unchanged, on RTL cd4d448. We studied each
survivor of bench-12 on a copy of the RTL with only its change, built with the bench's
Verilator command, and on copies with probes that print whenever the condition under which
the mutant differs from the RTL occurs. For none of the five did we find a sequence allowed
by the Saale-TCL interface that tells it apart from the RTL at the block's ports or
counters, so no run was changed. The checks were run again with ``signoff run`` and
``--only lock,design,bench,coverage,mutants`` at both levels.

=====  ========  =============  ===============  ==============  =========================
level  run       all            control          lines/branches  bench run time (12 runs)
=====  ========  =============  ===============  ==============  =========================
tile   bench-13  29 of 30       18 of 20         100% / 100%     8.2 s
block  bench-13  29 of 30       19 of 20         100% / 100%     8.9 s
=====  ========  =============  ===============  ==============  =========================

Every run passes with no mutant on, with 40 tracks a crossing and a latency figure of 45
cycles. The survivors are the five of bench-12 with the same numbers.

=====  =====  =========================================================  =================================
level  no.    mutant                                                     status
=====  =====  =========================================================  =================================
tile   14     newer-crossing term of ``lost_ready`` stuck at 0           equivalent while the tile keeps
                                                                         its read schedule
tile   91     ``issue_drop`` stuck at 1 as the next ``drop_credit``      open, no stimulus found
tile   108    ``win_close`` stuck at 1 as the load of ``close_xing``     equivalent at the block's ports
block  7      fraction index bit 6 stuck at 1 (tile 1)                   equivalent on the command's
                                                                         simulator
block  93     ``alloc_valid`` stuck at 1 (fetch bank tags)               equivalent while the fetch units
                                                                         keep their schedule
=====  =====  =========================================================  =================================

The copy of each mutant passes all 12 runs. The tile mutants and mutant 7 were applied in all
eight tiles and mutant 93 in both fetch units, which covers the single instance of the draw. The probes
printed nothing in the 12 runs once the reset had acted.

Equivalent
~~~~~~~~~~

- 108 loads ``close_xing`` in every cycle instead of only with ``win_close``. The record
  stores read it only in a cycle with ``close_valid``, which is the registered ``win_close``
  and zero after reset, so in every such cycle the register holds the value loaded with that
  ``win_close`` in both versions. This is the argument of mutant 105 in bench-6. The tile's
  own port differs between reports, where the tile's port table gives it no meaning.
- 7 adds 64 to the crystal index of column 4 of hypothesis 0 in tile 1, and so 512 to the
  bit offset, past the 464-bit entry. Verilator 5.046 takes a variable part-select offset
  modulo 512, the next power of two above the width, and returns the right fraction. Icarus
  Verilog returns x, as the language defines for bits out of range. A small module that reads
  a 464-bit vector at offsets 512 + 8i for i = 0 to 24, once in the netlist's form of the
  offset and once in the RTL's, shows both results. No stimulus can show the mutant on the
  command's simulator, and the mutant check still counts it as a survivor.
- 93 writes the bus crossing into the tag of the bank that the next kept crossing will take,
  in every cycle. With kept crossings back to back that is the bank of crossing c from the
  cycle after c+3 takes its own bank, and a probe that kept the mutant's tags beside the
  RTL's saw them first differ 77 cycles after the bank's allocation reached the fetch unit.
  After a pause or a reset they differ sooner, in a bank that holds no records. The tag is
  read for the crossing field of a fetched template or a dropped record, and by close
  reports, whose marks on a bank without records are cleared when it is allocated. The probe
  printed every fetch or drop that would read another tag and every close that would mark
  another bank holding records. The last fetch or drop of a bank came at most 64 cycles after
  its allocation (errors run), against the 77 that the mutant needs.
- 14 counts only while a template entry of crossing c is valid and its window bank already
  holds c+2, which takes the bank with its first row or its close. Neither reaches the tile
  before the close of c+1, 25 cycles after the close of c. A probe printed every cycle with
  such an entry. In the 12 runs the latest pick of an entry came 19 cycles after its bank
  closed, and the latest start of a fit of c came 6 cycles before the close of c+1 reached
  the sequencer. An entry still waiting at that point would be a track with all five rows
  that the RTL itself reports lost, or a lost track that waited 25 cycles for a place in the
  lost queue, where no place was held longer than 24 cycles.

Open
~~~~

- 91 raises ``drop_credit`` in every cycle, so the record store sends dropped records one a
  cycle. The tile's two-entry drop buffer then loses a record only when a third drop arrives
  while the first is still held, and the sequencer retired none in the two cycles before
  because it picked an entry in both cycles or its lost queue held four places. Tracing tile
  0 showed what two picks in a row in a drop burst need. The last fit of crossing c-1 starts
  2 cycles before the close of c reaches the sequencer, slot 0 of c is ready behind it, slot
  1's template is fetched in the cycle of the close, and slots 2 to 4 are dropped. A full lost
  queue needs two places taken at the close of c-1 still held when the drops of c arrive,
  about 28 cycles later. In
  the 12 runs the last fit of c-1 started at least 6 cycles before the close of c, and no
  lost place was held longer than 24 cycles from the pick or retirement that took it (lost
  run). A probe in the mutant's copy flagged no overflow in the 12 runs, nor in 6,990 further
  runs of 20 to 30 crossings each in a copy of the testbench that varies ROW_OFFSET, record
  and row orders stream by stream, record bursts at the end of a crossing, and which slots of
  which crossings lose their rows. The 750 of them that measured the start of the last fit and
  the 900 that measured the lost places gave the same two bounds. We did not find a way past
  them, and the mutant stays open.

Weaknesses found
~~~~~~~~~~~~~~~~

- The window buffer reads and writes one entry on one clock edge. A probe in a copy of the
  RTL printed every cycle in which the sequencer reads the entry that a row is written to.
  It printed 174 times in 8 of the 12 runs (13 times in the workload run, 80 in the resets
  run). A row is not written to an entry that its own crossing already holds, so each time
  the first row of crossing c+2 went to the entry of the last row read for c (row 4 of slot 4
  in the cases we looked at), in the cycle of that read. With rows in the reverse of row-major
  order it happened 214 times in 30 crossings. The results are right because the register file's simulation model returns the old word
  for a read on the edge of a write. The Saale-TCL interface (section Requests that meet)
  says that such a read and write cannot happen with rows inside their windows, and the
  Saale-TCL specification (section Window buffer) gives the first row of c+2 30 cycles after
  the last cycle of the window of c. By the interface's windows it can come 26 cycles after,
  and we measured no margin. The kit's Verilog model of the macro has a single address, unlike
  its LEF and Liberty views, so it does not say what the macro returns on such an edge. With
  a copy of the project's model that returns the word being written, the unchanged RTL fails
  8 of the 12 runs (all but vectors, enable, order and commit), for example:

  .. code-block:: text

     BENCH FAIL [15364] crossing 610 (certain): track 39: result 30a1c70000080f3ac5b3f388, expected 30a1fda00009624685b07388

  Either the macro's behaviour on such an edge must be confirmed as the old word, or the
  sequencer must finish a bank's reads a cycle before the first row of c+2 can arrive.
- The latency rule of the Saale-TCL interface (section Throughput and latency) takes T as the
  later of the last kept record and the last accepted row. A track is found lost only when its
  window closes, ROW_OFFSET + 25 cycles after its crossing's start, so T cannot bound a lost
  track's result. In a copy of the testbench, crossings whose tracks had no rows, with their
  records in the crossing's first cycles, left their last result 59 cycles (one track) to 69
  cycles (40 tracks) after that T at ROW_OFFSET 25, and up to 56 cycles at ROW_OFFSET 12. The
  testbench measures a crossing with a lost track from the last cycle of its window instead,
  which the interface does not state. In the 12 runs the worst figure is 45 by either rule.

Both levels at RTL 2c8df48, bench-15 (12 runs)
----------------------------------------------

Bench-15 is the testbench of commit 6b21978, whose lost run has the phases of late, lost and
early crossings, on RTL 2c8df48, where each tile sends its results in the order of its picks
and an older track without a place no longer blocks the sequencer. The checks ran with
``signoff run`` and ``--only lock,design,bench,coverage,mutants`` at both levels.

=====  ========  =============  ===============  =======================  =========================
level  run       all            control          lines / branches         bench run time (12 runs)
=====  ========  =============  ===============  =======================  =========================
tile   bench-15  29 of 30       18 of 20         377/377, 108/108 (100%)  9.2 s
block  bench-15  29 of 30       18 of 20         947/947, 316/316 (100%)  11.2 s
=====  ========  =============  ===============  =======================  =========================

Both bars are met at both levels. Every run passes with no mutant on, with 40 tracks a
crossing and a latency figure of 45 cycles, and the lost run's two new phases end at 43. The
command proved mutant 20 of the tile (one input bit of the multiplexer that reads an entry's
reciprocal) equivalent and replaced it. The tile's first attempt at these checks failed the
bench on a pending row of the lost run that no longer had a failure under it, and it was run
again once the row was gone.

The survivors are open, and no test was written for them:

=====  =====  ==============================================================  ==================
level  no.    mutant                                                          earlier
=====  =====  ==============================================================  ==================
tile   14     newer-crossing term of ``lost_ready`` stuck at 0                14 in bench-13
tile   91     ``issue_drop`` stuck at 1 as the next ``drop_credit``           91 in bench-13
tile   106    ``win_close`` stuck at 1 as the load of ``close_xing``          108 in bench-13
block  7      fraction index bit 6 stuck at 1 (tile 1)                        7 in bench-13
block  92     ``alloc_valid`` stuck at 1 (fetch bank tags, set 1)             93 in bench-13
block  103    bit 2 of the count a lost entry takes on arrival                new
              (``unsent_q - send_fit``) stuck at 0 (tile 4)
=====  =====  ==============================================================  ==================

Mutant 103 differs from the RTL only when a lost track arrives with four fits started and not
yet loaded into the result register, so that every fit place is taken and no fit has left.
The arguments of bench-13 for the other five were made on RTL cd4d448 and were not repeated on
this RTL.

Both levels at RTL df1bb00, bench-16 and bench-17 (12 runs)
------------------------------------------------------------

RTL df1bb00 adds the relay registers on each tile's result and credit. Bench-16 is the
testbench of commit 6b21978, unchanged, on that RTL, and bench-17 the testbench of commit
ab94ef6, with the check of lost results behind earlier fits and the new phase of the order
run (below). Both ran with ``signoff run`` and ``--only lock,design,bench,coverage,mutants``
at both levels.

=====  ========  =============  ===============  =======================  =========================
level  run       all            control          lines / branches         bench run time (12 runs)
=====  ========  =============  ===============  =======================  =========================
tile   bench-16  29 of 30       18 of 20         377/377, 108/108 (100%)  7.6 s
block  bench-16  29 of 30       18 of 20         957/957, 318/318 (100%)  9.2 s
tile   bench-17  29 of 30       18 of 20         377/377, 108/108 (100%)  7.6 s
block  bench-17  29 of 30       19 of 20         957/957, 318/318 (100%)  11.4 s
=====  ========  =============  ===============  =======================  =========================

Every run passes with no mutant on, with 40 tracks a crossing and a latency figure of 46
cycles. The block has 10 more lines and 2 more branches than in bench-15, from the relays.
The draw kept the numbers of bench-15, and the command again proved tile mutant 20 (one input
bit of the multiplexer that reads an entry's reciprocal) equivalent and replaced it.

=====  =====  ==============================================================  ===========================
level  no.    mutant                                                          status in bench-17
=====  =====  ==============================================================  ===========================
tile   14     newer-crossing term of ``lost_ready`` stuck at 0                equivalent while the tile
                                                                              keeps its read schedule
tile   91     ``issue_drop`` stuck at 1 as the next ``drop_credit``           open, no stimulus found
tile   106    ``win_close`` stuck at 1 as the load of ``close_xing``          equivalent at the block's
                                                                              ports
block  7      fraction index bit 6 stuck at 1 (tile 1)                        equivalent on the command's
                                                                              simulator
block  92     ``alloc_valid`` stuck at 1 (fetch bank tags, set 1)             equivalent while the fetch
                                                                              units keep their schedule
block  103    bit 2 of the count a lost entry takes on arrival (tile 4)       killed, run order
=====  =====  ==============================================================  ===========================

For each survivor a copy of RTL df1bb00 with only its change (in all eight tiles for the
tile mutants, in tile 1 for mutant 7, in set 1 for mutant 92) was built with the bench's
Verilator command. Apart from mutant 91, every copy sent the same results in the same cycles
as the unchanged RTL in all 12 runs.

Killed
~~~~~~

Mutant 103 takes 0 instead of 4 as the number of fits ahead of a lost entry, so a lost track
found while four fits of its tile are started and not yet loaded into the result register
leaves ahead of them. The Saale-TCL interface (section Results) puts it behind them. A probe
that printed every lost arrival with four fits ahead found none in the 12 runs of bench-16,
and two in seeds 1 to 40 of the lost run (tiles 1 and 6, none in tile 4). One of them, tile
1 in seed 12, at the tile's ports (the window of 180 ends at 4538):

======  ======================================================================
cycle   tile 1, crossings 179 and 180
======  ======================================================================
4523    drops 179/25 and 179/33 retired (4523, 4524), two fits ahead of each
4527    fit 179/17 started, then 180/1 at 4532 and 180/9 at 4537
4538    lost result 179/25 sent, after the two fits ahead of it
4543    fit 180/25 started
4544    lost result 179/33 sent, while fit 179/17 waits for a credit
4545    180/17 found lost, with four fits ahead
4548    fit 179/17 sent, then 180/1, 180/9 and 180/25
4562    lost result 180/17 sent
======  ======================================================================

The two lost results of 179 take the credits while the fits of 179 and 180 wait, and the
credit loop of five cycles keeps four fits unsent when 180's close arrives. With the mutant
180/17 leaves at the pins in cycle 4553, ahead of 179/17. That fit left in 4555, so it
started by cycle 4537, while 180/17 could not be found before 4543. The order is wrong, and
the ports show it.

The testbench now checks this order at the ports. A lost track is found at the earliest when
the close of its window reaches the sequencer, 5 cycles after the window's last cycle at the
pins, and a fit reaches the pins at least 18 cycles after its start (the specification's
latency count). A fit that leaves less than 23 cycles after the window of a lost track of its
tile, and after that lost result, fails the run. A monitor on the tiles measured 6 and 18 in
the 12 runs, and with the sum raised from 23 to 26 the unchanged RTL fails the errors, order
and lost runs, so the check has 2 cycles of slack there.

To reach the case every time we searched 16,384 orders in a scratch copy of the testbench,
with a slot mask of lost tracks (rows 0 to 3 only) and a row order for even and odd crossings,
two offsets and two record orders, 30 crossings each, and counted the probe's prints. With
records late, slot 3 lost in even crossings and slots 3 and 4 in odd ones, and rows slot
after slot, four tiles reach it at every other close. The order run now ends with 30 such
crossings at ``ROW_OFFSET`` 14 and 30 more with slots 3 and 4 lost in every crossing, and
there tiles 3 to 6 reach it 29 times each. A copy of the RTL with the mutant in tile 4 alone
fails the order run at seeds 1 to 6::

  BENCH FAIL [5807] tile 4: fit 229/20 left in cycle 5807, after lost track 230/28 in cycle 5803, which cannot be found before cycle 5793 (Results)

and the unchanged RTL passes the 12 runs and seeds 1 to 12 of the errors, order, commit, lost,
select and resets runs. The sign-off draw of bench-17 confirmed the kill. On RTL 2c8df48 the
testbench of bench-17 passes every run with the worst latencies of bench-15, and the probe
prints nothing in the order, lost, errors and commit runs, so in this testbench the case
comes with the credit loop of five cycles.

Still surviving
~~~~~~~~~~~~~~~

- 14: a probe printed every cycle in which a template entry's window bank held a later
  crossing. Once the reset had acted it printed nothing in the 12 runs. An entry of a closed
  crossing that was not picked waited at most 8 cycles. The argument of bench-13 stands.
- 106 and 7: the arguments of bench-13 do not involve the result path, and the copies sent
  the same results in all 12 runs.
- 92: a probe kept the mutant's tags beside the RTL's and printed every fetch or drop that
  would read another tag. It printed nothing in the 12 runs. The copy sent the same results
  in the 12 runs and in seeds 2 and 3 of the lost run, seed 2 of the errors and enable runs
  and seed 3 of the resets run.
- 91: the copy sends dropped records as fast as the record store finds them, so lost results
  leave in other cycles in the select, order, commit and lost runs, but every run passes,
  because no drop was lost. That needs a third drop while the tile's two drop entries wait
  for a lost place or for a cycle without a pick. With the relays a lost place is held
  until its result has left the tile, which now takes longer. The RTL held a dropped record
  for up to 6 cycles with its lost queue full (commit and lost runs), but only one drop was
  waiting each time. The mutant's copy with the change in every tile gave the same verdict as
  the RTL in the 16,384 orders of the search above, in 5,760 more with three to five lost
  slots and rows 0 to 3 or none, in 8,000 random settings of the same knobs with lost
  shares, half-lost crossings and fewer tracks (40 crossings each), and in 6,000 settings
  that repeat a crossing of late fits and two with lost slots, so that the lost places of the
  first lost crossing could still be held at the second one's close. The only failures there
  were the RTL's too, on the testbench's check that eight last results leave two a cycle,
  which a scratch setting applied to crossings with late records (the specification's latency
  section has those results leave staggered), so no test was added.
