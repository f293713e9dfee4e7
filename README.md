# Saale-TCL

Saale-TCL is the shower-shape track-cluster linker of a Level-1 calorimeter trigger ASIC,
one copy per φ sector. It keeps the track records of its sector from a 256-bit track bus,
fetches a shower template for each, fits the track's 5x5 crystal window against an
electron and a charged-hadron hypothesis in one of eight tiles, and sends one 96-bit
result a track. It takes 40 tracks in every 25-cycle crossing. The block is hardened on
ASAP7 at 1.0 GHz in two levels: `saale_tile` (eight copies, each with a 64x64 window
buffer) and `saale_tcl`, the block, with four 256x256 template SRAMs.

<img src="runs/saale_tcl_routed.png" height="320" alt="saale_tcl routed">

The block as routed (final-14): 168.696 x 843.48 um, the eight tiles in the west column,
the strip beside them with the fetch units and the template fan-out, the four SRAMs on the
east edge, the window's input registers at the bottom of the north strip.

**The design is not signed off.** The tile (88.56 x 77.76 um, tile-route-9, RTL bc684e6)
signs off: its whole sign-off run ends SIGNOFF PASS with 29 checks, setup +5.8 ps at SS and
hold +6.2 ps at FF, also on the sources after the bridge fix (tile_9b). Its pins come from a
committed pin file (`flow/saale_tile_pins.tcl`, written by `scripts/tile_pins.py`).

The block (block-route-14, flow of commit 413e6e7 with the ECO and tile-master fixes of
5753315, RTL bb40419) stands at 52.0% at the floorplan
on the outline of the requirements' 52%, counted as the floorplan tool counts it. It was
synthesized on the register bridge's fix and placed and routed on the routed tile's abstract.
Its clock gates are cloned into gates of at most 12 registers, and each pair of tiles has a
branch buffer for the block's own clock regions, so that the block's registers stand 498.6 to
597.8 ps after the clock pin and the tiles' 543.5 to 594.5 ps. Global routing ends with no
overflow, the detailed router at 0 violations, and a threshold ECO on the routed database
(`make top-eco-swap`, 490 swaps of like cells, no routing) mends hold and setup on all but
one endpoint. Its whole
sign-off run (final-14, with the supply straps) passes 23 checks, among them drc, lvs, equiv,
rtl, gatesim, crossings, macros, levels and the die-area goals, and hold at every corner. The
routing check passes every item; it failed only on a pending row that nothing failed under
any more, which is removed. It stays open on setup (-80.0 ps at SS on 2 of 29,167 endpoints,
the track bus input `trk_in[5]`), 410 slew misses, clock slew at TT (69.9 ps at 40 pins),
port skew (63.5 ps at one bus register) and IR (2.27% on VDD at the north strip's west
edge). The flat clock check gives 597.8 ps of insertion, 2.8 ps over the limit, and 99.2 ps
of skew, within it. Every miss stands in `signoff/pending` with its figure.

**RTL freeze** is declared at commit df1bb00. Since then the window buffer's holding register
changed the tile (67b44db, for a read-during-write that the kit does not state, bench-18 and
-19), and the register bridge keeps its ready low while it finishes a request that an AXI
reset interrupted (bb40419, bench-21). The specification derives the outline from the frozen
areas (section Outline from the frozen areas).

## Targets

