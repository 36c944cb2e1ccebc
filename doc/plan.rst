Tracker specification
=====================

The tracker (``vct``) is the temporal vector-consistency stage of an 8K
frame-rate converter. For each 4x4-pixel block of a stripe it takes the motion
estimator's eight candidate vectors, scores them against the tracks that the
previous frame of the same direction projected into the block's 3x3
neighbourhood, updates the block's track and sends the final vector to the
interpolator. The updated track is then projected to block plus vector, so
that the next frame of the same direction finds it where the object will be.

The block is built in ASAP7 for a 1.5 GHz core clock, with 22 single-port
SRAMs of 256 words by 64 bits (``fakeram_256x64``). It is one flat level.

Stripes and blocks
------------------

A stripe is ``W`` block columns wide and ``H`` block rows tall. ``W`` is at
most 256 (the last 8K stripe is 128 wide) and ``H`` is at most 2048 (1080
for 8K). Both come from the ``CONFIG`` register. Blocks arrive in raster
order, row 0 first, column 0 first within a row. The tracker counts rows and
columns itself. The stream's flags are only checked against the count.

A field of one direction passes through the tracker as a sequence of stripes.
For each stripe the tracker consumes exactly ``W x H`` candidate words and
``W x H`` landed records, and produces exactly ``W x H`` vectors and
``W x H`` drained records, in raster order.

Forward and backward fields alternate at 240 fields a second. The tracks of
the two directions are kept apart in DRAM, so that a forward field is scored
against the forward tracks of the previous frame and a backward field against
the backward ones. The frame DMA must return on ``track_read`` the records
that the tracker drained during the previous field of the same direction, for
the same stripe. The tracker itself does not know the direction.

Data formats
------------

Vectors are quarter-pel and two's complement, with ``x`` in 12 bits and ``y``
in 11 bits. A block is 16 quarter-pels wide and tall.

.. table:: Candidate word (``candidate_data``, 290 bits)

   ===================  ==========================================
   bits                 field
   ===================  ==========================================
   33*i+11 : 33*i       candidate *i* x (i = 0 to 7)
   33*i+22 : 33*i+12    candidate *i* y
   33*i+32 : 33*i+23    candidate *i* match cost, unsigned
   275 : 264            period vector x
   286 : 276            period vector y
   287                  frame start (first block of a stripe)
   288                  row start (block in column 0)
   289                  track reset (ignore all tracks for this block)
   ===================  ==========================================

.. table:: Track record (64 bits, on ``track_read``, ``track_write`` and in the banks)

   =========  =================================================
   bits       field
   =========  =================================================
   63         valid
   51 : 40    tracked vector x
   62 : 52    tracked vector y
   28 : 17    previous vector x
   39 : 29    previous vector y
   16 : 7     confidence, unsigned, 0 to 1023
   6 : 4      hysteresis state (disagreement count, 0 to 7)
   3 : 0      flip count, saturating at 15
   =========  =================================================

A record whose valid bit is 0 is empty, whatever its other bits hold. The
tracker always drains an empty position as 64 zero bits.

.. table:: Output vector (``vector_data``, 32 bits)

   =========  =========================================
   bits       field
   =========  =========================================
   11 : 0     vector x
   22 : 12    vector y
   23         frozen (the winner was a periodic alias)
   31 : 24    confidence bits 9 to 2
   =========  =========================================

Scoring
-------

Track *j* (j = 0 to 8) of block (r, c) is the record landed at row
r + j/3 - 1, column c + j mod 3 - 1, so track 4 is the block's own track. A
track outside columns 0 to W-1 or rows 0 to H-1 is empty and is never read
from a bank. All nine tracks are empty when the block's track-reset flag is
set.

Each candidate *i*, with vector (cx, cy) and cost *m*, is scored against each
track with vector (tx, ty), confidence *q* and valid bit *v*, and against the
block's period vector (px, py). All arithmetic is exact, in wide enough two's
complement:

.. code-block:: text

   dx = cx - tx                      dy = cy - ty
   dist = min(|dx| + |dy|, 255)
   periodic = (px, py) != (0, 0)
   alias_plus  = |dx - px| + |dy - py| <= 2
   alias_minus = |dx + px| + |dy + py| <= 2
   alias = periodic and dist > 2 and (alias_plus or alias_minus)
   distance = 255 if alias else dist
   weight = q[9:6] + 1               (1 to 16)
   term = distance * weight if v else 0
   total_i = 8 * m + sum of term over the nine tracks

``total_i`` fits in 16 bits (at most 44,904). The winner is the candidate
with the lowest total. On equal totals the lower candidate index wins.

A period of (0, 0) means that the block has no periodic structure, so the
alias test is off and no vector is frozen. A candidate that matches a track
within 2 quarter-pels is never an alias, even where the period is small.

Track update
------------

Let (wx, wy) be the winner's vector and T the block's own track (track 4) with
tracked vector t, confidence q, hysteresis state h and flip count f. The new
record N and the output vector follow from these rules, in this order:

.. code-block:: text

   if T is empty:
       N.tracked = w   N.previous = w   N.conf = 64   N.hyst = 0   N.flip = 0
       frozen = 0
   else:
       d = min(|wx - tx| + |wy - ty|, 255)
       alias_t = periodic and d > 2 and
                 (|wx - tx - px| + |wy - ty - py| <= 2 or
                  |wx - tx + px| + |wy - ty + py| <= 2)
       N.previous = t
       if alias_t:                       (freeze)
           N.tracked = t   N.conf = q   N.hyst = h   N.flip = min(f + 1, 15)
           frozen = 1
       else if d <= 4:                   (agree)
           N.tracked = w   N.conf = min(q + 48, 1023)   N.hyst = 0   N.flip = f
       else:                             (disagree)
           h1 = min(h + 1, 7)
           q1 = q - floor(q / 4)
           if h1 >= 2 or q1 < 128:       (switch)
               N.tracked = w   N.conf = 64   N.hyst = 0   N.flip = min(f + 1, 15)
           else:                         (hold)
               N.tracked = t   N.conf = q1   N.hyst = h1   N.flip = f
       frozen = 0 unless set above
   N.valid = 1
   vector = N.tracked, frozen, N.conf[9:2]

In steppings C1 and D1, ``periodic`` is taken as 0 for every block of a stripe
to which ``CONFIG.FREEZE_OFF`` = 1 applies, so the freeze rule never fires
there and the winner goes through the agree and disagree rules. The lanes'
alias test, which makes the distance 255, does not change.

Projection
----------

Every block's new record N lands at

.. code-block:: text

   landing row    = r + ((N.tracked.y + 8) >> 4)      (arithmetic shift)
   landing column = c + ((N.tracked.x + 8) >> 4)

A landing is dropped when its row is below 0, at or beyond H, or more than 8
rows away from r (``|landing row - r| > 8``), or when its column is below 0 or
at or beyond W. A dropped landing sets ``STATUS.DROPPED`` and counts once in
``DROP_COUNT``, whatever number of these rules it breaks.

Landings into one position are resolved in block order. A landing replaces the
resident record when the position is empty or its confidence is higher than
the resident's. On equal confidence the resident record stays in stepping A0.
Steppings B0 and C0 keep the landing instead when its flip count is lower than
the resident's, so on equal confidence and equal flip counts the resident stays
in every stepping.

