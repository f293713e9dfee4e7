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

Orders from the plan review
---------------------------

Two orders were not driven by the testbench, and the lost run now has a phase for each
(commit 6b21978). Both repeat a triplet of crossings at 40 tracks:

* the late crossing c-1 has the worst order of the latency count, the three buffered tracks
  of each tile completing at the end of its window;
* the lost crossing c sends rows 0 to 3 of every track in the last 20 cycles of its window,
  so all 40 tracks are lost at its close and T is the window's last cycle W;
* the early crossing c+1 sends its rows in slot order from W+1, its records first on the bus.

The first phase runs 8 triplets at ``ROW_OFFSET`` = 25 with all tiles alike. The second runs
24 triplets at ``ROW_OFFSET`` = 0, where the late crossing has 24, 32 or 40 tracks, either
late order and up to 4 free cycles at its end, and the lost crossing's records and last rows
move, so that the close of c meets the tile's fetches and drops at other points. Every tile
has five lost tracks in c, and the slot 0 tracks of c+1 are complete 5 cycles after W. In the
first phase the fits of c-1 are still running at the close of c, and of the five lost tracks
some are dropped and some retired from the template buffer (tile 0 below). Each phase prints
the worst latency of each kind of crossing and how long after its last row an early fit left.

bench-14, seed 1, with the same figures at both levels (worst latencies of the late, lost
and early crossings, and the longest wait of an early fit in the two phases, slot 0 the same):

=================================  ==========================  ====================
figure                             RTL cd4d448                 RTL 2c8df48
=================================  ==========================  ====================
``ROW_OFFSET`` 25                  43, **50**, 33              43, 42, 33
varied, ``ROW_OFFSET`` 0           43, **50**, 33              43, 42, 33
early fit after its last row       36 and 37                   36 and 37
lost run                           fails, 9 crossings over 48  passes, worst 45
=================================  ==========================  ====================

On RTL cd4d448 every lost crossing of the first phase and one of the second fail::

  BENCH FAIL [7127] crossing 280: last result 50 cycles after its last input

The results at the pins for crossing 280 (W = 7049) show the cause. The last fits of 279
leave up to 7067, and the 40 lost results of 280 two a cycle from 7068. From 7084 the fits of
281 leave too, and a tile sends a waiting fit before a waiting lost track, so tile 5's track
n = 37 leaves at 7099. RTL 2c8df48 sends each tile's results in the order in which it started
or retired the tracks, and every lost crossing ends by W+42. The other eleven runs pass on
both RTLs with the worst latencies of bench-11 (for RTL cd4d448 read from runs of the block's
bench by hand).

The second order needs a tile whose oldest candidate is a lost track while its lost queue is
full, with a ready fit behind it. The early crossing ends at T+33 on both RTLs, but its slot 0
fits leave up to 37 cycles after their last row, where the latency count gives 20 on an idle
tile. A scratch build of RTL cd4d448 with a monitor on the sequencers (not in the testbench)
shows why, for tile 0 and crossing 280:

======  =========================================================================
cycle   tile 0
======  =========================================================================
7055    slots 0 and 1 of 280 retired as lost, one a cycle
7058    slot 3 retired from the drop buffer
7059    slot 2's template arrives, fetched before the close reached the record
        store, and is retired as lost; the lost queue is full from 7060 to 7063
7064    the template of 281's slot 0 arrives and its fit starts (rows complete at
        7054), and it leaves at 7084
7065    slot 4 of 280 retired from the drop buffer
======  =========================================================================

So the early fit waits for its template, which is fetched after the lost crossing's records,
and the fifth lost track waits as a drop, which takes no fit cycle. With seeds 1 to 10 the
monitor never saw a lost track as the oldest candidate with its lost queue full and a ready
fit behind it, so this order was not reached and the bench has no figure for it.

Both phases were seen to fail on bad inputs. A copy of RTL 2c8df48 with two lost places
instead of four fails them at 52, and a copy of the testbench that never sets up the triplets
fails their count of judged crossings. The gate-level lost runs were not repeated.

Results by age
--------------

RTL 2c8df48 changes two rules of the tile. The result unit sent a waiting fit before any lost
track, and the sequencer let an older candidate without a free place in its queue hold back
the younger ones.

With the first rule a lost track that was retired after a fit of the next crossing had started
waited behind every later fit as well. We saw it in a scratch copy of the testbench at commit
5d0c022 with one more order and monitors on the tiles (run age-1): at
``ROW_OFFSET`` = 25 the crossings come in threes, the worst row order, all 40 tracks lost with
rows 0 to 3 only and the last in the window's last cycle, then rows in slot order. Tile 1 on
RTL cd4d448 (the testbench's cycles, at the tile's ports):

======  ======================================================================
cycle   tile 1, crossings 132 to 134
======  ======================================================================
3381    133/1 retired as lost, 133/9 at 3382 and 133/17 at 3384
3385    drop 133/25 retired
3387    fit 132/33 finished, the last of the late crossing
3389    fit 134/1 started
3390    drop 133/33 retired
3394    fit 134/9 started, 134/17 at 3399
3405    fit 134/1 sent, 134/9 at 3409
3413    lost result 133/33 sent
======  ======================================================================

The fit 134/1 has to leave first, since it started before 133/33 was retired, but 134/9 should
not. In the lost run of bench-14 the same rule leaves every lost crossing of the first phase
50 cycles after its window (section above).

