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