Row k of the write band holds the landings into row k. It drains to
``track_write`` once no more landings can reach it, which is after the last
landing of source row k + 8 has been stored, or of source row H - 1 where
k + 8 is beyond it. Rows drain in order, each in column order, W records a
row.

Memories and bands
------------------

Every bank is one ``fakeram_256x64`` behind ``vct_sram_256x64``, holding one
block row of one band, with the block column as the address. The kit's
simulation model ORs a write into the old word, so the project's own model
writes the word plainly, with the kit's ports.

In stepping C0 the wrapper also holds a clock gate in front of the macro's
clock pin, so a bank is clocked only in the cycles in which it is accessed
(see Stepping C0). Its ports are unchanged but for ``test_mode``.

.. table:: Bands

   ==========  =====  ==============  =====================================================
   band        banks  row k uses      content
   ==========  =====  ==============  =====================================================
   write band  18     bank k mod 18   17 rows that can receive landings and one that drains
   read band   4      bank k mod 4    window rows r-1, r, r+1 and row r+2 filling
   ==========  =====  ==============  =====================================================

Read band
~~~~~~~~~

``track_read`` fills row k of the stripe into bank k mod 4, column by column,
at one record a cycle. Row k is filled only after block row k-3 has made its
last window read (column W-1, or the row-start slot where W = 1), because
that read was the last one of row k-4, which the bank held before. Block row r is admitted only once row
r+1 has been filled completely (or r+1 = H). A bank is therefore never read
and written in one cycle.

The window holds three columns of rows r-1, r and r+1. At each row start a
read-only slot reads column 0 ahead of block 0. Block c then reads column c+1
of the three rows (no read where c+1 = W) and shifts it into the window. The
empty neighbours (column -1 and W, row -1 and H) are marked empty from the
block's own row and column. The vector, confidence and valid bit of the nine
tracks are copied into each lane pair's own registers.

Write band and the read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each write-band bank has a 256-bit valid vector in flip-flops and a row
register that names the row it holds. A landing reaches the write band
through the landing queue and takes five stages, counted in clock edges:

.. table:: Landing pipeline

   =====  =====================================================================
   stage  work
   =====  =====================================================================
   P0     two slots loaded from the head of the landing queue, the first holding the landing that leaves next and the second the one behind it: bank (row mod 18), address (column), clean-bank, port and hold checks from flags formed a cycle ahead; the first slot's read address is presented; the 16-bit group of the valid vector is read
   P1     the bank samples the address at the edge that opens P1; read data passes the 18-to-1 bank mux into the read register by the edge that closes P1; the valid bit is taken from the group; word-match flags against P2 and P3 formed
   P2     resident record chosen by the bypass; confidence compare; winner into the write register
   P3     write register drives the bank; the write is sampled at the edge that closes P3; valid bit set
   P4     the stored word is held one more cycle for the bypass
   =====  =====================================================================

Landings leave P0 in block order, at most one a cycle, always from the first
slot. The second slot only looks ahead, and it moves into the first slot as
the first one leaves. The landing queue passes a landing straight to its head
when its store is empty, also in the cycle in which the head is taken, so the
queue adds no cycle to a landing that finds it empty.

The port rule is written in edges. The landing in the first slot does not
leave while an older landing to the same bank is in P3, because its read would
be sampled on the edge of that store. It also waits while the target bank
still holds another row (its row register differs from the landing row). That
happens for row k + 18 while row k has not yet drained, either because it is
draining or because ``track_write`` holds the drain back. A landing asserts
the bank's chip enable only on the edge at which it leaves P0.

The landing X in the first slot is also held (``p0_hold``) in each cycle in
which all of the following are true:

1. the second slot holds a landing S, not a drop, that would meet the port
   rule in the next cycle, because a landing into S's bank left P0 two cycles
   before and is now in P2,
2. S goes into another bank than X,
3. X is not the last landing of its source row,
4. the head of the landing queue, the landing behind S, is a landing into X's
   row.

Without the hold, S would wait a cycle behind X and the head would then follow
X into its bank by exactly 3 cycles and wait in turn. With it, the wait falls
where no landing ends up 3 cycles behind another into its bank. A row's last
landing is never held, because the front end's row slot already leaves a gap
behind it. The conditions can hold in two cycles in a row, where the two
landings ahead into S's bank left P0 back to back, and X then waits two
cycles. The second slot costs one landing record in P0 and a row compare at
every bank. The landing queue keeps its 16 entries and its credits.

The valid vector is read a cycle before the bank, in P0. A same-word older
landing is never in P3 while a younger one leaves P0, so each store that this
read misses is one of the two that the bypass below forwards.

A landing's read misses the stores of the two landings ahead of it, so P2
takes the resident record, valid bit included, from the first match of:

1. the write register (P3) on a word match,
2. the P4 register, which holds the word stored at the edge that opened the
   cycle, on a word match,
3. the read register, with the valid bit read in P1.

The replace decision in P2 is ``greater or (equal and hook)``, where
``greater`` and ``equal`` compare the landing's confidence with the
resident's, and an empty resident always loses. ``hook`` is a kept tie-low
net in A0. In B0 and C0 it is 1 when the landing's flip count is lower than the
resident's, taken from the resident record after the bypass, so a forwarded
resident and one read from the bank are compared alike.

Every landing writes its winner back, also where the resident record stays,
so that P3 and P4 always hold the word that the bank holds. A dropped landing
passes P0 to P4 in order as a marker, with no bank access and no wait, and its
row-last flag retires its source row as a store would.

A run of landings into one bank reads on three edges and stores on the next
three, so it sustains one landing in 2 cycles. The band needs at least
2R + 1 banks for a reach of R rows, or the drain and the landings deadlock.
The 18 banks are 2R + 2 for R = 8, one more than needed, so that a row can
drain while all 17 rows that can receive landings stay open.

Drain and stripe end
~~~~~~~~~~~~~~~~~~~~

The drain reads one word a cycle of the row that may drain next, with its
valid bit, and sends it to ``track_write`` (64 zero bits where the valid bit
is 0). A row cannot receive landings while it drains, so the drain and the
landings never share a bank. Once the row's last word has been read, its valid
vector is cleared in one cycle and its row register advances by 18, which
makes the bank clean for the row 18 further down. The words keep their old
contents.

After the last source row of a stripe, the remaining rows drain in order. Once
the last row has drained, every bank's row register returns to its bank number
(bank k holds row k), as after a reset, so the next stripe's first rows find
their banks clean. The next stripe starts only when the whole stripe has
drained, the front end is empty and the read band has been emptied. The
pending configuration is applied at that point and at no other, so ``W`` and
``H`` never change within a stripe.

Pipeline and admission
----------------------

.. table:: Units and stages

   ==========  =========================================  =======================================================
   stages      unit                                       work
   ==========  =========================================  =======================================================
   I0 to I2    ``vct_candidate_input``                    two-entry skid buffer at the west pins, two register stages to the lanes
   I0 to I2    ``vct_read_band``, ``vct_window``          column read, window shift, lane-pair copies, edge marking
   E1 to E4    ``vct_lane`` x L                           scoring of one candidate against nine tracks
   S1, S2      ``vct_winner_select``                      minimum over the lanes and over 8/L passes
   U1, U2      ``vct_track_update``                       new record, output vector, landing address and drop
   P0 to P4    ``vct_landing_queue``, ``vct_write_band``  read-modify-write, drain
   ==========  =========================================  =======================================================

