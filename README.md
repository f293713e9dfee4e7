# Saale-TCL

Saale-TCL is the shower-shape track-cluster linker of a Level-1 calorimeter trigger ASIC,
one copy per φ sector. It keeps the track records of its sector from a 256-bit track bus,
fetches a shower template for each, fits the track's 5x5 crystal window against an
electron and a charged-hadron hypothesis in one of eight tiles, and sends one 96-bit
result a track. It takes 40 tracks in every 25-cycle crossing. The block is hardened on
ASAP7 at 1.0 GHz in two levels: `saale_tile` (eight copies, each with a 64x64 window
buffer) and `saale_tcl`, the block, with four 256x256 template SRAMs.

<img src="runs/saale_tcl_placed.png" height="320" alt="saale_tcl placed">

The block as placed (run block-place-3): tiles in a column on the west, the template SRAMs
in the macro column on the east, M8 and M9 straps over all.

**The design is not signed off.** Both levels are placed at full size. The clock tree,
routing, GDS and the sign-off command's layout and timing checks are not run yet.

## Targets

| target (the specification's) | measured | run, commit |
|---|---|---|
| `clk` 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | tile WNS -50.4 ps; block +20.7 ps register to register, -52.6 ps on a scan input; placed | tile-place-3 (fa7d700), block-place-3 (9ccc086) |
| hold at FF, 8 ps | not run (no clock tree) | |
| `axi_clk` 500 MHz asynchronous, scan shift 100 MHz | in the SDCs; the early checks of both levels pass sdc, constrained and exceptions | `signoff run --early`, a3a0472 |
| port budgets 550 / 500 / 500 / 450 / 900 ps | in the SDCs; not timed after a clock tree | |
| insertion delay 595 ps, skew 100 ps | not run | |
| outline 5:1, long side north-south | 130.68 x 653.40 um | block-place-3 |
| utilization 58% tile, 52% block | 59.8% and 53.9% at the floorplan, 61.5% and 56.2% placed | tile-place-3, block-place-3 |
| channels at most 10 um | 5.4 um | block-place-3 |
| layers: tiles M1-M5, block M7, power M8-M9 | in the flow; floorplan check passes | block-place-3 |
| SLVT at most 32% of cells | tile 0.1%, block 0% | tile-place-3, block-place-3 |
| static IR drop 3% a rail (1% tile, 2% block) | not run | |
| 40 tracks a crossing | 40 | bench-3, fa7d700 |
| last result within 48 cycles | 45 in the workload; 50 in the lost run (**missed**) | bench-3, fa7d700 |
| about 208,000 placed cells | 250,122 (8 x 26,346 + 39,354) | tile-place-3, block-place-3 |
| abutment of two copies, Liberty models within 3% or 10 ps | not run | |

The figures come from the runs listed in `runs/runs.rst`, with a record of each.

## What is open

- The lost run of the testbench misses the latency bound (50 cycles) after crossings whose
  tracks on four tiles are all lost; while it fails, the sign-off command's coverage and
  mutant checks cannot run. `runs/latency.rst` has the cause and the planned fix.
- Timing at placement: the tile is 50 ps short in the fit datapath; the block's register paths
  meet, and one scan input path misses in the flow's own mode.
- Clock tree, hold repair, routing, GDS, power grid and IR checks, abutment, the Liberty
  views of the routed block and the hand-off views are not built yet.
- `NUM_HYP` stays 2, although 1 lies nearer the cell target (`runs/num_hyp.rst`).
- Open items of the sign-off command stand in `signoff/pending`.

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
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off of every level),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `build/` is made by the flow
and is never committed.

## Use

    make ci                 # the test command: what CI runs
    make tile-abstract      # tile: synthesis, floorplan, placement and its timing views
    make top-place          # block: synthesis, floorplan and placement on the tile views
    make check              # the floorplan and scan check of both levels
    python3 model/saale_model.py --self-test

`make ci` runs `signoff run` with `--only lock,design,bench,coverage,mutants` at both
levels beside the flow (about 20 minutes on 15 cores). The flow takes the tile through
placement and its views, places the block, runs `signoff run --early` on the tile's placed
database and the block's netlist, and then the floorplan check. Items on `signoff/pending` leave the verdict OPEN.
