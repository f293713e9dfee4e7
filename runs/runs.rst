Runs
====

Every run that decided something, with the commit of its RTL and flow. Timing is setup at
SS (0.63 V, 100 C) with placement parasitics, 5% derates and 30 ps of uncertainty, from
``flow/report_place.tcl``. The tile-route runs are timed after their last stage (routed:
extracted, one SPEF read for each corner) by ``flow/tile_report.tcl``, with hold at FF and
the router's violations as DRC. Cells count
every standard cell but taps and fill. Utilization follows the specification's definition,
every instance over the core (a tile's cells and window buffer; the block's own cells, its
SRAMs and the eight tiles). Block rows before block-route-12 give the figure of the first
definition, the block's own cells and SRAMs over the block core less the tile footprints,
by which block-route-4 stood at 32.9% and by the present one at 66.8%.

=================  ======  =======  =========  ============  ===========  =====  =========  =====  ======  =============
run                level   commit   stage      WNS (ps)      TNS (ns)     hold   overflow   DRC    cells   utilization
=================  ======  =======  =========  ============  ===========  =====  =========  =====  ======  =============
tile-place-1       tile    be1597a  placed     -86.7         -6.20        --     --         --     27,233  62%
tile-place-2       tile    0ec4bd3  placed     -58.3         -13.80       --     --         --     27,569  63.5%
block-place-1      block   be1597a  placed     -430 (reg)    --           --     --         --     40,526  --
block-place-2      block   0ec4bd3  placed     -253 (reg),   -309 (all)   --     --         --     41,596  58.3%
                                               -530 (all)
tile-place-3       tile    fa7d700  placed     -50.4         -2.99        --     --         --     26,346  61.5%
block-place-3      block   9ccc086  placed     +20.7 (reg),  -0.05 (all)  --     --         --     39,354  56.2%
                                               -52.6 (all)
tile-route-1       tile    9ccc086  tree       -1.5          -0.005       +9.5   --         --     31,637  68.8%
tile-route-2       tile    c6c098a  global     -4.2 (tree)   -0.009       +9.7   4,879      --     31,693  70.2%
                                    route,
                                    stopped
tile-route-3       tile    c6c098a  routed     -0.9          -0.001       +6.6   0          0      30,016  69.4%
tile-route-4       tile    c6c098a  routed,    +9.8          0            +8.0   0          0      30,023  69.4%
                                    ECO
tile-budget-1      tile    c6c098a  routed     -109.5        -2.16        --     0          --     --      --
tile-route-5       tile    cd4d448  routed,    +10.2         0            +7.0   0          0      32,219  68.7%
                                    ECO
tile-route-6       tile    cd4d448  routing    -24.4 (grt)   -0.07        +9.0   0          1      32,212  68.7%
                                    stopped
tile-route-7       tile    2c8df48  routed,    -71.9         -0.24        +6.7   0          0      31,903  68.3%
                                    ECO
tile-route-8       tile    2c8df48  routed,    +10.1         0            +10.0  0          0      31,967  68.4%
                                    ECO
block-route-1      block   c6c098a  placed     -397.7        -101.7       --     --         --     43,046  58.0%
block-route-1      block   c6c098a  tree       -531.8        -222.9       -3.3   --         --     56,238  61.7%
block-route-1      block   c6c098a  grt        --            --           --     78,803     --     --      --
block-route-2      block   806490c  tree       -501.5        -247.0       -2.1   --         --     56,748  61.7%
block-place-4      block   cd4d448  placed     -26.9         -0.07        --     106,825    --     48,079  41.4%
                                               (all)                             (probe)
block-place-5      block   cd4d448  placed     -100.3        -0.69        --     84,820     --     48,592  41.5%
                                                                                 (probe)
block-place-7      block   cd4d448  placed     -133.8 (reg)  -2.80 (all)  --     75,815     --     49,089  41.8%
                                               -294.8 (all)                      (probe)
block-clock-1      block   806490c  tree       -334.0        -77.3        +1.5   --         --     49,674  60.2%
block-clock-2      block   806490c  tree       -334.0        -75.1        +2.6   --         --     49,789  60.2%
block-clock-3      block   806490c  tree       -327.3        -64.4        +3.0   --         --     49,906  60.5%
block-clock-4      block   806490c  tree       -305.6        -52.8        -18.6  --         --     48,679  60.2%
block-clock-5      block   806490c  tree       -302.8        -49.0        +1.9   --         --     48,609  60.2%
block-clock-6      block   806490c  tree       -327.2        -68.5        -1.0   --         --     50,334  60.5%
block-clock-7      block   806490c  tree       -380.5        -94.9        +0.7   --         --     49,406  60.3%
block-clock-8      block   cd4d448  tree       -284.1        -7.29        +2.4   --         --     61,412  44.3%
                                    (stock)