The front end from I0 to U2 is a fixed-latency pipeline with no stall.
``vct_admission`` admits a block only when it holds a credit of the landing
queue and one of the vector output FIFO, and the read band holds the window
rows. A stall therefore never fans out across the lane array. With L = 8 a
block enters every cycle. With L = 4 a block stays in the lanes for two
cycles (candidates 0 to 3, then 4 to 7) while the window is held.

Throughput
~~~~~~~~~~

The requirement is one block every 3 cycles (2,073,600 blocks a frame, 240
fields a second, 1.5 GHz: 1.5e9 / (2,073,600 x 240) = 3.01). The front end
takes 8/L cycles a block plus one slot a row. Coherent motion sends a row's
landings into one bank, which sustains one landing in 2 cycles. So:

.. table:: Cycles per block

   ==============  =========================  ==================================
   lanes           front end                  with all landings in one bank
   ==============  =========================  ==================================
   L = 8           1 + 1/W                    2
   L = 4           2 + 1/W                    2 + 1/W
   ==============  =========================  ==================================

A landing that follows one into its bank by exactly 3 cycles waits one cycle
for the port, and the landings behind it wait with it, because landings leave
P0 in order. The hold under Write band and the read-modify-write keeps that
wait from putting later landings 3 cycles behind others into their banks.
Counted at the front-end rate (a block a cycle at L = 8, with the row slot
before column 0), the landing path sustains the following:

* A stream with no bank conflict, that is with no two landings into one bank
  1 or 3 cycles apart, runs at the front-end rate, W + 1 cycles a row.
* Otherwise a row takes about one more cycle for each landing that follows
  one into its bank by exactly 3 cycles. The bench's landing-rate runs take
  W + 1 plus that count as their limit.
* A bank fed one landing every three blocks, with the rest dropped, takes 4
  cycles for 3 blocks.

The cycle model (``make landing-model``) gives the figures below for the
landing path of every stepping and for the two it replaced at commit d8497b4:
A0 to D0 had one P0 slot, and C1 had a second slot whose landing could leave
first. In the first table the landings are offered one a cycle with no row
slot.

.. table:: Cycles a landing

   ==================================  ========================  =================  ==============
   landings in block order             A0 to D0 before d8497b4   C1 before d8497b4  every stepping
   ==================================  ========================  =================  ==============
   all into one bank                   2                         2                  2
   two banks in turn                   2                         1                  1
   three banks in turn                 4/3                       1                  4/3
   X X Y Y                             5/4                       5/4                5/4
   X Y X Y Z Y                         1                         1                  1
   X Y X Y X Y X                       8/7                       8/7                8/7
   ==================================  ========================  =================  ==============

.. table:: Cycles a row, rows 4 to 12 of 16, W = 60 / 256

   =================================================  ========================  =================  ==============  ==========
   columns in turn (landing row from the block row)   A0 to D0 before d8497b4   C1 before d8497b4  every stepping  bench limit
   =================================================  ========================  =================  ==============  ==========
   one down, own                                      89.5 / 383.5              61 / 257           61 / 257        61 / 257
   own, one down                                      61 / 257                  61 / 257           61 / 257        61 / 257
   one down, own, one down, dropped                   62 / 258                  73 / 318           61 / 257        61 / 257
   dropped, two down, one down, two down, dropped,    70 / 294                  75 / 327           69 / 293        69 / 293
   two down, dropped
   own, dropped, dropped                              79 / 341                  79 / 339           79 / 341        not run
   =================================================  ========================  =================  ==============  ==========

The model also runs every repeating pattern of one to five columns, each
column dropped, into its own row, or one or two rows down, which is 1,364
patterns at each width. Every pattern without a bank conflict (240 at W = 60,
241 at W = 256) runs at W + 1 cycles a row, where the one-slot path missed
that on 11 at each width and C1's on 5 and 9.

.. table:: Patterns on which the path of every stepping is faster or slower

   ============================  ========================  ========================
   against                       W = 60                    W = 256
   ============================  ========================  ========================
   A0 to D0 before d8497b4       81 faster, 4 slower       73 faster, 10 slower
   C1 before d8497b4             68 faster, 479 slower     49 faster, 496 slower
   ============================  ========================  ========================

The 4 patterns slower than one slot at W = 60 alternate between two banks
whose first rows built a backlog in the one-slot path, which rows 4 to 12
still work off at 60 cycles a row. At W = 256 they are joined by six patterns
with three landings in a row into one bank, which take 309 cycles a row
against 308. C1's path was faster where its second slot could go first past a
port wait, as with three banks in turn. It was slower where the second slot
held a drop, a row-last landing or a landing into the first slot's bank, which
could not go first, so that the wait moved every later landing, as in the
third stream of the table. No pattern takes more than 2 cycles a block.

The allowance of one cycle for each landing 3 cycles behind another into its
bank is not a bound for every stream. Of the 1,364 patterns, 36 at W = 60 and
31 at W = 256 take more, by at most 2 and 1 cycles a row. Four columns into
their own row and one a row down, in turn, take 98 cycles a row at W = 60,
for example, against an allowance of 96.

The stripe end adds the drain of the last 9 rows and the fill of the first 2,
about 11 x W cycles a stripe (1 % at H = 1080). L = 5, 6 or 7 would still
take 2 cycles a block, because a block's 8 candidates cannot share a cycle
with the next block's, so only L = 4 and L = 8 are built.

Registers
---------

The APB slave runs on ``pclk``. Registers marked *core* live in the ``clk``
domain and are reached through the handshake described under Clocks and
resets. An access to a core register takes wait states. An access to an
address that is not listed reads 0, ignores a write and completes without an
error. Bits that the register map does not list read 0.

.. table:: Register map

   =======  ===============  ======  ======  ============================================================
   offset   name             access  domain  content
   =======  ===============  ======  ======  ============================================================
   0x000    ``ID``           RO      APB     0x5643_5401
   0x004    ``CONFIG``       RW      APB     [7:0] width minus one (reset 255), [8] FREEZE_OFF (C1 and D1, reset 0), [26:16] height minus one (reset 1079)
   0x008    ``STATUS``       W1C     core    [0] SYNC_ERROR, [1] DROPPED, [2] FROZEN (B0 and C0, reads 0 in A0)
   0x00C    ``DROP_COUNT``   RO      core    [15:0] dropped landings, saturating at 65,535
   0x010    ``BLOCK_COUNT``  RO      core    [31:0] vectors sent, wrapping
   =======  ===============  ======  ======  ============================================================

``STATUS`` bits are sticky. ``SYNC_ERROR`` is set when a block's frame-start
flag is 1 anywhere but at block (0, 0) or 0 there, or its row-start flag is 1
anywhere but in column 0 or 0 there. The tracker does not resynchronize its
count on a wrong flag. ``DROPPED`` is set
with each dropped landing. ``FROZEN`` exists in steppings B0 and C0 and is set
with each frozen vector, that is each block whose output vector has its
frozen bit set. A write of 1 clears a bit, and a set in the same
cycle as the clear wins, so the bit stays 1. In A0, ``FROZEN`` reads 0 and a
write to it has no effect.

