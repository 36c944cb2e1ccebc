Tracker interface
=================

The tracker ``vct`` has four valid/ready streams on the core clock ``clk``, an
APB slave on its own clock ``pclk``, one reset for each clock and the scan
ports. This document gives what you see at those ports, so that you can write
a testbench from it. What the tracker computes (scoring, track update and
projection) is given in *Tracker specification*, and the reference model
gives the expected words. The ports are the same for both lane counts
(``LANES`` = 8 and 4).

Ports
-----

The outside budget is the part of the clock period that the logic and wires
outside the block take, ahead of an input pin or after an output pin. It is
counted from the mean clock arrival at the block's registers. The figures
are the block's timing targets, except the scan figure, which is the
shift-mode constraint. Every output
port is driven straight from a flip-flop. The stream data inputs land
straight in flip-flops, while valid, ready and the APB inputs pass a few gates
first.

.. table:: Ports

   =====  =====================  ===  =====  ============================  ===============================================  =============
   edge   port                   dir  width  clock                         carries                                          outside
   =====  =====================  ===  =====  ============================  ===============================================  =============
   west   ``clk``                in   1                                    core clock, 667 ps
   west   ``rst_n``              in   1      asynchronous                  core reset, active low
   west   ``candidate_valid``    in   1      ``clk``                       a candidate word is offered                      435 ps
   west   ``candidate_ready``    out  1      ``clk``                       the tracker can take a candidate word            435 ps
   west   ``candidate_data``     in   290    ``clk``                       candidate word of one block                      435 ps
   north  ``track_read_valid``   in   1      ``clk``                       a landed record is offered                       300 ps
   north  ``track_read_ready``   out  1      ``clk``                       the tracker can take a landed record             300 ps
   north  ``track_read_data``    in   64     ``clk``                       track record of the previous field               300 ps
   north  ``track_write_valid``  out  1      ``clk``                       a drained record is offered                      300 ps
   north  ``track_write_ready``  in   1      ``clk``                       the DMA can take a drained record                300 ps
   north  ``track_write_data``   out  64     ``clk``                       track record of this field                       300 ps
   east   ``vector_valid``       out  1      ``clk``                       a final vector is offered                        265 ps
   east   ``vector_ready``       in   1      ``clk``                       the interpolator can take a vector               265 ps
   east   ``vector_data``        out  32     ``clk``                       final vector of one block                        265 ps
   south  ``pclk``               in   1                                    APB clock, 5 ns, asynchronous to ``clk``
   south  ``presetn``            in   1      asynchronous                  APB reset, active low
   south  ``apb_psel``           in   1      ``pclk``                      APB select                                       2.5 ns
   south  ``apb_penable``        in   1      ``pclk``                      APB enable                                       2.5 ns
   south  ``apb_pwrite``         in   1      ``pclk``                      APB write                                        2.5 ns
   south  ``apb_paddr``          in   12     ``pclk``                      APB byte address                                 2.5 ns
   south  ``apb_pwdata``         in   32     ``pclk``                      APB write data                                   2.5 ns
   south  ``apb_prdata``         out  32     ``pclk``                      APB read data                                    2.5 ns
   south  ``apb_pready``         out  1      ``pclk``                      APB transfer done                                2.5 ns
   south  ``apb_pslverr``        out  1      ``pclk``                      APB error, with ``apb_pready``                   2.5 ns
   south  ``scan_en``            in   1      static                        scan shift enable, 0 in functional mode
   south  ``test_mode``          in   1      static                        reset synchronizer bypass, 0 in functional mode
   south  ``scan_in``            in   16     [0] ``pclk``, [15:1] ``clk``  scan chain inputs                                2 ns in shift
   south  ``scan_out``           out  16     [0] ``pclk``, [15:1] ``clk``  scan chain outputs, tied to 0 in the RTL         2 ns in shift
   =====  =====================  ===  =====  ============================  ===============================================  =============

The three words are laid out in *Tracker specification*, section Data formats:
the candidate word on ``candidate_data``, the track record on
``track_read_data`` and ``track_write_data``, and the output vector on
``vector_data``. A record whose valid bit (63) is 0 is empty, whatever its
other bits hold.

