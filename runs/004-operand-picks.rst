Run 004: registered operand picks
=================================

Commit ``886a28b`` registers the operand selects of the off-diagonal update one cycle ahead as
one-hot picks, because every failing endpoint of run 003 was behind that selection. ``make ci``
passed on a clean clone in 37 min 12 s. On the placed database, in mode ``func`` at SS with the
same derates and uncertainty as run 003:

.. code-block:: text

   mode func: setup WNS 52.7 ps, TNS 0.0 ns, hold WNS 10.6 ps
   cells 81533, area 11221 um2, SLVT 0 (0.0%), LVT 81533

====================================  ===============  ===============
Figure                                Run 003          Run 004
====================================  ===============  ===============
setup WNS                             -7.2 ps          +52.7 ps
setup TNS                             -0.0 ns          0.0 ns
hold WNS                              +10.7 ps         +10.6 ps
cells after synthesis                 79,282           79,558
utilization, as the flow counts       53.4%            53.5%
utilization, placed                   53.8%            53.5%
scan flip-flops                       10,282           10,291
====================================  ===============  ===============

The worst paths now end in the Gram array's row sums and in the register file's entry words,
behind the write-data selection of ``factor`` (``u_factor.stage_step[2][2]`` to
``u_ctx_rf.g_context[*].g_slot[2].word[23]``). The write ports are the next to watch: a
clock-tree database of the previous RTL gave them only 1.6 ps of setup slack at SS
(``make check-rf-slack`` with estimated parasitics).

The placement picture ``runs/placement.png`` now comes from this database.
