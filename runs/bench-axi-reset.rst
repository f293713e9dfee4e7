AXI reset during a commit
=========================

A COMMIT that writes a template waits in each fetch set for a cycle without a fetch, and
the Saale-TCL specification, section Minimum reset lengths, lets an AXI reset meet it. The
core finishes both writes, and the AXI side accepts no transfer until the handshake is idle,
so the first transfer after the reset is served normally. The bench's resets run had an AXI
reset between the two copies' writes, but the transfer after that reset is the read-back's
COMMIT write. A lost read-back there leaves the committed word in the staging registers,
which that check accepts. We added a case that sees a lost transfer and ran it before and
after the change to the register bridge.

The case
--------

The case sits in the resets run, after the AXI resets between the copies' writes. The
traffic has 40 tracks a crossing at ROW_OFFSET 0, records in the first cycles, and rows
slot after slot. Every third crossing has no rows at all, so in the next one both fetch sets
start with a burst of about 20 fetches. We measure a commit without traffic and then at six
issue cycles from the start of that crossing, and keep the cycle with the longest answer.
The case fails if that answer is not at least 10 cycles later than the idle one.

Then for every reset delay from 1 to the measured answer plus one cycle (1 to 22 cycles of
``axi_clk``), and for each of three first transfers, the bench does the following:

- It stages a new word and issues the COMMIT at the chosen cycle.
- It asserts ``axi_rst_n`` for 8 cycles of ``axi_clk`` at the given delay after the COMMIT is
  presented.
- In the first cycle after the reset it presents a CTRL write, a template read-back or a
  CTRL read. The read-back targets another address, whose word differs from the staged one.
- It then writes CTRL with the other of sectors 7 and 8, reads CTRL back, and reads both
  copies of the committed address.

Every transfer must be answered OKAY with the right data. The copies must agree and hold
the old or the new word, and the new word if the COMMIT was answered before the reset. A
trial whose COMMIT got no answer and whose copies hold the new word had the commit in flight
at the reset. The case fails if no trial of a first transfer saw that. When CTRL reads wrong,
the case writes it again, so that the next trials keep their tracks and their load.

The case adds some 50,600 cycles to each resets run (78,422 cycles with seed 1 on the fixed
RTL, 27,846 without the case), against the run's watchdog of 120,000 ns.

Before the fix (bench-21)
-------------------------

The testbench of this record on RTL 67b44db. At both levels both resets runs failed with 18
errors each, and the other 10 runs passed. The first lines of the run:

    resets: COMMIT answered after 26 cycles idle, 42 at full load when issued 0 cycles into the crossing after one without rows
    BENCH FAIL [20412] AXI reset 1 cycles into a COMMIT, CTRL write first: CTRL reads 00000071, 00 after writing 00000081
    BENCH FAIL [21892] AXI reset 1 cycles into a COMMIT, CTRL read first: CTRL reads 00000000, 00, holds 00000071

The summary at the end of the case:

    resets: 66 AXI resets 1 to 22 cycles into a COMMIT at full load; the commit in flight at 20, 21 and 20 of them with a CTRL write, a read-back and a CTRL read first
    resets: CTRL write first, wrong data after the AXI reset at delays 1 2 3 4
    resets: template read-back first, wrong data after the AXI reset at delays 1 2 3 4 5 6
    resets: CTRL read first, wrong data after the AXI reset at delays 1 2 3 4

At delays 1 to 4 the first transfer was answered OKAY with the commit's answer and was not
carried out. A CTRL write left CTRL unchanged, a CTRL read returned zero, and after a
read-back the staging registers still held the committed word. At delays 5 and 6 the
read-back was answered early and carried out. Its own answer then went to the STAGE0 read
after it, which returned zero. The remaining 4 errors are crossings judged while CTRL held
the old sector.

Two trial runs found weak points in the case. In the first, a lost CTRL write left the
design on the old sector for the rest of the case, and the crossings judged on it filled the
40 failure lines (134 errors), so the case now prints the delays of each kind of first
transfer itself. In the second, the trials after a lost CTRL write ran without load and
never met a waiting commit, so the read-back looked lost only at delays 5 and 6. Writing
CTRL again fixed that.

The case's own checks were seen to fail on bad inputs, in a scratch copy of the testbench on
the fixed RTL:

- With no tracks, the commit was answered after 22 cycles against 26 idle, so the case
  failed with ``it never waited for SRAM cycles``.
- With the reset moved 30 cycles later, no trial had the commit in flight, and the case
  failed three times with ``no AXI reset met a COMMIT in flight``.

After the fix (bench-21)
------------------------

The same testbench on RTL 67b44db with the register bridge's change. The core now holds
``core_ready`` low while it serves a request whose ``req`` fell before the answer. Every run
passed at both levels:

    resets: 66 AXI resets 1 to 22 cycles into a COMMIT at full load; the commit in flight at 21, 20 and 21 of them with a CTRL write, a read-back and a CTRL read first

=====  ============  ======  ===========  ======================  ===============  ==============
level  RTL           design  runs passed  failed                  FIGURE tracks    FIGURE latency
                                                                  per crossing     cycles
=====  ============  ======  ===========  ======================  ===============  ==============
block  67b44db       14/14   10 of 12     resets, resets seed 2   40               46
tile   67b44db       14/14   10 of 12     resets, resets seed 2   40               46
block  with the fix  14/14   12 of 12     none                    40               46
tile   with the fix  14/14   12 of 12     none                    40               46
=====  ============  ======  ===========  ======================  ===============  ==============

Each level was run as follows, with an output folder of its own:

    signoff run signoff/saale_tcl.toml --only design,bench -j 4
    signoff run signoff/saale_tile.toml --only design,bench -j 4

On the fixed RTL the block's coverage and mutants (``--only coverage,mutants``) passed with
968 of 968 lines and 326 of 326 branches, and mutants 28/30 and 19/20. The survivors are 7,
10 and 92, as in bench-20, so the case killed no further mutant.

Open
----

The Saale-TCL interface, sections Resets and Requests that meet, still gives the old outcome.
There, the first transfer after an AXI reset that meets a waiting commit is not carried out,
and software reads STATUS first. The case checks the specification's outcome, which only the
fixed RTL meets, so the interface must change with the fix.

Gatesim was not run with the case, nor were the tile's coverage and mutants.
