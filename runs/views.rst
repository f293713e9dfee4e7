Timing views and abutment
=========================

The block above a tile, and chip integration above the block, time the level below from its
Liberty views. The requirements ask that these views match the routed level's extracted
timing within 3% or 10 ps, and that two abutted copies of the block meet setup and hold
across the track bus seam. Neither is judged by the sign-off command, so
``scripts/check_model.py`` and ``scripts/check_abutment.py`` measure them.

Model check
-----------

The check times every data port of a level twice at each corner, with zero port delays and
no uncertainty: once on the layout (its database, SPEF and SDC, as the views were written)
and once on a wrapper that holds only the level's Liberty cell. It compares the worst setup
and hold slack of each port and fails an arc that is off by more than 10 ps and 3%.

The first run, on the slow view of the placed tile (RTL 8ae3a59) as ``write_timing_model``
wrote it, failed 121 arcs::

  check_model FAIL slow: out res_valid min layout slack 283.8 ps, model 535.4 ps, arc 283.8 ps
  check_model FAIL slow: in win_close max layout slack 669.1 ps, model 683.5 ps, arc 330.9 ps

Two causes, both in the writer:

* Each output has one table, from its longest path, so the level above checks hold against
  the slowest path to the pin (101 outputs, up to 250 ps).
* The input setup constraints leave out the clock gating checks, so inputs whose worst
  path ends at a clock gate's enable read 13 to 18 ps optimistic (19 inputs). On the placed
  block the hold constraints were up to 15 ps optimistic as well, and the track bus
  outputs' tables 10 to 15 ps under the layout.

A second timing group on the same pins did not help: OpenSTA keeps only the first of two
arcs with the same pins and condition. ``flow/min_arcs.tcl`` now runs in the session that
wrote each view. It measures every output's longest and shortest arrival at each load of
the table's index and writes both as arcs, each under a condition on the test controls
(``!test_mode`` and ``test_mode`` for the longest, ``!test_mode & !scan_en`` and
``test_mode & scan_en`` for the shortest), which hold in function and shift mode alike. It
also sets every input's setup and hold constraint to what the layout needs.

=====================================  ===========  ======================
view                                   arcs off     worst difference
=====================================  ===========  ======================
placed tile, as written                121 of 1,328 250 ps
placed tile, with both fixes           0 of 1,328   1.1 ps
routed tile (RTL c6c098a), slow        0 of 1,400   9.6 ps
routed tile, fast                      0 of 1,400   9.4 ps
routed tile, typical                   0 of 1,400   9.0 ps
=====================================  ===========  ======================

The routed rows are the tile's routed views of 22:27 to 22:32 with its ``6_final.spef``.
The block's own views are written by ``flow/block_views.tcl`` in the same way. They have
been written and checked only from the placed block so far, where 312 arcs were off: the
placed block has an ideal clock and the placed tile views, whose clock tree path is not
meaningful, so those figures decide nothing. The check has not been run on a routed block.

Abutment check
--------------

The script reads the block's LEF and holds each track bus bit to a ``trk_in`` pin on the
west edge and a ``trk_out`` pin on the east edge with the same layer and offsets. It then
times two copies side by side in sta from the block's Liberty views, ``trk_out`` of the west
copy driving ``trk_in`` of the east copy, with one clock of 1 ns, 30 ps of setup and 8 ps of
hold uncertainty, and no further skew between the copies.

On the views of the placed block (RTL 8ae3a59, slow corner) it passed: 256 bits in place,
setup and hold slack 175.6 ps and 175.2 ps across the seam. With one ``trk_out`` pin moved
by 0.2 um in a copy of the LEF it failed on that bit::

  check_abutment FAIL bit 7: west [('M6', 1.472, 1.504)] against east [('M6', 1.672, 1.704)]

The placed views decide nothing about timing here either. The check has not been run on the
routed block's views.
