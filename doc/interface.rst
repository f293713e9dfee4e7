Saale-TCL interface
===================

Saale-TCL links calorimeter clusters to tracks for one φ sector. It keeps the track
records of its sector from the track bus, fits each track's 5x5 crystal window against
``NUM_HYP`` shower templates, and sends one result a track. This document gives what is
seen at the block's ports and registers. The field positions are those of the RTL
package (``saale_pkg``), with ``NUM_HYP`` = 2 unless a rule says otherwise.

All times are in cycles of ``clk`` at the pins unless stated. Bit ranges are written
``[msb:lsb]``.

Ports
-----

============================  =====  ==========  =============================================
port                          dir    clock       use
============================  =====  ==========  =============================================
``clk``                       in                 core clock, 1.0 GHz
``rst_n``                     in     async       core reset, active low
``axi_clk``                   in                 AXI4-Lite clock, 500 MHz, asynchronous to ``clk``
``axi_rst_n``                 in     async       AXI4-Lite reset, active low
``trk_in[255:0]``             in     clk         track bus from the west, lane l is bits 64l+63:64l
``trk_out[255:0]``            out    clk         ``trk_in`` one cycle later, to the east
``win_valid[7:0]``            in     clk         window row strobe, one a stream
``win_data[511:0]``           in     clk         window rows, stream s is bits 64s+63:64s
``res_valid[1:0]``            out    clk         result strobe, one a lane
``res_data[191:0]``           out    clk         results, lane k is bits 96k+95:96k
``s_axi_awaddr[7:0]``         in     axi_clk     write address
``s_axi_awvalid``             in     axi_clk
``s_axi_awready``             out    axi_clk
``s_axi_wdata[31:0]``         in     axi_clk
``s_axi_wstrb[3:0]``          in     axi_clk
``s_axi_wvalid``              in     axi_clk
``s_axi_wready``              out    axi_clk
``s_axi_bresp[1:0]``          out    axi_clk
``s_axi_bvalid``              out    axi_clk
``s_axi_bready``              in     axi_clk
``s_axi_araddr[7:0]``         in     axi_clk     read address
``s_axi_arvalid``             in     axi_clk
``s_axi_arready``             out    axi_clk
``s_axi_rdata[31:0]``         out    axi_clk
``s_axi_rresp[1:0]``          out    axi_clk
``s_axi_rvalid``              out    axi_clk
``s_axi_rready``              in     axi_clk
``scan_en``                   in                 scan shift enable, 0 in function
``test_mode``                 in                 test mode, 0 in function
``scan_in[17:0]``             in     clk         scan chain inputs
``scan_out[17:0]``            out    clk         scan chain outputs, read in shift mode only
============================  =====  ==========  =============================================

The track bus, window rows and results are valid-only streams: they have no ready
signal and the block never stalls them.

Track bus
---------

Each cycle carries four 64-bit lanes. A record is:

===========  =========================================================================
bits         field
===========  =========================================================================
[0]          valid
[5:1]        crossing number (low five bits)
[9:6]        φ sector
[17:10]      template address: η bin [13:10], pT bin [15:14], impact sub-position [17:16]
[29:18]      track identifier, repeated in the result
[63:30]      other track fields, not used by this block
===========  =========================================================================

Lane 0's crossing field gives the crossing of the bus cycle in every cycle, also when no
lane is valid. A crossing lasts 25 cycles. The first cycle in which lane 0 carries a new
crossing number is that crossing's start, ``start(c)``. Crossing numbers need not follow one
another, and any new number starts a crossing. The valid records of a cycle
belong to lane 0's crossing, and the crossing fields of lanes 1 to 3 are not read.

``trk_out`` is ``trk_in`` delayed by exactly one cycle. It has no reset and keeps
running while the block is in reset, so that the copies further east see the bus
unchanged.

Selection
~~~~~~~~~

