Run 005: first pass through the clock tree and global routing
=============================================================

This run took the trial netlist past global placement for the first time, in a work folder of its
own (``build/flow-full``), with the hooks of commit ``9d96daf`` in an earlier form. Its netlist
was synthesized from a work tree between commits ``2c6a2f0`` and ``f9610d5``, not from a
committed state, so its figures show the causes to fix, not the block as it stands. Detailed
routing was stopped during its first pass, so there is no routed database, no GDS and no whole
sign-off run.

=====================================  ==========  ====================  =================
Stage                                  Run time    Setup WNS / TNS       Hold WNS
=====================================  ==========  ====================  =================
resize, scan chains stitched           4:31        -27.2 ps / -0.80 ns   \-
detailed placement                     4:09        -25.1 ps / -0.73 ns   \-
clock tree and repair at SS and FF     16:53       +0.06 ps              -30.6 ps / -0.63 ns
global route, no repair                17:22       -60.6 ps / -9.39 ns   -30.4 ps / -1.08 ns
detailed route                         stopped     \-                    \-
=====================================  ==========  ====================  =================

Figures up to global route are the flow's own, at SS in its own mode. Timed again in mode ``func``
with placement parasitics, one corner at a time, the global-route database gave setup -10.0 ps at
SS and hold -47.4 ps at FF, the worst hold paths running from ``scan_in[0..2]`` into the first
flip-flop of their chains. Global routing converged with no overflow after ten extra iterations;
the overflow it started with sat at the mouth of the Gram channel and under the lower Gram banks
(x 20 to 60 um, y 80 to 120 um). Layer use was M2 36.9%, M3 32.0%, M4 16.7%, M5 12.3%, M6 8.8%,
M7 5.3%. Hold repair added 10,499 buffers and ended with RSZ-0064. Detailed routing needed 9 min
of pin access and was 30% through its first pass after 8 min, with 4,772 violations and 20.9 GB
of memory, when it was stopped.

Scan
----

Eight chains of 1,250 to 1,253 flip-flops on ``core_clk`` and one of 269 on ``ring_clk``. No chain
ends on a synchronizer's first stage, and the sign-off check ``crossings`` passed (7 of 7 items).
``make check-scan`` shifted a pattern through all nine chains of the clock-tree database and
passed.

Clock tree
----------

Over every register and SRAM clock pin of the global-route database:

================  ================================  ========  ===================
Clock, corner     Insertion min / mean / max (ps)   Skew      SRAM clock pins
================  ================================  ========  ===================
core_clk, SS      324 / 388 / 453                   129 ps    411 to 436 ps
core_clk, FF      210 / 249 / 293                   83 ps     266 to 289 ps
ring_clk, SS      105 / 107 / 109                   4 ps      \-
================  ================================  ========  ===================

Both core_clk limits are missed (350 ps and 80 ps). Running the tree alone again showed three
causes:

* The tree builder makes its own trunk from the southwest pin, which costs about 137 ps against
  the 70 ps of the plan.
* It puts the 110 clock gates on its macro tree and balances that tree against the register tree
  with 52 delay buffers, up to five in series on one branch (about 190 ps).
* Each clock gate with its two or three buffer levels adds about 100 ps.

Neither ``-balance_levels`` nor ``-delay_buffer_derate 0`` changed the result, and removing the
delay buffers after the tree took the skew only from 130 to 136 ps. The skew drove the 10,499
hold buffers. The next run builds the planned trunk on M6 and M7 to the centroid of the sinks and
the gated nets from its end (``-clk_nets``), then repairs hold again.

Three of the inferred clock gates had their enable folded to a constant 1 by synthesis. The timer
passes no rising edge through such a gate, so their 96 registers were untimed and left out of the
balancing. ``flow/pre_cts.tcl`` now removes them before the tree (commit ``f8d7014``; run 006
says why not earlier).

Sign-off on the global-route database
-------------------------------------

With ``--only`` on ``5_1_grt.odb``: ``placement``, ``size`` (79,276 cells), ``structure``,
``crossings`` and ``macros`` passed. ``grid`` failed because 36,818 supply pins of cells that the
tree and repair added were on no net, which the final stage's ``global_connect`` would join.
``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained`` and ``exceptions``
could not run ("extraction found no routed net"). The other checks were not run.

The SLVT share was 2.4% (2,330 of 95,602 cells, 2,232 of them clock cells).
