Saale-TCL chip integration
==========================

The chip links the tracks of six φ sectors with six copies of the block ``saale_tcl``, one
copy a sector, placed side by side in one row. The block is a tall column with a 5:1 outline
and its long side north-south, so the row is six die widths wide and one die tall. The track
bus runs through the row from west to east and passes one register in every copy. Everything
else is a copy's own: its window rows on the north edge, its results, its AXI4-Lite port, its
clocks, resets and scan ports on the south edge, and its supply from the bumps above it.

What the block does at its ports is given in the Saale-TCL interface and how it is built in
the Saale-TCL specification. In this note we give what the chip must provide around the
copies and what the hand-off views have been checked for. Figures name the run that made them,
as listed in the record Runs.

The block is not signed off. Its layout of release 1.0 (release-1, one clean ``make signoff``
at commit b6b44a0) stands at 168.696 x 843.48 um, routed, repaired by threshold swaps and with
its supply straps. The sign-off run on that layout, with the release bars, leaves the router's
two shorts and five spacing violations, slew, clock slew and the IR drop open (see What was
checked). The hand-off views of release-1 are written by ``make handoff``, and the model and
abutment checks pass on them at all three corners (record Release 1.0).

Placement
---------

Every copy is placed with orientation R0. Copy k has its origin at x = k W, y = 0, where W is
the die width in the block's LEF (``SIZE``), so the pitch of the row equals the die width and
the copies touch with no gap. The west edge of copy k then lies on the east edge of copy k-1,
and each ``trk_in`` pin of copy k lies on the ``trk_out`` pin of the same bit of copy k-1.

=============================  ==============  ===================  ===============================
outline                        W               row of six copies    state
=============================  ==============  ===================  ===============================
149.04 x 745.2 um              149.04 um       894.24 x 745.2 um    first build (block-route-8,
                                                                    final-8), the only outline
                                                                    with views
168.696 x 843.48 um            168.696 um      1,012.176 x          routed with its straps
                                               843.48 um            (block-route-12, final-12),
                                                                    no views yet
=============================  ==============  ===================  ===============================

The chip's copies are numbered from the west:

======  =============================================  ============================================
copy    ``trk_in``                                     ``trk_out``
======  =============================================  ============================================
0       driven by the chip's track bus register        abuts ``trk_in`` of copy 1
1 to 4  abuts ``trk_out`` of copy k-1                  abuts ``trk_in`` of copy k+1
5       abuts ``trk_out`` of copy 4                    read by no copy (see Track bus seam)
======  =============================================  ============================================

A copy does not know its place. Software gives each copy its sector in ``CTRL.SECTOR``
(Saale-TCL interface, section Registers), and the chip's AXI4-Lite interconnect gives each copy an
address range of its own, since every copy decodes the same 8-bit offsets.

Each copy sees the bus one cycle after its west neighbour, so a crossing starts k cycles later
at copy k than at copy 0. ``CTRL.ROW_OFFSET`` counts from the crossing's start at the copy's own
pins (Saale-TCL interface, Window of a crossing). If the crystal router sends the rows of all
six sectors with one delay D after the start at copy 0, copy k must be given ``ROW_OFFSET`` =
D - k, and D must lie between 5 and 25 so that every copy gets a value from 0 to 25.

The pins of one copy stand on all four edges (Saale-TCL specification, section Pins). The pin
order file of the hand-off gives every signal pin with its edge, layer and centre. The table
gives the pins as release-1's database and pin order file hold them.

==========  ======  ===========================================================================
edge        pins    signals
==========  ======  ===========================================================================
west        256     ``trk_in``, y = 1.104 to 17.36 um, even bits on M4 and odd bits on M6
east        256     ``trk_out``, the same layers and offsets as ``trk_in``
north       520     ``win_valid``, ``win_data``, on M5 and M7 above the tile column
                    (x = 1.152 to 89.592 um)
south       334     results, AXI4-Lite and scan chains on M5 and M7, ``clk`` (x = 90.636 um),
                    ``axi_clk``, ``scan_en`` and ``test_mode`` on M5, ``rst_n`` and
                    ``axi_rst_n`` on M7
==========  ======  ===========================================================================

The pin order file is written with the other views from the final database; release-1's lists
520 north, 334 south, 256 west and 256 east pins.

Track bus seam
--------------

``trk_in`` is registered once into ``trk_out`` in every copy; the copy's selection takes its
decoded fields from a second register of its own and the rest of each record from this one. It has no reset, so the bus keeps running through a copy in reset and the
copies further east see it unchanged. Copy k's ``trk_out`` carries the chip's bus k+1 cycles
late, and copy 5's six cycles late.