A write to ``CONFIG`` takes effect in the APB domain at once and is read back
at once. The core receives it as a pending configuration and applies it at the
next stripe start.

``FREEZE_OFF`` exists in steppings C1 and D1. While the core applies it at 1,
no vector is frozen (see Steppings C1 and D1). In A0 to D0 bit 8 reads 0 and a
write to it has no effect.

Clocks and resets
-----------------

.. table:: Clocks

   =========  ========  ===========  ======================================
   clock      port      period       drives
   =========  ========  ===========  ======================================
   ``clk``    ``clk``   667 ps       everything but the APB registers
   ``pclk``   ``pclk``  5 ns         ``vct_apb_registers``
   =========  ========  ===========  ======================================

The two clocks are asynchronous. In mode ``shift`` both run at 100 MHz with
``scan_en`` and ``test_mode`` at 1.

Each reset (``rst_n`` for the core, ``presetn`` for APB, both active low)
enters through ``vct_reset_synchronizer`` on its own clock, which synchronizes
assertion as well as release in three flip-flops. Every other flip-flop has a
synchronous reset or none, and the synchronized reset is timed to each flop as
an ordinary path. In ``test_mode`` the synchronizer is bypassed by its reset
pin.

There is one handshake between the domains, a request toggle from ``pclk``
and an acknowledge toggle back, each passed through a two-flop synchronizer.
It carries held data in both directions: a configuration load, a read of a
core register, or a ``STATUS`` clear mask. Each end of the handshake is reset
by its own reset and by the other domain's synchronized reset, so a reset of
either domain returns the handshake to idle at both ends.

.. table:: What each reset does

   ==============  =====================================================================================
   reset           effect
   ==============  =====================================================================================
   ``rst_n``       Clears the whole core: pipelines, bands, queues, counters and ``STATUS``. The stream
                   ports accept and offer nothing (``candidate_ready``, ``track_read_ready``,
                   ``track_write_valid`` and ``vector_valid`` at 0) until the core has reloaded the
                   configuration after the reset. The next candidate is block (0, 0) of a new stripe.
                   An APB access to a core register that is in progress, or that starts during the
                   reset, completes with ``apb_pslverr`` and has no effect. ``CONFIG`` keeps its value.
   ``presetn``     Returns ``CONFIG`` to its reset value and ends any access. The core keeps running
                   its stripe, and takes the reloaded configuration as pending, to be applied at
                   the next stripe start. ``STATUS`` and the counters are kept.
   both            As ``rst_n``, and ``CONFIG`` returns to its reset value.
   ==============  =====================================================================================

After either reset ends, the APB side sends the whole ``CONFIG`` to the core in
one handshake. Each reset must be held for at least 20 ns (four ``pclk``
cycles) at the rated clocks, which covers the three-flop synchronizers on both
clocks and the two-flop synchronizer of the other domain's reset. A 20 ns
``rst_n`` gives the core as little as 28 ``clk`` cycles of reset, while the
APB end can clear its request toggle up to 3 ``pclk`` periods after the core
reset starts, so the core end of the handshake stays in reset for 7 ``clk``
cycles after its reset ends.

Where a clock runs slower than rated, the lengths follow from the same two
handshake ends. The core end leaves its reset a fixed 7 ``clk`` cycles after
the core reset ends, so at a slow ``pclk`` a 20 ns ``rst_n`` can end before the
APB end's clear has reached it, and the core end then carries out the last
request again. Four ``pclk`` periods cover the three of the clear with one to
spare, as 20 ns does at 5 ns. In the other direction the APB end leaves its
reset 3 ``pclk`` edges after ``presetn`` rises, and the core end clears its
acknowledge toggle up to 3 ``clk`` cycles after the APB reset starts, which the
APB end sees 2 ``pclk`` edges later. So ``presetn`` must cover 3 ``clk``
periods and 2 ``pclk`` periods, which 4 ``pclk`` periods and 6 ``clk`` periods
together always do. Each reset is therefore held for at least 20 ns, and for
at least 4 ``pclk`` periods and 6 ``clk`` periods where a clock is slower than
its rated frequency.

In stepping C0 every SRAM macro is clocked between 5 ps before and 30 ps
after the mean clock arrival of the registers at SS, for the reason given
under Stepping C0 (SRAM clock gate). In A0 and B0 the macros hang on the
register tree with no window of their own.

Clock gating and scan
---------------------

Clock gates are ``vct_clock_gate`` around ``ICGx1_ASAP7_75t_R``, one per
lane, per window copy, per write-band valid vector and per APB register
group, with the test enable on ``scan_en``. Scan uses 16 chains of SDFH
flip-flops, swapped in after the floorplan and stitched by location after the
first global placement. Chain 0 holds the ``pclk`` domain and chains 1 to 15
the ``clk`` domain, so no chain crosses clocks, and no chain ends on a
synchronizer's first stage. The scan ports stand in the RTL with their outputs
tied low.

Stepping C0 adds one gate in each of the 22 SRAM wrappers. Its test enable is
``test_mode``, not ``scan_en``, so the macros are clocked on every edge in
both shift and capture. The macros are on no chain.

Scan does not cover the enables of these 22 gates. ``test_mode`` holds every
gate open in all test modes, so a fault on a gate's enable or in its latch
changes nothing that the chains capture, even an enable stuck at 0 that would
stop its bank's clock in function. These enables are covered only by the
functional bench, which sees a bank that misses an access through its stale
data, and by the SRAM access check under Stepping C0, which also fails on an
enable wider than the bank's accesses. The macro's ``ce_in`` was not
observable by scan in A0 either, because the macro is a black box.

Floorplan
---------

The block is a rectangle 1.6 times as tall as it is wide, with the long edges
east and west. Utilization counts standard cells, spares and taps together with
the macros, over the core, and is 62 % at the spares stage, before repair and
the clock tree. With the frozen netlist (run r06) that gives:

.. table:: Outline

   ==========================  ===========================================
   item                        value
   ==========================  ===========================================
   cells with scan flops       12,128 um2
   spares                      250 um2 (127 clusters)
   taps                        183 um2
   macros                      15,449 um2 (22 x 16.72 um x 42 um)
   core                        168.318 um x 269.46 um, 45,355 um2 (61.8 %)
   die                         170.478 um x 272.7 um, 46,489 um2
   ==========================  ===========================================

The write band fills the north in three column pairs of three tiers, at a tier
pitch of 45.36 um. The left macro of each pair is mirrored (MY) so that both
face the pair's channel, which holds the six banks' valid vectors and read
multiplexers. Rows under 14 um beside a macro get no taps, so with halos of
about 2 um the outer channels are 18.036 um and the middle one 22.032 um, on
placement sites. Pairs stand back to back 0.094 um apart, which clears the M4
spacing between the macros' wide obstructions. The band takes
6 x 16.72 + 2 x 18.036 + 22.032 + 2 x 0.094 = 158.6 um of the core's width.
The read band sits one tier below, as two facing pairs beside the middle
channel, with the window registers south of it. The lane array fills the
south, the candidate input lies along the west edge, and the APB registers
and synchronizers sit at the south edge.

