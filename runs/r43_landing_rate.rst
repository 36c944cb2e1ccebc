r43: landing-rate runs on the A0, B0, C0 and C1 sources
=======================================================

The landing path was mended in every stepping at commit d8497b4, and the
specification's landing rate (*Tracker specification*, section Throughput)
was then held only by the C1 bench, at W + 1 cycles a row. The rate test now
runs on the sources of A0, B0, C0 (which D0 shares) and C1 (which D1 shares),
each in a copy of its own bench, against a limit that the bench computes from
the stream. The released bench and B0's bench patch stay as they are. The
rate test reaches A0's bench and B0's patched bench (for B0 and C0) through
``tests/landing_rate/bench.patch``, and C1's bench has it in
``eco/c1_bench.patch``.

The case of ``tests/cases/landing_rate/rate`` has seven stripes of 16 rows.
Every track and candidate carries the vector (0, y) with confidence 500 and
cost 10, and y repeats by column:

.. table:: Rate stripes

   ======  ========  =====================================================
   stripe  W         rows down, by column
   ======  ========  =====================================================
   0, 1    60, 256   1, 0 (even columns one row down)
   2, 3    60, 256   0, 1 (odd columns one row down)
   4, 5    60, 256   1, 0, 1, 9 (column mod 4, the last dropped)
   6       60        9, 2, 1, 2, 9, 2, 9 (column mod 7, 9 dropped)
   ======  ========  =====================================================

The seven-column stream at W = 256 is left out, because its 4,096 blocks
would take the case past the bench's limit of 16,384 blocks. Each row of rows
4 to 11 is timed from the intake of its first block to that of the next
row's. Its limit is W + 1 plus the count of its landings that follow one into
their bank by exactly 3 cycles at one block a cycle, with the row slot before
column 0. The bench counts them from the expected vectors, and
``tests/landing_rate/generate.py`` prints the same counts (0 a row in stripes
0 to 5, 8 a row in stripe 6). The generator also runs the model for A0, B0 and
C1 and requires the three to give the same files.

Runs
----

``make landing-rate`` and ``make landing-rate-bad`` were run in a working
build, each bench built at 4 threads. ``landing-rate-bad`` puts the landing
queue and write band of commit 2eb5348 (before the mend) back into a copy of
each stepping's sources, with ``tests/landing_rate/a0.patch`` for A0 and B0,
``c0.patch`` for C0 and ``c1.patch`` for C1's own two-slot band, and passes
only where the run matched every vector, drained record and end register and
then failed on its cycles a row.

.. table:: Cycles a row, mean of rows 4 to 11

   ====================  ======  ======  ======  ======  ======  ======  ======
   sources               0       1       2       3       4       5       6
   ====================  ======  ======  ======  ======  ======  ======  ======
   limit                 61      257     61      257     61      257     69
   A0, B0, C0 before     89.5    383.5   61      257     62      258     70
   C1 before             61      257     61      257     73      318     75
   A0, B0, C0, C1 now    61      257     61      257     61      257     69
   ====================  ======  ======  ======  ======  ======  ======  ======

The figures before the mend equal those of the cycle model
(``make landing-model``). The even phase alternates 101 and 78 cycles a row at
W = 60 and 493 and 274 at W = 256. Every row of the mended sources takes
exactly its limit.

::

   landing rate cases: PASS on A0, B0, C1
   landing rate a0: PASS
   landing rate b0: PASS
   landing rate c0: PASS
   landing rate c1: PASS
   BENCH FAIL: landing rate: 40 rows took more cycles of candidate intake than their limit
   landing rate a0-bad: PASS, the landing path of before the mend failed on its cycles a row alone
   landing rate b0-bad: PASS, the landing path of before the mend failed on its cycles a row alone
   landing rate c0-bad: PASS, the landing path of before the mend failed on its cycles a row alone
   landing rate c1-bad: PASS, the landing path of before the mend failed on its cycles a row alone

A0, B0 and C0 fail 40 rows before the mend, and C1 fails 24.

Times
-----

Each landing-rate bench is compiled without optimization, as the C0 bench
is. A0's, B0's and C0's built in about 2 minutes each and C1's in 6.6, and
each rate run took 1.3 s to 1.8 s of processor time. ``make landing-rate``
took 13.1 minutes of wall time from no bench build, and
``make landing-rate-bad`` 11 minutes, so both run in ``make signoff`` and not
in CI, where the C1 bench keeps the rate stripes.

The C1 bench's stripes run ends with the same seven stripes, at 61, 257, 61,
257, 61, 257 and 69 cycles a row. It took 2.01 s of processor time, and the
bench's 12 runs took 33.83 s together against their limit of 40 s, at a
machine load of about 13 to 19 on 15 cores, which leaves 6.2 s.

::

   +test=stripes                    PASS       2.01  cycles_per_row_stripe0_w60 61.00 row_limit_stripe0_w60 61.00 ...
   c1 bench: the workload run took 2.01 cycles a block (C0: 2.01)
   c1 bench: 12 runs, 0 failed, 33.83 s of processor time together (limit 40 s)

Not run
-------

D0's and D1's sources were not run, because they are C0's and C1's. The rate
test was not run in the four-state simulator. The sign-off's bench group was
not run on the C1 configuration, whose design file now also lists
``tests/cases/landing_rate``, and ``make signoff`` was not run. The C1 rate
case of ``tests/cases/c1/rate`` (four stripes) is still written and checked by
``make c1-cases`` but no longer read by the bench.
