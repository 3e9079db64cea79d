Run 007: first full pass with the designed clock tree
=====================================================

This run took a clean clone of the repository towards GDS with ``make signoff``
(``FLOW_CORES=8``). The netlist is that of runs 004 and 006 (RTL of commit ``886a28b``). Synthesis
to detailed placement ran at commit ``f8d7014``, the clock tree at ``631aa37`` and global and
detailed routing at ``f944db2``; each later commit changed only stages that had not run yet.
Detailed routing had not finished when this record was written, so there is no GDS, no whole
sign-off run and no figure from extracted parasitics yet.

Clock tree
----------

Run 005 showed that the tree builder's own trunk and its balancing of the clock gates against the
registers cost 453 ps of insertion and 129 ps of skew at SS. Three trial trees, estimated with M5
clock wires at SS without derates, led to the structure in the floorplan document. The first was
built on the detailed placement of the netlist of commit ``9d96daf``, the others on this one.

========================================================  =====================  ============
Tree                                                      Unbalanced latency     Note
========================================================  =====================  ============
trunk of three buffers, tree builder for the gates        up to 435 ps           gates' tree 120 to 160 ps
trunk of two buffers, gates in a 3 x 3 grid of clusters   253 to 366 ps          one cluster held 36 gates
clusters of at most 8 gates, large gates on their own root 264 to 342 ps          chosen
========================================================  =====================  ============

The trunk reaches the centroid (108.2, 75.4 um) in 65 ps. The balancing after the tree put 313
BUFx4 buffers in front of 105 of the 108 core_clk groups, and brought the group means from 280 to
358 ps to within 345 and 369 ps (these figures carry the 5% late derate). Repair after the tree
then inserted 5,829 hold buffers, against 10,499 in run 005, and ended with setup +2.0 ps and hold
+10.9 ps in the flow's own mode.

``make check-clocks`` on the global-route database, with clock wires estimated on one layer and
no derates (``QRD_CLOCK_LAYER``; the routed figures will replace these):

==========================  ===================================  ========  ==================
Estimate, corner            Latency min / mean / max (ps)        Skew      SRAM clock pins
==========================  ===================================  ========  ==================
M5 wires, SS                310.5 / 341.3 / 408.6                98.1 ps   369.5 to 408.6 ps
M5 wires, FF                216.0 / 241.5 / 292.4                76.4 ps   256.6 to 292.4 ps
M3 wires, SS                346.6 / 390.1 / 455.8                109.2 ps  414.4 to 455.8 ps
platform's 51 ohm/um, SS    376.7 / 430.8 / 495.4 (tree stage)   118.7 ps  447.7 to 495.4 ps
==========================  ===================================  ========  ==================

Both limits are still missed at SS. The SRAM clock pins are the latest sinks by 30 to 70 ps: each
hangs on the nearest register leaf, up to 45 um from its driver, and the balancing counts the six
SRAMs in the mean of the 4,138 ungated sinks, where they do not show. Without them the spread of
the registers is about 60 ps. The earliest sinks (``u_r_buf.g_fetch``) are a leaf cluster of the
ungated branch that the balancing cannot reach either.

Two later trees were tried on the detailed placement of this run, without routing. A BUFx4 beside
each SRAM clock pin, driven from the net above the nearest register leaf, took 52 to 65 ps itself
(the SRAM clock pin loads it heavily, and its input slew was 91 to 115 ps), so the SRAMs became the
latest group and the others were delayed to 453 ps. A BUFx16f beside each pin, all six on a BUFx24
root at the trunk's end and balanced as groups of their own, was kept (commit ``5a69758``). With
M5 clock wires estimated and before hold repair it reads:

==========  ===================================  ========  ==================
Corner      Latency min / mean / max (ps)        Skew      SRAM clock pins
==========  ===================================  ========  ==================
SS          315.0 / 345.5 / 363.6                48.6 ps   347.3 to 352.9 ps
FF          220.5 / 245.8 / 274.5                54.0 ps   255.0 to 274.5 ps
==========  ===================================  ========  ==================

Skew now meets its limit by that estimate, and insertion misses 350 ps at SS by 13.6 ps. The
routed database of run 007 was built before this change.

Routing
-------

Global routing converged with no overflow after nine extra iterations (M2 36.9%, M3 32.8%, M4
17.1%, M5 13.4%, M6 9.0%, M7 5.7%). Its repair on global-route parasitics was tried once: it took
24 minutes, and the incremental reroute after it had not ended after another 30 minutes, so that
run was stopped and ``SKIP_INCREMENTAL_REPAIR`` set (commit ``f944db2``). Without that repair the
flow's own report at global route reads setup -84.9 ps and hold -24.6 ps in its own mode, where
``scan_en`` is free and its fan-out to every scan enable is timed at 941 ps. In mode ``func``,
timed at SS with placement parasitics, the same database has setup +40.3 ps (in the diagonal
update's second stage) and hold +39.6 ps.

Detailed routing took 8.5 minutes of pin access and 48 minutes for its first pass, which ended
with 25,001 violations, two thirds of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1366      0    306      0    157      0     16
   Metal Spacing      247    540      0    903      0    230      0     73
   Recheck             20   4760      0   2790      0    500      0     67
   Short                0   2137     61    395     21    245     26     82
   eolKeepOut           0   7635      0   1003      0    827      0    108
   elapsed time = 00:47:40, memory = 26682.52 (MB)

The second pass took 62 minutes and left 3,774 violations (M2 1,799, M3 895, M4 601; peak memory
31.9 GB), and the third was under way when this record was written. At that rate the router and
the sign-off run do not fit in the time left, so the router goes on unattended and its result is
not recorded here. The M2 crowding around pins is the first thing to relieve before the
next attempt (a higher global-route adjustment on M2, or more space between cells), judged at
global route. The placement picture (``runs/placement.png``, drawn from the global-route
database) shows where the rows are fullest: in the Gram channel between the two western SRAM
columns and along the west edge behind the channel stream's pins. Both were lighter at global
placement (run 004), so the cells added by the tree and repair filled them; which kinds of cell
they are was not counted.

Other checks
------------

On the clock-tree database, ``make check-scan`` shifted a pattern through all nine chains (10,291
flip-flops) with no error, ``make check-slvt`` counted 2.7% SLVT cells (2,545 of 93,917, the tree
buffers and clock gates), and ``make check-4state`` passed on the RTL. ``make check-scan`` first
failed on this database because the trunk buffers carried the names of the nets they drive, which
a netlist cannot declare twice (fixed in ``631aa37``). ``make ci`` passed on a clean clone of
``ec7d0ca`` in 37 minutes.

Not run: the detailed-route, fill and final stages, the GDS, ``signoff run`` on the whole
configuration, ``make check-rf-slack`` (it needs the signed-off parasitics) and ``make views``.

Corrections
-----------

Run 008 found two figures above to be wrong. The mode ``func`` slack at global route (+40.3 ps
setup, +39.6 ps hold) was timed with ideal clocks, because ``flow/report_timing.tcl`` did not mark
the tree as built; with propagated clocks run 008's database of the same placement read -28.4 ps
and -35.2 ps. The 5,829 hold buffers came from the repair's ``RSZ-0032`` line, which in run 008
said 5,666 while its database held 13,945, so run 007's count was most likely low as well.
