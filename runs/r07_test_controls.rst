r07: test controls free in the layout, corners named, scan order by leaf
=======================================================================

r07 rebuilt every stage after three changes and ran the sign-off's ``slack``,
``electrical`` and ``clocks`` checks on its layout. It decided the slew miss
of run r06 and the scan order, and showed how far the flow's timing and the
sign-off's differ.

Slew
----

The 12 pins over the limit in r06 all hang on the scan enable tree
(``scan_en`` port, its buffer, two inverters and a chain of six buffers, then
``rebuffer3464``, an INVx1 with 11 loads and 14.8 to 20.4 fF). In both modes
the constraints hold ``scan_en`` at a constant by case analysis, so the flow's
timer propagated no slew on that tree and its repair saw nothing to mend,
while the sign-off reads the slew of every pin. The flow now times its own
constraints (*layout*), with ``scan_en`` and ``test_mode`` free. Before the
first repair the tree reads 157 ns at the slow corner, and repair brings every
pin under the limit:

.. code-block:: text

   placed: ss slew and capacitance
   u_write_band/bank[2].u_valid_vector/valid[52]$_DFF_P_/SE  320.0 157220.3 -156900.3 (VIOLATED)
   repaired: ss slew and capacitance
   _117809_/A2                           320.0  286.8   33.2 (MET)

The sign-off's electrical check passed on r07, 13 of 13 items.

Corners
-------

Every report in the flow names its scene (``ss`` or ``ff``), and the worst
slew and load are printed at both corners before and after each repair. The
setup repair starts from the slow corner's figure, as its first row shows
(placement stage of run r15):

.. code-block:: text

   repaired: ss setup worst -222.1 total -263206.0, hold worst 11.4 total 0.0
   repaired: ff setup worst 28.2 total 0.0, hold worst -0.1 total -0.1
          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -222.125 |  -263187.8 |   3880 | ...

On the routed layout of r07 the flow's extraction read +0.0 ps of setup at
SS, and the sign-off -4.1 ps, on the candidate input ``candidate_data[238]``
to ``u_candidate_input/entry0[238]`` (14 endpoints, 22 ps in all). Timed in
the flow on the sign-off's own parasitics the same path reads +1.5 ps, so the
difference lies in the delay calculation at the port, not in extraction. The
ECO stage now repairs setup to 8 ps of slack. Run r10, with that margin,
passed the sign-off's slack check (36 of 36 items).

Scan order
----------

The chains were stitched by location after the first placement, so a shift
path changed clock leaf at about 7,300 of its 16,681 steps. The clock tree
stage now stitches each chain again once the tree is built. A chain keeps its
flip-flops and its first and last ones, and its leaves follow a U (north on
the west half, south on the east half), each leaf's flip-flops in nearest
order.

.. table:: Hold buffers, final layout

   ===========================  =======  =======
   hold buffers                 r06      r07
   ===========================  =======  =======
   all                          5,936    2,908
   ending on a scan input       3,729    588
   ending on a data input       1,037    1,208
   ending elsewhere (SRAM pins) 1,170    1,112
   ===========================  =======  =======

Leaf changes per chain fell to 6 to 90, and steps into a leaf clocked more
than 5 ps later from 411 to 61 in all. The scan shift check and sign-off hold
at FF and SS are read on the final run (r16).

What was not run
----------------

r07 ran no DRC, LVS, IR or function checks. Its global routing overflowed
badly (3,710 edges), because it also cut M5 to M7 over the macros; that cut
was taken back in r08.
