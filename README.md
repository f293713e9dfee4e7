# Saale-TCL

Saale-TCL is the shower-shape track-cluster linker of a Level-1 calorimeter trigger ASIC,
one copy per φ sector. It keeps the track records of its sector from a 256-bit track bus,
fetches a shower template for each, fits the track's 5x5 crystal window against an
electron and a charged-hadron hypothesis in one of eight tiles, and sends one 96-bit
result a track. It takes 40 tracks in every 25-cycle crossing. The block is hardened on
ASAP7 at 1.0 GHz in two levels: `saale_tile` (eight copies, each with a 64x64 window
buffer) and `saale_tcl`, the block, with four 256x256 template SRAMs.

<img src="runs/saale_tile_routed.png" height="280" alt="saale_tile routed">

The tile as routed (run tile-route-5): the window buffer 24 um from the west edge under
wide M5 straps, the ports on the east edge facing the block's macro column.

**The design is not signed off.** The tile (88.56 x 77.76 um) is routed to GDS. On RTL
cd4d448 (tile-route-5) it meets setup and hold and passes 22 sign-off checks, DRC and LVS
among them. Built again on the current RTL 2c8df48 (tile-route-7), it passes rtl, equiv and
the gate-level runs as well, but misses setup by 71.9 ps on five endpoints of the fit's
amplitude product, and both builds miss the clock slew limit at TT on one leaf. The block
(143.1 x 715.5 um) is placed on the tile views of tile-route-5 and has its clock trunk,
with three setup misses between tile 0 and the collection queues after the tree. Its global
routing has not converged (689 tracks of overflow at best), so it has no final database
and most of its sign-off checks cannot run. Every miss stands in `signoff/pending` with its
figure. The RTL is not frozen.

## Targets

| target (the specification's) | measured | run, commit |
|---|---|---|
| `clk` 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | tile +10.2 ps routed and extracted on RTL cd4d448, -71.9 ps on RTL 2c8df48 (tile-route-7, **missed**); block -115.5 ps after its tree, on three endpoints between tile 0 and its collection queue (all others met) | tile-route-5 (cd4d448), block-route-3 (RTL 2c8df48, tile views of tile-route-5) |
| hold at FF, 8 ps | tile +7.0 ps routed; block +0.9 ps after its tree | tile-route-5, block-route-3 |
| `axi_clk` 500 MHz asynchronous, scan shift 100 MHz, functional and shift modes | in the SDCs; the tile's sign-off passes sdc, constrained, exceptions and crossings in both modes | tile sign-off of tile-route-5 |
| port budgets 550 / 500 / 500 / 450 / 900 ps | in the block's SDC, counted from the registers' mean clock arrival; not timed on a routed block | |
| insertion delay 595 ps, skew 100 ps | tile: 235 ps latency and 26 ps skew in its sign-off run; block: flat insertion 585 to 680 ps and flat skew 95 ps in the placement estimate with the clock trunk (**missed** by 85 ps) | tile-route-5, block-clock-11 |
| outline 5:1, long side north-south | 143.1 x 715.5 um | block-place-7 |
| utilization 58% tile, 52% block (starting) | tile 58.5%, block 38.3% (**missed**, listed: the 5:1 column of eight tiles sets the outline) | tile-route-5, block-place-7 |
| channels at most 10 um | 6.48 um | block-place-7 |
| layers: tiles M1-M5, block M7, power M8-M9 | tile routed on M2 to M5, sign-off routing check passes; block not routed | tile-route-5 |
| SLVT at most 32% of cells | tile 9.4%, block 0.7% after its tree | tile-route-5, block-route-3 |
| static IR drop 3% a rail (1% tile, 2% block) | tile 0.62% VDD, 0.55% VSS; block not run | tile-route-5 |
| 40 tracks a crossing | 40 | bench-15 (RTL 2c8df48) |
| last result within 48 cycles | at most 45 in every run, with the lost crossing between a late and an early one at 42 | bench-15 (RTL 2c8df48) |
| about 208,000 placed cells | about 318,000 (8 x 32,219 routed tiles + 59,972 block cells after the tree, 9,209 of them hold buffers) | tile-route-5, block-route-3 |
| Liberty models within 3% or 10 ps | routed tile views of tile-route-4 within 9.6 ps at SS, TT and FF (`scripts/check_model.py`), not rerun on tile-route-5; the block's views not written from a routed block | `runs/views.rst` |
| abutment of two copies | checked on views of the placed block of the old outline only (`scripts/check_abutment.py`) | `runs/views.rst` |
| mutants and coverage | tile 29 of 30 and 18 of 20, block 29 of 30 and 18 of 20, lines and branches 100% at both levels; survivors listed in `runs/mutants.rst` | bench-15 (RTL 2c8df48) |

The figures come from the runs listed in `runs/runs.rst`, with a record of each.

## What is open

- The block's global routing does not converge. On the outline of 143.1 x 715.5 um, with
  a strip of 19.1 um beside the SRAMs and the template wires buffered across it, five
  iterations left 2,765 tracks of overflow (78,803 on the old outline), and over three
  rounds of 15 the overflow stayed between 689 and 933 tracks, all beside the SRAM pairs,
  so the stage was stopped (block-route-3, `runs/block-route.rst`). Detailed routing, GDS,
  the block's sign-off run, its hand-off views, and the flat timing, clock, scan-shift and
  reset checks on a routed block have not run. `make signoff` has not run end to end.
- After the block's tree, tile 0's `res_valid` misses the clock gate of its collection
  queue in the south strip by 115.5 ps and `res_credit` misses tile 0 by 64.7 ps. The tile's
  output arc is load dependent (534 ps at 14 fF) and the wire crosses about 650 um.
- The flat clock insertion misses 595 ps by 85 ps in the placement estimate, which takes
  every clock wire as M5 (`runs/block-clock.rst`). The clock pin stands at the west corner
  of the south edge, 89 um from the strip where the trunk runs.
- The tile misses the clock slew limit at TT on the 12 registers of one leaf (65.4 ps in
  tile-route-5, where the leaf's buffer was legalised on the far side of the window buffer,
  and 70.1 ps in tile-route-7).
- On RTL 2c8df48 the tile misses setup by 71.9 ps on the fit's amplitude product
  (`u_fit.sum_te` into `u_fit.scale_low`), which met in tile-route-5; the tile's ECO stage
  only swaps thresholds and needs a resizing and buffering step on the routed database. The
  block has not been built on tile views of that RTL.
- The window buffer reuses a bank on the edge of its last read in 8 of the 12 runs, so the
  results rely on the register file returning the old word, which the kit's views do not
  state (Saale-TCL specification, section Window buffer).
- The block's M8 straps stand 20 um apart, but the tiles repeat every 84.24 um, so the via
  rows onto the tiles' M5 straps fall at different heights in each tile, and tiles 0 and 5
  get only three VDD rows with about 18 um unfed at the top. The tile's IR run assumes the
  20 um pitch; a pitch of 16.848 um would give every tile the same five rows.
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
    make check              # the floorplan and scan check of both levels
    make own-checks         # scan shift, reset, flat timing, clock and area on the final databases
    make signoff            # every level to GDS, the sign-off command, views and own checks
    python3 model/saale_model.py --self-test

`make ci` runs `signoff run` with `--only lock,design,bench,coverage,mutants` at both
levels beside the flow (about 20 minutes on 15 cores). The flow takes the tile through
placement and its views, places the block, runs `signoff run --early` on the tile's placed
database and the block's netlist, and then the floorplan check. Items on `signoff/pending` leave the verdict OPEN.
