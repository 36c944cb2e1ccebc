r01 and r02: trial synthesis and the lane count
===============================================

The first synthesis of the full RTL at the slow corner, LVT only, registers
kept, gave these counts (synthesis log lines ``cells`` and ``area``):

.. table:: Trial synthesis

   =====  ========  =========  ==============================  ========================
   L      cells     registers  area, cells and SRAMs (um2)     placed, with spares (r01)
   =====  ========  =========  ==============================  ========================
   8      72,577    16,520     25,924                          80,588 without taps
   4      56,179    13,634     23,503                          not placed
   =====  ========  =========  ==============================  ========================

The plan sets L to 4 or 8, whichever brings the placed count nearer 82,000.
L = 8 placed at 80,588 cells (1,770 of them spares), 1,400 under the target,
while L = 4 would place at about 63,000 (r02 scaled by the same 1.11 from
synthesis to placement, an estimate). L stays at 8 (design review R9).

The write band came out at about 24,000 cells and 7,500 registers, twice the
plan's estimate of 11,000, because each bank's 256-bit valid vector costs about
4,600 flops, 4,600 gates and 4,600 read-multiplexer cells in all. The lanes came
out below the plan's 56,000, so the total stays near the plan.

r01 placed with a setup WNS of -143.4 ps. Raising the synthesis effort from
medium to high on the same netlist took the placed WNS from -257 to -119 ps and
the TNS from -36 to -9.6 ns, so the synthesis script keeps the higher effort.