block-clock-9      block   cd4d448  tree       -187.1        -0.56        -2.4   --         --     55,723  43.3%
block-clock-10     block   cd4d448  tree       -145.8        -0.37        -8.1   --         --     54,124  43.0%
block-clock-11     block   cd4d448  tree       -145.8        -0.37        +0.7   --         --     58,041  43.6%
block-clock-12     block   cd4d448  tree,      --            --           --     --         --     --      --
                                    stopped
block-clock-13     block   cd4d448  tree       -112.0        -0.68        +11.8  --         --     59,722  43.9%
block-clock-14     block   cd4d448  tree       -145.8        -0.37        -8.1   --         --     54,124  43.0%
block-route-3      block   2c8df48  tree       -115.5        -0.27        +0.9   --         --     59,972  43.9%
block-route-3      block   2c8df48  global     --            --           --     689 to     --     --      --
                                    route,                                       933
                                    stopped
block-route-4      block   df1bb00  tree       -11.5         -0.13        +12.0  --         --     --      --
block-route-4      block   df1bb00  global     --            --           --     91 to      --     --      --
                                    route,                                       106
                                    stopped
block-route-5      block   df1bb00  tree       -16.9         --           +11.9  --         --     59,444  37.3%
block-route-5      block   df1bb00  global     -525.4        --           -69.9  80         --     --      --
                                    route
block-route-5      block   df1bb00  detailed   --            --           --     --         23676  --      --
                                    route,                                                  it. 0
                                    stopped
block-route-6      block   df1bb00  tree       -18.0         --           +11.6  --         --     60,512  --
block-route-6      block   df1bb00  global     -376.7        --           -31.9  29         --     --      --
                                    route
block-route-6      block   df1bb00  routed,    -617.7        -83.98       -50.1  --         121    60,512  37.4%
                                    sign-off
block-route-7      block   df1bb00  global     --            --           --     56         --     --      --
                                    route,
                                    stopped
block-route-8      block   df1bb00  tree       +1.9          0            +9.9   --         --     --      --
block-route-8      block   df1bb00  global     --            --           --     85         --     --      --
                                    route
block-route-8      block   df1bb00  routed,    -765.5        -67.05       -20.5  --         0      59,683  37.4%
                                    sign-off
block-route-9      block   df1bb00  tree       -277.2        --           +11.9  --         --     --      --
block-route-9      block   df1bb00  global     -318.3        --           +5.0   14,716     --     --      --
                                    route,
                                    stopped
block-eco-1        block   df1bb00  ECO        -108.2        --           +8.0   --         1,059  62,307  --
                                    repair,    (estimate)                                   after
                                    routing                                                 14
                                    open                                                    iter.
straps8            block   df1bb00  straps,    --            --           --     --         7,401  59,683  37.4%
                                    drc                                                     (DRC)
block-route-10     block   df1bb00  global     -69.1         -0.16        +8.0   --         --     61,911  38.4%
                                    route,
                                    repaired
block-route-10     block   df1bb00  detailed   --            --           --     --         74026  --      --
                                    route,                                                  it. 1
                                    stopped
final-8            block   df1bb00  routed,    -558.6        -66.09       -18.1  --         0      59,683  37.4%
                                    straps,
                                    sign-off
block-route-11     block   df1bb00  tree       -10.8         -0.02        +11.8  --         --     60,250  37.4%
block-route-11     block   df1bb00  global     -403.2        --           +6.1   316        --     60,250  37.4%
                                    route
block-route-11     block   df1bb00  global     -22.0 (all),  -0.11        +8.3   --         --     62,632  38.6%
                                    route,     +15.0 (reg)
                                    repaired
block-route-11     block   df1bb00  global     -179.0        -5.10        +5.6   1,302      --     62,632  38.6%
                                    route
                                    again
block-route-11     block   df1bb00  detailed   --            --           --     --         120    --      --
                                    route                                                   after
                                                                                            12
                                                                                            iter.
