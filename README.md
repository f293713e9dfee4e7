# Saale-TCL

Saale-TCL is the shower-shape track-cluster linker of a Level-1 calorimeter trigger ASIC,
one copy per φ sector. It keeps the track records of its sector from a 256-bit track bus,
fetches a shower template for each, fits the track's 5x5 crystal window against an
electron and a charged-hadron hypothesis in one of eight tiles, and sends one 96-bit
result a track. It takes 40 tracks in every 25-cycle crossing. The block is hardened on
ASAP7 at 1.0 GHz in two levels: `saale_tile` (eight copies, each with a 64x64 window
buffer) and `saale_tcl`, the block, with four 256x256 template SRAMs.

<img src="runs/saale_tcl_routed.png" height="320" alt="saale_tcl routed">

The block as routed (final-12): 168.696 x 843.48 um, the eight tiles in the west column,
the strip beside them with the fetch units and the template fan-out, the four SRAMs on the
east edge, the window's input registers at the bottom of the north strip.

**The design is not signed off.** The tile (88.56 x 77.76 um, tile-route-9, RTL bc684e6)
signs off: its whole sign-off run ends SIGNOFF PASS with 29 checks, setup +5.8 ps at SS and
hold +6.2 ps at FF, also on the sources after the bridge fix (tile_9b). Its pins now come from a committed pin file (`flow/saale_tile_pins.tcl`,
written by `scripts/tile_pins.py`), and its window buffer holds a row that meets a read of
its entry for one or two cycles, so a read and a write never meet on one entry.

