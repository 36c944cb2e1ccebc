Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan alone. Each finding below was
shown with a failing case, and the plan was fixed before the RTL. A second
set of cases (S1 to S6) came from a later reading of the plan and the
requirements, with nothing run. The last column names the test or run that
covers each finding, and says so where none exists yet.

.. table:: Findings

   ====  ==============================================================  ========  ==================================================================  =====================================================
   id    failing case                                                    severity  fix                                                                 covered by
   ====  ==============================================================  ========  ==================================================================  =====================================================
   R1    Port use counted by stage: a landing two cycles behind reads     high      Port rule in edges (P0 waits while an older same-bank landing is    Murphi pipeline model; bench run ``collisions``
         before the older store and finds nothing to forward                       in P3); bypass from P3, then P4, then the read register; match
         (confidence 900 lost to 500).                                             flags in P1.
   R2    Valid vector read only in P1: a cleaned bank drained stale       high      The drain reads the valid bit with each word and sends zeros for    Murphi models; bench run ``collisions``
         words, and a forward kept a stale empty bit.                              an empty position. Every forward carries valid.
   R3    At a stripe end the last 8 rows never drained, out-of-field      high      H is a register, out-of-field landings are dropped and counted,     Murphi protocol model; bench run ``stripes``
         landings were kept, and the next stripe deadlocked.                       the remaining rows drain in order, and the next stripe starts
                                                                                   once the stripe has drained.
   R4    A one-domain reset depended on earlier handshake traffic, and    high      Both ends of the handshake reset on either reset; the core          bench run ``resets``
         a write reported with an error took effect.                               reloads the configuration after either reset; an access that
                                                                                   ends in an error has no effect; minimum reset length 20 ns.
   R5    B0's spare gates in the P2 select need about 140 ps against a    high      Select formed as greater or (equal and hook) with a kept tie-low    project script ``p2_reserve`` on each placed layout
         reserve of 40 ps.                                                         hook, single-load select net, 150 ps reserve in A0, dedicated
                                                                                   spare cluster.
   R6    14 um write-band channels lost every row to halos, and the       high      Channels of 18 um and 22 um, pairs back to back with halos only.    floorplan check in CI
         valid-vector flops spilled 100 um away.
   R7    The whole 3 % static drop was given to the block, though the     high      The block takes 1.5 % and the top 1.5 %, stated in the              not run yet (the drop analysis needs the routed
         top's drop adds to it.                                                    integration notes.                                                  block)
   R8    The clean-bank wait at admission cost 272 cycles a row.          medium    The clean-bank check sits at P0, and the landing queue covers the   bench run ``workload`` (cycles per block)
                                                                                   wait.
   R9    L = 5 to 7 gives 2 cycles a block, not 8/L.                      medium    Only L = 4 and L = 8 are built, chosen by the placed cell count.    first synthesis record in runs/
   R10   The window of column 0 held the previous row's column 255, and   medium    A read-only slot loads column 0 at each row start; neighbours       bench run ``stripes``
         rows -1 and H read stale banks.                                           outside the stripe are marked empty from the block's position.
   R11   A 28 um spare grid gave 0.95 % of cell area against 1.5 %.       medium    Cluster count from area, grid of at most 16 um.                     project spare-cell check on the placed layout
   R12   The south region held 63 % of the cells while the rest of the    medium    Select, update and vector FIFO east of the read band; lane rows     floorplan check in CI (per-region density)
         core stood at 18 %.                                                       at 55 % at synthesis.
   S1    Forward and backward fields alternate, so a backward candidate   high      The DMA returns the records of the previous field of the same       bench run ``directions``
         (-32) was scored against the forward track (+32).                         direction; the specification says so.
   S2    The last 8K stripe is 128 blocks wide, but the width was fixed   high      Stripe width is a field of ``CONFIG``, used for the column count,   bench run ``stripes`` (a 128-column stripe between
         at 256, so rows were misread.                                             edge neighbours, landing limits, fill and drain.                    two of 256)
   S3    A period of (0,0) marked every exact match as an alias.          high      Period (0,0) turns the alias test and the freeze off; a match       bench run ``periodic``
                                                                                   within 2 quarter-pels is never an alias.
   S4    A configuration load, or ``presetn`` alone, changed H in         high      The configuration is pending until the next stripe start, and       bench runs ``resets`` and ``stripes``
         mid-stripe, so the last rows never drained.                               the stream ports stay closed after a core reset until the reload.
   S5    An asynchronous reset assertion reached the data inputs of       medium    The reset synchronizer synchronizes assertion as well as            timing of the reset paths in ``func`` (placed run)
         synchronous-reset flops at any time, so flops reset on                    release, and the synchronized reset is timed to every flop.
         different edges during a drain.
   S6    The ``candidate_ready`` budget (212 ps) leaves out a clock       high      ``clk`` enters on the west edge beside the candidate registers,     not built yet (needs the clock tree)
         tree that started on the far edge.                                        and the budget counts insertion delay.
   ====  ==============================================================  ========  ==================================================================  =====================================================