| target (the specification's) | measured | run, commit |
|---|---|---|
| `clk` 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | tile +5.8 ps (sign-off); block -80.0 ps at SS on 2 endpoints, `trk_in[5]` into its bus register, and -18.6 ps at TT (sign-off, **missed**); flat -88.5 ps | tile-route-9, final-14, own-checks-12 |
| hold at FF, 8 ps | tile +6.2 ps; block met at FF, TT and SS (sign-off); flat +4.2 ps at FF | tile-route-9, final-14, own-checks-12 |
| `axi_clk` 500 MHz asynchronous, scan shift 100 MHz, functional and shift modes | in the SDCs; sdc, constrained, exceptions and crossings pass at both levels in both modes | tile-route-9, final-14 |
| port budgets 550 / 500 / 500 / 450 / 900 ps | in the block's SDC, counted from the registers' mean clock arrival; port skew 63.5 ps against 50 ps at 1 of 970 port registers (**missed**) | final-14 |
| insertion delay 595 ps, skew 100 ps | tile 229 ps latency, 42 ps skew; trunk to the tile pins 353.4 to 356.3 ps; flat insertion 597.8 ps (**missed** by 2.8 ps), flat skew 99.2 ps | tile-route-9, final-14, own-checks-12 |
| clock slew at TT 60 ps | tile passes; block 69.9 ps at 40 of 11,488 clock pins (**missed**) | tile-route-9, final-14 |
| outline 5:1, long side north-south | 168.696 x 843.48 um, 142,292 um2 (goal 139,600 to 145,100) | block-route-14 |
| utilization 58% tile, 52% block (starting) | tile 58.8%, block 52.0% at the floorplan, every instance over the core | tile-route-9, block-route-13 |
| channels at most 10 um | 8.64 um | final-14 |
| layers: tiles M1-M5, block M7, power M8-M9 | drc, lvs and the routing items pass at both levels | tile-route-9, final-14 |
| SLVT at most 32% of cells | tile 6.3%, block 0.7% | tile-route-9, final-14 |
| static IR drop 3% a rail (1% tile, 2% block) | tile 0.73%; block 2.27% VDD (**missed**), VSS passes, on the assumed bump array (`scripts/bump_array.py`) | tile-route-9, final-14 |
| slew and capacitance at every corner | tile passes; block 410 pins over the slew limit at SS (**missed**) | tile-route-9, final-14 |
| 40 tracks a crossing | 40 | bench-21 (RTL bb40419) |
| last result within 48 cycles | at most 46 in every run | bench-21 |
| about 208,000 placed cells | about 314,000: 8 x 31,696 tiles and 60,720 block cells, with `NUM_HYP` at 2 for the twelve SRAM macros (`runs/num_hyp.rst`) | tile-route-9, block-route-14 |
| Liberty models within 3% or 10 ps | passes on final-14's views at SS, TT and FF: 5,328 function arcs and 144 scan arcs of the block, worst 0.3 ps; the tile's 2,800 and 16, worst 0.3 ps | own-checks-12 |
| abutment of two copies | passes on final-14's views: 256 bus bits with no geometry miss; setup 49.0 ps at SS, hold 69.6 ps at FF across the seam | own-checks-12 |
| mutants and coverage | lines and branches 100% at both levels; tile 29 of 30 and 18 of 20, block 28 of 30 and 19 of 20; survivors in `runs/mutants.rst` and `runs/bench-window.rst` | bench-20 |

The figures come from the runs listed in `runs/runs.rst`, with a record of each
(`runs/block-outline.rst` for block-route-13, block-route-14 and final-14, `runs/block-clock.rst`
for the tree runs, `runs/own-checks.rst` for own-checks-12). CI passed on a clean clone of
a7f1782 in 20 minutes 29 s, nearly alone on the machine, and of 8a78d04 in 23 minutes 38 s
beside the views and model checks of final-14.

## What is open

- Block setup at SS on the track bus input `trk_in[5]`: its wire takes 220 and 128 ps across
  two repair buffers, and its register's slice on the south strip's east side is clocked 61 ps
  before the block's mean. The bus nets need the upper layers at global route, and that slice
  a later tap.
- 410 slew misses on routed wires that the global route estimated faster (96 misses there).
  They need buffers, so a routing ECO (`make top-eco`, whose detailed routing has not yet
  finished on this block) or repair at global route with a margin.
- Clock slew at TT at 40 pins, port skew at one bus register, flat insertion 2.8 ps over.
- IR drop at the clock leaf buffers of the north strip's west edge (2.27%).
- The routed trunk trial (`make top-trunk-trial`) has not run since its fix; the routed block
  gives the trunk's arrival instead.
- `make signoff` from a clean checkout and release 1.0 have not run. block-route-14 was built
  in a second checkout of commit 413e6e7 from block-route-13's synthesis and placement (12
  threads), with its tree, routing, ECO, straps and views at the Makefile's 8 threads.
- The tile ECO's third session left 20 shorts on M2 and M3 on tile-route-9, and its margin was
  lowered to 5 ps; the shorts were not traced.
- As noted before: the locked cell limits (48,000 tile, 32,000 block) are twice the
  requirements' estimates. No check fails on them.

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
    make top-eco-swap       # block: threshold swaps on the routed block, no routing (variant swap)
    make top-straps         # block: supply straps on the ECO's database, finish, GDS (variant final)
    make top-trunk-trial    # block: the clock trunk alone, detailed-routed, and its arrival
    make top-eco            # block: repair on the routed database (not in the block's chain)
    make top-signoff        # the sign-off command on the routed block
    make check              # the floorplan and scan check of both levels
    make own-checks         # scan shift, reset, flat timing, clock and area on the final databases
    make signoff            # every level to GDS, the sign-off command, views and own checks
    python3 model/saale_model.py --self-test

`make ci` runs `signoff run` with `--only lock,design,bench,coverage,mutants` at both
levels beside the flow (24 to 28 minutes on 15 cores with other runs beside it). The flow takes the tile through
placement and its views, places the block, runs `signoff run --early` on the tile's placed
database and the block's netlist, and then the floorplan check. Items on `signoff/pending` leave the verdict OPEN.