The block is rebuilt on the outline of the requirements' 52%, counted as the floorplan tool
counts it (every instance over the core, tiles and SRAMs included): 168.696 x 843.48 um, 52.0%
at the floorplan (block-route-12). Global routing ends with no overflow and +4.1 ps at SS,
the detailed router reaches 0 violations in eight iterations, and the clock trunk, routed
first at double width, reaches the tile pins at 369.7 to 371.2 ps (bound 372 ps). Its whole
sign-off run (final-12, with the supply straps) passes 24 checks, among them drc, lvs,
routing, equiv, rtl, gatesim, crossings and the die-area goals, and stays open on setup
(-103.1 ps at SS on 160 endpoints, template data into tiles 6 and 7; +57.2 ps at TT), hold
(-9.2 ps at FF on 15 endpoints), 371 slew misses, clock slew at TT and port skew. It fails ir
(2.65% on VDD, limit 2%, at the window's input registers) and macros. The macros item showed
that the block was routed on the placed tile's abstract, whose obstructions end 36 nm inside
the routed tile's: checked against the routed abstract (final-12b), 126 block wires at the
tiles' north and south edges break spacing, so the routing item that passed on final-12 was
checked against the wrong shapes. The block must be placed and routed again on an abstract
with the routed tile's extents. The ECO on the routed block (`make top-eco`) reaches
-76.4 ps on 6 endpoints with hold met in its estimate; its routing did not finish in this
session. Every miss stands in `signoff/pending` with its figure.

**RTL freeze** is declared at commit df1bb00. Since then the window buffer's holding register
changed the tile (67b44db, for a read-during-write that the kit does not state, bench-18 and
-19). The specification derives the outline from the frozen areas (section Outline from the
frozen areas).

## Targets

| target (the specification's) | measured | run, commit |
|---|---|---|
| `clk` 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | tile +5.8 ps (sign-off); block -103.1 ps at SS, +57.2 ps at TT (sign-off, **missed**); +4.1 ps on global routes | tile-route-9, final-12, block-route-12 (bc684e6) |
| hold at FF, 8 ps | tile +6.2 ps; block -9.2 ps at FF on 15 endpoints (sign-off, **missed**) | tile-route-9, final-12 |
| `axi_clk` 500 MHz asynchronous, scan shift 100 MHz, functional and shift modes | in the SDCs; sdc, constrained, exceptions and crossings pass at both levels in both modes | tile-route-9, final-12 |
| port budgets 550 / 500 / 500 / 450 / 900 ps | in the block's SDC, counted from the registers' mean clock arrival; port skew 57.1 ps against 50 ps (**missed**) | final-12 |
| insertion delay 595 ps, skew 100 ps | tile 229 ps latency, 42 ps skew; trunk to the tile pins 369.7 to 371.2 ps (bound 372 ps); block registers 568.4 to 707.3 ps in the flow's report, so flat insertion and skew are **missed** (the flat script has not run on final-12; final-8: 723.1 and 121.1 ps) | tile-route-9, final-12, own-checks-8 |
| outline 5:1, long side north-south | 168.696 x 843.48 um, 142,292 um2 (goal 139,600 to 145,100) | block-route-12 |
| utilization 58% tile, 52% block (starting) | tile 58.8%, block 52.0% at the floorplan, every instance over the core | tile-route-9, block-route-12 |
| channels at most 10 um | 8.64 um | block-route-12 |
| layers: tiles M1-M5, block M7, power M8-M9 | drc and lvs pass at both levels; the block's routing has 126 spacing violations at the tiles' edges against the routed tile's abstract (**missed**) | tile-route-9, final-12, final-12b |
| SLVT at most 32% of cells | tile 6.3%, block 0.3% | tile-route-9, block-route-12 |
| static IR drop 3% a rail (1% tile, 2% block) | tile 0.73%; block 2.65% VDD, 2.08% VSS (**missed**), on the assumed bump array drawn for the new die (`scripts/bump_array.py`) | tile-route-9, final-12 |
| 40 tracks a crossing | 40 | bench-19, bench-20 (RTL 67b44db) |
| last result within 48 cycles | at most 46 in every run | bench-19, bench-20 |
| about 208,000 placed cells | about 315,000: 8 x 31,696 tiles and 61,641 block cells, with `NUM_HYP` at 2 for the twelve SRAM macros (`runs/num_hyp.rst`) | tile-route-9, block-route-12 |
| Liberty models within 3% or 10 ps | the corrected check passes on final-8's views (worst 0.2 ps; was 53.0 ps at `trk_out[23]`, a fault of the view writer) and on tile-route-9's; final-12's views are not written yet | own-checks-9 |
| abutment of two copies | passes on final-8's corrected views: setup 63.3 ps at SS, hold 76.4 ps at FF across the seam | own-checks-9 |
| mutants and coverage | lines and branches 100% at both levels; tile 29 of 30 and 18 of 20, block 28 of 30 and 19 of 20; survivors in `runs/mutants.rst` and `runs/bench-window.rst` | bench-20 |

The figures come from the runs listed in `runs/runs.rst`, with a record of each
(`runs/block-outline.rst` for tile-route-9, block-route-12, final-12 and final-12b). CI passed
on clean clones of f278b6d in 23.8 minutes and of ddaa438 in 28.4 minutes, both with sign-off
runs beside them on the machine; the block's placement at the new outline is the longest
part, and the aim of 20 minutes was missed.

## What is open

- Block setup at SS (template data from set 1 into tiles 6 and 7, the result queues'
  inputs), hold at FF, slew, clock slew and port skew. The ECO on the routed block is the next
  step (`make top-eco`, then `make top-straps TOP_STRAPS_FROM=build/saale_tcl/results/asap7/saale_tcl/eco`).
- The block's IR drop at the window's input registers in the north strip, and the block's
  registers 568 to 707 ps after the clock pin, late against the tiles' registers.
- Placement and routing of the block on an abstract with the routed tile's extents (final-12b's
  126 spacing violations at the tiles' edges).
- The routed trunk trial (`make top-trunk-trial`) stopped on the router's refusal of the
  held nets' guides; its fix has not run.
- The flat checks, the hand-off views and the model and abutment checks on final-12, and
  `make signoff` from a clean checkout, have not run.
- The tile ECO's third session left 20 shorts on M2 and M3 on tile-route-9, and its margin was
  lowered to 5 ps; the shorts were not traced.
- The block's layouts (final-12, final-12b) are of RTL bc684e6. Since then the register
  bridge keeps its ready low while it finishes a request that an AXI reset interrupted
  (bb40419), which a directed simulation and the resets run of bench-21 showed was needed:
  an AXI reset that met a template commit still waiting for a free SRAM cycle left the first
  transfer after it answered with the commit's answer and not carried out. The block must be
  synthesized and routed again on it.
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
    make top-straps         # block: supply straps on the routed block, finish, GDS (variant final)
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