A record is kept when it is valid, its sector equals ``CTRL.SECTOR`` and selection is
active. Kept records are numbered n = 0, 1, ... within their crossing, in bus order
(cycle, then lane 0 to 3). Track n belongs to tile n mod 8 and slot n div 8. Kept
records from n = 40 on are dropped and counted in ``CNT_RECORD_DROP``.

Selection becomes active at the start of a crossing, when ``CTRL.ENABLE`` is 1. It
becomes inactive at a core reset and in the cycle after every write to ``CTRL`` that is
carried out, and then waits for the next crossing start. A crossing is *kept* when selection
was active in its first cycle. Records of a crossing that is not kept are never kept, so that
numbering always starts at the first record of a crossing.

Window rows
-----------

The crystal router sends track n's 25 crystals on stream n mod 8 as five rows, one beat a
row. A beat is:

=========  ==========================================================
bits       field
=========  ==========================================================
[49:0]     ET of columns 0 to 4, column j in bits 10j+9:10j, 0.125 GeV a count
[52:50]    row, 0 to 4
[58:53]    track number n, 0 to 39
[63:59]    crossing number
=========  ==========================================================

Crystal i = 5 row + column pairs with template fraction t_i.

Window of a crossing
~~~~~~~~~~~~~~~~~~~~