final-11           block   df1bb00  routed,    -391.5        -32.56       -1.7   --         120    62,632  38.6%
                                    straps,
                                    timing
tile-route-9       tile    bc684e6  tree       -67.3         -0.42        +8.5   --         --     31,480  67.8%
tile-route-9       tile    bc684e6  routed,    +5.8          0            +6.2   0          0      31,696  68.1%
                                    ECO,
                                    sign-off
block-route-12     block   bc684e6  tree       +0.3          0            +3.1   --         --     61,641  53.9%
block-route-12     block   bc684e6  global     +4.1          0            +2.8   0          --     61,641  53.9%
                                    route
block-route-12     block   bc684e6  detailed   --            --           --     --         0      61,641  53.9%
                                    route
final-12           block   bc684e6  routed,    -103.1        -2.54        -9.2   --         0      61,641  53.9%
                                    straps,
                                    sign-off
final-12b          block   bc684e6  routed,    -103.1        -2.54        -9.2   --         126    61,641  53.9%
                                    straps,
                                    sign-off
block-route-13     block   79c05e6  tree       -12.1         --           +7.0   --         --     61,671  53.9%
block-route-13     block   79c05e6  global     -14.0         -0.014       +2.9   0          --     61,671  53.9%
                                    route
block-route-13     block   79c05e6  routed     -62.1         --           -4.1   --         0      61,671  53.9%
block-route-13     block   5753315  threshold  +7.1          0            -0.03  --         --     61,671  53.9%
                                    ECO,
                                    straps,
                                    sign-off
block-route-14     block   413e6e7  tree       +2.7          0            -0.3   --         --     60,720  53.9%
block-route-14     block   413e6e7  global     -5.6          --           -8.0   0          --     60,720  53.9%
                                    route
block-route-14     block   413e6e7  routed     -83.8         --           -3.8   --         0      60,720  53.9%
final-14           block   413e6e7  threshold  -80.0         -0.081       +1.0   --         0      60,720  53.9%
                                    ECO,
                                    straps,
                                    sign-off
release-1          tile    b6b44a0  routed,    +5.8          0            +6.2   0          0      31,696  68.1%
                                    ECO,
                                    sign-off
release-1          block   b6b44a0  global     -1.9          -0.005       -5.7   0          --     60,592  53.9%
                                    route
release-1          block   b6b44a0  routed     -69.7         -1.406       -7.1   --         7      60,592  53.9%
release-1          block   b6b44a0  threshold  +12.7         0            +0.3   --         7      60,592  53.9%
                                    ECO,
                                    straps,
                                    sign-off
block-route-15     block   138954f  tree       -0.2          -0.0002      +1.4   --         --     60,272  53.8%
block-route-15     block   138954f  global     -16.9         -0.051       -5.9   0          --     60,791  53.9%
                                    route
block-clock-23     block   138954f  tree       +0.9          0            +5.8   --         --     59,767  53.8%
block-clock-24     block   138954f  tree       +3.6          0            -0.0   --         --     60,436  53.9%
block-clock-25     block   138954f  tree       +3.6          0            -0.0   --         --     60,451  53.9%
block-route-16     block   65c1d09  tree       +1.2          0            +6.4   --         --     61,746  53.9%
                                    (block-
                                    clock-26)
block-route-16     block   65c1d09  global     -6.1          -0.018       -6.5   0          --     62,308  54.0%
                                    route
block-clock-28     block   65c1d09  tree       +1.9          0            -7.6   --         --     61,391  53.9%
block-route-16     block   65c1d09  routed     -77.8         -0.688       -13.7  --         6      62,308  54.0%
block-route-16     block   65c1d09  threshold  -16.3         --           -13.7  --         6      62,308  54.0%
                                    ECO
block-route-17     block   f9d264f  tree       -9.5          -0.026       +10.0  --         --     62,235  53.9%
block-route-17     block   f9d264f  global     -1.5          -0.005       -0.9   0          --     62,751  54.0%
                                    route
block-route-17     block   f9d264f  routed     -74.9         --           -8.0   --         59     62,751  54.0%
block-route-17     block   8e6767a  threshold  +11.0         0            -0.1   --         59     62,751  54.0%
                                    ECO,
                                    straps,
                                    sign-off