Handshake
---------

A word is transferred at a rising edge of ``clk`` when valid and ready were
both 1 in the cycle that the edge ends. No ready of the tracker depends on the
valid of the same cycle. The tracker can raise ready before anything is
offered, and it can lower ready without a transfer.

Where the tracker is the source (``track_write`` and ``vector``), valid stays
1 and data stays unchanged from the cycle in which valid rises until the
transfer. A core reset is the only exception, because it withdraws valid.
Where the tracker is the sink (``candidate`` and ``track_read``), it reads the
data only in a transfer cycle, so a source can change or withdraw a word that
has not been transferred.

The tracker promises progress on each stream only while the others are
served. Never make one of its ports wait for a transfer on another. For
example, in a stripe of more than 9 rows the first record leaves on
``track_write`` only after the blocks of row 8 have been evaluated, and that
needs ``track_read`` to have delivered rows up to 9.

Streams
-------

A field of one direction passes through the tracker as a sequence of
stripes, each ``W`` block columns wide and ``H`` block rows tall, as the
``CONFIG`` register gives them at the start of the stripe. For every stripe,
each stream carries exactly ``W x H`` words in raster order (row 0 first,
column 0 first within a row). No latency is promised, so check the order and
the count of words, not the cycle in which a word appears. The rates that the
tracker sustains are given in *Tracker specification*, section Throughput.

Candidates
~~~~~~~~~~

The motion estimator must send one candidate word for each block of the
stripe, ``W x H`` words in raster order. The tracker counts rows and columns
itself, from block (0, 0) after a core reset and at every stripe start, and
only checks the stream's flags against its count. The frame-start flag (bit
287) must be 1 at block (0, 0) and 0 elsewhere, and the row-start flag (bit
288) must be 1 in column 0 and 0 elsewhere. The track-reset flag (bit 289) is
the estimator's choice, and empties all nine tracks of its block.

When a flag disagrees with the count, the tracker sets ``STATUS.SYNC_ERROR``
and processes the block at the position that it counted. It does not
resynchronize its count on the flags, so a stream that has lost a word stays
out of step until you reset the core with ``rst_n``.

The input buffer holds two words. It can take the first two words of the
next stripe before the current stripe has drained, and holds them there until
the stripe starts.

Landed records
~~~~~~~~~~~~~~

The frame DMA must return on ``track_read`` the records that the tracker
drained on ``track_write`` during the previous field of the same direction,
for the same stripe, ``W x H`` records in raster order. Where no such field
exists (the first field after start-up), it sends empty records. The
tracker does not know the direction or the stripe number, so the DMA keeps
the two directions apart.

The fill runs ahead of the blocks. Block row r is admitted only once row r+1
has been filled completely (or r+1 = H), so rows 0 and 1 must arrive before
the first block of a stripe is evaluated. Row k is filled only after the last
window read of block row k-3, so the fill reaches at most row r+2 while block
row r is admitted, and ``track_read_ready`` stays 0 until that read. After
the stripe's ``W x H`` records it stays 0 until the next stripe starts.

Drained records
~~~~~~~~~~~~~~~

The tracker sends ``W x H`` records a stripe on ``track_write``, in raster
order, and the DMA must take them all. An empty position leaves as 64 zero
bits. Row k leaves once no landing can reach it any more, which is after the
last landing from source row k+8 has been stored, or after the last source
row of the stripe. The record of a position is the result of every landing
into it, resolved in block order (see Ordering below and *Tracker
specification*, section Projection).

Vectors
~~~~~~~

The tracker sends one vector for each candidate word, in the same order,
across stripe boundaries as well. ``BLOCK_COUNT`` counts the vector transfers.
Up to 16 vectors can wait behind the one at the port. While
``vector_ready`` is held at 0, the tracker admits no block that it has no
room for, so it stops taking candidates soon after.

Stripe start
~~~~~~~~~~~~