A seam path runs from the bus register of copy k-1 to the bus register of copy k with no wire
between the pins. Each side has half the cycle:

=============  =================  ==========  ===========================================
port           budget outside     minimum     counted from
=============  =================  ==========  ===========================================
``trk_in``     500 ps (input)     0 ps        the mean clock arrival at the block's
                                              registers
``trk_out``    500 ps (output)    0 ps        the same
=============  =================  ==========  ===========================================

The output budget of one copy and the input budget of its neighbour add up to exactly one
cycle, so the seam holds only if both copies' registers see the clock at the same mean
arrival. Any difference between the mean arrivals of two neighbours comes straight off the
seam's setup or hold margin (see Clocks).

The chip's own driver of copy 0 must meet the input budget: a register on ``clk`` whose data
reaches copy 0's ``trk_in`` pins at most 500 ps and at least 0 ps after the mean clock arrival
at copy 0's registers. No copy reads copy 5's ``trk_out``. The chip can leave these 256 pins
open, or take them to a register of its own, for example to observe the bus after the row,
which then has the 500 ps of a seam's input side.

The abutment check
~~~~~~~~~~~~~~~~~~

``scripts/check_abutment.py`` (``make check-abutment``) checks the seam on the hand-off views.
It reads the block's LEF and, for each of the 256 bits, requires a ``trk_in`` shape touching the
west edge and a ``trk_out`` shape touching the east edge on the same layer and with the same
y extent. It then links two copies side by side in OpenSTA from the block's Liberty view,
``trk_out`` of the west copy driving ``trk_in`` of the east copy, with one clock of 1 ns,
propagated, 30 ps of setup and 8 ps of hold uncertainty, ``scan_en`` and ``test_mode`` at 0,
and no further skew between the copies. It runs the slow, typical and fast views, and fails
on a geometry miss, on fewer than 256 timed seam bits, on a negative slack, or when a view
is missing or a session does not end with its figures.

