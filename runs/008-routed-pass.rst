Run 008: second full pass, with global routing moved off M2
=============================================================

This run took a clean clone of commit ``390358c`` through every stage with ``make signoff
FLOW_CORES=8 SIGNOFF_ARGS=--record`` on a new machine, so synthesis, floorplan and placement were
built again from the frozen RTL (``886a28b``), with 79,552 cells after synthesis by the sign-off's
count. Compared with run 007, the clock tree gives each SRAM a branch of its own (commit
``5a69758``), and global routing takes its layer adjustments from ``flow/pre_global_route.tcl``.

Stage times
-----------

==================================  ==========  ======================================
Stage                               Time        Note
==================================  ==========  ======================================
synthesis                           6 min
floorplan, macros, taps, grid       3.5 min
placement, resizing, legalization   23 min      global placement 13.8 min
clock tree and repair               14.2 min    repair 5.7 min
global route                        18.0 min    pin access 8.6 min, routing 4.2 min
detailed route                      3 h 0 min  8 threads, peak 32.1 GB
==================================  ==========  ======================================

Clock tree
----------

The balancing after the tree found 114 groups with mean latencies of 240.1 to 362.4 ps (with the
5% late derate), and its second round overshot the latest group to 372.9 ps. It added 343 delay
buffers. Hold repair then left -12.2 ps against its 15 ps margin (``RSZ-0064``) on a scan input
of the register file.

The repair's log line ``Inserted 5666 hold buffers`` is not the count in the database, which holds
13,945 instances named ``hold*`` (14% of all cells). Run 007 took its figure of 5,829 from the same
line, so it was most likely an undercount too; its database no longer exists to count.

Global routing
--------------

Run 007's detailed router put two thirds of its first-pass violations on M2 while the upper layers
were nearly empty, so this run lowered M2 and M3 in the global router:

==========  ===========  ==============  ==============
Layer       Adjustment   Usage, run 007  Usage, run 008
==========  ===========  ==============  ==============
M2          0.45         36.9%           42.1%
M3          0.35         32.8%           36.1%
M4          0.20         17.1%           22.2%
M5          0.15         13.4%           14.7%
M6          0.15         9.0%            8.8%
M7          0.15         5.7%            5.1%
==========  ===========  ==============  ==============

The usage is of each layer's remaining capacity. In tracks, demand on M2 fell by about a fifth
(231,000 against about 294,000) and on M3 by a tenth, and M4 took a third more. Routing converged
with no overflow after 11 extra iterations.

Timing at global route, propagated clocks, with global-route parasitics:

==================  ==========================  ===============================
Mode and corner     Setup WNS (TNS)             Hold WNS (TNS)
==================  ==========================  ===============================
func, SS            -60.0 ps (-3.66 ns)         +0.0 ps
func, FF            +184.3 ps                   -20.8 ps (-1.33 ns)
shift, FF           +5,667 ps                   +0.5 ps
==================  ==========================  ===============================

The worst setup paths run from ``u_factor.stage_step`` into the register file's write data, through
an OR3x1 that drives 16.5 fF (101 ps) and a BUFx10 with 35 loads. Their capture clock comes
through a cluster buffer 60 to 80 um from its clock gates, whose clock pin sees a 192 ps slew. The
worst hold endpoints are scan inputs in ``u_gram_buf.g_load``. The repair on global-route
parasitics is skipped (``SKIP_INCREMENTAL_REPAIR``), so these reach detailed routing as they are.

Run 007 recorded +40.3 ps setup and +39.6 ps hold for mode func at global route with placement
parasitics. Those figures had ideal clocks, because ``flow/report_timing.tcl`` did not mark the tree
as built (fixed in ``4d356ab``). With propagated clocks the same report on this run's database
reads -28.4 ps and -35.2 ps.

Detailed routing
----------------

The router finished with no violation after seven passes, in 2 h 49 min after 8 min of pin access:

==========  =======================  ==========  =======================
Pass        Run 007 violations       Run 008     Run 008 time
==========  =======================  ==========  =======================
0           25,001 (48 min)          21,262      43 min
1           3,774 (62 min)           2,746       58 min
2           not finished             1,725       28 min
3           \-                       45          16 min
4, 5        \-                       8, 8        8 and 2.5 min
6           \-                       0           14 min
==========  =======================  ==========  =======================

The first pass still left 14,083 violations on M2, against 16,438 in run 007 (eolKeepOut 6,534, Recheck 4,582, Short 1,462,
EOL 1,056, spacing 449), so lowering M2 in the global router relieved it only a little: the
crowding is at the cell pins, not in the routing channels. Six of the last eight, from the fourth pass
on, lay in the channel between the western SRAM columns (x 41 to 45 um), beside the densest
squares described below. Antenna checks found no
violation, so no repair pass was needed.

The M2 violations sit where the cells are densest. On the global-route database, counted in
10 um squares of the area that no SRAM covers, 12 of 300 squares are above 70% and 3 above 80%. The
two fullest, at 98%, lie in the channel between the western SRAM columns (x 40 to 50 um, y 100 to
120 um), and hold 768 hold buffers among their other cells. 1,894 hold buffers stand in chains
directly in front of SRAM inputs, 1,848 of them at ``wd_in``, because the SRAMs' data inputs need
about 50 ps of hold and their pins all face west.