The result unit now counts the fits that are started and not yet loaded into the result
register. A lost entry takes that count when it arrives and counts down as fits are loaded,
and a lost head whose count is zero is loaded ahead of any waiting fit. Every fit that was
started before it has then left, and every fit still waiting was started after it, so each
tile sends its results in the order in which it started or retired the tracks. A lost track
goes straight into the result register only while no fit is unsent. The register is still
loaded one cycle ahead and drives the port from flops, and the lost head's check, a 3-bit
count against zero, now comes first in its select. In the same scratch build 133/33 leaves at
3409, between 134/1 and 134/9, and the lost crossings of that order end 41 cycles after their
window (45 on cd4d448). A monitor that compared each tile's results with its picks and
retires found none out of that order on RTL 2c8df48 in the 12 runs and in seeds 1 to 3 of the
lost run of commit 6b21978, and on RTL cd4d448 93 in that lost run (seed 1) and 2 in the
order run. Both RTLs show 5 results before the first reset in the resets run with a random
start, which the monitor does not follow.

The second rule could not be reached with the bench's traffic. A monitor counted the cycles
in which a fit was ready with a free fit place and nothing was picked. On RTL cd4d448 it
counted none in the 12 runs, in seeds 2 to 25 of the lost, order, errors and select runs and
in seeds 1 to 40 of the lost run with its new phases. We drove one tile directly instead (run
age-2): crossing 0 lost with three templates and two drops, crossing 1 with two lost
templates, then crossing 2's slot 0 with all its rows, while no ``res_credit`` returns until
cycle 60.

================================  =========================  =========================
cycle of                          RTL cd4d448                RTL 2c8df48
================================  =========================  =========================
template 2/0 in the tile          39                         39
fit 2/0 started                   63                         40
lost track 1/8 retired            62                         62
results after the credits return  0/16 0/24 0/32 1/0 1/8     0/16 0/24 0/32 1/0 2/0
                                  2/0                        1/8
================================  =========================  =========================

On cd4d448 the fit waits as long as the block holds the credits, because 1/8 is older and has
no lost place. An older candidate now blocks only if its own queue has a place. Fits share one
queue and the read port, so they still start in loading order. A drop also waits for a lost
place, as before.

Worst latency of every bench run, both levels with the same figures:

==========================  ============================  ============================
run                         RTL cd4d448 (bench-13, -14)   RTL 2c8df48 (bench-15)
==========================  ============================  ============================
workload                    45                            45
latency                     44                            44
errors                      45                            45
select                      44                            44
resets                      45                            45
resets, seed 2              45                            45
registers                   45                            45
vectors                     44                            44
enable                      43                            43
order                       41                            41
commit                      41                            41
lost                        45, 50 with the new phases    45
==========================  ============================  ============================

The order of the second rule is not in the testbench, and the tile has not been synthesised
or timed with the new select. The gate-level lost runs wait for a netlist of this RTL.

Result relay
------------

After the block's tree in block-route-3, tile 0's ``res_valid`` missed the clock gate of its
collection queue in the south strip by 115.5 ps and the queue's ``res_credit`` missed tile 0
by 64.7 ps, over about 650 um of wire. RTL df1bb00 puts one register of the block beside
each tile on ``res_valid`` and ``res_data`` and one on ``res_credit``, so that each long wire
runs between two block flops. The relays add one cycle to every order of the latency count
(worst T+44, margin 4) and lengthen the credit loop from 3 to 5 cycles, which two credits
still cover at full load (Saale-TCL specification, sections Latency and Result collection).

Bench-16 is the testbench of commit 6b21978, unchanged, on RTL df1bb00, run with ``signoff
run`` and ``--only lock,design,bench,coverage,mutants`` at both levels (the same figures)::

  workload: 17398 cycles, 691 crossings judged, worst latency 46
  lost: a lost crossing between a late and an early one: worst latency 44 (late 44, lost 43, early 34) over 8, 8 and 8 crossings
  lost: five lost tracks a tile ahead of an early crossing: worst latency 44 (late 44, lost 43, early 34) over 24, 24 and 24 crossings

Every run passes with 40 tracks a crossing, and every worst latency is one cycle above
bench-15:

==========================  ============================  ============================
run                         RTL 2c8df48 (bench-15)        RTL df1bb00 (bench-16)
==========================  ============================  ============================
workload                    45                            46
latency                     44                            45
errors                      45                            46
select                      44                            45
resets                      45                            46
resets, seed 2              45                            46
registers                   45                            46
vectors                     44                            45
enable                      43                            44
order                       41                            42
commit                      41                            42
lost                        45                            46
lost, triplet phases        43, 42, 33                    44, 43, 34
early fit after its last    36 and 37                     37 and 38
row
==========================  ============================  ============================

The order run still sees the eight last results of a sharp crossing leave two a cycle in four
cycles (18 crossings), so the lanes drain as before and the extra cycle is the relay's.
The worst figure, 46, leaves 2 cycles under the bound of 48.

Bench-17, the testbench of commit ab94ef6 on the same RTL, gives the same worst latency in
every run. Its order run ends with 60 crossings in which tiles find a lost slot while four
fits wait (Mutants, bench-16 and bench-17), and stays at 42.

Not checked here: the timing of the relay paths, which is the block build's (block-route-4
holds the relays beside their tiles), and the tile's port budgets, which were not derived
again for the relays. The gate-level runs were not repeated.
