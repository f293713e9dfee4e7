# Saale-TCL

Saale-TCL is the shower-shape track-cluster linker of a Level-1 calorimeter trigger ASIC,
one copy per φ sector. It keeps the track records of its sector from a 256-bit track bus,
fetches a shower template for each, fits the track's 5x5 crystal window against an
electron and a charged-hadron hypothesis in one of eight tiles, and sends one 96-bit
result a track. It takes 40 tracks in every 25-cycle crossing. The block is hardened on
ASAP7 at 1.0 GHz in two levels: `saale_tile` (eight copies, each with a 64x64 window
buffer) and `saale_tcl`, the block, with four 256x256 template SRAMs.

<img src="runs/saale_tcl_routed_r22.png" height="320" alt="saale_tcl routed">

The block as routed in block-route-22: 168.696 x 843.48 um, the eight tiles in the west
column, the strip beside them with the fetch units and the template fan-out, the four SRAMs
on the east edge, the window's input registers at the bottom of the north strip.

**The design is not signed off.** Both levels were built again from synthesis in an empty
`build/` on RTL 7288b15, stage by stage in the main checkout (`runs/block-closure.rst`,
block-route-22; `runs/tile-route.rst`, tile-route-10). The tile (88.56 x 77.76 um) ends
**SIGNOFF PASS** with 29 checks: setup +5.7 ps at SS, hold +10.0 ps at FF, in both modes. Its
pins come from a committed pin file (`flow/saale_tile_pins.tcl`, written by
`scripts/tile_pins.py`).

