# Saale-TCL

Saale-TCL is the shower-shape track-cluster linker of a Level-1 calorimeter trigger ASIC,
one copy per φ sector. It keeps the track records of its sector from a 256-bit track bus,
fetches a shower template for each, fits the track's 5x5 crystal window against an
electron and a charged-hadron hypothesis in one of eight tiles, and sends one 96-bit
result a track. It takes 40 tracks in every 25-cycle crossing. The block is hardened on
ASAP7 at 1.0 GHz in two levels: `saale_tile` (eight copies, each with a 64x64 window
buffer) and `saale_tcl`, the block, with four 256x256 template SRAMs.

<img src="runs/saale_tcl_routed.png" height="320" alt="saale_tcl routed">

The block as routed in release 1.0 (release-1): 168.696 x 843.48 um, the eight tiles in the
west column, the strip beside them with the fetch units and the template fan-out, the four
SRAMs on the east edge, the window's input registers at the bottom of the north strip.

**The design is not signed off.** Release 1.0 is one clean `make signoff` run at commit
b6b44a0 with the release bars at both levels (`runs/release-1.rst`). The tile
(88.56 x 77.76 um) ends **SIGNOFF PASS** with 28 checks: setup +5.8 ps at SS, hold +6.2 ps at
FF, the same figures as tile-route-9. Its pins come from a committed pin file
(`flow/saale_tile_pins.tcl`, written by `scripts/tile_pins.py`).

The block (RTL bb40419) stands at 52.0% at the floorplan on the outline of the requirements'
52%, counted as the floorplan tool counts it, and was placed and routed on the routed tile's
abstract. In release-1 it meets setup at every corner and mode (+12.7 ps at SS), hold
(+0.3 ps at FF) and port skew (46.2 ps), and passes 22 checks, among them drc, equiv, rtl,
gatesim, crossings, macros, levels and the die-area goals; flat timing over both levels
passes (+5.5 ps setup at SS, +3.5 ps hold at FF), and so do the model check (worst 0.3 ps),
the abutment check and the reset simulation. Its sign-off ends **SIGNOFF FAIL** on: two
shorts and five spacing violations that the detailed router left in its eighth and last
iteration (routing, lvs), clock slew at TT (76.3 ps at 58 axi_clk pins), 396 slew misses at
SS, static drop (2.32% on VDD in the north strip's bottom rows), the stale pending row of the
slack check, and the record. The flat clock check gives 607.2 ps of insertion, 12.2 ps over
the limit, and 90.7 ps of skew, within it. Every miss stands in `signoff/pending` with its
figure.

After the release the flow was changed at the cause of each block miss, and a block was built
again from synthesis with all of the changes (block-route-17, `runs/block-closure.rst`; the
same routed tile): the selection's decoded bus fields got a head register of their own, the
clock trunk is SLVT, clock slices are compact and far leaf buffers move to their sinks, the
track bus flops are held in the south strip, slew is repaired on the global routes, the north
strip has one more M8 pair and the router may run sixteen iterations. Its sign-off (`signoff
run` on the final database; RTL 2fd319d, the flow of f9d264f to detailed routing and of 8e6767a
after it) passes setup at every corner (+11.0 ps at SS), clock slew at TT and port skew, static
drop (VDD 1.94%, VSS 1.83%), and fails on hold at FF by 0.14 ps at one port register, 19 pins
over the slew limit at SS, the router's 59 leftovers (7 of them shorts, and 6 drc markers among
them) and the record. The flat clock check fails (insertion 615.1 ps at an SRAM clock pin, skew
143.0 ps), and so does flat timing (-8.8 ps setup at SS, -3.5 ps hold at FF). It is not a
release: it ran stage by stage in a clone, not as one `make signoff`. Its routed layout:
`runs/saale_tcl_routed_r17.png`, drawn by `flow/picture.py` as `make top-straps` draws it.