.. table:: Pins

   ===========  ======================================================
   edge         pins
   ===========  ======================================================
   west         ``candidate_*`` (y = 10 um to 120 um), ``clk`` and ``rst_n`` at mid-height
   north        ``track_read_*`` over the west channel, ``track_write_*`` over the east channel
   east         ``vector_*`` at mid-height
   south        APB, ``pclk``, ``presetn``, scan and test ports
   ===========  ======================================================

``clk`` enters on the west edge because the candidate port leaves only
667 - 20 - 435 = 212 ps inside the block for clock-to-output and the output
buffer of ``candidate_ready``, counted from the mean clock arrival. Port
registers are held within 30 ps of that mean by the tree. In C0 and C1 the
ECO stage also gives a group of leaves that clock a port register more than
27 ps after the mean on its extraction, and lie more than 30 um from their
parent, a buffer of their own, driven from the parent's input net (run r45).

Sizes and margins
-----------------

.. table:: Derived sizes

   ==========================  ======================================================================
   item                        derivation
   ==========================  ======================================================================
   spare clusters              at least 0.015 x 12,128 / 1.968 = 93 clusters of two scan flops and 12
                               gates; a grid of at most 16 um over the non-macro core places 127
                               (1.93 % of cell area, farthest logic cell 12.2 um away)
   static drop                 3 % per rail, of which the block takes 1.5 % and the top 1.5 %
   P2 select reserve           B0 adds two levels of weak spare gates and a 4-bit compare, about
                               140 ps as placed, so paths into the select keep 150 ps in A0
   landing queue               admission-to-P0 latency of about 12 cycles plus the clean-bank
                               wait, so 16 entries
   ==========================  ======================================================================

Stepping B0
-----------

B0 is a metal-only respin of A0 with two changes, the tie-break under
Projection and ``STATUS.FROZEN`` under Registers. Everything else, ports and
timing at the ports included, is as in A0. Both changes are built from the
spare cells that A0 places, so the B0 RTL is A0's with a patch that stays
within them.

.. table:: B0 logic

   ==================  ==============================================================  ==================
   change              logic                                                           spare cells
                                                                                       (estimate)
   ==================  ==============================================================  ==================
   tie-break           ``hook = landing flips < resident flips`` (4 bits, unsigned)    11 gates
   freeze event        ``frozen_event = vector_out_valid and out_frozen`` of U2        1 gate
   ``FROZEN`` bit      ``next = not core_reset and (frozen_event or (FROZEN and not    1 flip-flop,
                       (clear strobe and mask bit 2)))``                               4 gates
   ``FROZEN`` read     bit 2 of the read data, ``FROZEN`` when the request reads       4 gates
                       ``STATUS``
   ==================  ==============================================================  ==================

``FROZEN`` lives in the ``clk`` domain beside the other two bits, and it
reaches APB through the register handshake as they do: a read takes it into
the held read data, and a clear brings its mask bit with the held clear mask.
It therefore needs no synchronizer of its own, and both resets act on it as on
the other bits (``rst_n`` clears it, ``presetn`` keeps it). The freeze event
is formed from the two U2 registers that already carry the vector's frozen bit
and its valid, so no register is added for it.

The patches in ``eco/`` turn a copy of the A0 sources into B0 (``make b0-rtl``,
``make b0-tb``), and ``make b0-bench`` runs the bench on
that copy with the B0 cases in ``tests/cases/b0``, which the reference model
writes with its B0 option.

Stepping C0
-----------

C0 is a full-layer respin built for power. It keeps A0's footprint (outline,
pin shapes and order, M7 supply pins and port budgets), so the top needs no
change, while the floorplan, grid, placement and clock tree inside the outline
may differ. Ports, registers and port timing are those of B0. C0 has B0's two
changes as ordinary logic, and it gates the clock of every SRAM.

Sources and build
~~~~~~~~~~~~~~~~~

The C0 sources are the files of ``rtl/`` with the eight files of ``c0/rtl/`` in
place of their A0 versions, as ``c0/c0.design.json`` lists them. A0 and B0 are
built from their own sources. Derivative D0 uses the C0 files as they are.

.. table:: C0 files

   =================================  ======================================================================================================
   file                               change against A0
   =================================  ======================================================================================================
   ``vct_write_band.v``               tie-break compare in place of the tie-low hook, ``test_mode`` to the banks, a column register per bank
   ``vct_write_band_valid_vector.v``  set from the bank's own column through a predecode
   ``vct_status_registers.v``         ``STATUS.FROZEN``
   ``vct_track_update.v``             freeze event of U2
   ``vct_sram_256x64.v``              clock gate ``u_clock_gate`` in front of the macro
   ``vct_read_band.v``                ``test_mode`` passed to the banks
   ``vct.v``                          ``test_mode`` passed to both bands
   ``vct_candidate_input.v``          occupancy and ready formed for both values of ``candidate_valid``, which only selects between them
   =================================  ======================================================================================================

The candidate input's change is for timing alone. ``candidate_valid`` reaches
the ready and occupancy registers through one select, because it arrives
435 ps into the cycle, and synthesis keeps the two precomputed values (run
r43). The function is A0's.

The tie-break and ``FROZEN`` follow the B0 logic table above, now synthesized
with the rest rather than built from spare cells. The select keeps the form
``greater or (equal and hook)``, and the P2 select reserve is checked on the C0
layout with the compare in place. C0 places spare clusters by A0's rule, at
least 1.5 % of cell area with no logic cell farther than 20 um from one.

C0's write band keeps A0's six columns and three tiers, but its banks are
paired by the multiplexer gates where their read data first meet, as
synthesis builds them, so that the first level of the read and drain
multiplexers stays in each pair's channel. The floorplan derives the order
from the netlist, following each macro's read data through up to four gate
levels, and it stops when no two couples' data meet. On the C0 netlist of run
r44 it puts the facing couples {0, 1}, {16, 17} and {4, 5} from tier 0 up in
the west pair, {2, 3}, {8, 9} and {6, 7} in the middle pair and {10, 11},
{12, 13} and {14, 15} in the east pair. Runs r27 and r31 give the reason.

Each bank sets its valid vector from its own copy of the stored column. The
copy is a register in the bank, loaded with P2's column when a landing into
that bank moves to P3, and the vector predecodes it into 16 group lines and 16
bit lines, so each bit takes one AND-OR. A0 decodes P3's column once for all
18 vectors, so every decode net reaches one bit's set logic in every bank,
4,608 bits in all, and the placer pulls the vectors towards each other and
into the write band's channel mouths (run r27). The copies differ in their load
enables, so synthesis cannot merge them, and the other 17 copies do not toggle
on a landing. ``make c0-vector-decode`` checks the synthesis netlist and the
final layout: no net or cell of one bank's set logic may reach the set logic
of another bank, other than the core reset and the drain's row-done term that
every bank's clear takes.

``make c0-bench`` runs B0's bench (``make b0-tb``) and its twelve runs on the
C0 sources, with the cases of ``tests/cases/b0``. The bench and cases are
B0's, unchanged, so C0 must give B0's results, and the workload must take 2.01
cycles a block. ``make c0-unit-apb`` and ``make c0-unit-write-band`` run B0's
unit benches on the C0 files, and ``make c0-xcheck`` the four-state check.

