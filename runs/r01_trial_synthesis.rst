Run r01: trial synthesis and the choice of ranks per cycle
==========================================================

The whole design, every unit and all 16 macros, was synthesized at full
size with ``make synth`` at ``RANKS_PER_CYCLE`` 1 and 2, from the RTL of
commit a6bc065 with R passed on the command line. Synthesis maps for delay
at the slow corner with LVT, RVT and SLVT cells, inserts clock gates and
maps every flop to a cell with a scan twin.

.. list-table::
   :header-rows: 1

   * - R
     - cells
     - cells without buffers and ties
     - area (um2, macros included)
   * - 1
     - 106,130
     - 96,339
     - 28,200
   * - 2
     - 111,864
     - 103,148
     - 29,000

From the report (R = 1)::

   106130 2.82E+04 cells

R = 3 was not synthesized, because a result word of three symbols with
their end positions needs 66 bits and the result buffer holds 46.

Both counts are about twice the plan's estimate of 50,000. About 15,500
of the cells are flops: the move-to-front list and its lookahead (3,100),
the limit registers (2,400), the held list start of the next block
(2,048) and the four lanes (1,300 each). None of these depends on R.

R = 1 comes nearest 50,000 and is set in ``rtl/taree.sv`` and
``flow/config.mk``. The throughput requirement then becomes 0.9 symbols a
cycle. The bench measured 0.982 at R = 1 and 1.708 at R = 2 on the
workload, so R = 2 would also have missed its own target of 1.8 (the
cycle model predicts 1.813 at R = 2). The locked limit of 1.8 assumes
R = 2 and is listed in signoff/pending.

Not checked in this run: the SLVT share, which is judged on the final
netlist.