The rows of crossing c must reach the pins in the 25 cycles
``start(c) + ROW_OFFSET`` to ``start(c) + ROW_OFFSET + 24``, where ``ROW_OFFSET`` is
``CTRL.ROW_OFFSET`` (0 to 25, set by software to the router's fixed delay). Windows of
successive crossings therefore follow one another without overlap. Within its window the
rows of a crossing may come in any order and on any cycle, several streams at once.

A row is accepted when all of these hold. Otherwise it is dropped and counted once, under
the first rule that it breaks:

* its crossing is the one whose window is open in that cycle, and that crossing is kept
  (else ``CNT_ROW_WINDOW``);
* n is at most 39, the row at most 4, and n mod 8 equals its stream
  (else ``CNT_ROW_BAD``);
* the same (n, row) has not been accepted before in this crossing
  (else ``CNT_ROW_DUP``; the first copy stays).

``ROW_OFFSET`` values from 26 to 31 act as 25. A new ``ROW_OFFSET`` moves the windows of
the crossings in flight at once, and their rows may then be dropped. Software therefore
changes it only once ``CTRL.ENABLE`` has been 0 for two crossings, and never in the write
that clears ``ENABLE``.

Templates
---------

Templates sit in SRAM, one 256-word table a hypothesis, addressed by the record's
template address. Hypothesis 0 is the electron and hypothesis 1 the charged hadron. A
word is:

===========  ================================================================
bits         field
===========  ================================================================
[199:0]      fractions t_0 to t_24, t_i in bits 8i+7:8i, unsigned
[215:200]    R, the reciprocal of the sum of squares, unsigned
[231:216]    link threshold H, unsigned
[255:232]    stored and read back, not used by the fit
===========  ================================================================

A *legal* template has fractions that sum to 256 and R = floor(2^27 / Σ t_i² + 1/2).
The fit uses whatever is stored, legal or not.

Fit
---

For each track, with E_i the 25 window ETs and, for each hypothesis h, t_i and R, H of
its template:

* S_h = Σ t_i E_i, Q = Σ E_i² (25 bits) and ΣE (15 bits). S_h is kept to 18 bits (modulo
  2^18), which is exact for every template whose fractions sum to at most 256.
* Amplitude ``A_h = min(floor((S_h R + 2^16) / 2^17), 65535)``. It is the shower energy
  in quarter counts (0.03125 GeV).
* Residual: ``D_h = 1024 Q - A_h S_h``. ``W_h = 0`` when ``D_h <= 0``, else
  ``W_h = min(floor((D_h + 512) / 1024), 2^24 - 1)``.
* The hypothesis with the smaller W_h is picked, the lower index on a tie.
* The track is linked when ``W_p <= 256 H_p`` for the picked hypothesis p.
* A linked track's energy is ``L = min(floor((A_p + 2) / 4), ΣE)`` and its neutral energy
  ``ΣE - L``. A track that is not linked has L = 0 and neutral energy ΣE.

A legal template reaches both saturations: a uniform template with all 25 ETs at 1023
gives an amplitude above 65535, and a template whose fractions sit on crystals with no
energy leaves a residual above 2^24 - 1.

Lost tracks
~~~~~~~~~~~

A kept track whose five rows have not all been accepted when its crossing's window closes
is *lost*. It leaves as a result with ``lost`` = 1, the track's crossing number, track number n
and track identifier, and zero in linked, A_p, W_p, L, neutral energy and p. It is counted in
``CNT_TRACK_LOST``. A lost track takes no fit cycles from other tracks.

Results
-------

A kept track leaves as exactly one result. A result is:

=============  ======================================================
bits           field
=============  ======================================================
[0]            lost
[1]            linked
[6:2]          crossing number
[12:7]         track number n
[28:13]        amplitude A_p
[52:29]        residual W_p
[67:53]        linked energy L
[82:68]        neutral energy
[94:83]        track identifier (its low 11 bits in [93:83] when ``NUM_HYP`` = 3)
[95]           picked hypothesis p (bits [95:94] when ``NUM_HYP`` = 3)
=============  ======================================================

A result leaves on either lane, and two results leave in one cycle whenever two tiles have
results waiting (one result a tile and cycle). The fitted results of one tile leave in the
order in which the tile finishes them. The order between a tile's lost and fitted results is
free, and so is the order between tiles. A tile takes its tracks in crossing order and then
slot order among those whose five rows have all been accepted. When all rows of a crossing are
in before the tile starts that crossing, its fitted results of the crossing therefore leave in
slot order.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block takes 40 tracks in every crossing without loss. Let T be the later of the
cycle of a crossing's last kept record and the cycle of its last accepted row, at the
pins. A track is known to be lost only when its window ends, so for a crossing with a lost
track T is at least the last cycle of the crossing's window. The last result of the
crossing leaves at the pins by T + 48.

Registers
---------

AXI4-Lite, 32-bit data, byte addresses. Every transfer is answered, except one that an AXI
reset cuts (see Resets). A write needs all four strobes. An address with bits [1:0] not zero, an unmapped address, or a write with
fewer strobes is answered with SLVERR and changes nothing; a read then returns zero.
Writes to read-only registers are ignored and answered OKAY.

======  ===============  ======  ================================================
offset  name             access  fields
======  ===============  ======  ================================================
0x00    CTRL             RW      [0] ENABLE, [7:4] SECTOR, [12:8] ROW_OFFSET; reset 0
0x04    STATUS           RO      [0] ACTIVE (selection active), [5:1] crossing on the bus
0x08    COMMIT           RW      [7:0] ADDR, [9:8] HYP, [16] READ, [17] COPY; reset 0
0x20    STAGE0 .. 7      RW      staging bits 32k+31:32k at 0x20 + 4k; reset 0
0x40    CNT_RECORD_DROP  WC      kept records beyond 40 in a crossing
0x44    CNT_ROW_WINDOW   WC      rows outside an open, kept window
0x48    CNT_ROW_BAD      WC      rows with a bad n, row or stream
0x4C    CNT_ROW_DUP      WC      rows repeated within a crossing
0x50    CNT_TRACK_LOST   WC      lost tracks
0x54    CNT_RESULT       WC      results sent
======  ===============  ======  ================================================

Access RW is read and write, RO read-only and WC write-to-clear. Bits that the table does not
name read as zero.

The counters are 16 bits wide, read as bits [15:0], and stop at 0xFFFF. A write of any value
clears one, and a read leaves it unchanged. When a clearing write and an event meet in one
cycle the counter reads zero afterwards. Several events of one counter in one cycle count each.

An event at the pins in cycle t is seen by every read that samples the registers in cycle
t + d or later (see Register transfers):

===================  ==========================================================  ===
register             event at the pins in cycle t                                d
===================  ==========================================================  ===
STATUS.ACTIVE        the first cycle of a crossing on ``trk_in``, which sets     2
                     ACTIVE to ``CTRL.ENABLE``
STATUS [5:1]         lane 0's crossing number on ``trk_in``                      1
``CNT_RECORD_DROP``  a kept record beyond the 40th of its crossing on            5
                     ``trk_in``
``CNT_ROW_WINDOW``   a row on ``win_valid`` and ``win_data`` outside an open,    6
                     kept window
``CNT_ROW_BAD``      a row on ``win_valid`` and ``win_data`` with a bad n, row   6
                     or stream
``CNT_ROW_DUP``      a row on ``win_valid`` and ``win_data`` that repeats an     9
                     accepted one
``CNT_TRACK_LOST``   a lost track's result on ``res_valid`` and ``res_data``     2
``CNT_RESULT``       a result on ``res_valid`` and ``res_data``                  2
===================  ==========================================================  ===

Template write and read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software writes the 256-bit word into STAGE0 to STAGE7 and then writes COMMIT.

* READ = 0: the staging word is written at ADDR of hypothesis HYP into both copies of
  the table. Each copy is written in the next cycle in which its fetch unit does not
  read, so template fetches always go first. A track fetched between the two writes may
  see either version (see Requests that meet).
* READ = 1: the word at ADDR of hypothesis HYP in copy COPY (0 the north copy, 1 the south
  copy) is read into STAGE0 to STAGE7.

The COMMIT write is answered when the operation has finished. HYP at or above
``NUM_HYP`` is answered with SLVERR and does nothing. A template that tracks use is
rewritten only between runs, or its tracks may see either version.

Resets
------

Both resets are asserted asynchronously at their pins and pass through a two-stage
synchroniser in their own domain, for assertion as well as release. Both clocks run
during every reset.

* ``rst_n`` must be held low for at least 16 cycles of ``clk``. The core comes out of
  reset in one cycle everywhere: CTRL, COMMIT, the staging word and the counters are
  zero, selection is inactive and no result is pending. Template SRAM contents are kept.
  ``trk_out`` keeps running. While the core is in reset no record or row is taken and
  ``res_valid`` is 0.
* ``axi_rst_n`` must be held low for at least 8 cycles of ``axi_clk``. The AXI side drops
  all its outputs to 0. The core keeps running, and an operation that the core side has
  already started (a commit writing both copies) is completed, with its answer dropped.
* During a core reset the AXI side answers every transfer that it has already accepted
  with SLVERR (read data zero), unless the core's answer has reached it first, and then keeps ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` low until the core is out of reset and the handshake between the
  clocks is idle. A commit that a core reset interrupted may have written one copy only
  and must be written again.
* With both resets together, the block starts as after a core reset, and the AXI side
  accepts transfers once both resets have ended and the handshake is idle.

A transfer presented from the first cycle after a reset is accepted when the readies rise,
and is answered normally. At every phase between the clocks the readies rise at the latest on
these rising edges of ``axi_clk``:

* the 4th after ``axi_rst_n`` rises;
* the 6th after ``rst_n`` rises, or after the later of the two resets when both were low;
* the 6th after the ``clk`` edge that writes the last copy of a COMMIT that an AXI reset met
  while it waited (see Resets during a transfer), or the 4th after ``axi_rst_n`` rises if
  that is later.

The counts include the synchronisers of both resets and of the core's ready, the cycle in
which the idle slave sees the valids, and one edge for a synchroniser that takes a changing
input an edge late. They hold when no response is waiting at the AXI side.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one register, address or
resource, or says that their order is free. Cycles are those of ``clk`` unless ``axi_clk``
is named.

Register transfers
~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave serves one transfer at a time, from its acceptance to the end of its
response. It accepts a write only when AW and W are valid together, and then raises
``s_axi_awready`` and ``s_axi_wready`` together for one cycle of ``axi_clk``. It raises
``s_axi_arready`` for one cycle to accept a read. A ready rises in the cycle after the
slave, idle, has seen the valids. A transfer is carried out in the core before it is
answered, and a read samples the registers in one core cycle between its acceptance and its
answer.

+------------------------------------------+------------------------------------------------------+
| case                                     | outcome                                              |
+==========================================+======================================================+
| AW before W                              | The address waits with ``s_axi_awready`` low until W |
|                                          | is valid. Both are then taken in one cycle.          |
+------------------------------------------+------------------------------------------------------+
| W before AW                              | The same, with ``s_axi_wready`` low until AW is      |
|                                          | valid.                                               |
+------------------------------------------+------------------------------------------------------+
| a master that waits for AWREADY before   | Never served, since the slave waits for both valids. |
| it presents W, or for WREADY before AW   | AXI4-Lite forbids such a master.                     |
+------------------------------------------+------------------------------------------------------+
| AW, W and AR valid in the same idle      | A write always goes first in an idle cycle, so a     |
| cycle                                    | read waits while writes are presented back to back.  |
+------------------------------------------+------------------------------------------------------+
| AR valid, and AW without W               | The read is taken first.                             |
+------------------------------------------+------------------------------------------------------+
| a read and a write to one register in    | Cannot happen. The second transfer is not accepted   |
| flight together                          | until the first one's response has been taken and    |
|                                          | the handshake between the clocks is idle, so the two |
|                                          | are served in the order of acceptance.               |
+------------------------------------------+------------------------------------------------------+
| a write, then a read of one register     | The read returns the written value in the writable   |
|                                          | fields.                                              |
+------------------------------------------+------------------------------------------------------+
| a read, then a write of one register     | The read returns the value before the write.         |
+------------------------------------------+------------------------------------------------------+
| a read of COMMIT                         | ADDR, HYP, READ and COPY of the last COMMIT write    |
|                                          | that was carried out.                                |
+------------------------------------------+------------------------------------------------------+

Templates and fetches
~~~~~~~~~~~~~~~~~~~~~

Each template SRAM has one port, and in each cycle its fetch unit either grants one fetch or
takes one template write or read-back. A COMMIT with READ = 0 reaches both fetch units in
the same cycle. Each unit then writes its own copy in its first cycle without a fetch grant,
into the SRAM of hypothesis HYP only and the whole 256-bit word at once. For a fetch granted
in cycle F the SRAM is read on the edge that ends cycle F+1, and for a write taken in cycle
M it is written on the edge that ends M+1, where F is never M. Tracks n with n mod 8 from 0
to 3 are fetched from the north copy, and those from 4 to 7 from the south copy.

+------------------------------------------+------------------------------------------------------+
| case                                     | outcome                                              |
+==========================================+======================================================+
| a fetch and a commit on one address of   | A fetch granted before the write's cycle reads the   |
| one copy                                 | old word, and every fetch granted after it the new   |
|                                          | one. No fetch sees part of a word.                   |
+------------------------------------------+------------------------------------------------------+
| a track fetched between the two copies'  | It gets the word that its own copy held when its     |
| writes                                   | fetch was granted: the new word once that copy has   |
|                                          | been written, the old one before. Tracks of one      |
|                                          | crossing can therefore get both versions, across the |
|                                          | two copies and within one copy.                      |
+------------------------------------------+------------------------------------------------------+
| the other hypotheses of the address      | Unchanged, so a track's templates of the other       |
|                                          | hypotheses are not affected.                         |
+------------------------------------------+------------------------------------------------------+
| a track whose template is already in its | It is fitted with the word that it was fetched with. |
| tile                                     | Up to three templates a tile are buffered.           |
+------------------------------------------+------------------------------------------------------+
| fetches after the COMMIT response        | They read the new word from both copies, since the   |
|                                          | response waits for both writes.                      |
+------------------------------------------+------------------------------------------------------+
| a read-back and a fetch                  | The read-back takes the next cycle without a fetch.  |
|                                          | STAGE0 to STAGE7 hold the copy's word before the     |
|                                          | COMMIT is answered.                                  |
+------------------------------------------+------------------------------------------------------+
| two commits                              | Served one after the other, as register transfers    |
|                                          | are.                                                 |
+------------------------------------------+------------------------------------------------------+

A commit waits in each unit for a cycle without a fetch, so how long it takes depends on the
fetch load. At the load of the Saale-TCL specification, section Rates, each unit has 5 such
cycles in a crossing.

Window buffer
~~~~~~~~~~~~~

The buffer never writes the entry that it reads in the same cycle (Saale-TCL specification,
section Window buffer). The first row of crossing c+2 can reach a tile for the entry that
the tile reads for the last row of crossing c, in the same cycle. Such a row is held beside
the register file's write port and written in a later cycle. A row that arrives in cycle t
is written on the edge of t, t+1 or t+2, and on t+2 only if its entry is not read there. The
first read of its own crossing comes on the edge of t+2 at the earliest, so every read finds
its row written.

+------------------------------------------+------------------------------------------------------+
| case                                     | outcome                                              |
+==========================================+======================================================+
| a row write and a read of one buffer     | They never meet. The read takes the row of crossing  |
| entry in one cycle                       | c, and the row of c+2 is written one or two cycles   |
|                                          | later, before its own first read. The outcome does   |
|                                          | not depend on what the register file returns for a   |
|                                          | read and a write of one entry on one edge, which the |
|                                          | kit's views do not state.                            |
+------------------------------------------+------------------------------------------------------+
| a row and the close of its bank in one   | The row is applied first, then the close.            |
| cycle                                    |                                                      |
+------------------------------------------+------------------------------------------------------+

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

+------------------------------------------+------------------------------------------------------+
| case                                     | outcome                                              |
+==========================================+======================================================+
| a core reset while a write is accepted   | Answered SLVERR once the AXI side sees the core in   |
| and not yet answered                     | reset, unless the core's answer has reached the AXI  |
|                                          | side first, which then answers with it. The write    |
|                                          | may have been carried out. A COMMIT may have written |
|                                          | no copy, one or both, and must be written again.     |
+------------------------------------------+------------------------------------------------------+
| a core reset while a read is accepted    | Answered SLVERR with read data zero, unless the      |
| and not yet answered                     | core's answer has reached the AXI side first.        |
+------------------------------------------+------------------------------------------------------+
| a transfer presented during a core reset | Accepted once the core is out of reset and the       |
|                                          | handshake is idle, and then served normally. One     |
|                                          | presented as the reset is asserted can still be      |
|                                          | accepted, and is answered SLVERR.                    |
+------------------------------------------+------------------------------------------------------+
| an AXI reset while a transfer is         | No response, since the AXI outputs drop to 0. If the |
| accepted and not yet answered            | core has taken the request, it carries it out (a     |
|                                          | COMMIT writes both copies) and its answer is         |
|                                          | dropped.                                             |
+------------------------------------------+------------------------------------------------------+
| an AXI reset while a COMMIT still waits  | The core finishes the commit (both copies written)   |
| for a cycle without a fetch              | and its answer is dropped. The readies stay low      |
|                                          | until it has finished, and the next transfer is then |
|                                          | accepted and served normally.                        |
+------------------------------------------+------------------------------------------------------+
| both resets                              | The block starts as after a core reset, and a        |
|                                          | transfer in flight gets no response. Transfers are   |
|                                          | accepted once both resets have ended and the         |
|                                          | handshake is idle.                                   |
+------------------------------------------+------------------------------------------------------+

After its own reset the AXI side takes the handshake as idle only once the core is out of
reset, the core's answer is low and the core is not serving a request. The core shows the
last by holding its ready low while it serves a request whose own request line has fallen,
which only an AXI reset can cause.

Selection and register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every write to CTRL that is carried out stops selection in the core cycle after the write,
whatever the value and also when the value is unchanged. The records in the bus register in
that cycle and after it are not kept, up to the next crossing start. ENABLE and SECTOR are read at a
crossing start only.

+------------------------------------------+------------------------------------------------------+
| case                                     | outcome                                              |
+==========================================+======================================================+
| SECTOR or ENABLE written in mid-crossing | Records kept before the write keep their numbers and |
|                                          | leave as results. The rest of the crossing's records |
|                                          | are neither kept nor counted. The next crossing is   |
|                                          | kept, with the new SECTOR, if ENABLE is 1.           |
+------------------------------------------+------------------------------------------------------+
| a CTRL write that stops selection in the | That crossing is not kept, and the next one is.      |
| first cycle of a crossing                |                                                      |
+------------------------------------------+------------------------------------------------------+
| rows of a crossing cut short by a CTRL   | The crossing stays kept and its window stays open.   |
| write                                    | Rows of its kept tracks are accepted. Well-formed    |
|                                          | rows for numbers that were not kept are accepted     |
|                                          | too, and never used.                                 |
+------------------------------------------+------------------------------------------------------+
| ROW_OFFSET written while crossings are   | Their windows move at once, so their rows may be     |
| in flight                                | dropped and counted in ``CNT_ROW_WINDOW`` (see       |
|                                          | Window of a crossing).                               |
+------------------------------------------+------------------------------------------------------+
| a core reset in mid-crossing             | Selection stops, and every record, row and result    |
|                                          | still inside the block is lost. Selection starts     |
|                                          | again at the first crossing start after a write of   |
|                                          | CTRL with ENABLE = 1.                                |
+------------------------------------------+------------------------------------------------------+

Records, rows and results
~~~~~~~~~~~~~~~~~~~~~~~~~

+------------------------------------------+------------------------------------------------------+
| case                                     | outcome                                              |
+==========================================+======================================================+
| kept records beyond the 40th of a        | Dropped and counted in ``CNT_RECORD_DROP`` (see      |
| crossing                                 | Selection), several in one cycle each. The records   |
|                                          | before them keep their numbers. Records that are not |
|                                          | kept (invalid, of another sector, or with selection  |
|                                          | inactive) are not counted.                           |
+------------------------------------------+------------------------------------------------------+
| rows of an older crossing                | Dropped and counted in ``CNT_ROW_WINDOW``, since     |
|                                          | only rows of the crossing whose window is open are   |
|                                          | accepted and windows never overlap. They never reach |
|                                          | a tile.                                              |
+------------------------------------------+------------------------------------------------------+
| rows of the crossing 32 crossings older  | Taken for the open crossing, since crossing numbers  |
|                                          | are compared on their five bits.                     |
+------------------------------------------+------------------------------------------------------+
| a tile bank that already holds a newer   | The tile's tracks of the older crossing in that bank |
| crossing                                 | that have not started are lost.                      |
+------------------------------------------+------------------------------------------------------+
| two kept records with one n              | Cannot happen, since n is counted by the block.      |
+------------------------------------------+------------------------------------------------------+
| results of two tiles in one cycle        | Both leave in that cycle, the first from the         |
|                                          | round-robin pointer on lane 0 and the second on lane |
|                                          | 1. Lane 1 carries a result only in a cycle in which  |
|                                          | lane 0 does. The order between tiles is free, and    |
|                                          | ``CNT_RESULT`` counts both.                          |
+------------------------------------------+------------------------------------------------------+
| results of more than two tiles in one    | Two leave and the others wait. The pointer moves     |
| cycle                                    | past the last grant, so eight waiting tiles are      |
|                                          | drained in 4 cycles.                                 |
+------------------------------------------+------------------------------------------------------+
| two results of one tile                  | Never in one cycle. They keep the tile's order.      |
+------------------------------------------+------------------------------------------------------+
