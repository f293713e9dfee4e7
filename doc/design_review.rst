Saale-TCL design review
=======================

The plan of Saale-TCL was reviewed against the requirements by working concrete cases through
it: full load, the worst orders of records and rows, lost and misrouted rows, resets and
register writes at every point of a crossing, and the floorplan, clock and power budgets. A
second reading looked again at the record store, the row window, the resets and the template
commit. A third reading took the floorplan revised at RTL freeze, whose outline follows from
the utilization counted over every instance (F1 to F4). Every fault found was fixed in the
plan, and the Saale-TCL specification describes the fixed design.

For every case the table names the testbench run (``+test=NAME``), the floorplan check in CI
or the sign-off run that covers it.

====  ==============================================  ========  ==============================================  ==============================================
case  failing case                                    severity  fix                                             covered by
====  ==============================================  ========  ==============================================  ==============================================
R1    At full load the record queue of a tile         high      A record store in every tile for two            ``+test=workload``, full load with the records
      overflowed: 8 live records for 7 places when              crossings, extended to four banks under C1.     of c+1 early while the rows of c arrive
      the records of crossing c+1 arrive while c is                                                             interleaved.
      fitted.
R2    The latency table left out the window path,     high      The sequencer starts whichever buffered track   ``+test=latency``, one run for each worst
      the worst row order, the fetch stagger and the            has its rows, oldest crossing and then lowest   order, printing the worst latency.
      lane drain. Counted in full, the last result              slot. The table counts all four effects and
      left at T+49 or later.                                    keeps 4 cycles of margin.
R3    With two template entries the fetch loop had    high      Three template entries. Template writes take    ``+test=workload``, sustained load with a
      no slack, and a cycle model lost half a cycle             only idle SRAM slots, and the spare count is    commit about every 40 cycles, printing 40
      a track (36.4 tracks a crossing). Spare SRAM              corrected to 5 a crossing.                      tracks a crossing.
      slots were miscounted, and commits could take
      slots ahead of fetches.
R4    One lost row stalled a tile, and the lag        high      A track with missing rows costs no fit cycles.  ``+test=errors``, rows dropped, repeated and
      carried into later crossings.                             Its rows are lost at a newer crossing's row in  misrouted under full load, and ``+test=lost``,
                                                                its bank or at the window's close, and it       whole crossings lost on four tiles (worst
                                                                leaves as a flagged result without a fit.       latency 46 in run bench-4).
                                                                Records still unfetched at the close leave
                                                                without a template.
R5    A core reset released, or a sector written,     high      Selection starts keeping records only at a      ``+test=select``, core reset released and
      in the middle of a crossing paired records                crossing start, after a reset and after a       sector written in each cycle of a record
      with the windows of other tracks.                         write to CTRL. Rows of crossings not kept are   burst.
                                                                dropped and counted.
R6    A core reset alone left an accepted AXI         high      The AXI side answers every accepted transfer    ``+test=resets``, core reset in each cycle of a
      transfer without a response.                              (SLVERR, zero data) and keeps its readies low   write and of a read transfer, and an access in
                                                                until the core is out of reset and the          the first cycle after each reset.
                                                                handshake is idle. The state of each reset is
                                                                synchronised into the other clock, and the
                                                                minimum reset lengths cover the round trip.
R7    A central spine missed the utilization split    high      One column of eight tiles with channels of at   Floorplan check in CI.
      and left a 40 um gap between tiles.                       most 10 um and a 38 um macro column. The
                                                                outline is redone from synthesis.
R8    Flat clock insertion exceeded 595 ps with RVT   medium    LVT clock buffers first, the trunk on M7, and   The tile's clock tree report, and the flat
      clock buffers (about 680 ps).                             a budget of 260 ps and 40 ps inside a tile.     insertion and skew script in sign-off.
R9    The IR split left the tile's strap segments     medium    The tile's IR run is fed at the block's via     The tile's sign-off IR run with those sources,
      uncounted. Both levels passed while the flat              points, and the block feeds the tile's straps   and the block's sign-off IR run.
      drop was about 4.4%.                                      at a pitch of at most 20 um.