On release-1's views every one of the 256 bus bits is in place, and the seam passes at all
three corners (final-14's views gave 49.0, 185.3 and 272.1 ps of setup, own-checks-12):

==========================================  ===============  ===============  ==============
corner                                      setup            hold             run
==========================================  ===============  ===============  ==============
SS                                          113.1 ps         125.9 ps         release-1
TT                                          270.7 ps         91.1 ps          release-1
FF                                          370.3 ps         68.0 ps          release-1
==========================================  ===============  ===============  ==============

The slacks come from an abstract, so they hold only as far as the views match the layout. The
model check (``scripts/check_model.py``) compares every port arc of the views with the routed
block's extracted timing at the same corner. On release-1's views the 5,328 arcs compared in
function mode and 144 in shift mode lie within 0.3 ps of the layout at each corner, with 128
arcs listed as untimed (the test controls, the resets' hold and the two tied outputs), and the
tile's 2,800 arcs in views mode and 16 in shift mode lie within 0.3 ps. An earlier writer kept
the parasitics that the timer had reduced for the first load of an output's table and gave an
output pin the capacitance of its whole net, which put ``trk_out[23]`` 50.7 ps off at SS
(own-checks-6). The check also assumes equal clock arrival at both copies, which the chip must
provide.

The final views are written from the block's final database by ``make handoff``, and
``make check-model`` and ``make check-abutment`` then run on them at all three corners. They
pass when every model arc lies within 10 ps or 3% of the layout and the seam meets setup and
hold at every corner.

Clocks
------

===========  ========  ========  ============  ==============================================
clock        function  shift     uncertainty   note
===========  ========  ========  ============  ==============================================
``clk``      1.0 GHz   100 MHz   30 ps setup,  shared by all six copies, balanced at their
                                 8 ps hold     ``clk`` pins
``axi_clk``  500 MHz   100 MHz   60 ps         asynchronous to ``clk``
===========  ========  ========  ============  ==============================================

The chip must bring ``clk`` to the six ``clk`` pins with equal arrival, since the seams assume
equal clocks on both sides. Every copy is identical and builds its own tree from its pin, so
equal pin arrival gives equal register arrival up to the variation between copies. The sign-off
run of release-1 gives these figures:

============================================  ===========  ===========  ===========
figure (release-1)                            SS           TT           FF
============================================  ===========  ===========  ===========
mean clock arrival at the block's registers   562.7 ps     433.5 ps     360.3 ps
port skew of ``clk``, limit 50 ps             46.2 ps      33.8 ps      26.6 ps
============================================  ===========  ===========  ===========

The block's registers spread from 516.5 to 607.2 ps at SS and the tiles' from 546.5 to 595.1
ps, so the flat insertion is 607.2 ps against a limit of 595 ps and the flat skew 90.7 ps
against 100 ps (release-1). The clock slew reaches 76.3 ps at TT against a limit of 60 ps, at
58 of 11,488 clock pins, axi_clk registers of the AXI port. The port skew's earliest register
is the window input register ``in_data[212]`` at 516.5 ps.

``axi_clk`` may be one clock for all six copies or one a copy. The block treats it as
asynchronous to ``clk`` and crosses only the signals listed in the Saale-TCL specification,
section Resets, each through a two-stage synchroniser. The block's SDC bounds each of these
crossings to one core period, clock latency aside, with no hold check, and a flat chip
analysis with the block's netlist must keep those bounds. The Liberty views hold no path
between the two clocks.

The other port budgets also count from the mean clock arrival at the block's registers of the
port's clock:

==============================  ===========  ===========  ==========================
ports                           clock        direction    outside
==============================  ===========  ===========  ==========================
``win_valid``, ``win_data``     ``clk``      in           550 ps
``res_valid``, ``res_data``     ``clk``      out          450 ps
``s_axi_*``                     ``axi_clk``  in and out   900 ps
``scan_in``, ``scan_out``       ``clk``      in and out   500 ps, timed in shift mode
==============================  ===========  ===========  ==========================

On the tester, scan shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1,
which opens every clock gate. The sign-off's shift constraints hold ``scan_en`` at 1 and
``test_mode`` at 0 by case analysis instead, since OpenSTA passes no clock edge through the
kit's clock gate when its test enable is held at 1. The clock then reaches the gated registers
through the gates' functional enables, and every register, gated or not, is timed in shift.
Each copy has 18 chains (two a tile and two for the block's own flops), and chain 17 ends on
the ``axi_clk`` registers behind a lockup latch. In function mode ``scan_en`` and
``test_mode`` must be held at 0.

Resets and power-up
-------------------

Both resets are active low and asserted asynchronously, and each passes a two-stage
synchroniser in its own domain for assertion as well as release (Saale-TCL interface, section
Resets). Both clocks must run during every reset. The lengths below are set by the handshake
between the clocks (Saale-TCL specification, section Minimum reset lengths).

===============  ==================================  =============================================
reset            held low for at least               effect
===============  ==================================  =============================================
``rst_n``        16 cycles of ``clk``                core registers, counters, selection and
                                                     results; template SRAM contents are kept and
                                                     ``trk_out`` keeps running
``axi_rst_n``    8 cycles of ``axi_clk``             the AXI4-Lite slave; a commit that the core
                                                     has started is completed
===============  ==================================  =============================================

At power-up:

1. The supplies come up with ``rst_n`` and ``axi_rst_n`` low.
2. ``clk`` and ``axi_clk`` start. Both resets stay low for their lengths counted from the
   first clock edges.
3. Both resets are released, in either order and with no timing relation to the clocks. The
   core leaves reset on one edge everywhere, four to five ``clk`` cycles after the pin (two
   synchroniser stages, the column register and the leaf register), and the AXI side two to
   three ``axi_clk`` cycles after its pin.
4. The AXI readies rise once the core is out of reset and the handshake between the clocks is
   idle. A transfer presented earlier waits and is then served normally.
5. Software writes every template word that tracks can address, in both hypotheses, and can
   read back either copy. The SRAMs are not cleared by any reset, so their contents are
   undefined after power-up.
6. Software writes ``CTRL`` once with ``SECTOR``, ``ROW_OFFSET`` and ``ENABLE`` = 1. The copy
   keeps records from the next crossing start on.

A copy can be reset on its own at any time without disturbing the bus to its east.

Supply
------

The block's supply pins are its M9 straps, 1.6 um wide and 20 um apart, over the whole height
of the core (y = 1.071 to 842.409 um in final-12's database):

=======  =====  ==========================================
net      pins   strap centres, x in um
=======  =====  ==========================================
``VDD``  8      8.08, 28.08, 48.08, 68.08, 88.08, 108.08,
                128.08, 148.08
``VSS``  9      6.08, 26.08, 46.08, 66.08, 86.08, 106.08,
                126.08, 146.08, 166.08
=======  =====  ==========================================

Below them the block's grid has M8 straps in pairs at a fifth of the tile pitch (17.28 um), so
that every tile gets the same five rows of via stacks onto its M5 straps. The routed block adds
parallel straps of 2 um on M8 and M9 beside the grid's straps, joined by vias at every crossing
of one net (in final-14, 180 beside the 112 M8 straps and 39 beside the 17 M9 straps). The
supply pins are the grid's 17 M9 straps alone, in the database and in the LEF of final-14's
views; the parallel straps are not pins. Every layer from M1 to M9 is obstructed over the whole
die, so the chip routes no signal and no supply of its own over the block, and every copy is
fed only through its own M9 pins.

IR drop
~~~~~~~

The static drop is limited to 3% of the supply a rail and shared between the levels, since
their drops add. The tile's IR run is fed at the block's via points onto its M5 straps, and the
block's run at the assumed bumps below.

=======  =====  ===============================  ==================
level    limit  measured (VDD, VSS)              run
=======  =====  ===============================  ==================
tile     1.0%   0.72%, 0.73%                     tile-route-9
block    2.0%   2.32% (missed), passes           release-1
=======  =====  ===============================  ==================

Both figures are the sign-off's static analysis at the workload's power with ideal supplies at
the feed points: 11.5 mW for the tile and 151.6 mW for the block at TT, of which 119.6 mW in
the eight tiles and four SRAMs. Both are estimates, since the power of the window buffer and of
the template SRAMs is only what their typical Liberty views state. The 3% does not include any
drop in the chip's bumps, redistribution layer or package, which comes on top.

The block's drop peaks on ``VDD`` in the north strip's bottom rows, beside the window's input
registers: 2.32% at ``place35744`` (3.618, 736.29 um) in release-1, 2.27% at a clock leaf
buffer at the same height in final-14, and 2.65% in final-12 with those registers one site
pitch apart. The rows between tile 0's top edge and the first M8 pair above it are fed only
from above; the flow since release 1.0 adds an M8 pair there (Saale-TCL specification, section
Power), which took final-14's database, with its grid built again and without the extra straps,
from 2.86% to 1.51% (Block closure trials, block-ir-1). A trial on final-12 with a denser bump
array, four column pairs 40 um apart a rail, gave 2.59% at the same place (Block at the 52%
outline, section final-12), so the drop is local to those rows and not set by the distance to
the bumps.

Bump array
~~~~~~~~~~

The block's IR runs assume bumps directly over the block, as the block's sign-off
configuration gives them (its power sources). The Saale-TCL specification, section Power,
gives the split of the drop between the levels and the feed points of the tiles, but not the
bumps. The bump array is an assumption that chip integration must meet for every copy, at the
same place relative to the copy's origin, because the block is checked only against it.

For the 168.696 x 843.48 um outline the array is:

* Bumps of 16 um, each landing on the M9 strap of its net below it, which it touches at three
  points 6 um apart along the strap.
* ``VDD`` rows 50 um apart from y = 20 um and ``VSS`` rows 50 um apart from y = 45 um, so that
  the rows of the two nets alternate 25 um apart, up to the north edge: 17 ``VDD`` rows
  (y = 20 to 820 um) and 16 ``VSS`` rows (y = 45 to 795 um).
* Three column pairs, ``VDD`` at x = 28.08, 88.08 and 148.08 um and ``VSS`` at x = 46.08,
  106.08 and 146.08 um. Two pairs stand over the tile column and the strip, and one over the
  SRAM column, where the bumps of the two nets are 2 um apart in x and staggered by the 25 um
  between their rows.
* 51 ``VDD`` and 48 ``VSS`` bumps, with 153 and 144 points.

``scripts/bump_array.py`` writes the points from the M9 straps of the block's floorplan into
the block's sign-off configuration. The sign-off run of release-1 measured the drop against
this array and the 2.0% limit, and missed it on ``VDD`` (see IR drop). The earlier figure of 1.91%
(final-8) was measured on the 149.04 x 745.2 um layout against two column pairs only, with 15
``VDD`` and 14 ``VSS`` rows (90 and 84 points).

The chip's bump array must therefore repeat with the copy pitch W rather than with a pitch of
its own across the row.

Hand-off views
--------------

``make handoff`` writes the views from the block's final database, one corner a session, into
``build/handoff``. The views of release-1 pass the model and abutment checks (record Release
1.0).
Their timing rests on the template SRAMs' typical-only Liberty view, with the cell derate of
the sign-off, and on the tiles' Liberty views, so their figures for paths through the SRAMs
and the tiles are estimates.

=================  =======================  ================================================
view               file                     use
=================  =======================  ================================================
GDS                ``saale_tcl.gds``        the block's layout with the tiles' merged in, for
                                            the chip's merge, DRC and LVS
LEF                ``saale_tcl.lef``        abstract for chip placement and routing: size,
                                            pins, supply pins on M9, obstructions on every
                                            layer over the whole die
Liberty            ``saale_tcl_slow.lib``,  timing model at SS, TT and FF for chip timing
                   ``_typical.lib``,        with the block as a cell; outputs carry their
                   ``_fast.lib``            longest and shortest arcs, inputs the setup and
                                            hold that the layout needs
netlist            ``saale_tcl.v``          the final netlist, for a flat chip analysis and
                                            for simulation with the kit's cell models
SPEF               ``saale_tcl.spef``       the block's parasitics, with the netlist
SDC                ``saale_tcl.sdc``        written from the view session (see below)
mode SDCs          ``constraints/``         the block's function and shift constraints, as
                                            the sign-off reads them
pin order          ``saale_tcl_pins.csv``   every signal pin with its edge, layer, centre,
                                            offset along the edge and width, in order along
                                            each edge
=================  =======================  ================================================

The hand-off falls short of a full set in three places:

* One SPEF serves every corner. The flow extracts once a level, and the sign-off notes that
  one set of RC rules serves the slow and the fast corner.
* The SDC of the hand-off is written at the end of the view session, after the session's own
  settings for the model: no port drivers, and ``scan_en`` held at 1 for the scan ports' arcs.
  It also takes the port delays from internal register pins. Block-route-8's SDC has no clock
  uncertainty, and the corrected writer keeps 30 and 8 ps on ``clk`` and 60 ps on ``axi_clk``
  (own-checks-9). It is therefore not the block's constraint. The constraints of the two modes
  are the block's function and shift SDCs in ``constraints/``, which the sign-off reads (sdc,
  constrained and exceptions pass on release-1).
* The kit gives the template SRAM only as a LEF and a typical Liberty view, so the GDS holds
  no layout for the four SRAMs, and drc and lvs took them as their LEF pins.

What was checked
~~~~~~~~~~~~~~~~

=============================  =====================================================  ===========
item                           result                                                 run
=============================  =====================================================  ===========
verdict                        SIGNOFF FAIL with the release bars, 22 checks pass;    release-1
                               routing, lvs, slew, clock slew, ir, the slack
                               check's stale pending row and record fail
DRC of the GDS                 passes, 0 violations; SRAMs taken as their LEF pins;   release-1
                               markers in rules that stock blocks break too are not
                               judged
LVS                            fails on two M2 shorts that the detailed router left;  release-1
                               the kit has no LVS deck, so metal and vias were
                               traced to the cells' pins, no device was extracted,
                               the tiles were traced to their pins and not inside,
                               and the SRAMs were taken as their pins
routing                        fails: 7 router violations (two M2 shorts, five        release-1
                               spacing)
tile master                    passes: the block was placed and routed on the         release-1
                               routed tile's abstract
netlist against RTL            equiv and rtl pass with ``scan_en`` at 0, with the     release-1
                               cloned clock gates; gatesim passes
setup                          passes at every corner and mode, +12.7 ps at SS;       release-1
                               paths through the SRAMs are estimates (typical view
                               only), and the tiles are timed from their Liberty
                               views
hold                           passes at SS, TT and FF (+0.3 ps at FF)                release-1
slew                           open: 396 pins over the limit of 320 ps at SS (worst   release-1
                               513 ps), 287 at TT, 327 at FF
clock slew and port skew       clock slew open: 76.3 ps at TT against 60 ps at 58     release-1
                               pins; port skew passes, 46.2 ps at SS (see Clocks)
static IR drop                 open at 2.32% on VDD against 2.0% (estimate, see IR    release-1
                               drop); VSS passes
flat timing and clock          setup +5.5 ps at SS, hold +3.5 ps at FF; insertion     release-1
                               607.2 ps against 595 ps, skew 90.7 ps
block's Liberty                passes on release-1's views within 0.3 ps at every     release-1
                               corner
abutment of two copies         passes at SS, TT and FF (see Track bus seam)           release-1
tile                           SIGNOFF PASS with 28 checks and the release bars,      release-1
                               setup +5.8 ps at SS, hold +6.2 ps at FF
tile's Liberty                 passes against the tile's layout within 0.3 ps at      release-1
                               every corner on 2,800 arcs in views mode and 16 in
                               shift mode
=============================  =====================================================  ===========

Not checked: the pin order file against the LEF, timing with more than one SPEF, dynamic IR
drop, current density and electromigration, and antenna rules, which the kit does not have.