The next stripe starts once the current one has drained completely (its
last record transferred on ``track_write``), and a candidate word or a
``track_read`` record of the next stripe is waiting. The pending
configuration is applied at that point and at no other, so ``W`` and ``H``
never change within a stripe. A configuration that has reached the core
before the stripe starts applies to that stripe. To be sure of this, read a
core register after the ``CONFIG`` write and before you offer the stripe's
first candidate word or record. A write that reaches the core before the
current stripe has started applies to the current stripe, and no register
shows that a stripe has started. Write the next stripe's ``CONFIG`` only once
the stripe before has started, which is certain once one of its records has
been taken on ``track_read``, one of its vectors has been sent, or more than
two of its candidate words have been taken.

Ordering
--------

.. list-table:: Outcome where requests meet
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - landings into one position
     - Resolved in block order. Each landing is compared with the result of
       all earlier landings into the position, whatever their spacing in
       cycles (1, 2 or 3 cycles apart gives the same result as far apart).
       This holds for the B0 tie-break on flip counts as well.
   * - landings into different words of one bank
     - Independent results. They share the bank's single port, so only the
       timing changes. A run into one bank takes 2 cycles a landing, and a
       landing that follows one into the same bank by exactly 3 cycles waits
       one cycle. *Tracker specification*, section Throughput, gives what
       that costs.
   * - landing and drain
     - Never in one bank. A row drains only when no landing can reach it, so
       the drained row holds all of its landings. A landing into row k+18,
       which uses the bank of row k, waits until row k has drained.
   * - fill and window read
     - Never in one bank in one cycle. The fill of row k waits for the last
       window read of block row k-3, so every block is scored against rows
       r-1 to r+1 as the DMA delivered them.
   * - APB access to a core register and a core reset
     - The access ends with ``apb_pslverr``, reads 0 and has no effect at
       either end (see Resets for the window).
   * - ``STATUS`` clear and a set of the same bit in one ``clk`` cycle
     - The set wins and the bit stays 1. At the ports, an event before the
       clear starts is cleared, an event after it completes stays set, and an
       event during the access can end either way.
   * - ``CONFIG`` write during a stripe
     - Pending, applied at the next stripe start.
   * - ``CONFIG`` write and a core-register access
     - Served in APB order on the one channel. An access that follows a
       ``CONFIG`` write reaches the core after that configuration.
   * - several ``CONFIG`` writes while a load is in flight
     - The core receives the latest value, and the next stripe uses it.
   * - counter or ``STATUS`` read and events
     - The read returns the value of one ``clk`` cycle within the access.
       Events before the access are included, events after it are not, and
       events during it can go either way. Read while the streams are idle
       for an exact value. A block's events (a flag that disagrees with the
       count, a dropped landing, a frozen vector) happen between the transfer
       of its candidate word and the first offer of its vector.
   * - ``presetn`` and a ``STATUS`` clear on its way to the core
     - The clear may or may not take effect.
   * - ``rst_n`` and ``presetn``, in any overlap
     - As ``rst_n``, and ``CONFIG`` returns to its reset value.

APB
---

The slave takes APB transfers with ``apb_pready`` and ``apb_pslverr`` (there
is no ``apb_pstrb`` or ``apb_pprot``, so every write is a whole word). A
transfer starts on the first cycle with ``apb_psel`` = 1 when none is in
progress, and the slave expects the setup phase to last exactly one cycle.
``apb_pready`` is 1 in the last cycle of each transfer and 0 at all other
times. A wait state is
an access-phase cycle with ``apb_pready`` = 0.

The figures below are checked by the register unit testbench
(``tests/unit/apb/run.sh``, seeds 1 and 2, 2,412 reset scenarios each, no
errors) at ``pclk`` 5 ns and ``clk`` 667 ps. A synchronizer that resolves
late can add one cycle of its clock to each crossing, and in the
testbench's late-resolving model a core access took up to 3 more wait states.

.. list-table:: APB timing
   :header-rows: 1
   :widths: 45 55

   * - access
     - result
   * - ``ID``, ``CONFIG`` or an unlisted address
     - 0 wait states. ``CONFIG`` is written at the edge that ends the access
       phase.
   * - core register (``STATUS``, ``DROP_COUNT``, ``BLOCK_COUNT``) with the
       channel idle
     - exactly 5 wait states
   * - core access right after a ``CONFIG`` write that found the channel idle
     - 10 wait states
   * - core access behind two ``CONFIG`` loads (the reload after a reset and
       a write, or two writes)
     - at most 15 wait states
   * - core access that starts while the APB end sees the core in reset
     - ``apb_pslverr``, 0 wait states, ``apb_prdata`` = 0
   * - core reset seen while the access waits
     - ``apb_pslverr`` one cycle after the reset is seen
   * - access during an APB reset
     - ``apb_pready`` stays 0 while the slave is in reset. A transfer that
       starts in that time completes afterwards.