C1    With rows trailing by a whole crossing the      high      Four record banks, because three crossings can  ``+test=latency`` at full load with
      two-bank record store was overwritten while               be live in a tile.                              ``ROW_OFFSET`` = 25.
      still needed. Record n = 32 of crossing c+2
      replaced that of c before c's fifth track was
      fetched.
C2    The row rule let the rows of crossing c+2       high      The rows of a crossing come in exactly 25       ``+test=errors`` with early and late rows, and
      erase rows of c that were still being fitted,             cycles at one constant offset, set in           ``+test=latency`` at ``ROW_OFFSET`` = 25.
      because windows of varying offset overlap.                ``ROW_OFFSET``, so windows never overlap. Rows
                                                                outside their window are dropped and counted.
C3    An asynchronous reset asserted into logic       medium    Both resets pass two plain flops for assertion  ``+test=resets`` with a core reset in each
      with synchronous resets could corrupt a                   as well as release, and synchronous resets      cycle of a commit, and the clock crossing check
      template write at another address (address                come only from their output. The synchroniser   in sign-off.
      flops mixed while the write enable still                  cycles are counted in the minimum reset
      fired).                                                   lengths.
C4    An AXI reset between the two writes of a        medium    A commit that the core has started finishes     ``+test=resets`` with an AXI reset between the
      commit left the two template copies                       both writes whatever the AXI reset, and only    two copies' writes, then both copies read
      different.                                                the handshake returns to idle. A commit         back.
                                                                interrupted by a core reset must be written
                                                                again, as the interface states.
====  ==============================================  ========  ==============================================  ==============================================

The latency recount from the RTL stages gives the last result at T+44 in the worst orders
after an idle tile, with the relay registers on the tiles' results (RTL df1bb00), which
leaves exactly the 4 cycles of margin. The testbench measures up to 46 at full load, where
lost cycles carry into later crossings, in the workload, errors, resets, registers and lost
runs (run bench-16, one cycle more than bench-15 in every run). The Saale-TCL specification,
section Latency, lists the stages and both effects.

One change to the architecture came later, from the testbench rather than from this review.
The lost run missed the bound (50 cycles) because records of tracks that could no longer
complete still waited for templates after their window closed. The tile now reports its
incomplete slots at each close, the record store sends those records to the tile without a
fetch, and lost results wait behind the tile's fitted results (the Saale-TCL specification,
sections Sequencer, Record store and Result queue and credits). This change, and the
result register and the floorplan that followed, had the review of the next section.

Review of the result path, the floorplan and the clock
------------------------------------------------------

The later changes were reviewed in the same way: the tile's result register and result order,
the lost tracks' hold, the outline of 143.1 x 715.5 um with tiles of 88.56 x 77.76 um, the tile's
port budgets and the clock plan for that outline. Cycle figures for the result path came from a
cycle model of the rules as the specification states them.

====  ==============================================  ========  ==============================================  ==============================================
case  failing case                                    severity  fix                                             covered by
====  ==============================================  ========  ==============================================  ==============================================
N1    A track is found lost only when its window      high      For a crossing with a lost track, T is at       ``+test=lost``, which measures such crossings
      ends. With ROW_OFFSET = 25 and no rows, the               least the last cycle of its window (Saale-TCL   from the end of their window.
      result left about 57 cycles after T as the                interface, Throughput and latency).
      interface defined T.