block-clock-29     block   fc625a1  tree       +1.5          0            -0.4   --         --     61,119  53.9%
block-clock-30     block   e07c72a  tree       +0.2          0            -0.4   --         --     61,873  53.9%
block-route-18     block   53d83c4  tree       +21.8         0            -9.1   --         --     59,688  53.8%
block-route-18     block   53d83c4  global     -3.0          -0.003       -4.8   0          --     61,007  54.0%
                                    route
block-route-19     block   a2d684a  tree       +20.2         0            +8.7   --         --     59,582  53.8%
block-route-19     block   a2d684a  global     -18.0         -0.044       -10.6  0          --     60,940  54.0%
                                    route
block-route-20     block   e1a87be  tree       +22.0         0            -29.3  --         --     59,932  53.8%
block-route-20     block   e1a87be  global     -50.7         -0.232       -20.7  0          --     60,512  53.9%
                                    route
                                    again
block-route-20     block   e1a87be  routed     -76.6         --           -20.4  --         0      60,512  53.9%
block-route-20     block   e1a87be  threshold  -4.8          --           -2.1   --         0      60,512  53.9%
                                    ECO,
                                    straps,
                                    sign-off
block-route-21     block   d73e459  tree       +21.5         0            +11.8  --         --     59,643  53.8%
block-route-21     block   d73e459  global     -5.0          -0.008       +5.7   0          --     60,209  53.9%
                                    route
                                    again
block-route-21     block   d73e459  routed     -47.9         --           -2.3   --         0      60,209  53.9%
block-route-21     block   d73e459  threshold  +13.1         --           +1.6   --         0      60,209  53.9%
                                    ECO,
                                    straps,
                                    sign-off
tile-route-10      tile    7288b15  tree       -34.2         -0.56        +8.4   --         --     31,789  68.2%
tile-route-10      tile    7288b15  routed,    +5.7          0            +10.0  0          0      32,117  68.8%
                                    ECO,
                                    sign-off
block-route-22     block   e38b291  tree       +21.8         0            -28.4  --         --     61,400  53.9%
block-route-22     block   e38b291  global     -31.3         --           +7.9   0          --     62,015  54.0%
                                    route
                                    again
block-route-22     block   e38b291  routed     -78.9         --           -4.1   --         0      62,015  54.0%
block-route-22     block   607057c  threshold  +7.2          --           +4.0   --         0      62,015  54.0%
                                    ECO,
                                    straps,
                                    sign-off
tile-route-11      tile    cfe1ae5  tree       -34.2         -0.56        +8.4   --         --     31,789  68.2%
tile-route-11      tile    cfe1ae5  routed,    +5.7          0            +10.0  0          0      32,117  68.8%
                                    ECO,
                                    sign-off
block-route-23     block   cfe1ae5  tree       +21.8         0            -28.4  --         --     61,400  53.9%
block-route-23     block   cfe1ae5  global     -31.3         --           +7.9   0          --     62,015  54.0%
                                    route
                                    again
tile-route-12      tile    4fdd4f8  tree       -34.2         -0.56        +8.4   --         --     31,789  68.2%
tile-route-12      tile    4fdd4f8  routed,    +5.7          0            +10.0  0          0      32,117  68.8%
                                    ECO,
                                    sign-off
block-route-24     block   4fdd4f8  tree       +20.4         0            -27.9  --         --     61,485  53.9%
block-route-24     block   4fdd4f8  global     -22.8         --           +7.7   0          --     62,115  54.0%
                                    route
                                    again
block-route-24     block   4fdd4f8  routed     -78.7         --           -7.2   --         0      62,115  54.0%
block-route-24     block   4fdd4f8  threshold  -20.6         --           -6.7   --         0      62,115  54.0%
                                    ECO
=================  ======  =======  =========  ============  ===========  =====  =========  =====  ======  =============