The block stands at 52.1% at the floorplan on the outline of the requirements' 52%, counted as
the floorplan tool counts it, and is placed and routed on the routed tile's views. Its detailed
router ends with 0 violations. On block-route-22's final database the sign-off (`make
top-signoff`) passes routing, drc, lvs, clocks and ir (clock slew 53.5 ps at TT, port skew
27.3 ps; static drop 1.70% on VDD and 1.86% on VSS), equiv, gatesim, rtl, crossings, macros,
levels, goals, bench, coverage and mutants; open are 274 pins over the slew limit at SS
(electrical) and the record, which waits for a layout that passes.

**The block's slack misses.** The last layout of the committed chain that finished is
clean-f40de33, `make signoff` from a clean checkout of f40de33, whose block sign-off ended
**SIGNOFF FAIL** on slack: setup -0.148 ps at SS on the input path from `trk_in[1]` into
`u_select.status_xing[0]` (1 endpoint), and hold -3.414 ps at FF on the input paths from
`s_axi_wdata` into `u_axi.req_wdata` (3 endpoints, -6.072 ps in all), in the functional and
the shift mode. These three groups stand in `signoff/pending` with those figures, so that the
block's sign-off on that layout ends OPEN on listed items. The project's own checks on the same databases pass the flat clock check (insertion
547.5 ps, skew 87.6 ps), the reset simulation, the scan shift through all 20 chains and the
area check; flat timing misses by 2.8 ps at SS on one input port path that the block's
sign-off passes (`runs/own-checks.rst`, own-checks-22). The routed layout is above; the worst
paths are in `runs/block-route-22-paths.txt`.

block-route-22's sign-off read setup +7.2 ps and hold +4.0 ps, but on a database on which
the threshold ECO ran three times while its script changed, and no run of the committed files
has given those figures. The block's port paths lie within a few picoseconds of a miss
in the sign-off's view, which loads one corner and reads the parasitics before the SDC, and so
counts the port budgets from another register than the flow's sessions do. The chain now ends
its routing with a timing ECO in that view (`make top-timing-eco`, `flow/timing_eco.tcl`):
resizing on setup paths at SS and delay stages at register inputs under the hold margin, in
each corner and mode, routed in one session. It has run in a trial on the tile (setup +9.3 ps,
hold +11.0 ps after it) and in no finished run of the block: block-route-23, `make signoff` on
cfe1ae5 from an empty `build/`, rebuilt the tile to the same sign-off (**SIGNOFF PASS**) and
the block to block-route-22's figures through global route, and stopped in the block's
detailed routing (`runs/block-closure.rst`).

The shift mode holds `test_mode` at 0 and `scan_en` at 1, so the clock reaches the gated
registers and every register is timed in shift; `test_mode` at 1 is timed in no mode, which
the sign-off notes. Every flop is on a scan chain but the six first stages of the
synchronisers (the specification, section Clocks, resets and modes).

**RTL freeze** is declared at commit df1bb00. Since then the window buffer's holding register
changed the tile (67b44db), the register bridge keeps its ready low while it finishes a
request that an AXI reset interrupted (bb40419), the selection's decoded bus fields got a
register of their own (2fd319d), and 7288b15 mended three defects, each with a test that
fails before and passes after it (`runs/bench-order.rst`): the AXI slave carried out a
transfer whose valids a reset had dropped in the ready cycle, the tiles and record stores took
a crossing's bank and age from its number, so that a number that wraps or jumps lost or
misfitted tracks (they now use the order of crossing starts), and the fetch round robin
indexed with a signed value that a four-state simulator reads as out of range. The
specification derives the outline from the frozen areas (section Outline from the frozen
areas).

## Targets

Measured on tile-route-10 and block-route-22 (RTL 7288b15) unless another run is named; the
block's sign-off figures are `make top-signoff` on its final database.

| target (the specification's) | measured | run |
|---|---|---|
| `clk` 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | tile +5.7 ps (sign-off passes); block -0.148 ps at SS on the input path from `trk_in[1]`, 1 endpoint (**missed**, sign-off of clean-f40de33); flat -2.8 ps at SS on the input path from `trk_in[2]` (**missed** in the flat check, whose port budgets count from another register than the block's), every path between registers met | tile-route-10, clean-f40de33, block-route-22 |
| hold at FF, 8 ps | tile +10.0 ps; block -3.414 ps at FF in both modes on the input paths from `s_axi_wdata`, 3 endpoints (**missed**, sign-off of clean-f40de33); flat +5.0 ps | tile-route-10, clean-f40de33, block-route-22 |
| `axi_clk` 500 MHz asynchronous, scan shift 100 MHz, functional and shift modes | in the SDCs; sdc, constrained, exceptions and crossings pass at both levels in both modes, with every register timed in shift | tile-route-10, block-route-22 |
| port budgets 550 / 500 / 500 / 450 / 900 ps | in the block's SDC, counted from the registers' mean clock arrival; port skew 27.3 ps at SS (limit 50) | block-route-22 |
| insertion delay 595 ps, skew 100 ps | tile 229 ps latency, 42 ps skew (tile-route-9); flat insertion 547.5 ps, flat skew 87.6 ps over the registers of both levels (`make check-clock` passes) | tile-route-9, block-route-22 |
| clock slew at TT 60 ps | tile 31.6 ps; block 53.5 ps; the sign-off's clocks check passes | tile-route-10, block-route-22 |
| outline 5:1, long side north-south | 168.696 x 843.48 um, 142,292 um2 (goal 139,600 to 145,100) | block-route-22 |
| utilization 58% tile, 52% block (starting) | tile 58.8% at the floorplan (68.8% routed), block 52.1% at the floorplan (54.0% routed), every instance over the core (`make check`) | tile-route-10, block-route-22 |
| channels at most 10 um | 8.64 um (`make check-area`) | block-route-22 |
| layers: tiles M1-M5, block M7, power M8-M9 | the routers leave 0 violations at both levels; routing, drc and lvs pass at both levels | tile-route-10, block-route-22 |
| SLVT at most 32% of cells | tile 8.6%, block 0.7% | tile-route-10, block-route-22 |
| static IR drop 3% a rail (1% tile, 2% block) | tile 0.73%; block 1.70% VDD, 1.86% VSS (the sign-off's ir passes), on the assumed bump array (`scripts/bump_array.py`) | tile-route-10, block-route-22 |
| slew and capacitance at every corner | tile passes; block 274 pins over the slew limit at SS, 216 at TT, 220 at FF, none over capacitance (**missed**) | tile-route-10, block-route-22 |
| 40 tracks a crossing | 40 | bench-23 |
| last result within 48 cycles | at most 46 in every run | bench-23 |
| about 208,000 placed cells | 318,951 placed: 8 x 32,117 in the tiles and 62,015 in the block, with `NUM_HYP` at 2 for the twelve SRAM macros (`runs/num_hyp.rst`) | tile-route-10, block-route-22 |
| Liberty models within 3% or 10 ps | passes at SS, TT and FF on the views of both levels (`make handoff-views`, `make check-model`): 5,328 function arcs and 144 scan arcs of the block, worst 0.4 ps; the tile's 2,820 and 16, worst 0.3 ps | tile-route-10, block-route-22 |
| abutment of two copies | passes (`make check-abutment`): 256 bus bits with no geometry miss; setup 302.5 ps at SS, hold 88.2 ps at FF across the seam | block-route-22 |
| mutants and coverage | lines and branches 100% at both levels; mutants 96.7% at the tile, 93.3% at the block (95% in control at both); survivors in `runs/mutants.rst` and `runs/bench-window.rst` | bench-23 |

The figures come from the runs listed in `runs/runs.rst`, with a record of each
(`runs/block-closure.rst` for the block runs after release 1.0, `runs/tile-route.rst` for the
tile, `runs/bench-order.rst` for the tests of the last RTL change, `runs/release-1.rst` for
the release, `runs/own-checks.rst` for the project's own checks).

## What is open

The block, from block-route-22 (`runs/block-closure.rst`):

- Slack (listed in `signoff/pending`): the sign-off of clean-f40de33 misses setup by
  0.148 ps at SS on `trk_in[1]` into `u_select.status_xing[0]`, and hold by 3.414 ps at FF on
  `s_axi_wdata[22]` into `u_axi.req_wdata[22]` (3 endpoints, -6.072 ps in all) in the
  functional and the shift mode. The flow's repair sessions load both corners and read the
  SDC before the parasitics, so they count the port budgets from another register than the
  sign-off and pass these paths. The timing ECO stage repairs in the sign-off's view and has
  not run on the block in a finished run. On block-route-24 it ran to a routed database
  (setup +6.655 ps at SS, hold +6.435 ps at FF in both modes, in its own one-corner
  sessions), but the straps, finish and the block's sign-off have not run on it.

- Slew: 274 pins over the limit at SS, 216 at TT and 220 at FF, up to 442 ps against 320,
  none over capacitance, on 71 nets (block-route-21: 98 pins on 62). Neither Liberty nor the
  SDC limits fanout, so the repairs at placement and global route sized four fan-out nets of
  87 to 142 loads on slew alone, each driven by one BUFx10, and 201 of the pins lie on them;
  the rest are long repeater nets, as on block-route-21. The next fix is a fanout limit for
  those repairs, judged on the global routes.
- Flat timing (`make check-flat-timing`) misses by 2.8 ps at SS on the input path from
  `trk_in[2]` into `u_select.status_xing[1]`, which the block's sign-off passes at +7.2 ps.
  The block's SDC counts port budgets from the register at the mean clock arrival, and in the
  flat session that is another register, 10 ps later. Every path between registers passes
  flat, and hold passes (+5.0 ps at FF).
- The record of the block's figures (`runs/signoff.csv`) waits for a layout that passes.
- The last finished layout of the committed chain is clean-f40de33 (`make signoff` from a
  clean checkout of f40de33); block-route-23 (cfe1ae5, with the timing ECO stage) stopped in
  the block's detailed routing. block-route-22 ran stage by stage in the main checkout, and its
  threshold ECO ran three times on the same routed database as the ECO script was changed
  (`flow/top_eco_swap.tcl`); the sign-off figures are of the last run.
- The four-state bench (`make bench-four-state`) covers the fetch units with models of the
  record stores, since Icarus Verilog cannot read the block or the record store (variable
  indices in more than one packed dimension). The read case of the ready-cycle reset test
  checks only that no response comes, since a read has no effect that the pins show.
- The routed trunk trial (`make top-trunk-trial`) stops in the detailed router with a
  segmentation fault; the routed block gives the trunk's arrival instead.
- As noted before: the locked cell limits (48,000 tile, 32,000 block) are twice the
  requirements' estimates. No check fails on them.

## Release 1.0

Commit b6b44a0, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--release` on a fresh clone with an
empty `build/`, 2026-12-25 21:04 to 2026-12-26 01:08 UTC (4 hours 5 minutes): the tile to GDS
in 45 minutes, the block in 2 hours 14 minutes, the sign-offs, views and own checks beside
each other after it. Scan shift through all 20 chains, the reset simulation, flat timing,
the model and abutment checks and the area check pass; the flat clock check fails on
insertion (607.2 ps).
`saale_tile`: **SIGNOFF PASS** (28 checks). `saale_tcl`: **SIGNOFF FAIL** (22 checks passed;
routing, lvs, ir, clocks, electrical, the slack check's stale pending row and record failed).
Every figure and the scan shift result are in `runs/release-1.rst`. The block is not signed
off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review record |
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` holds simulation models of the kit's macros |
| `model/` | the bit-exact reference model in Python and the fit vector generator |
| `tb/` | the self-checking testbench, and the four-state bench of the fetch units for Icarus Verilog |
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
and is never committed. The flow's steps run at `FLOW_CORES` threads (8 unless given), apart
from `NUM_CORES`, which sets the sign-off's and the own checks' threads: the flow is sure to
repeat a layout only at the thread count that built it.

## Use

    make ci                 # the test command: what CI runs
    make bench-four-state   # the fetch units in Icarus Verilog, where out-of-range selects read x
    make tile-abstract      # tile: synthesis, floorplan, placement and its placed views
    make tile-views         # tile: tree, routing, ECO, GDS and the routed views
    make tile-signoff       # the sign-off command on the routed tile
    make top-place          # block: synthesis, floorplan and placement on the tile views
    make top-cts            # block: the clock trunk and tree
    make top-route-eco      # block: global route (clock nets first), detailed route, routed ECO
    make top-finish         # block: the routed ECO's database to fill, GDS and report (not in the sign-off chain)
    make top-eco-swap       # block: threshold swaps on the routed ECO's database, own extraction, no routing (variant swap)
    make top-timing-eco     # block: resizing and hold stages in the sign-off's view of each corner and mode, routed (variant timing)
    make top-straps         # block: supply straps on the timing ECO's database, finish, GDS (variant final)
    make top-trunk-trial    # block: the clock trunk alone, detailed-routed, and its arrival
    make top-eco            # block: repair on the routed database (not in the block's chain)
    make top-signoff        # the sign-off command on the routed block
    make check              # the floorplan and scan check of both levels
    make own-checks         # scan shift, reset, flat timing, clock and area on the final databases
    make signoff            # every level to GDS, the sign-off command, views and own checks
                            # (SIGNOFF_ARGS=--release applies the release bars)
    python3 model/saale_model.py --self-test

`make ci` runs the four-state bench of the fetch units (`make bench-four-state`, Icarus
Verilog) and `signoff run` with `--only lock,design,bench,coverage,mutants` at both levels
beside the flow. The flow takes the tile through placement and its views, places the block,
runs `signoff run --early` on the placed databases of the tile and the block, and then the
floorplan check. Items on `signoff/pending` leave the verdict OPEN. CI (`.ci/run` with an empty HOME and `NUM_CORES=6`) passed on a clean clone of cfe1ae5 in
53 minutes 20 s, beside the tile's flow at 8 threads; alone, on 607057c, it took 25 minutes 11 s
beside the block's sign-off.
