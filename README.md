# Saale-TCL

Saale-TCL is the shower-shape track-cluster linker of a Level-1 calorimeter trigger ASIC,
one copy per φ sector. It keeps the track records of its sector from a 256-bit track bus,
fetches a shower template for each, fits the track's 5x5 crystal window against an
electron and a charged-hadron hypothesis in one of eight tiles, and sends one 96-bit
result a track. It takes 40 tracks in every 25-cycle crossing. The block is hardened on
ASAP7 at 1.0 GHz in two levels: `saale_tile` (eight copies, each with a 64x64 window
buffer) and `saale_tcl`, the block, with four 256x256 template SRAMs.

<img src="runs/saale_tile_routed.png" height="280" alt="saale_tile routed">

The tile as routed (run tile-route-8): the window buffer 24 um from the west edge under
wide M5 straps, the ports on the east edge facing the block's macro column.

**The design is not signed off.** The tile (88.56 x 77.76 um, tile-route-8, RTL 2c8df48) is
signed off: its whole sign-off run ends SIGNOFF PASS with 28 checks, setup +10.1 ps at SS and
hold +10.0 ps at FF. The block (149.04 x 745.2 um, RTL df1bb00) is routed to GDS with no
router violation (block-route-8) and carries the parallel M8 and M9 supply straps of
`flow/top_straps.tcl` (final-8). Its whole sign-off run passes 24 checks, among them rtl,
equiv, gatesim, drc, lvs, routing, levels and now ir (1.91% VDD, 1.88% VSS against 2%), and
stays open on setup (-558.6 ps at SS, 771 endpoints: template fan-out, result queue, window
rows into tile 7), hold (-20.7 ps on 12 window input ports), 2,040 slew and 44 capacitance
misses on long wires, clock slew on clock-gate leaves (81.5 ps at TT) and the record of its
figures. The long wires are detours: the strip beside the tiles has no vertical track left,
and the global router takes such nets round the die's west edge (one template net has
701 um of wire for a 172 um span). A repair at global route (`flow/top_grt_repair.tcl`)
takes the block's global routes from -597.2 to -69.1 ps at SS with hold met, but the
detailed router did not converge on the guides of its new nets (119,191 and 74,026
violations after two iterations, block-route-10), so it is off in the block's chain. With
the window's tile registers held beside their tiles from placement as well, the repaired
global routes meet setup on every register path (+15.0 ps at SS, block-route-11); with the
clock-first global route run again on that placement the detailed router came down as
block-route-8's did and ended at 120 violations, 118 of them in one spot between the SRAM
pairs, and the routed block with its straps (final-11) times at -391.5 ps at SS with 672
slew misses, clock slew over its limit at 4 pins and hold all but met. The sign-off configuration stays on final-8, which has
no router violation. Every miss stands in `signoff/pending` with its figure.