The register map and the meaning of each field are given in *Tracker
specification*, section Registers. As built, the slave also behaves as
follows:

* All 12 address bits are decoded, so an unaligned address is an unlisted
  one. It reads 0, ignores a write and completes without an error.
* A write to ``ID`` is ignored.
* ``CONFIG`` holds bits 7:0 and 26:16, and bit 8 (``FREEZE_OFF``) in
  steppings C1 and D1. The other bits read 0. A read right after a write
  returns the new value.
* A write to ``STATUS`` sends ``apb_pwdata`` to the core as the clear mask.
  Stepping A0 uses bits 1:0, and bit 2 reads 0. Stepping B0 uses bits 2:0.
* A write to ``DROP_COUNT`` or ``BLOCK_COUNT`` has the wait states and the
  error rule of a core access, and no effect.
* ``apb_prdata`` is valid with ``apb_pready`` after a read, 0 with
  ``apb_pslverr``, and undefined after a write.
* Only an access to a core register can end with ``apb_pslverr``.
* A pending ``CONFIG`` load goes to the core before a waiting core access.

Steppings
---------

Stepping B0 differs from A0 in two things that you can see at the ports, and
in nothing else.

.. table:: What B0 changes at the ports

   ====================  ================================================================================
   port or register      B0 behaviour
   ====================  ================================================================================
   ``track_write_data``  Where two landings into one position have equal confidence, the one with the
                         lower flip count is drained (A0 drains the earlier one). Equal flip counts keep
                         the earlier landing in both steppings.
   ``STATUS`` bit 2      ``FROZEN``, set with every vector whose frozen bit (23) is set, cleared by
                         writing 1 to bit 2 and by ``rst_n``, kept through ``presetn``. In A0 it reads 0.
   ====================  ================================================================================

The vectors of a field do not change, because the tie-break acts only on the
stored records. They change from the next field of the same direction on, which
reads the drained records. ``FROZEN`` is set when the core forms the vector,
some cycles before the vector is offered on ``vector_data``. A read or a clear
of ``STATUS`` in progress at that time can take the event either way, as for
any event during an access (see Ordering), so a clear that completes before
the frozen vector is transferred may already have cleared it.

Steppings C1 and D1 differ from C0 and D0 only in one register bit. With the
bit at 0 every value at the ports is C0's, in the same cycle.

.. table:: What C1 and D1 change at the ports

   ======================  ================================================================================
   port or register        C1 and D1 behaviour
   ======================  ================================================================================
   ``CONFIG`` bit 8        ``FREEZE_OFF``, RW, reset 0 by ``presetn``, kept through ``rst_n``. It reaches
                           the core with the configuration load and applies from the next stripe start,
                           as ``W`` and ``H`` do. In C0 and D0 it reads 0 and a write has no effect.
   ``vector_data``         In a stripe to which ``FREEZE_OFF`` = 1 applies, bit 23 is never set. A block
                           whose winner aliases its track takes the agree or disagree rule instead of the
                           freeze, so bits 22:0 can differ too.
   ``track_write_data``    The drained records of such a stripe follow the same rules, so the next field of
                           the same direction reads them.
   ``STATUS`` bit 2        Not set by a stripe to which ``FREEZE_OFF`` = 1 applies.
   ======================  ================================================================================