N2    With crossing c-1 in the worst order, every     high      Results by age: a lost track leaves ahead of    ``+test=lost``, phases of late, lost and early
      track of c lost and the rows of c+1 early,                every fit started after its pick (RTL           crossings at ROW_OFFSET 25 and 0: 50 cycles
      fitted results first starved c's lost results             2c8df48).                                       on RTL cd4d448, 42 on RTL 2c8df48 (bench-14).
      (model: W+49 to W+58).                                                                                    Every run checks that a lost result follows
                                                                                                                the fits that must have started before the
                                                                                                                track was found, and ``+test=order`` finds
                                                                                                                lost tracks with four fits ahead (bench-17).
N3    The interface promised two results a cycle      medium    The interface now says two results leave when   ``+test=order``, eight tiles finishing
      whenever two are waiting. The lanes take one              two tiles have results waiting.                 together.
      result a tile and cycle.
N4    A drop's retire did not state that it needs a   medium    A drop waits for a free lost place (as the RTL  ``+test=lost``. The blocked order was not seen
      free lost place, and an oldest lost candidate             did). An older candidate blocks a pick only     in seeds 1 to 10 on either RTL (bench-14).
      with a full queue held up a younger ready fit.            while its queue has a place (RTL 2c8df48).
N5    The clock figures came from the old outline.    high      The trunk was redone on the new outline.        Block clock runs block-clock-8 to -11. Open:
      On 715.5 um the trunk needs more stages, and              Flat insertion is measured after routing.       585 to 680 ps estimated, limit 595 ps.
      the registers reach about 621 ps.
N6    The block's spread of 55 ps a side with the     high      As N5: the registers of every region are        The project's flat clock script on the routed
      tile's tree breaks the 100 ps skew.                       balanced below their taps.                      block (not run yet).
N7    Port registers clocked late by the tree cannot  high      None needed in the design: port budgets count   The sign-off command's port checks on the
      meet the 450 ps and 500 ps output delays                  from the registers' mean clock arrival, which   routed block (not run yet).
      counted from the clock pin.                               the specification now states.
N8    The block's utilization is 38.3% against the    medium    Kept, and listed as a missed target: the tight  The floorplan check in CI, with the miss
      starting target of 52%.                                   outline of 130.68 x 653.40 um failed global     listed.
                                                                routing (block-route-1).
N9    The specification gave no tile port budgets,    medium    The budgets and their reference are given in    The tile's sign-off run, and the block's port
      and ``res_credit`` to tile 0 has little room.             the specification (Tile ports). After the       checks on the routed block (not run yet).
                                                                block's tree missed by 115.5 ps on tile 0's     The relays: ``+test=order`` and the other
                                                                result and 64.7 ps on its credit                bench runs at 46 cycles (bench-16), and the
                                                                (block-route-3), a relay register beside each   block's tree on RTL df1bb00 (block-route-4).
                                                                tile on both (RTL df1bb00, Result
                                                                collection).
N10   The size table gave one result queue of four.   low       Two queues of four.                             None needed.
F1    A taller north strip puts the window input      high      The input and middle registers stand in the     The flat insertion and skew script and the
      registers late on the clock: under their pins,            bottom rows of the north strip, just above      sign-off's port skew on the block at the new
      98 um further up the trunk, they would reach              tile 0, and their input wires cross the strip   outline (own-checks-12, final-14, release-1).
      about 647 ps and spread the port registers by             (flow/collect_pull.tcl).
      55 ps.
F2    The trunk reached the tile pins at 401 to 416   high      The trunk keeps its double-width M7 rule and    The trunk's arrival at the tile pins on the
      ps routed, against the bound of 372 ps,                   is routed first and alone, with buffers about   routed block (final-14), and the flat
      because global routing dropped its double-                120 um apart. One bound (372 ps) is given.      insertion script.
      width rule.
F3    The assumed bump array stopped at y = 726 um    medium    The array is drawn again for the new die by     The sign-off's ir item on the block at the new
      and did not reach the SRAM column of the new              scripts/bump_array.py, with rows up to the      outline (final-12, final-14, release-1).
      die.                                                      north edge and a column pair over the SRAM
                                                                column.
F4    The wider strip does not reach the M6 overflow  high      The window's tile registers and each tile's     Global routing of block-route-12 (no overflow
      over the tiles' east edge and the long window             result relay stand beside the tile's pins, and  on any layer, also block-route-14), its setup
      and relay stages where final-11 failed.                   each row's check registers halfway down, at     on those paths, and the latency run (46
                                                                heights set by script. No register was added    cycles, bench-19).
                                                                to the window or result path.
====  ==============================================  ========  ==============================================  ==============================================
