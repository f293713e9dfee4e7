Release 1.0 (release-1)
=======================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` on a fresh clone of commit b6b44a0, with
its own empty ``build/``, started 2026-12-25 21:03:57 UTC. Both levels were built from
synthesis to GDS by the Makefile alone (the tile's ECO, the block's threshold ECO and
supply straps included), and the sign-off command ran at each level with ``--release``, so
that no row of ``signoff/pending`` counts: every open item fails. The block's views, the
model and abutment checks and the project's own checks ran on the new databases. Steps
that need nothing of each other ran side by side (the tile's sign-off beside the block's
flow; the block's sign-off, the own checks and the view checks together). Step logs and
exit codes are in ``build/make_signoff/`` of that clone.

=====================  ===========  ======================================================
step                   ended (UTC)  result
=====================  ===========  ======================================================
tile-views             21:49        exit 0: the tile to GDS and its views (45 minutes)
tile-signoff           21:59        exit 0: **SIGNOFF PASS** saale_tile, 28 checks
top-straps             00:03        exit 0: the block to GDS (2 hours 14 minutes)
check-area             00:03        exit 0: PASS area tile, PASS area top
check-reset            00:05        exit 0: PASS reset tile, PASS reset top
check-clock            00:06        exit 2: FAIL, flat insertion 607.2 ps
check-flat-timing      00:08        exit 0: PASS, setup +5.5 ps at SS, hold +3.5 ps at FF
handoff-views          00:23        exit 0: GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF,
                                    SDCs, pin order
check-model            00:45        exit 0: PASS at both levels, worst 0.3 ps
check-abutment         00:45        exit 0: PASS at SS, TT and FF
top-signoff            00:50        exit 1: SIGNOFF FAIL saale_tcl, 22 checks passed
check-scan             01:08        exit 0: PASS scan tile, PASS scan top (18 chains)
=====================  ===========  ======================================================

``make signoff`` ended at 01:08:30 UTC, 4 hours 5 minutes after its start (real 244 m 33 s,
user 1,364 m), with exit 2, since top-signoff and check-clock failed; its summary::

  make signoff: tile-views exit 0        make signoff: check-flat-timing exit 0
  make signoff: tile-signoff exit 0      make signoff: check-clock exit 2
  make signoff: top-straps exit 0        make signoff: check-area exit 0
  make signoff: top-signoff exit 2       make signoff: handoff-views exit 0
  make signoff: check-scan exit 0        make signoff: check-model exit 0
  make signoff: check-reset exit 0       make signoff: check-abutment exit 0

The tile
--------

tile-route-9 came out again bit for bit in its figures (the same thread count): the ECO's
first session swapped 15 cells and its third found nothing to mend. The sign-off::

  SIGNOFF PASS saale_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  figures: bench_tracks_per_crossing=40 bench_latency_cycles=46 synth_cells=25725 die_area_um2=6886.4
  core_area_um2=6708 cell_area_um2=4303.1 power_mw=11.532 setup_slack_ns=0.005764 hold_slack_ns=0.006163

Static drop 0.73%, clock slew 39.2 ps at TT, skew 42.0 ps, port skew 26.5 ps, 31,696 placed
cells, no router or rule violation. ``lock`` is not applicable in the clone, which has no
locked limits beside it; the lock item passes in the working checkout.

The block
---------

The clean checkout does not reproduce block-route-14, which was placed at 12 threads in a
second checkout: its global route ended with no overflow, setup at SS -1.9 ps (3
endpoints) and hold at FF -5.7 ps (35); the detailed router stopped at its eighth and last
iteration with 7 violations (23,863, 5,956, 5,028, 334, 70, 19, 12, 7, 7; 69 minutes, 35.2
GB). The routed block missed setup by 69.7 ps on 44 endpoints before the threshold ECO,
which swapped 436 cells; the straps stage added 7,273 M8 to M9 vias. The sign-off with
``--release``::

  FAIL  routing      4 of 9 items passed
  FAIL  ir           1 of 2 items passed
  FAIL  lvs          6 of 7 items passed
  FAIL  slack        36 of 37 items passed
  FAIL  clocks       14 of 16 items passed
  FAIL  electrical   7 of 13 items passed
  SIGNOFF FAIL saale_tcl (not signed off): 22 passed; failed: routing, ir, lvs, slack, clocks,
  electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The worst setup path at SS and hold path at FF are in ``runs/release-1-paths.txt``.

What each failed on:

- routing and lvs: the router's 7 violations, among them two shorts on M2 (``_07186_`` to
  ``net40341`` at 98.8, 503.1 um and ``_07097_`` to ``_07287_`` at 99.4, 511.0 um), end-of-line
  spacing on M2 at the same place, and one M3 spacing to VDD at (115.0, 343.2) um. drc passes
  (0 violations).
- slack: only its pending row, under which nothing fails any more. Setup passes at every
  corner and mode, +12.7 ps at SS (``queue_data[12]`` into ``u_collect.g_queue[0].head_value[12]``),
  hold +0.3 ps at FF (``win_data[168]``), the track bus output ``trk_out[2]`` +17.2 ps.
- clocks: clock slew at TT 76.3 ps (limit 60) at 58 of 11,488 pins, the worst
  ``u_axi.req_wdata[9]``. Port skew passes: 46.2 ps at SS (limit 50).
- electrical: slew at 396 pins at SS, 287 at TT, 327 at FF, the worst 0.513 ns at
  ``fanout_buffer_18240994/A`` (limit 0.32 ns).
- ir: 2.32% on VDD (limit 2%) at ``place35744`` (3.618, 736.29 um), in the north strip's
  bottom rows; VSS passes.
- record: no row of ``runs/signoff.csv`` for the block.

Figures: 60,592 placed cells, 53.9% utilization, 0.7% SLVT, 1,823 mm of wire, 151.6 mW
(119.6 mW of it the macros), 228,771 cells over both levels.

Views and own checks
--------------------

- Model check: 5,328 function arcs and 144 scan arcs of the block, 2,800 and 16 of the tile,
  at SS, TT and FF, worst difference 0.3 ps; PASS at both levels.
- Abutment: 256 bus bits with no geometry miss; across the seam setup 113.1 ps at SS,
  270.7 ps at TT, 370.3 ps at FF, hold 125.9, 91.1 and 68.0 ps.
- Flat timing (both netlists, each copy's parasitics): setup +5.5 ps at SS, hold +3.5 ps at
  FF, every driver with a load annotated.
- Flat clock: ``clk`` insertion 607.2 ps (limit 595) at
  ``g_set[1].u_fetch.g_store[2].u_store.g_bank[2].g_slot[2].value[14]``, skew 90.7 ps (limit
  100) from ``u_window.in_data[212]``; block registers 516.5 to 607.2 ps, tile registers 546.5
  to 595.1 ps. ``axi_clk``: 216.3 ps, skew 27.1 ps.
- Area: tile SLVT 6.3%; block 53.9%, SLVT 0.7%, outline 168.70 x 843.48 um (5.000:1), channels
  8.64 um.
- Reset: four-state simulation passes at both levels.
- Scan shift: a pattern 64 bits longer than each chain shifted through the gate-level
  netlists in Icarus, 2 chains of the tile and 18 of the block (16 of 1,775 flops, which are
  the eight tiles' chains, and two of 5,703 flops of the block's own), 0 mismatches; PASS at
  both levels.