To turn freezing off for a field, write ``CONFIG`` with bit 8 set and the
field's width and height, then read a core register (``STATUS``, for example)
before you offer the stripe's first candidate word or record, as for any
configuration. A stripe then runs wholly with one value of the bit. A write
during a stripe applies from the next stripe. Without the read, a write made
shortly before a stripe starts applies to that stripe or to the next one.
After ``rst_n`` the reload restores the bit in the core before the first
stripe. After ``presetn`` it reads 0, and the core applies 0 from its next
stripe start.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each
enters through a three-flop synchronizer on its own clock, for assertion as
well as release. Both clocks must run while either reset is held, because
the flip-flops reset synchronously. Hold each for at least 20 ns, and for
at least 4 ``pclk`` periods and 6 ``clk`` periods where a clock is slower than
its rated frequency, alone, together or in any overlap. That length covers
the synchronizers on both clocks and the two-flop synchronizer through which
each domain sees the other's reset. The core end of the register handshake
stays in reset for 7 ``clk`` cycles after the core reset ends, so that the
APB end has cleared its request toggle even after the shortest reset.

The times below hold at the rated clock periods (``clk`` 667 ps, ``pclk``
5 ns), and a late-resolving synchronizer can add one cycle of its clock to
each.

.. table:: What each reset does at the ports

   ============  ==============================================================================================
   reset         effect
   ============  ==============================================================================================
   ``rst_n``     The core enters reset 3 ``clk`` edges after ``rst_n`` falls. ``candidate_ready``,
                 ``track_read_ready``, ``track_write_valid`` and ``vector_valid`` fall at the fourth edge, so
                 a word can still be transferred at that edge, and it belongs to the interrupted stripe.
                 What the tracker took of that stripe is lost. The reset clears pipelines, bands, queues, ``STATUS`` and both counters, and keeps
                 ``CONFIG``. ``ID`` and ``CONFIG`` accesses are served as usual throughout, and a
                 ``CONFIG`` written meanwhile reaches the core with the reload.
   ``presetn``   The APB end enters reset 3 ``pclk`` edges after ``presetn`` falls and leaves it 3 edges after
                 ``presetn`` rises. An access still in progress then ends without ``apb_pready`` and has no
                 effect, except for the ``STATUS`` clear noted under Ordering. ``CONFIG`` returns to
                 0x0437_00FF.
                 The stream ports are not affected, the core keeps its stripe, ``STATUS`` and counters, and
                 the reloaded configuration is pending until the next stripe start.
   both          As ``rst_n``, and ``CONFIG`` returns to its reset value.
   ============  ==============================================================================================

An APB access to a core register ends with ``apb_pslverr`` while the APB end
sees the core in reset. That view follows the core reset by up to 12 ns
(3 ``clk`` edges and 2 ``pclk`` edges). An access that starts between 12 ns
after ``rst_n`` falls and the rise of ``rst_n`` always ends with
``apb_pslverr``. An access that starts 12 ns or more after ``rst_n`` rises
never does, and one that starts in the windows between can end either way.

The first cycle after each reset can do the following:

* After ``rst_n`` the stream ports stay closed until the core has received the
  reloaded configuration. ``candidate_ready`` rises no later than 26.1 ns
  after ``rst_n`` rises (3 ``clk`` edges for the release, 2 ``pclk`` edges for the
  APB end to see it, 2 more to send the load and 6 ``clk`` edges for the core
  to take it and open the port), and ``track_read_ready`` once a stripe has
  also started. You can offer a candidate word or a record from the first
  cycle, and it waits for ready. The first candidate word is block (0, 0) of a
  new stripe and the first record is row 0, column 0 of it, so restart both
  streams at a stripe start and drop what you received of the interrupted
  one. The first core-register access after the APB end stops seeing the
  reset waits behind the reload (at most 10 wait states, or 15 with a
  ``CONFIG`` write also pending).
* After ``presetn`` an ``ID`` or ``CONFIG`` access completes with 0 wait
  states, and ``CONFIG`` reads its reset value until you write it. The first
  core-register access waits behind the reload, as after ``rst_n``. If the
  next stripe is not 256 by 1080 blocks, write ``CONFIG`` again before it
  starts. The stream ports carry on as before the reset.
* After both resets, ``candidate_ready`` rises no later than 26.1 ns after
  ``rst_n`` rises and 41 ns after ``presetn`` rises.

With ``test_mode`` = 1 the synchronizers are bypassed and each reset follows
its pin at once. Hold ``test_mode`` and ``scan_en`` at 0 in functional
simulation.