Sign-off
--------

``make signoff`` then streamed the GDS and ran the whole sign-off command in both modes, which took
35 minutes on 8 threads and ended ``SIGNOFF FAIL``. Three checks failed on the design:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2028 s
           fail rule/M6.W.2: 88 of 'Max. vertical width of M6 : 640nm' at (46.98, 106.08) ...
   OPEN  slack        29 of 36 items passed, 445 s
           fail setup/func/SS: -0.061248 ns (at least 0), u_factor.stage_step[1][15]$_DFF_P_/QN to
                u_factor.u_ctx_rf.g_context[0].g_slot[3].word[9]$_SDFFE_PP0P_/D; 55 of 22251 endpoints miss
           fail hold/func/FF: -0.023238 ns (at least 0), u_factor.r_word[219]$_SDFF_PP0_/QN to
                u_r_buf.g_bank[1].u_bank.u_ram/wd_in[219]; 357 of 22243 endpoints miss, by 3.227 ns in all
   OPEN  electrical   8 of 13 items passed, 422 s
           fail slew/func/FF: 19 pins over; worst _109621_/B2 0.3282 ns (at most 0.32)
           fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[5], ...

The hold misses at SS (-17.4 ps) and TT (-8.2 ps) are on scan inputs from ``scan_in[5]``, and
shift mode repeats func's hold misses, because the scan inputs' hold is timed in both. Thirteen
checks (gatesim, equiv, rtl, grid, routing, antenna, power, ir, lvs, corners, parasitics, clocks,
sdc, constrained, exceptions) failed only on their rows in ``signoff/pending``, which still said
they could not run: each row that no longer fails is an error. The lock check was N/A, because the
clean clone had no locked copy beside it. The figures went to ``runs/signoff.csv`` (``--record``):
73.1 mW on the workload at TT, IR drop 2.0% on VSS and 1.6% on VDD fed at the M9 pins, 12,514 um2
of cells, 568,256 um of wire and 907,514 vias.

The M6.W.2 markers are 0.054 x 1.574 um, under every M8 strap (1.6 um wide) where an M5 strap
crosses it: pdngen stacks the vias from M5 to M8 and leaves an M6 shape as tall as the M8 strap,
while M6 runs east to west and may be at most 640 nm wide across that direction. The deck ran on
83 of 414 windows, so the die holds several times 88. The grid has to be changed, and the whole
flow run again.

With ``signoff/pending`` rewritten, a second run of slack, electrical, power, ir and record on the
same database (``--only``, commit ``aeb5d84``) gave OPEN for slack and electrical and PASS for the
rest, so the rows now cover what fails. drc was not run again.

The scan ports fail ``port_buffers`` because the chains are stitched after placement, once the
flow has already buffered the ports.

Own checks
----------

On the final database and its parasitics (``6_final.spef``):

===================  ==========================================================  =======
Check                Figure                                                      Result
===================  ==========================================================  =======
four-state           no control output unknown after reset                       pass
scan shift           9 chains, 10,291 flip-flops, no error                       pass
clocks, SS           293.1 / 323.6 / 362.6 ps, skew 69.5 ps, latest an SRAM      insertion missed
clocks, FF           207.2 / 231.0 / 272.6 ps, skew 65.3 ps                      pass
utilization          56.9% of cells and SRAMs, 57.2% placed with taps            \-
SLVT share           2.8% (2,582 of 93,502 cells)                                pass
register file       write ports -61.2 ps of setup at SS, all else positive      missed
===================  ==========================================================  =======

The register file's report is in ``runs/008/rf_slack.txt``. Its worst write path is the sign-off's
worst setup path, with the same slack, so the flow's extraction and the sign-off's agree there. The
SPEF left 898 drivers unannotated in the clock checks, which were not looked into.

After the run
-------------

Three changes were made to the tree stage from this run's placement, and are committed for the
next run without routing yet:

============================================  ==============  ==============  ==============
Tree stage, M5 clock wires, no derates        ``5a69758``     ``9410b29``     ``b0a9765``
============================================  ==============  ==============  ==============
SS insertion, skew                            363.6, 48.6 ps  329.3, 42.0 ps  337.5, 73.0 ps
FF insertion, skew                            274.5, 54.0 ps  245.5, 48.6 ps  235.9, 38.8 ps
delay buffers                                 343             314             not counted
hold buffers                                  13,945          10,724          5,341
============================================  ==============  ==============  ==============

``9410b29`` plans the clock gates' tree from their registers' centroids, where the tree builder
moves them anyway, and keeps each cluster buffer beside its gates. ``b0a9765`` keeps each clock
gate's flops together in the scan chains, which cut the cross-gate scan links below the hold
margin from 3,218 to 43, and clocks the SRAMs 45 ps ahead of the registers, because the SRAM's
55 ps hold check exceeds a flop's clock-to-output while the SRAM inputs had 182 ps of setup slack
or more. The first column is run 008's own tree. Its clock figures were measured before hold repair on run
007's placement, which this run's flow rebuilt from the same commit, and its buffer counts are
run 008's.

``make eco`` (``e5ac646``) is a first ECO stage on the routed database. It is not yet part of
``make signoff`` and has not routed this block to the end.

Not done in this run: an ECO round, a sign-off run with ``--seed`` on other DRC windows, and any
check of the 898 unannotated drivers.