block-route-17's databases were then read for the causes of its misses (`runs/block-closure.rst`,
section Causes traced on block-route-17's databases), and the flow changed at each: the wire
figures of the placement and global-route estimates are fitted to the kit's extraction of its
routed wires (`flow/rc_fit.py`; the routed paths had lost 66 to 167 ps against the platform's
figures at the same wire lengths), the tree stage repairs setup with a 20 ps margin, the SRAMs'
leaf buffers stand at their clock pins and not at the macros' origins, a delay-chain stage
drives at most four region buffers (23 on one stage had made a region 60 ps late), the clock
gates are moved again on the final taps, and the threshold ECO repairs hold to 10 ps
(commits fb58334 to 53d83c4). block-route-18 was built from synthesis on this flow, and
block-route-19 with partial blockages beside the tiles' control pin bands as well: their trees
put the SRAM pins among the registers, and their global routes stood at -3.0 and -18.0 ps at
SS on the fitted wires with no overflow, but their detailed routing converged far worse than
block-route-17's (about 43,000 violations after the first iteration against 30,713, and 5,209
and 8,507 after the seventh against 866), beside tiles 4 and 5 on the template data of fetch
set 1. The pin bands made it worse and are out of the flow again; the cause common to both is
not decided. Neither block is signed off.

block-route-20 (`runs/block-closure.rst`, flow of e1a87be, RTL 2fd319d, built from synthesis in
an empty `build/` with the tile rebuilt from committed files, whose sign-off again ends
**SIGNOFF PASS**) decided it: the slew repair on the global routes had been routed
incrementally, and the detailed router's start had followed the number of cells it changed
(553 on block-route-17, 1,465 on -18). The block's global route now runs again on the repaired
placement, with the repair's margin at 10% on the fitted wires. Its router went from 22,769
violations to **0 in six iterations** (1 hour at 14 threads). A clock threshold ECO
on the routed, extracted block (`flow/top_clock_swap.tcl`) moves clock buffers and gates whose
registers all lie outside the flat window one threshold step. block-route-20's sign-off
(`make top-signoff` on the final database) ends **SIGNOFF FAIL** with 24 items passed, among them ir
(VDD 1.97%, VSS 1.93%), clocks, power, gatesim, equiv, rtl, bench, coverage and mutants; drc
and lvs fail only on their stale pending rows (both passed, and the rows are out); open are
routing (138 metal spacing markers against the tiles' obstruction edges, since this block was
floorplanned and routed on the placed tile's abstract and its final stage put in the routed
one, a few nm wider), 326 pins over the slew limit at SS, setup -4.8 ps at SS on two
track-bus input paths, hold -2.1 ps at FF on one scan hop, and the record. The flat clock
check **passes** (insertion 558.9 ps, skew 90.0 ps over both levels); flat timing fails
(-15.1 ps setup at SS, -2.1 ps hold at FF). It is not a release: it ran stage by stage, and
the block was placed on the placed tile's views while the tile was routed. Its routed layout:
`runs/saale_tcl_routed_r20.png`; its worst paths: `runs/block-route-20-paths.txt`. See What is
open.

block-route-21 (`runs/block-closure.rst`, flow of d73e459, RTL 2fd319d) is the block built in
the flow's order, floorplanned on the routed tile's views, with three fixes read from
block-route-20: signal nets whose pins span over 120 um are routed on M4 to M7 in both global
routes (their guides 76% on M7, 0.9% on M3), the global route's clock pass routes the clock
trees (it had routed every signal net instead), and hold is repaired with the slew on the
first global routes. Its second global route has no overflow, setup -5.0 ps at SS and no pin
over the slew limit on its own estimate (block-route-20: -50.7 ps and 79); the router reached
**0 violations** in eight iterations. Its sign-off (`make top-signoff` on the final database)
ends **SIGNOFF FAIL** with 26 items passed: **routing, drc, lvs, slack, clocks and ir pass**
(setup +13.1 ps at SS, hold +1.6 ps at FF, in both modes); routing and slack failed only on
their stale pending rows, now removed. Open are 98 pins over the slew limit at SS (326 on
block-route-20) and the record. The flat clock check and **flat timing pass** (insertion
563.3 ps, skew 87.2 ps; setup +4.2 ps at SS, hold +6.1 ps at FF). Like block-route-20 it ran
stage by stage in the main checkout and is not a release. Its routed layout:
`runs/saale_tcl_routed_r21.png`; its worst paths: `runs/block-route-21-paths.txt`.

