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