"reg" is register to register. "all" adds the scan paths, which the flow's own mode times
at 1 ns: ``scan_en`` to the SE pins in block-place-2, and ``scan_in[0]`` to tile 0's scan
input in block-place-3, neither a functional path (see ``block-place.rst``). The block's
placements of runs 1 and 2 used the tile views of tile-place-1, run 3 those of tile-place-3.
block-route-1 used the views of the routed tile of RTL c6c098a. Its tree row is after
repair, with hold at FF. Its global routing was stopped after five extra iterations with
the overflow shown, so it has no detailed routing (``block-route.rst``). block-route-2
used the tile views rewritten after the tile's ECO and stops after its tree. The block-place-4
to -7 runs have the outline of 143.1 x 715.5 um for the 77.76 um tile; 4 and 5 used the tile's
placed views at that outline, 7 its routed views, and their overflow is the one-pass probe of
``make top-probe`` on the placed database (``block-place.rst``). block-place-6 ran while the
tile views changed and is left out. block-route-3 was rebuilt from synthesis on RTL 2c8df48
with the scripts of block-place-7 and the trunk of block-clock-11, and its global routing was
stopped in its third round of 15 iterations with the overflow shown (``block-route.rst``).
The block-clock runs build the clock trunk (Block clock
trunk): 1 to 7 on the placed database of block-route-2, 8 to 14 on that of the new outline
with the routed tile's views, 8 with the stock tree. Their rows are after repair, with hold
at FF. 11 is the kept state; 12 was stopped, and 13 and 14 were not kept. block-route-9
placed the window pipeline by a script that was not kept, and block-eco-1 is the ECO on
block-route-8 (``make top-eco``), whose WNS and hold are the repair's estimate and whose
detailed routing had 1,059 violations left after 14 iterations when its session was
killed for memory. straps8 is block-route-8 with the ECO's supply straps alone, whose drc
failed on 7,401 markers of three new rules; with the straps script mended the same variant
passed drc. block-route-10 is the repair at global route on block-route-8's global routes
(WNS, TNS and hold from the flow's report on the repaired global routes), whose detailed
routing was stopped in its second iteration. final-8 is block-route-8's routed database
with the supply straps, the block's layout in the sign-off configuration, with hold at FF
from the sign-off. block-route-11 holds the window's tile registers beside their tiles
through global placement, on block-route-8's floorplan; its "global route again" row is
the clock-first global route run anew on its repaired placement, which the detailed router
then took to 120 violations in twelve iterations. final-11 is that database with the
supply straps, timed by the flow's report and the sign-off's timing groups (``block-route.rst``). block-route-13 and -14 are the block on RTL bb40419, placed on the routed tile's abstract
(``block-outline.rst``); their tree rows are the flow's report after repair, the routed rows
the flow's report on the extracted block before the threshold ECO, and the sign-off rows the
sign-off's slack group (block-route-13: its layout groups alone; final-14: the whole run),
with hold at FF. block-route-14 keeps block-route-13's synthesis and placement.
release-1 is release 1.0, ``make signoff`` from a clean clone of b6b44a0 with the release bars
(``release-1.rst``); its tile row is the sign-off (utilization as the sign-off counts it,
cells and core), and its block rows the flow's reports and the sign-off, with the router's
violations as DRC. block-route-15, block-clock-23 to -28 and block-route-16 (``block-closure.rst``) start from
block-route-14's synthesis and floorplan: block-route-15 placed with the track bus held (the
tree of block-route-14's settings, the slew repair at global route), the block-clock runs
the tree step with the new clock settings on its placement, and block-route-16 all the
closure fixes on the new grid. block-route-15's detailed routing was killed by the kernel
for memory when the release run's router started beside it, so it has no routed row. block-route-16's
routed rows are the flow's report on the extracted block, with hold at FF from the flow's SDC,
which leaves ``test_mode`` free (the worst hold paths end at clock gates' SE pins); its
leftover ECO was stopped and it has no sign-off. block-route-17 is the block from synthesis
on RTL 2fd319d (the selection's head register) with the SLVT trunk, the compact clock slices
and the leaf moves, in a clone with release-1's routed tile; block-clock-29 and -30 are tree
trials on its placement, both taken back. Its routed row is the flow's timing on the router's
database extracted in a session of its own (hold at FF from the flow's SDC), and its sign-off
row the sign-off's slack group with hold at FF and the router's violations as DRC.
block-route-20 is the block from synthesis on the flow of e1a87be in the main checkout's
``build/`` with the tile rebuilt there (``block-closure.rst``): its tree row is the flow's
report with hold at FF, its global-route row the report after the second global route on
the repaired placement, its routed row the threshold ECO's reading of the router's
extracted database, and its sign-off row the sign-off's slack group (setup at SS, hold at
FF) with the router's violations as DRC. block-route-21 is built the same way in the flow's order
(the block floorplanned on the routed tile's views) on the flow of d73e459, with the long nets
on M4 to M7 and hold repaired at global route; its rows are read as block-route-20's.
tile-route-10 and block-route-22 are both levels built again from synthesis on RTL 7288b15
(the crossing order, the bridge's data flops on the chains), read the same way; the block's
routed row is the threshold ECO's own extraction of the router's database, and its last row
the sign-off after the second ECO run (``block-closure.rst``). tile-route-11 and
block-route-23 are the same RTL built again by ``make signoff`` on cfe1ae5 from an empty
``build/``, read the same way; the block's run stopped in detailed routing, when its session
ended (``block-closure.rst``). tile-route-12 and block-route-24 are ``make signoff
FLOW_CORES=14`` on 4fdd4f8 from an empty ``build/``, read the same way; at 14 threads the
block's placement differs from block-route-23's (``block-closure.rst``). clean-f40de33 is ``make signoff`` from a clean checkout of
f40de33 (the chain of block-route-22 without the timing ECO stage), the last finished layout
of the committed chain; of it this record has the block sign-off's slack group alone, which
ended **SIGNOFF FAIL**: setup -0.148 ps at SS on ``trk_in[1]`` into
``u_select.status_xing[0]$_DFF_P_/D`` (1 of 29,600 endpoints), hold -3.414 ps at FF on
``s_axi_wdata[22]`` into ``u_axi.req_wdata[22]$_SDFFCE_PN0P_/D`` in the functional and the
shift mode (3 endpoints, -6.072 ps in all).

Bench runs, through ``signoff run signoff/saale_tcl.toml --only design,bench``:

========  =======  =====================  ================  =============================================
run       commit   tracks per crossing    worst latency     outcome
========  =======  =====================  ================  =============================================
bench-1   3723c1d  40                     46                8 runs, all pass; coverage 100%, mutants 25/30
bench-2   7273aed  40                     46                12 runs; lost fails at 51
bench-3   fa7d700  40                     45                12 runs; lost fails at 50
bench-4   c6c098a  40                     46 (lost run)     12 runs, all pass; coverage and mutants pass at both levels
bench-5   ce53ff8  40                     45                RTL c6c098a; all pass; mutants tile 29/30, block 28/30
bench-6   49009f6  40                     45                RTL c6c098a: enable fails (close meets a bank's allocation);
                                                            RTL 806490c: all pass, mutants tile 28/30, block 27/30
bench-7   e23edce  40                     45                RTL 806490c; all pass; mutants tile 29/30, block 29/30
bench-8   b883797  40                     49 (lost run)     RTL 806490c; lost fails at 49 (open, ``latency.rst``)
bench-10  5d0c022  40                     49 (lost run)     RTL 8648e20 (tile result register), both levels;
                                                            lost fails at 49, the other runs 41 to 45
bench-11  5d0c022  40                     45                RTL cd4d448 (lost tracks behind earlier fits), both
                                                            levels; all pass, lost 45, order 41 (``latency.rst``)
bench-12  5d0c022  40                     45                RTL cd4d448, with coverage and mutants; all pass;
                                                            mutants tile 29/30 and 18/20, block 29/30 and 19/20
bench-13  5d0c022  40                     45                RTL cd4d448, the five survivors of bench-12 studied,
                                                            none answered by a test; same figures (Mutants, bench-13)
bench-14  6b21978  40                     50 (lost run)     RTL cd4d448, both levels: the lost run's new phase of
                                                            lost crossings between late and early ones fails at 50;
                                                            RTL 2c8df48: all pass, that phase 43, the runs as before
                                                            (Latency, Orders from the plan review)
age-1     5d0c022  40                     45, 43            scratch copy of the bench with an order of late, lost
                                                            and slot-order crossings and monitors on the tiles;
                                                            RTL cd4d448, then 2c8df48 (Latency, Results by age)
age-2     --       --                     --                one tile driven directly, a fit behind a lost track
                                                            without a lost place: started 23 cycles late on RTL
                                                            cd4d448, at once on 2c8df48 (Latency, Results by age)
bench-15  6b21978  40                     45                RTL 2c8df48 (results by age), both levels, with
                                                            coverage and mutants; all pass, the lost run's new
                                                            phases 43; mutants tile 29/30 and 18/20, block 29/30
                                                            and 18/20 (Mutants, bench-15)
bench-16  6b21978  40                     46                RTL df1bb00 (result relay), both levels, with
                                                            coverage and mutants; all pass, every run one
                                                            cycle above bench-15, lost run's phases 44;
                                                            mutants tile 29/30 and 18/20, block 29/30 and
                                                            18/20 (Latency, Result relay; Mutants, bench-16)
bench-17  ab94ef6  40                     46                RTL df1bb00, both levels: lost results checked
                                                            behind earlier fits, order run with lost slots
                                                            found while four fits wait; all pass, block
                                                            mutant 103 killed: tile 29/30 and 18/20, block
                                                            29/30 and 19/20 (Mutants, bench-17)
bench-18  bc684e6  40                     46                RTL 033e2c6, both levels, old and new word: the
                                                            window buffer's collision check fires 174 times
                                                            in 8 of the 12 runs, which fail; with the new
                                                            word they also send wrong results (Window buffer
                                                            collisions)
bench-19  bc684e6  40                     46                RTL 67b44db (row held beside the write port),
                                                            both levels, old and new word: all 12 pass, no
                                                            collision (Window buffer collisions)
bench-20  b925fbb  40                     46                the check counted outside the test's finish,
                                                            which the coverage build had failed to compile;
                                                            RTL 033e2c6 as bench-18; RTL 67b44db: all pass
                                                            both ways, coverage 100%, mutants tile 29/30 and
                                                            18/20, block 28/30 and 19/20 (Window buffer
                                                            collisions)
bench-21  bb40419  40                     46                the resets run with an AXI reset in every
                                                            cycle of a commit waiting at full load, a
                                                            transfer in the first cycle after it; RTL
                                                            67b44db: both resets runs fail at both levels,
                                                            18 errors each; with ``core_ready`` held low
                                                            while a dropped request is served: all pass,
                                                            block coverage 100%, mutants 28/30 and 19/20
                                                            (AXI reset during a commit)
bench-22  c8fb89e  40                     46                RTL 2fd319d with the tests ready_reset,
                                                            crossing_numbers and bench-four-state: the
                                                            registers and lost runs and the four-state
                                                            bench fail (Crossing order, ready-cycle reset
                                                            and fetch index)
bench-23  c8fb89e  40                     46                RTL 7288b15 (crossing order, handshake at the
                                                            ready edge, unsigned fetch index): all pass,
                                                            coverage 100%, mutants tile 96.7%, block 93.3%
bench-24  e372ed6  40                     46                bench with the pair order check and the test
                                                            age (run with order), before its commit; RTL
                                                            7288b15: all pass at both levels, mutants
                                                            tile 96.7%, block 93.3%; the template's lost
                                                            age clear: every run fails at both levels
                                                            (Template age after a reload)
========  =======  =====================  ================  =============================================

CI, ``.ci/run`` on a clean clone of commit 6be3174 with an empty HOME: 19 minutes 25 s
on this machine. Both levels' function checks ended OPEN on the pending rows, the tile was
placed with the figures of tile-place-3, both early runs passed sdc, constrained and
exceptions, and the floorplan check passed at both levels (chains of 1,604 and 1,603 flops
in the tile, 5,083 and 5,082 in the block).

CI, ``.ci/run`` on a clean clone of commit 90baba5 with an empty HOME: 21 minutes 2 s.
Both levels' function checks ended OPEN on the pending rows of the lost run, both early
runs passed, the block's floorplan check passed, and the tile's ended OPEN on its listed
starting utilization (60.9% against 58%), with chains of 1,683 and 1,682 flops. An
earlier clone (2b60868) had failed that check on the same utilization and on chains that
the trace could not follow through the delay cell at ``scan_in``.

CI, ``.ci/run`` on a clean clone of commit ecebb6c with an empty HOME: 26 minutes 28 s, while
the block's global routing (8 threads) and a tile run (6 threads) shared the machine. Every
function check passed at both levels, mutants and coverage included (the block's mutants took
600 s), both early runs passed, the tile's floorplan check passed at 58.3%, and the block's
ended OPEN on its listed starting utilization (38.3% against 52%), with chains of 1,740 flops
in the tile and 5,259 and 5,258 in the block.

RTL freeze: commit df1bb00, after the result relay, with the tile's sources as of 2c8df48
(tile-route-8). The outlines that the frozen areas give at the utilization targets are in
the specification, section Outline from the frozen areas.

block-route-4 to -6 have the outline of 149.04 x 745.2 um and RTL df1bb00 (result relay).
4 and 5 used the tile views of tile-route-5 (RTL cd4d448), 6 those of tile-route-8 (RTL
2c8df48). The global-route rows of 5 and 6 are timed with the global routes, after the
block's own global-route stage and without repair at global route (``block-route.rst``).

CI, ``.ci/run`` on a clean clone of commit ddaa438 with an empty HOME: 28 minutes 25 s, exit
0, beside the sign-off of final-12b and the tile's sign-off run tile_9b; on commit f278b6d:
23 minutes 50 s, beside the sign-off of final-12 and the straps stage of final-12b. Both
passed the floorplan check of both levels at the new outline (52.0% for the block).

CI, ``.ci/run`` on a clean clone of commit a874520 with an empty HOME: 20 minutes 41 s, exit
0, beside the finish of final-11 and its timing groups.

CI, ``.ci/run`` on a clean clone of commit 9c2dbe0 with an empty HOME: 23 minutes 43 s, exit
0, while the repair at global route of block-route-11 ran at 4 threads.

CI, ``.ci/run`` on a clean clone of commit 886ad99 with an empty HOME: 24 minutes 12 s, exit
0, beside the block's model check. On commit d09c0b7: 26 minutes 46 s, run at low priority
beside a block global route; all steps passed and the block's floorplan
check ended OPEN on its listed utilization (32.8%), with chains of 5,703 flops now that
synthesis keeps every register. Before that, on commit bbe5df2: 35 minutes 6 s, run
at low priority beside two block flows. Both levels' function checks passed lock, design,
bench, coverage and mutants, both early runs passed, and the floorplan check passed at the
tile (58.3%, chains of 1,740 flops) and ended OPEN at the block on its listed starting
utilization (32.9% against 52%, chains of 5,651 and 5,650 flops).

CI, ``.ci/run`` on a clean clone of commit 8a78d04 with an empty HOME: 23 minutes 38 s, exit
0, beside the sign-off of final-14 and its views and model checks; on commit a7f1782: 20
minutes 29 s, exit 0, with only the routed trunk trial beside it for its first minutes.

CI, ``.ci/run`` on a clean clone of commit 65c1d09 with an empty HOME: 25 minutes 27 s, exit
0, beside the release run's detailed routing of the block (8 threads); both levels' function
checks, both early runs and the floorplan check of both levels passed, with the track bus
flops and their inverters held. On commit afb091f: 24 minutes 51 s, exit 0, beside
block-route-16's detailed routing and finish. On commit 5f2141a (the selection's head register):
26 minutes 11 s, exit 0, beside block-route-17's detailed routing; both levels' function
checks (the block's bench 16 of 16, coverage and mutants), both early runs and the floorplan
check of both levels passed. On commit f73bf84 (the routed ECO in the chain and the threshold ECO's own
extraction): 27 minutes 33 s, exit 0, beside block-route-17's sign-off; the same steps passed.
On commit d17f6b4 (the fitted wires, the stage twins, the gates moved again and the pin
bands): 23 minutes 10 s, exit 0, beside block-route-19's global route and the end of its
placement.
On commit 70e03a1 (the pin bands out again): 24 minutes 51 s, exit 0, beside
block-route-18's detailed routing; on b228de6 (records only since): 24 minutes 13 s, exit 0,
beside the same routing.
On commit b4ead85 (global route again after the slew repair): 32 minutes 35 s, exit 0, beside
block-route-20's global route at 8 threads, the longest so far; on 303f695 (block-route-20's
first records): 34 minutes 31 s, exit 0, beside the block's sign-off and the flat checks.
On commit cfe1ae5 (the pair order check and the test age in the bench, the timing ECO stage,
``FLOW_CORES``), with ``NUM_CORES=6``: 53 minutes 20 s, exit 0, beside block-route-23's tile
flow (``make tile-views`` at 8 threads), the longest so far; both levels' function checks
(BENCH PASS in the four-state bench, SIGNOFF PARTIAL with 4 passed at each level), both
early runs (4 passed at each level) and the floorplan check of both levels passed.

The tile-route runs are described in ``tile-route.rst``, with the tree, global-route and
sign-off figures of each.

Records: ``bench-order.rst``, ``bench-template-age.rst``, ``tile-place.rst``, ``tile-route.rst``, ``tile-budget.rst``, ``block-place.rst``, ``block-clock.rst``, ``block-route.rst``, ``latency.rst``,
``mutants.rst``, ``views.rst``, ``own-checks.rst`` and ``num_hyp.rst``.

The scan shift, reset, flat timing, clock and area checks of the project, with their runs
and the bad inputs on which each was seen to fail, are in the record Own checks.
