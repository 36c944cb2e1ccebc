r05: first whole sign-off run
=============================

r05 ran ``signoff run signoff/vct.toml`` on the layout built from the RTL with
the write band's P0 register and two-step valid read. 27 checks passed. Setup
at SS was +5.5 ps, hold at FF +7.6 ps, clock skew 29.5 ps, port skew 20.7 ps,
static drop 1.24 %, coverage 99.7 % of lines and branches, and the router and
DRC checks found nothing.

Two checks failed, neither on a design fault:

.. code-block:: text

   FAIL  rtl     6 of 16669 registers' next states differ from the RTL:
                 u_write_band.bank[0].read_group_select[0..3], u_write_band.drain_here[0] ...
   ERROR record  runs/signoff.csv has no row for vct-a0

The write band's RTL was edited again while the run went on (the drain-open
rework), so the layout was older than the RTL that the ``rtl`` check read, and
a rebuild of the placement for a picture overwrote the synthesized netlist
during the run. The record check needs a run with ``--record``. r06 repeats
the run on one frozen tree.
