r04: placed timing by unit
==========================

r04 placed the netlist with the instantiated hook cell and the reset
synchronizer's kept bypass terms. Setup at SS with ideal clocks missed in three
places only (worst endpoint per unit pair, from the placed database):

.. code-block:: text

   u_landing_queue -> u_landing_queue  105 endpoints  -119.1  head_entry[95] -> head_entry[27]
   u_write_band    -> u_write_band       1 endpoint    -93.7  bank[15].read_column[1] -> p2_read_bit
   u_evaluation    -> u_evaluation       3 endpoints   -32.2  u_track_update/side_delay[350] -> s2_down_room[2]

The lane array, the window and the SRAM read multiplexer all met.

The landing-queue path runs from the head row through the 18 row-register
compares, the clean-bank and port checks and the take into the enable of the
97-bit head register and the queue pointers, about 25 gate levels. The
valid-bit path reads a 256-to-1 and then an 18-to-1 multiplexer in one cycle,
with 130 loads on each read-column bit.

The fix gives the write band its own P0 register with the clean-bank match and
the port-busy flag computed one cycle ahead, so the advance from P0 is a few
gates from flip-flops, and reads the valid vector in two steps, a 16-bit group
in P0 and the bit in P1. Both keep the port rule and the bypass order of the
specification. The track-update path was shortened in the same round.

.. table:: Before and after (placement, SS, ideal clocks)

   ====================  =========  ===========
   figure                r04        r06
   ====================  =========  ===========
   WNS (ps)              -119.1     +10.1
   endpoints missing     109        0
   P2 select reserve     201.8 ps   204.0 ps
   ====================  =========  ===========
