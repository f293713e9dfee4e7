# Saale-TCL

Saale-TCL is the shower-shape track-cluster linker of a Level-1 calorimeter trigger ASIC,
one copy per φ sector. It keeps the track records of its sector from a 256-bit track bus,
fetches a shower template for each, fits the track's 5x5 crystal window against an
electron and a charged-hadron hypothesis in one of eight tiles, and sends one 96-bit
result a track. It takes 40 tracks in every 25-cycle crossing. The block is hardened on
ASAP7 at 1.0 GHz in two levels: `saale_tile` (eight copies, each with a 64x64 window
buffer) and `saale_tcl`, the block, with four 256x256 template SRAMs.

<img src="runs/saale_tile_routed.png" height="280" alt="saale_tile routed">

The tile as routed (run tile-route-4): the window buffer 24 um from the west edge, the
ports on the east edge facing the block's macro column, M5 straps every 2.7 um.

**The design is not signed off.** The tile is routed to GDS, and its full sign-off run
passes 24 checks (DRC and LVS among them) and failed three: slew at FF on one net, IR drop,
and the gate-level select run, a testbench fault since fixed (the lost run's latency miss,
fixed in the RTL since, still fails on the tile's netlists). The block is placed and has a clock tree, but its global routing
overflowed, its tile result paths miss setup by up to 530 ps, and it has no final
database, so most of its sign-off checks cannot run. Every miss stands in
`signoff/pending` with its figure. The RTL is not frozen.

## Targets

| target (the specification's) | measured | run, commit |
|---|---|---|
| `clk` 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | tile +9.8 ps in the sign-off run of the routed tile; block -501.5 ps after its tree (tile results to the collection queues) | tile-route-4 (c6c098a), block-route-2 (806490c) |
| hold at FF, 8 ps | tile +8.0 ps in its sign-off run; block -2.1 ps after its tree | tile-route-4, block-route-2 |
| `axi_clk` 500 MHz asynchronous, scan shift 100 MHz, functional and shift modes | in the SDCs; the tile's sign-off passes sdc, constrained, exceptions and crossings in both modes | `make tile-signoff`, tile-route-4 |
| port budgets 550 / 500 / 500 / 450 / 900 ps | in the block's SDC; not timed on a routed block | |
| insertion delay 595 ps, skew 100 ps | tile: 239 ps latency and 25 ps skew in its sign-off run (its own budget 260 and 40 ps); block registers 504 to 649 ps after its tree, before the tiles' own trees (**missed**) | tile-route-4, block-route-2 |
| outline 5:1, long side north-south | 143.1 x 715.5 um | block-place-7 |
| utilization 58% tile, 52% block (starting) | at the floorplan: tile 60.9% (**missed**, listed), block 38.3% in block-place-7 (**missed**, listed); tile 69.4% routed, block 61.7% after its tree | CI placement of 90baba5, tile-route-4, block-route-2 |
| channels at most 10 um | 6.48 um | block-place-7 |
| layers: tiles M1-M5, block M7, power M8-M9 | tile routed on M2 to M5, sign-off routing check passes; block not routed | tile-route-4 |
| SLVT at most 32% of cells | tile 3.7%, block 7.1% | tile-route-4, block-route-2 |
| static IR drop 3% a rail (1% tile, 2% block) | tile 1.15% VDD, 1.24% VSS (**missed**, at the window buffer); block not run | tile-route-4 |
| 40 tracks a crossing | 40 | bench-7 (e23edce) |
| last result within 48 cycles | 45 in the workload and the lost run, at most 45 in every run | bench-11 (RTL cd4d448) |
| about 208,000 placed cells | about 297,000 (8 x 30,023 routed tiles + 56,748 block cells after the tree, 12,559 of them hold buffers) | tile-route-4, block-route-2 |
| Liberty models within 3% or 10 ps | routed tile views within 9.6 ps at SS, TT and FF (`scripts/check_model.py`); the block's views not written from a routed block | `runs/views.rst` |
| abutment of two copies | pin geometry and seam timing checked on views of the placed block only (`scripts/check_abutment.py`) | `runs/views.rst` |

The figures come from the runs listed in `runs/runs.rst`, with a record of each.

## What is open

- The block's tile interface does not close. The tile's result port is its queue head,
  and the tile's SDC left it only 200 ps outside, so the routed tile drives `res_valid`
  900 ps after its clock pin, while the collection queues stand in the south strip up to
  545 um away. The tile's port budgets must be derived from the floorplan's wire lengths
  (`runs/block-route.rst`). A tile built on budgets derived from the floorplan drives
  `res_valid` 620 ps after its clock but still misses its own side by 110 ps once routed,
  so the result port needs a register of its own (`runs/tile-budget.rst`). The RTL has it
  since commit 8648e20, with no added cycle, but the tile has not been built on it.
- The block's global routing does not converge. On the outline of 143.1 x 715.5 um, with
  a strip of 19.1 um beside the SRAMs and the template wires buffered across it, five
  iterations left 2,765 tracks of overflow (78,803 on the old outline), and over three
  rounds of 15 the overflow stayed between 689 and 933 tracks, all beside the SRAM pairs,
  so the stage was stopped (block-route-3). The wiring beside the SRAM pairs has to thin
  out further (`runs/block-route.rst`).
- The block's clock tree reaches its registers at 504 to 649 ps (block-route-2), over the
  595 ps limit before the tiles' own 239 ps are added for their registers.
- The tile's starting utilization is 60.9% against 58%, since the lost-track logic; its
  outline grows with the block's new floorplan.
- The lost run's late order passes on the RTL since lost tracks wait for the fits started
  before them (`runs/latency.rst`), and coverage and mutants run again (bench-12); the
  gate-level lost runs wait for a netlist of that RTL.
- The tile misses its IR share (1.15% and 1.24% against 1.0%) and the slew limit at FF on
  one high-fanout net (`u_fit.row_first`). The gate-level select run failed from a random
  start because the testbench fitted records against template addresses never written; the
  testbench is fixed and the select run passes on both tile netlists.
- `NUM_HYP` stays 2, which keeps the twelve SRAM macros of the requirements, although 1
  lies nearer the cell target (`runs/num_hyp.rst`).
- Not built yet: the block's routing, GDS and hand-off views (`flow/block_views.tcl` is
  written and was run on the placed block only), the flat timing, clock, scan-shift and
  reset checks on a routed block. `make signoff` is written but has not run end to end.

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
    make top-cts            # block: the clock tree (global routing does not converge yet)
    make check              # the floorplan and scan check of both levels
    make own-checks         # scan shift, reset, flat timing, clock and area on the final databases
    make signoff            # every level to GDS, the sign-off command, views and own checks
    python3 model/saale_model.py --self-test

`make ci` runs `signoff run` with `--only lock,design,bench,coverage,mutants` at both
levels beside the flow (about 20 minutes on 15 cores). The flow takes the tile through
placement and its views, places the block, runs `signoff run --early` on the tile's placed
database and the block's netlist, and then the floorplan check. Items on `signoff/pending` leave the verdict OPEN.