**RTL freeze** is declared at commit df1bb00. Since then the window buffer's holding register
changed the tile (67b44db, for a read-during-write that the kit does not state, bench-18 and
-19), and the register bridge keeps its ready low while it finishes a request that an AXI reset
interrupted (bb40419, bench-21). The selection's decoded bus fields (25 bits) got a register of
their own beside the decode (2fd319d, for setup: see the specification, section Track bus); the
block's bench, coverage and mutants passed on it. The specification derives the outline from
the frozen areas (section Outline from the frozen areas).

## Targets

Measured in release-1 (commit b6b44a0, `runs/release-1.rst`) unless another run is named.

| target (the specification's) | measured | run |
|---|---|---|
| `clk` 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | tile +5.8 ps; block +12.7 ps at SS, met at every corner and mode (sign-off); flat +5.5 ps. block-route-21: tile +5.8 ps (sign-off passes); block +13.1 ps at SS, met at every corner and mode (sign-off); flat +4.2 ps | release-1, block-route-21 |
| hold at FF, 8 ps | tile +6.2 ps; block +0.3 ps at FF (sign-off); flat +3.5 ps. block-route-21: tile +6.2 ps; block +1.6 ps at FF (sign-off); flat +6.1 ps | release-1, block-route-21 |
| `axi_clk` 500 MHz asynchronous, scan shift 100 MHz, functional and shift modes | in the SDCs; sdc, constrained, exceptions and crossings pass at both levels in both modes | release-1 |
| port budgets 550 / 500 / 500 / 450 / 900 ps | in the block's SDC, counted from the registers' mean clock arrival; port skew 46.2 ps at SS (limit 50) | release-1 |
| insertion delay 595 ps, skew 100 ps | tile 229 ps latency, 42 ps skew; flat insertion 607.2 ps (**missed** by 12.2 ps), flat skew 90.7 ps. block-route-21: flat insertion 563.3 ps, flat skew 87.2 ps, `make check-clock` passes | release-1, block-route-21 |
| clock slew at TT 60 ps | tile 39.2 ps; block 76.3 ps at 58 of 11,488 clock pins, axi_clk registers (**missed**). block-route-21: 54.7 ps, port skew 25.7 ps, the sign-off's clocks check passes (as on block-route-17 and -20) | release-1, block-route-21 |
| outline 5:1, long side north-south | 168.696 x 843.48 um, 142,292 um2 (goal 139,600 to 145,100) | release-1 |
| utilization 58% tile, 52% block (starting) | tile 58.8%, block 52.0% at the floorplan (53.9% placed), every instance over the core | tile-route-9, block-route-13, release-1 |
| channels at most 10 um | 8.64 um | release-1 |
| layers: tiles M1-M5, block M7, power M8-M9 | drc passes at both levels; the block's routing and lvs fail on two M2 shorts and five spacing violations left by the router (**missed**). block-route-21: the router leaves 0; routing, drc and lvs pass | release-1, block-route-21 |
| SLVT at most 32% of cells | tile 6.3%, block 0.7% (block-route-21: 0.6%) | release-1, block-route-21 |
| static IR drop 3% a rail (1% tile, 2% block) | tile 0.73%; block 2.32% VDD (**missed**), VSS passes, on the assumed bump array (`scripts/bump_array.py`). block-route-20: VDD 1.97%, VSS 1.93%; block-route-21: 1.97% worst rail, the sign-off's ir passes | release-1, block-route-20, block-route-21 |
| slew and capacitance at every corner | tile passes; block 396 pins over the slew limit at SS (**missed**). block-route-20: 326 at SS; block-route-21: 98 at SS, 55 at TT, 47 at FF, none over capacitance (**missed**) | release-1, block-route-20, block-route-21 |
| 40 tracks a crossing | 40 | release-1 (bench) |
| last result within 48 cycles | at most 46 in every run | release-1 (bench) |
| about 208,000 placed cells | 314,160 placed: 8 x 31,696 in the tiles and 60,592 in the block (the sign-off's figure `all_levels_cells` is 228,771), with `NUM_HYP` at 2 for the twelve SRAM macros (`runs/num_hyp.rst`) | release-1 |
| Liberty models within 3% or 10 ps | passes at SS, TT and FF: 5,328 function arcs and 144 scan arcs of the block, worst 0.3 ps; the tile's 2,800 and 16, worst 0.3 ps | release-1 |
| abutment of two copies | passes: 256 bus bits with no geometry miss; setup 113.1 ps at SS, hold 68.0 ps at FF across the seam | release-1 |
| mutants and coverage | lines and branches 100% at both levels; block 93% of mutants, 95% in control; survivors in `runs/mutants.rst` and `runs/bench-window.rst` | release-1 |

The figures come from the runs listed in `runs/runs.rst`, with a record of each
(`runs/release-1.rst` for the release, `runs/block-closure.rst` for the trials after it,
`runs/block-outline.rst` for block-route-13, block-route-14 and final-14, `runs/block-clock.rst`
for the tree runs, `runs/own-checks.rst` for the project's own checks). CI passed on a clean
clone of d90d112 in 37 minutes 19 s beside trials on the block's global routes, of d73e459 in 36 minutes 24 s beside a block's global and detailed routing, of 303f695 in 34 minutes 31 s beside a block's sign-off, of b4ead85 in 32 minutes 35 s beside a block's global route, of 70e03a1 in 24 minutes 51 s beside a block's detailed routing, of f73bf84 in 27 minutes 33 s beside a block's sign-off, of 5f2141a in 26 minutes 11 s
beside a block's routing, of afb091f in 24 minutes 51 s
beside a block's routing and finish, and of a7f1782 in 20 minutes 29 s nearly alone on the
machine.

## What is open

The block, from block-route-21 unless noted (`runs/block-closure.rst`):

- Slew: 98 pins over the limit at SS, 55 at TT, 47 at FF (block-route-20: 326 at SS), up to
  461 ps against 320, none over capacitance. 58 of the 62 nets are repeater nets of two to
  four pins spanning 120 to 238 um, given M4 to M7 as long nets by the global route, whose drivers (BUFx2 to BUFx6f, moved to
  SLVT by the threshold ECO) the slew repair at global route sized on the global routes'
  estimate at its 20% margin; one is a net of 50 clock-gate SE pins at up to 361 ps. On these
  pins the sign-off's slew is 1.5 times the global routes' estimate at the median (1.13 to
  2.11). The next fix is at that repair (a maximum repeater wire length, or that gap as the
  long nets' margin), judged on the global routes. The routed ECO's slew repair found 151 misses and
  changed 255 cells, but its router stood at 3,900 violations in its second iteration after
  36 minutes and was stopped for time; the chain went on without it, and it is now off by
  default (`TOP_ECO_SLEW=0`). It has not finished on a block.
- Hold at FF is met with +1.6 ps at one window input port (`win_valid[5]`), which the flow's
  own report read at -6.9 ps from its port budget; the threshold ECO's hold target is 10 ps.
- The record of the block's figures (`runs/signoff.csv`) waits for a layout that passes.
- `make signoff` has not run end to end on this flow; the last whole run is release-1's.
  block-route-21 ran stage by stage in the main checkout.
- The routed trunk trial (`make top-trunk-trial`) stops in the detailed router with a
  segmentation fault; the routed block gives the trunk's arrival instead.
- In release-1 the tile's ECO changed nothing and its routing and lvs pass; the 20 shorts
  noted on an earlier tile ECO run were not traced.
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
and is never committed.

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
    make top-straps         # block: supply straps on the ECO's database, finish, GDS (variant final)
    make top-trunk-trial    # block: the clock trunk alone, detailed-routed, and its arrival
    make top-eco            # block: repair on the routed database (not in the block's chain)
    make top-signoff        # the sign-off command on the routed block
    make check              # the floorplan and scan check of both levels
    make own-checks         # scan shift, reset, flat timing, clock and area on the final databases
    make signoff            # every level to GDS, the sign-off command, views and own checks
                            # (SIGNOFF_ARGS=--release applies the release bars)
    python3 model/saale_model.py --self-test

`make ci` runs the four-state bench and `signoff run` with `--only lock,design,bench,coverage,mutants` at both
levels beside the flow (24 to 28 minutes on 15 cores with other runs beside it). The flow takes the tile through
placement and its views, places the block, runs `signoff run --early` on the tile's placed
database and the block's netlist, and then the floorplan check. Items on `signoff/pending` leave the verdict OPEN.