SRAM clock gate
~~~~~~~~~~~~~~~

Each ``vct_sram_256x64`` drives the macro's clock pin from ``u_clock_gate``, a
``vct_clock_gate``. The gate's enable is the wrapper's ``chip_enable``, which is
the bank's access in that cycle: the fill write or a window read in the read
band, and the P3 store, the drain read or the P0 read in the write band. The
test enable is ``test_mode``. The macro still receives ``chip_enable`` on
``ce_in``, so the only edges that the gate removes are those on which the macro
does nothing.

The macro updates ``rd_out`` only on an edge with ``ce_in`` asserted and holds
it otherwise, as the simulation model does. A bank that is not clocked
therefore holds its read data exactly as an idle bank did in A0, and the
window multiplexers, the P1 read register and the drain register see the same
values in every cycle.

The gate is a latch and an AND. Its latch is open while the clock is low, so
``chip_enable`` must settle, with the gate's setup time, before the rising
edge at the gate's clock pin. That edge reaches the gate earlier than the
macro, by the gate's own delay, so an enable path has less time than the same
net had in A0 as ``ce_in`` into the macro. Two terms of the enables are
decided within the cycle: the window read of the read band follows the
admission's issue, and the P0 read of the write band follows the port rule of
P0 (``p0_advance``). The other terms come straight from registers. In mode
``shift``, case analysis holds ``test_mode`` at 1 and the gate is transparent.