**RTL freeze** is declared at commit df1bb00 (the tile's sources as of 2c8df48). Later RTL
changes need a reason from a report, a review or a failing test. The outlines that the
utilization targets give from the frozen areas are derived in the Saale-TCL specification,
section Outline from the frozen areas.

## Targets

| target (the specification's) | measured | run, commit |
|---|---|---|
| `clk` 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | tile +10.1 ps (sign-off); block -558.6 ps routed (sign-off, **missed**), flat -570.2 ps; with the window registers beside the tiles and repair at global route +15.0 ps on register paths on global routes, and -391.5 ps routed with 120 router violations (sign-off timing groups) | tile-route-8 (2c8df48), final-8 (df1bb00), own-checks-8, block-route-11, final-11 |
| hold at FF, 8 ps | tile +10.0 ps (sign-off); block -18.1 ps at FF, -20.7 ps at SS on 12 to 14 window input ports (sign-off, **missed**) | tile-route-8, final-8 |
| `axi_clk` 500 MHz asynchronous, scan shift 100 MHz, functional and shift modes | in the SDCs; the tile's sign-off passes sdc, constrained, exceptions and crossings in both modes | tile sign-off of tile-route-8 |
| port budgets 550 / 500 / 500 / 450 / 900 ps | in the block's SDC, counted from the registers' mean clock arrival; the sign-off's sdc and port-skew items pass on the routed block | block-route-8 |
| insertion delay 595 ps, skew 100 ps | tile: 239 ps latency and 69 ps skew in its sign-off run; flat: 723.1 ps and 121.1 ps (**missed**; 1,073.4 and 261.0 before the clock nets were routed first) | tile-route-8, final-8, own-checks-8 |
| outline 5:1, long side north-south | 149.04 x 745.2 um | block-route-4 |
| utilization 58% tile, 52% block (starting) | tile 58.3%, block 32.9% (**missed**, listed: the 5:1 column of eight tiles and the strip that the template wiring needs set the outline) | tile-route-8, block-route-4 |
| channels at most 10 um | 8.64 um | block-route-4 |
| layers: tiles M1-M5, block M7, power M8-M9 | tile on M2 to M5, block signals on M2 to M7, power on M8 and M9; routing, drc and lvs pass at both levels | tile-route-8, final-8 |
| SLVT at most 32% of cells | tile 9.2%, block 0.3% | tile-route-8, block-route-8 |
| static IR drop 3% a rail (1% tile, 2% block) | tile 0.72% VDD, 0.73% VSS at the block's feed points; block 1.91% VDD, 1.88% VSS with the parallel M8 and M9 straps (sign-off ir, drc and lvs pass; 3.33% and 2.77% without them) | tile-route-8, final-8, `runs/block-route.rst` (Supply straps, final-8) |
| 40 tracks a crossing | 40 | bench-17 (RTL df1bb00) |
| last result within 48 cycles | at most 46 in every run | bench-17 (RTL df1bb00) |
| about 208,000 placed cells | about 315,000 (8 x 31,967 routed tiles + 59,683 routed block cells, 7,251 of them hold buffers) | tile-route-8, block-route-8 |
| Liberty models within 3% or 10 ps | routed tile views within 7.4 ps at SS, 6.7 ps at TT and 7.1 ps at FF (`scripts/check_model.py`); the block's views of block-route-8 differ by up to 50.7 ps at SS, 52.1 ps at TT and 53.0 ps at FF at `trk_out[23]` (**missed**) | tile-route-8, block-route-8, own-checks-7 and -8 |
| abutment of two copies | passes on the routed block's views: 256 bits, setup 54.3 ps at SS, hold 79.6 ps at FF across the seam (`scripts/check_abutment.py`) | block-route-8, own-checks-6 |
| mutants and coverage | tile 29 of 30 and 18 of 20, block 29 of 30 and 19 of 20, lines and branches 100% at both levels; survivors listed in `runs/mutants.rst` | bench-17 (RTL df1bb00) |

The figures come from the runs listed in `runs/runs.rst`, with a record of each. CI passed
on commit a874520 in 21 minutes.

## What is open

- The block's setup, hold, electrical and clock-slew limits on a routed database. Repair
  at global route (`flow/top_grt_repair.tcl`, `make top-grt TOP_REPAIR_ROUNDS=3`) reaches
  -69.1 ps at SS with hold met on block-route-8's global routes, in three rounds of 17
  minutes together, but its 1,910 buffers stand in the strip and the incremental global
  route takes their nets low: the detailed router started from 119,191 violations (40,658
  without the repair) and had 74,026 after its second iteration, and was stopped
  (block-route-10). The ECO on the routed block (`make top-eco`) fared the same way
  (block-eco-1). A full global route of block-route-11's repaired placement gave 1,302
  tracks of overflow (316 before repair), most of it beside tiles 4 and 5, and -179.0 ps,
  and the detailed router did meet those guides (next item).
- The window rows into tile 7: their tile registers stood up to 312 um north of the tile.
  With `TOP_WINDOW_HOLD=1` they stand beside their tiles through global placement
  (`flow/collect_pull.tcl`). In that trial (block-route-11) the repair at global route
  brings every register path to +15.0 ps at SS on global routes; global routing again on
  the repaired placement (what `make top-grt TOP_REPAIR_ROUNDS=3` now does) let the
  detailed router reach 120 violations, at the SRAM column's west edge between the SRAM
  pairs, and the routed block (final-11) times at -391.5 ps, its worst paths from the
  window's check registers to the tile registers and into the result queues. Those 120
  violations and the paths are the next work.
- The flat checks on final-8: insertion 723.1 ps and skew 121.1 ps on `clk` against 595 and 100 ps, and
  the flow's SPEF leaves about 2,500 drivers without parasitics in the flat session, whose
  cause is not traced.
- The block's hand-off views are written from block-route-8 and two copies abut cleanly
  (`scripts/check_abutment.py`), but their model check fails by up to 53.0 ps at the track
  bus outputs (52.1 ps at typical, which it now measures), and `make signoff` from a clean checkout has not
  run to the end.
- The tile's pins are placed by the flow with each tile build, so a tile built on new RTL
  moves them (592 of 705 between tile-route-5 and tile-route-8), and the block must be
  placed again on every new tile.
- The window buffer reuses a bank on the edge of its last read in 8 of the 12 runs, so the
  results rely on the register file returning the old word, which the kit's views do not
  state (Saale-TCL specification, section Window buffer).
- `NUM_HYP` stays 2, which keeps the twelve SRAM macros of the requirements, although 1
  lies nearer the cell target (`runs/num_hyp.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review record |
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` holds simulation models of the kit's macros |
| `model/` | the bit-exact reference model in Python and the fit vector generator |
| `tb/` | the self-checking testbench |
| `tests/cases/` | generated fit vectors |
| `constraints/` | SDC of each level and mode (`func`, `shift`) and the flow's own mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks: floorplan, macros, pins, power grid, scan |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, reset, flat timing and clock, area, Liberty models, abutment |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off of every level),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `build/` is made by the flow
and is never committed.

## Use

    make ci                 # the test command: what CI runs
    make tile-abstract      # tile: synthesis, floorplan, placement and its placed views
    make tile-views         # tile: tree, routing, ECO, GDS and the routed views
    make tile-signoff       # the sign-off command on the routed tile
    make top-place          # block: synthesis, floorplan and placement on the tile views
    make top-cts            # block: the clock trunk and tree
    make top-finish         # block: global route (clock nets first), detailed route, fill and GDS
    make top-straps         # block: supply straps on the routed block, finish, GDS (variant final)
    make top-finish TOP_WINDOW_HOLD=1 TOP_REPAIR_ROUNDS=3 DETAILED_ROUTE_END_ITERATION=12
                            # block-route-11's settings, in place of block-route-8's
    make top-eco            # block: repair on the routed database (not in the block's chain)
    make top-signoff        # the sign-off command on the routed block
    make check              # the floorplan and scan check of both levels
    make own-checks         # scan shift, reset, flat timing, clock and area on the final databases
    make signoff            # every level to GDS, the sign-off command, views and own checks
    python3 model/saale_model.py --self-test

`make ci` runs `signoff run` with `--only lock,design,bench,coverage,mutants` at both
levels beside the flow (about 20 minutes on 15 cores). The flow takes the tile through
placement and its views, places the block, runs `signoff run --early` on the tile's placed
database and the block's netlist, and then the floorplan check. Items on `signoff/pending` leave the verdict OPEN.
