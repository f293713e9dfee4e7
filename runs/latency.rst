Latency
=======

The requirement is 48 cycles from the later of a crossing's last kept record and its last
accepted row to its last result at the pins. The specification's count for one worst
order after an idle tile was T+45 at first, against our own margin target of 4 cycles.

Lane register
-------------

We took the lane register out of result collection (commit 9a479a5), so the round-robin
grant drives the output registers. The count became T+44.

Carried lag
-----------

bench-1 measured 46 in the workload run, more than the count. A trace of tile 0 showed it
reading in every cycle, with its template entries refilled before use, and the latency of
successive crossings rising from 42 to 46 and then staying there. At full load a tile has
no spare cycle, so cycles lost in the worst orders that the workload mixes in are carried
into every later crossing. Doubling the tile's result queue changed nothing, which ruled
out result credits. We then drove the tile's result port from its queue head without an
output register (commit fa7d700): bench-3 measured 45 in the workload, order, latency and
errors runs.

Lost tracks
-----------

The lost run fails (bench-2: 51, bench-3: 50)::

  BENCH FAIL [3533] crossing 137: last result 50 cycles after its last input

It alternates crossings in which every track of tiles 0 to 3 is lost with full crossings.
The trace shows the three buffered tracks of each of those tiles waiting through the
whole window, so the records of slots 3 and 4 are never fetched during it. After the close
each tile must fetch them only to flag them lost, one template a tile every 4 cycles from
a fetch unit that serves four tiles, and the next crossing's templates come 10 to 15
cycles late. Giving fitted results priority over lost ones at the lanes made it worse
(53), so the lanes are not the cause. The fix needs the lost records of a closed window to
leave without a template fetch (for example a mask of incomplete slots from the tile at
the close, so that the record store flags them itself). The run stays in and fails, and
with it coverage and mutants cannot run; ``signoff/pending`` lists all three.

Close report and lost queue
---------------------------

We made the lost records of a closed window leave without a fetch (commit c6c098a). The tile
reports the slots still missing rows at each close, and the record store sends its marked
records to the tile's new drop port. The lost run still failed, at 53::

  BENCH FAIL [3533] crossing 137: last result 53 cycles after its last input

A trace of tile 2 showed the drops working (all eight of set 0 within two cycles of the
close) and the tile reading its five tracks of the next crossing back to back from the
last row on, as the latency table assumes. Its last fit was issued at cycle 3378 and should
have left at 3393, but left at 3400. Three lost tracks and two drops of the following
crossing had been picked between 3386 and 3393, reached the result queue one cycle after
their pick, and went out ahead of the fit, which takes 15 cycles from its pick, at two
results every three cycles of the result credits.

The result unit now keeps fitted and lost results in separate queues and sends a waiting
fit first (same commit). Lost results hold only their crossing, n and identifier, so the
second queue adds 92 flops a tile.

========  ========  =======================================================
run       lost run  other runs
========  ========  =======================================================
bench-3   50        45 (workload, order, latency, errors)
bench-4   46        45 at most (workload, errors, order, registers, resets)
========  ========  =======================================================

With bench-4 the bench passes, and coverage and mutants run again at both levels (see
``mutants.rst``).

Lost crossings after late crossings
-----------------------------------

The lost run of bench-8 adds 24 crossings with late records and rows, and every tile's
tracks lost in every other crossing. It fails on RTL 806490c::

  BENCH FAIL [6127] crossing 241: last result 49 cycles after its last input

The last fits of crossing 241 leave at cycles 6094 to 6098, while the 40 lost results of
crossing 242 reach the lanes from cycle 6086, and the lanes serve the waiting tiles in turn
whatever the crossing. We tried two lane rules in a scratch build, and kept neither:

==================================================  ======================================
lane rule                                           lost run, worst latency
==================================================  ======================================
round robin over the tiles (RTL 806490c)            49 (5 crossings over 48)
fitted heads before lost heads                      51 (28 errors)
heads of the oldest waiting crossing first          50 (12 errors, every other crossing)
separate result places for fits and lost tracks     49 (6 errors)
in each tile, round robin at the lanes
the same, oldest crossing first at the lanes        50 (13 errors)
==================================================  ======================================

With fitted results first, the lost results of a crossing wait behind the fits of the next
one. With the oldest crossing first, the fits wait behind the lost results of the crossing
before. In this order the lanes carry about 80 results in two crossings, and each tile's
queue sends at most two results in three cycles on its two credits, so the per-tile rate
as well as the lanes decides the drain. The run stays in and fails, listed in
``signoff/pending``. Not tried yet: a third result credit a tile, and lost results that
leave the tile's queue only in cycles without a waiting fit of an older crossing.

Lost tracks behind earlier fits
-------------------------------

We traced the failing crossings in a scratch build of RTL 8648e20 with monitors on the
sequencer's picks, the tile's result port and the lanes (cycles as the testbench counts
them). Crossing 241 has its last input at 6050 and its last result at 6099. That result is
tile 4's track n = 36:

======  ====================================================================
cycle   tile 4
======  ====================================================================
6074    fit of crossing 241, n = 36, started
6081    lost track of crossing 242, n = 4, picked (n = 12 at 6083)
6083    lost result 242/4 sent, into the tile's block queue
6088    lost result 242/12 sent, the second credit taken
6089    fit 241/36 finished, no credit left
6092    fit 241/36 sent, behind 242/12 in the block queue
6099    fit 241/36 on lane 1, after eight tiles' lost results took turns
======  ====================================================================

So the cycles were lost in the tile, not at the lanes. The lost tracks of a close are
known one cycle after their pick, while the fits started before them finish up to 15
cycles later, and in that time the lost tracks take both credits and both places of the
tile's block queue. Once a fit is stuck behind a lost result in the block queue, no lane
rule can send it first, which is why the rules above did not help.

The fix (commit cd4d448) holds a lost track until the fits started before its pick have
finished. The result unit counts the fits in flight, and each lost entry keeps the number
still ahead of it. Held lost tracks must not keep the sequencer from starting fits, so fits
and lost tracks now reserve places in their own queues of four. With one count of places
for both, the lost run also passed at 45, but single fits of the order and lost runs left
their tiles up to 17 cycles later than before. With separate places no fit leaves more
than 3 cycles later, and in runs without lost tracks every result leaves in the same cycle
as before. After the fix, tile 4 sends 241/36 at 6089, it is on a lane at 6092, and crossing
241 ends at 6093 (latency 43).

We also tried the third result credit, with block queues of three:

=========================================================  ============================
rule                                                       lost run, worst latency
=========================================================  ============================
RTL 8648e20 (bench-10)                                     49 (5 errors)
three credits, block queues of three                       53 (28 errors)
lost tracks held behind earlier fits, one count of places  45
the same, separate places (commit cd4d448)                 45
the same with three credits                                45
=========================================================  ============================

A third credit alone lets the lost tracks reach the lanes faster, ahead of the fits, and
with the hold it gains nothing, so the block keeps two credits a tile and queues of two.

Worst latency of every bench run, both levels:

==========================  =========  =========
run                         bench-10   bench-11
==========================  =========  =========
workload                    45         45
latency                     44         44
errors                      45         45
select                      44         44
resets                      45         45
resets, seed 2              45         45
registers                   45         45
vectors                     44         44
enable                      43         43
order                       45         41
commit                      41         41
lost                        49         45
==========================  =========  =========

The gate-level lost runs have not been repeated on a netlist of this RTL, and the tile's
timing with the new counters has not been run.