Each macro must be clocked between 5 ps before and 30 ps after the mean clock
arrival of the registers at SS. A later macro clock gives the paths into the
macro (``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``) more time and takes
the same time from the read data out of it, among them the read-modify-write
path from the write band through the bank multiplexer into the P1 read
register. Timed as if every macro were clocked at the mean, the layout of run
r25 had 34 ps of setup slack at SS on the worst path into a macro (the P3
write data from ``p3_replace``) and 78 ps on the worst path out of one
(``rd_out`` into the write band's registers), so the two sides balance with
the macro about 20 ps late. Repair reshapes both sides on every layout, and
the balance point moved by up to 30 ps between the three C0 layouts timed so
far, so the window is centred a little earlier, near 12 ps. At its late end
the read data out of the macros still kept about 35 ps in each of them. Hold
into the macros (about 50 ps at FF) is met by delay on each input, which a
later clock lengthens.

The tree is built to that target. The gates are taken off the clock net before
the tree is built, and each gate is then driven by a buffer of its own, with
the cell and place of the nearest leaf buffer and on the net that feeds it.
The tree therefore sees each gate as one more leaf buffer. Its clock pin loads
a net like five leaf buffers, and hung straight on that net, as many as six
gates on one net made every leaf below it late, with the port registers of the
track streams. A macro that the placement estimate clocks more than 25 ps
after the mean takes its buffer from the net one level higher, about one
buffer delay earlier, which leaves 5 ps of the window to the routed wires. A
macro that it clocks before the mean gets a second buffer of the same cell
ahead of its own, about 20 ps later. On the routed wires the ECO stage takes
that second buffer out again where the macro comes out more than 24 ps after
the mean on its extraction, which reads the macros about 3 ps earlier than the
sign-off's, provided the macro then stays after -7 ps (run r45). Both clocks' trees are built with a skew
limit of 35 ps: at 25 ps or less the tree builder pads every tree of the
command to a few picoseconds of skew, which gave ``pclk`` seven levels of
single buffers in run r29 (run r32). Because the gate's enable and ``ce_in`` are one signal, ``ce_in`` gets a
buffer of its own ahead of its hold delay, so the hold delay does not come off
the enable's setup. Runs r28 and r29 give the macro clock arrivals and the
worst paths on both sides, and r34 those of the signed-off layout.

C0's global route and ECO repair the paths out of the write-band SRAMs to a
setup margin of 60 ps beyond the constraints' uncertainty. The macros have a
typical timing view alone, and the multiplexers behind them slow by a third
from TT to SS, so a read that slows alike would take about 52 ps more than it
is timed (run r33).

A bank that is clocked and read without need changes no output, because the
registers that sample ``rd_out`` take it only in the cycle after their own
bank's access, and the window marks an outer row that was not read as empty.
The bench therefore cannot see an enable that is wider than the accesses
above. ``make c0-access-check`` runs the twelve runs of the design file again,
with a checker (``c0/access_count.sv``) that holds every chip-enable cycle of
every bank to its reason:

* in the write band, one P0 read for each landing that advances from P0, one
  store for each landing stored from P3 and one drain read for each drain word
  issued, in the bank whose row register holds the landing's or the drain's
  row,
* in the read band, a fill write one cycle after the band accepts a record, in
  the bank of the record's row, or a read of a bank that is one of the window
  rows of that cycle.

Any other chip-enable cycle fails the run, and so does an access that is due
while its bank is not enabled. The check starts one edge after the first core
reset. ``make c0-access-check-bad`` widens the write band's drain term to every
cycle of a draining bank, under back-pressure too, and passes only if the check
then fails.

Power budget
~~~~~~~~~~~~

On the workload run at TT, the A0 sign-off (run r22) counts most of the
block's power in the SRAMs. Part of it is the fixed 3 mW a macro, which the
sign-off adds whatever the activity. The rest comes from the SRAM Liberty and
is almost all the clock pin's internal energy of 1.345 pJ a transition. That
energy is charged on every edge, so each macro costs 2.69 pJ a clock cycle,
whether it is accessed or not. Each input pin is charged 0.013 pJ a
transition, which is small beside it.

With the gate, a bank's clock pin costs 2.69 pJ only in the cycles in which it
is accessed. The accesses were counted at every clock edge on the workload run
of the C0 sources (``make c0-access-counts``), and ``c0/power_budget.py``
derives the tables below from those counts, the Liberty and the A0 power
report (``make c0-power-budget``). Each gate is costed from the Liberty of its
cell, which is read from the C0 layout netlist where one is built, and its
output net is charged on the accessed edges only. C0 keeps A0's 22 SRAM clock
buffers, each in front of its gate, so only the change of their load is
credited, from the macro clock net to the gate's clock pin. The wire from a
buffer to its gate is not counted. With a netlist that has no such buffers,
the script credits their whole reported power instead.

.. include:: ../c0/power_budget.rst

Only a few of the 22 banks are accessed in a cycle. A write-band bank is
accessed three times for each block of its row (the landing's read and store
and the drain's read), which is 5 % to 7 % of the cycles of the run. A
read-band bank is accessed on about 40 % of them, because each block reads
three window rows and fills one word. The write band therefore gives most of
the saving.

The last table lists what else the report shows could be gated or held. The
register files with a write enable (landing queue store, vector output FIFO
and candidate skid buffer) would keep only a few percent of their power behind
per-entry gates, plus an unknown share of the clock tree. C0 does not build
them, because the SRAM gates alone are expected to meet the 140 mW goal with a
margin larger than their whole power. Holding the SRAM inputs while a bank is
idle would save less than the inputs' own power in that table, so C0 does not
hold them either.

These figures rest on A0's netlist and activity and on the abstract SRAM
model, so they are estimates. The C0 sign-off configuration sets the 140 mW
goal on the same run, and the C0 run record gives the split by group that its
own sign-off reports.

Derivative D0
-------------

D0 is C0's tracker in a smaller outline, for a top that has less room for it.
Its function, sources and netlist are C0's: the files of ``c0/rtl/`` over
``rtl/`` with L = 8, the 22 ``fakeram_256x64`` behind their wrappers with the
SRAM clock gates, the per-bank valid-vector decode and B0's function. The
layout starts from C0's synthesis netlist, and C0's bench, cases and checks
apply to it. Ports, port order by edge, clocks, modes and port budgets are
A0's, and every target of C0 stands for D0. The die is at most 41,200 um2,
11 % less than C0's.

Outline
~~~~~~~

D0 keeps A0's rule for the outline, a rectangle 1.6 times as tall as it is
wide with the long edges east and west, and A0's margins of 20 sites and 6 rows
around the core. At 1.6:1 and 41,200 um2 the core is about 158.3 um wide, while
C0's write band takes 158.6 um, so the band sets the core's width and fills
it. The channels are sized from what each must hold now that the decode bus is
gone. With the decode in each bank (run r31), the valid-vector crossings fell
by 40 %, the bank read data by 95 % and the layer edges at capacity from
12,782 to 3,374.

* The outer channels keep 334 sites (18.036 um), because inside halos of 37
  sites that leaves rows of 260 sites (14.04 um), just above the 14 um under
  which a row gets no tap.
* The middle channel goes from 408 sites (22.032 um) to 400 sites (21.6 um),
  with rows of 326 sites (17.604 um). It keeps the read and drain multiplexers
  where they meet, and the decode bus no longer crosses it.

The outer macros stand flush with the core's west and east edges and the
inner pairs back to back, 0.094 um apart as in C0, so the core is
2 x (200 + 621 + 334 + 310) = 2,930 sites (158.22 um) wide. The height is 1.6
times the die's width rounded to rows, 938 rows, so the die is 160.38 um x
256.5 um (41,137.5 um2, a ratio of 1.5993). A middle channel of 402 sites
would give 939 rows and a die of 41,208.5 um2, over the cap.

The outline sets D0's utilization. C0's netlist with scan, spares and taps and
the macros come to 62.35 % of C0's core of 45,355 um2 at the spares stage (run
r34, ``scripts/utilization.tcl``), and to 70.48 % of D0's core of 40,071 um2
(run r37). D0's checks therefore hold the spares stage to 70 % +- 1 % and the
placed layout to 67 % to 74 %, where A0 to C0 keep 62 % +- 1 % and 59 % to
65 %.

Floorplan
~~~~~~~~~

The cut falls almost wholly on the lane array. The write band keeps C0's
three tiers at a pitch of 45.36 um and C0's pairing of the banks by their
multiplexer gates. The read band stands one tier below, as two facing pairs
with channels of 18.036 um at C0's distance from the centre line, and the five
strips beside it hold rows 14.04 um to 18.036 um wide. The south region is the
rows south of the read band, which hold the lanes, the window, the candidate
input and most of the units that follow the lanes.

.. table:: D0 floorplan (run r37)

   ==============================  ===========================================================
   item                            value
   ==============================  ===========================================================
   die                             160.38 um x 256.5 um, 41,137.5 um2
   core                            158.22 um x 253.26 um (2,930 sites x 938 rows), 40,071 um2,
                                   from (1.08, 1.62)
   utilization, spares stage       70.48 % (cells 12,399 um2, spares 218.5 um2 in 111
                                   clusters, taps 176.1 um2, macros 15,449 um2)
   write band                      six columns of three macros, tiers at y = 120.00, 165.36 and
                                   210.72 um, top at 252.72 um
   write band channels             west x = 17.82 to 35.856 um, middle 69.39 to 90.99 um, east
                                   124.524 to 142.56 um, with 1,914, 2,400 and 1,914 um2 of rows
   read band                       y = 74.64 to 116.64 um, macros -1158 to -848 and -514 to
                                   -204 sites from the centre line (x = 80.19 um), mirrored east,
                                   3,277 um2 of rows in the strips beside it
   south region                    rows from y = 1.62 to 72.96 um, 11,420 um2
   south region density            66.1 % at placement (aim: under 75 %)
   ==============================  ===========================================================

The south region's rows shrink from 15,068 um2 in A0's and C0's floorplans to
11,420 um2, while A0 placed its cells there at 50.8 % (review R12). Its density
(cells, spares and taps over its rows) must stay under 75 % at placement and
after the clock tree. The placer moves the units that the data flow allows out
of it: more than half of the landing queue, which feeds the write band, goes
into the strips beside the read band, and a third of the vector output FIFO,
next to the ``vector_*`` pins. The table gives the region's cells by unit at
placement, and the share of each unit's cells that stand in it.

.. table:: South region cells by unit (run r37, placed layout)

   ====================================  =========  ===========
   unit                                  um2        of the unit
   ====================================  =========  ===========
   lanes (``u_evaluation/lane*``)        4,815.4    90 %
   ``u_candidate_input``                 664.0      95 %
   ``u_window``                          447.9      96 %
   ``u_landing_queue``                   394.6      41 %
   ``u_evaluation/u_track_update``       390.8      94 %
   ``u_vector_output``                   219.8      64 %
   ``u_evaluation/u_winner_select``      139.1      100 %
   spares                                106.3      49 %
   ``u_admission``                       91.0       100 %
   ``u_status_registers``                78.1       100 %
   ``u_write_band``                      57.7       1 %
   ``u_apb_registers``                   51.6       100 %
   taps                                  40.4       23 %
   ``u_read_band``                       40.0       44 %
   others                                10.5
   all, over 11,420.2 um2 of rows        7,547.1    66.1 %
   ====================================  =========  ===========

A cell that synthesis named without its hierarchy, or that repair inserted,
counts in the unit of the first named cell that it feeds.

Pins
~~~~

The pins keep A0's layers, shapes and order by edge. Their windows follow
D0's own tiers rather than A0's mid-height rule, because in D0 mid-height
(128.25 um) lies behind the lowest write tier, where there are no rows and M1
to M4 are blocked. ``clk`` and ``rst_n`` therefore enter just below that tier,
A0's distance below it, and ``vector_*`` beside the read band at A0's height
above the read tier's bottom. The ``candidate_*`` pins keep A0's window, and
the north pins stay over their channels.

.. table:: D0 pins

   =====  ==============================================  ======  ===========================
   edge   pins                                            layer   window of the centres (um)
   =====  ==============================================  ======  ===========================
   west   ``candidate_*`` (292)                           M4      y = 11.532 to 80.940
   west   ``rst_n``, ``clk``                              M4      y = 117.084, 119.052
   north  ``track_read_*`` (66), over the west channel    M5      x = 29.580 to 35.820
   north  ``track_write_*`` (66), over the east channel   M5      x = 127.164 to 140.412
   east   ``vector_*`` (34)                               M4      y = 104.076 to 107.244
   south  APB, ``pclk``, ``presetn`` (83)                 M5      x = 9.516 to 88.572
   south  ``scan_*``, ``test_mode`` (34)                  M5      x = 96.300 to 151.020
   =====  ==============================================  ======  ===========================

Every edge keeps A0's spacing of at least 0.096 um, two tracks. The south
pins take A0's x scaled by 160.38 / 170.478 and rounded to tracks, in A0's
order, and a pin moves by one track where the rounding would close a pair
(review D3).

Sizes and margins
~~~~~~~~~~~~~~~~~

.. table:: D0 derived sizes (run r37)

   ==========================  ======================================================================
   item                        derivation
   ==========================  ======================================================================
   spare clusters              at least 0.015 x 12,906 / 1.968 = 99 clusters; the 16 um grid over
                               the free core places 111 (1.69 % of cell area, farthest logic cell
                               12.3 um away on the placed layout)
   static drop                 A0's grid and feed pitch on D0's pins: 29 M7 pins and 12 M8 straps a
                               rail, 348 feed points on VDD and 348 on VSS (A0: 403 and 372)
   P2 select reserve           150 ps as in C0; 216.1 ps at placement, 187.8 ps routed
   clock tree                  leaf clusters of up to 64 sinks within 50 um, which give 473 leaf
                               buffers for ``clk`` where the builder's own clusters gave 539 on
                               the same placement, and 9.4 mW of clock power (C0: 681, 11.5 mW)
   hold margin of the ECO      10 ps, where C0 keeps 3 ps: with 3 ps, D0's APB inputs held +6.7 ps
                               at FF (run r36)
   ==========================  ======================================================================

Steppings C1 and D1
-------------------

C1 and D1 are respins of C0 and D0 with one change, ``CONFIG`` bit 8,
``FREEZE_OFF``, which turns the freeze rule of the track update off, for
content in which the periodic-structure detection misfires. Their landing path
is C0's. C1 is laid out in C0's footprint with C0's floorplan and flow, and D1
in D0's outline with D0's, from one netlist. Both keep their start's pins,
ports, clocks, modes and port budgets. With ``FREEZE_OFF`` at 0 every output
equals C0's, in the same cycle.

Function
~~~~~~~~

``FREEZE_OFF`` is read and written like the other ``CONFIG`` fields. It is
reset to 0 by ``presetn`` alone, is written at the edge that ends the access
phase and reads back at once. The configuration load carries it to the core
in bit 8 of the held data, which in A0 to D0 is 0 in a load. The core keeps
it as a pending value beside the pending width and height, and applies all
three together at the next stripe start, so every block of a stripe sees one
value of the bit.

While the applied value is 1, the track update takes ``periodic`` as 0.
``alias_t`` is then never true, a winner that aliases its own track goes
through the agree and disagree rules, no vector has its frozen bit (23) set
and ``STATUS.FROZEN`` is never set. The lanes still score an alias with the
distance 255, so the winner does not change. The records drained on
``track_write`` change wherever the freeze rule would have held the track,
and with them the next field of the same direction.

.. table:: Where a new ``FREEZE_OFF`` value takes effect

   ==========================================  ==============================================================
   ``CONFIG`` write                            first block that sees the new value
   ==========================================  ==============================================================
   before a stripe, with a core-register read  block (0, 0) of that stripe
   between it and the stripe's first
   candidate word or record
   during a stripe                             block (0, 0) of the next stripe
   shortly before a stripe, with no read       block (0, 0) of that stripe or of the next one. The order is
   between                                     free, as for ``W`` and ``H``, and no stripe mixes the values.
   ==========================================  ==============================================================

A frozen vector that the track update formed before the change still sets
``STATUS.FROZEN`` as it leaves, since that happens before the stripe ends.

Resets
~~~~~~

``rst_n`` clears the core's pending and applied values and keeps ``CONFIG``.
The reload that follows every core reset carries ``FREEZE_OFF`` back to the
core before the stream ports open, so the first stripe after ``rst_n`` uses
the value that ``CONFIG`` holds. ``presetn`` clears ``CONFIG.FREEZE_OFF`` with
the rest of ``CONFIG``. Its reload sends the reset value, which the core
applies at its next stripe start, as it does for ``W`` and ``H``.

FREEZE_OFF logic
~~~~~~~~~~~~~~~~

The bit travels in ``CONFIG`` because a write to a core address leaves the
APB end as a read request unless it is a ``STATUS`` clear, so a new core
register would never receive its data (design review E1). It uses registers
at both ends of the existing configuration load, and no new address, so
0x014 stays unlisted.

.. table:: FREEZE_OFF logic

   ==================================  ============================================================
   register or pin                     logic
   ==================================  ============================================================
   ``CONFIG.FREEZE_OFF`` (``pclk``)    loaded with ``apb_pwdata[8]`` on a ``CONFIG`` write, 0 on
                                       ``presetn``
   load data, bit 8                    ``FREEZE_OFF`` in a configuration load
   ``CONFIG`` read, bit 8              ``FREEZE_OFF`` in the local read of ``CONFIG``
   pending value (``clk``)             ``request_data_held[8]`` when a configuration arrives
   applied value (``clk``)             at the configuration's apply point, as ``W`` and ``H``
   ``s2_periodic``                     ``(period != 0) and not applied FREEZE_OFF``
   ==================================  ============================================================

The gate goes at the D input of ``s2_periodic``, which feeds only the freeze
term, and not at ``u1_alias_hit``, whose path was C0's worst at SS in run r32
(design review E3). ``s2_periodic`` loads every cycle, and the applied value
changes only while the core is idle at a stripe boundary, so the gate adds
one gate delay to a path that starts at the period registers of S1.

Sources and build
~~~~~~~~~~~~~~~~~

C1's sources are C0's files with the six files of ``c1/rtl/`` in their place,
which ``make c1-rtl`` copies into one folder, so C1 takes C0's write band. The
bench and the reference model are B0's, patched by ``eco/c1_bench.patch`` and
``eco/c1_model.patch``, and the C1 cases lie in ``tests/cases/c1``. C1 is
laid out from its own synthesis by C0's flow, floorplan and clock tree, and
D1 from C1's synthesis netlist by D0's, so each follows its start's rules
for placement, pins, spare clusters and scan. Every target of C0 stands for
C1 and every target of D0 for D1, but for one figure: D1's checks hold D0's
core to 71 % +- 1 % at the spares stage, where D0's hold 70 % +- 1 %, because
an earlier C1 netlist filled it to 71.01 % (run r42). The present one fills
it to 70.60 % (run r44). The floorplan derives the write band's bank order
from C1's netlist as it does from C0's, and finds C0's order.

The metal-only ECO that first built C1 and D1 on C0's and D0's routed
databases cannot carry a change of the write band, so it is no longer part of
the build. It kept each used spare flip-flop on the clock leaf that the tree had
given it. Its script and checks stay in ``eco/``.

RTL freeze
----------

The RTL is frozen at commit 7b2d4c2 ("Register the stripe height ahead of the
drain release"). From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

The landing path of every stepping (the landing queue and the write band's P0)
changed at commit d8497b4, to the in-order P0 with the hold described under
Write band and the read-modify-write, for the rates under Throughput. A0 is
therefore laid out again from its new sources, and B0 is its ECO on the new
A0 layout.
