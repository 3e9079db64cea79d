Run 010: SRAM clock branch and a working ECO route
==================================================

This run took a clean clone of commit ``75c4274`` through every stage with ``make signoff
FLOW_CORES=8 SIGNOFF_ARGS=--record``, beside the locked limits. Against run 009 it changes the
clock tree (``ec47a25``, ``75c4274``) and, for the ECO stage, the clearing of stored guides.
Synthesis, floorplan and placement had the same inputs as in run 009.

Clock tree
----------

Run 009's SRAM pins arrived 70 ps ahead of the register mean at SS and spread over 36 ps among
themselves. The cause was where the branch buffers stood. ``add_buffer`` pushes a buffer that
lands on a macro to just below it, and an SRAM's clock pin sits at the top corner of its pin edge,
so the buffer of each upper SRAM slid past the SRAM below it to y = 73.7 um, 50 um from its pin.
Those last nets took 46 to 103 ps at SS, on a BUFx16f driving a long M4 and M5 wire into the
SRAM's pin, and the placement's estimate missed them by up to 41 ps either way:

=============================================  =====================  =====================
SRAM clock pin at SS                           Run 009                Run 010
=============================================  =====================  =====================
branch buffer to pin, routed                   46 to 103 ps           about 25 ps
estimate at the tree stage (placement)         284.2 to 300.3 ps      group means 317.6 to 323.2 ps
global-route parasitics                        231.6 to 276.9 ps      303.9 to 305.9 ps
flow's extraction                              225.3 to 262.8 ps      276.8 to 278.1 ps
=============================================  =====================  =====================

The first three rows are OpenSTA on the flow's databases without derates, the last on the flow's
own SPEF.

Each branch buffer now stands beside its pin, outside the pin edge. One net from the trunk's end
to all six then left 168 to 204 ps of slew at TT (global-route parasitics), so the branch became a
small tree: a side buffer halfway from the trunk's end to each side's SRAMs, a column buffer for
each column, and the six branch buffers, all on M6 and M7 with the trunk's rule. A register that
the tree builder had left on a branch net 88 um from its driver (run 009's 89 ps clock slew)
moves to the nearest leaf buffer on that net. The SRAMs are aimed 15 ps ahead of the latest
register group instead of 45, because at global route the registers alone spread over 57 ps.

Results of the tree, from ``make check-clocks`` on the final database and sign-off's ``clocks``:

=====================================  ======================  ======================
Figure                                 Run 009                 Run 010
=====================================  ======================  ======================
insertion and skew at SS               318.1 ps, 103.6 ps      315.1 ps, 60.3 ps
insertion and skew at FF               219.9 ps, 60.1 ps       214.9 ps, 42.6 ps
SRAM clock pins at SS                  214.6 to 250.2 ps       263.6 to 264.9 ps
clock slew at TT (limit 60 ps)         89.35 ps                39.2 ps
delay buffers, hold buffers            294, 4,936              299, 5,293
=====================================  ======================  ======================

The SRAMs now sit within the registers' own spread (254.7 to 315.1 ps at SS), so the skew is the
registers'. Their inputs lost about 30 ps of clock advance, and hold repair after the tree added
357 buffers. The clock trunk's rule now doubles the spacing alone, and sign-off's drc found no
marker in its 83 windows, where run 009 had 32 of M6.W.3 and M7.W.3.

Stage times and routing
-----------------------

Global route needed 5 extra iterations to no overflow
(run 009: 4) and 701,475 um of wire. The flow's own timing at global route, mode flow at SS,
was -64.9 ps (run 009: -57.9 ps), and hold was met (+7.3 ps, against -8.9 ps).

=========  =====================  ==========  =====================  ==========
Pass       Run 009 violations     Time        Run 010 violations     Time
=========  =====================  ==========  =====================  ==========
0          21,772                 37 min      21,668                 46 min
1          2,376                  60 min      2,384                  63 min
2          1,288                  31 min      1,447                  30 min
3          37                     13 min      28                     13 min
4 to 6     4, 4, 0                7 min       3, 3, 0                3 min
=========  =====================  ==========  =====================  ==========

Detailed routing took 2 h 35 min on 8 threads (peak 29.8 GB). The first pass shared the machine
with a CI run.

Sign-off before the ECO
-----------------------

SIGNOFF FAIL, 24 checks passed. ``drc`` and ``clocks`` failed only because their pending rows
no longer failed, and ``rebuilt`` because the committed views are run 009's. Open:

- ``slack``: hold -5.6 ps at SS, -5.3 ps at TT, -5.0 ps at FF, in both modes, on one of 22,505
  endpoints, ``scan_in[4]`` to ``u_factor.u_inv_sqrt.square_carry_s4[11]`` SI. Setup +12.8 ps at
  SS, +140.2 ps at TT, +198.2 ps at FF.
- ``electrical``: 70 pins over 0.32 ns at SS (0.407 ns worst at ``u_stream_in.beat_last`` SE),
  42 at TT, 43 at FF, all on the two scan-enable nets of run 009.

Power 73.4 mW on the workload at TT, IR drop 2.53% on VDD (at ``core_clk_sram_1_buffer``) and
2.13% on VSS. The project's checks passed: four-state, scan (9 chains, 10,422 flip-flops), clocks,
SLVT (3.1%) and the register file's ports at SS and FF.

ECO stage
---------

The ECO ran at ``978d296`` on this database, in a second checkout whose flow folder is run 010's.
Its repair read the parasitics of its own extraction and found what sign-off found:

.. code-block:: text

   before func  setup SS  WNS     12.8 ps  TNS     0.000 ns      0 endpoints
   before func  hold  SS  WNS     -5.3 ps  TNS    -0.005 ns      1 endpoints
   before func  hold  FF  WNS     -6.6 ps  TNS    -0.007 ns      1 endpoints
   eco: 2 nets over the slew limit on extracted parasitics
   eco: 0 cells sized, 6 added (6 buffers), 0 removed (0 buffers), 0 moved by the legaliser

It split the two scan-enable nets (``eco_slew_buffer_0`` and ``_1``), and repair added two wire
buffers and two hold buffers, 11 nets to route. The first attempt at its route was stopped at
10% of the first pass to leave memory for the sign-off run, and was started again from the same
repaired database. Its first pass took 45 minutes on 6 threads and ended with 765 violations in
the router's report, most of them the false alarms described below. The stage had asked for one
pass with ``-droute_end_iter 1``, but the router then started a second (744 violations at 30%,
728 at 60%), because its last pass is numbered from 0. The stage now passes the count less one
(``1318c70``), which has not been run yet. The two passes took 96 minutes in all and left 625
violations, none of them on a net that the ECO routed, and no antenna violation:

.. code-block:: text

   eco: router violations 625, 0 of them on changed nets; antenna violations 0
   Error: eco_route.tcl, 95 eco: some nets are not routed

The stage then stopped, because ``design_is_routed`` found nets without a route. The repaired
database has 12 signal nets of two pins or more without a wire. Eleven are the repaired nets,
with guides; the twelfth, ``scan_in_4_buffered``, had neither wire nor guides. It is the net
from the scan input's buffer to the one hold endpoint: repair came out with its two pins and
cells as before, so it was not on the list of changed nets, but its wire was gone, and clearing
the guides of unchanged nets left the router nothing to route it by. ``flow/eco.tcl`` now routes
again every signal net without a wire (``7bb2dc6``), and before writing the database fails if a
net to route has no guides. That check, run on the repaired database with the guides of
``scan_in_4_buffered`` cleared by hand, stopped with::

   Error: demo.tcl, 11 eco: 1 nets to route have no guides: scan_in_4_buffered

and passed on the database as the stage wrote it.

Third attempt, one pass (``7bb2dc6``, 8 threads): repair as before, 12 nets to route, in 6.9
minutes. The router's single pass took 43 minutes (peak 27.7 GB) and left 764 violations, 139
of them on changed nets: 50 shorts and 54 unfinished rechecks among them, nearly all on the two
split scan-enable nets and their new branches (``eco_slew_buffer_1_net`` 43, ``net9971`` 35,
``net9996`` 28, ``eco_slew_buffer_0_net`` 26):

.. code-block:: text

   eco: router violations 764, 139 of them on changed nets; antenna violations 0
   Error: eco_route.tcl, 100 eco: 139 violations on changed nets, listed in .../6_eco_changed_drc.rpt

The second attempt's second pass had cleared the same kind, so the stage now runs two passes
unless told otherwise (``8068a93``). The ECO on this database was not routed again: run 011 builds the same base database from a
clean checkout with the ECO stage included, and a detailed route needs 27 to 30 GB, so the two
could not share the machine.

Why run 009's ECO route failed
-------------------------------

Run 009's ECO route reached 942,906 violations by 30% of its first pass. Two causes were found
on run 009's database, each by a route of its own on 8 threads:

==========================================================  ===========================
Database and route                                           Violations at 30% of pass 0
==========================================================  ===========================
ECO database, every net's stored guides                      942,906
ECO database, guides only on the 114 nets without wires      942,920
base database, one two-pin net's wire removed                228
base database, extracted in the session, one net removed     944,592
ECO database, extraction in a session of its own             312
==========================================================  ===========================

The database keeps every net's guides from the flow's global route, and the detailed router
routes each net that has guides, so track assignment took the whole block. With the guides of
unchanged nets cleared it took 952 wires. That was not what broke the route, though: the repair
session had run OpenRCX's ``extract_parasitics`` on the database it then routed, and the router
read the extracted database's wires as violations everywhere. ``flow/eco_extract.tcl`` now
extracts in a session of its own, and ``flow/eco.tcl`` only reads the SPEF.

The router's own check also finds violations in a routed database read back, where its route
had ended with none: 64 in a 40 x 40 um window of run 009's database right after detailed
routing (45 end-of-line keep-out, 10 metal spacing inside one net, 5 end-of-line spacing, 3
corner spacing, 1 minimum width), and 116 in a window on the east edge of Gram bank 3. Its later
passes visit every window that holds one, so run 009's ECO spent 50 minutes on half of its
second pass, from 854 violations to 788. The ECO route therefore runs two passes (one left
shorts on the changed nets, above) unless ``QRD_ECO_ROUTE_ITERATIONS`` asks for another count,
and fails if any violation in the router's report
touches a net that it routed (``flow/eco_check.tcl``, tested by ``make test-eco-check``).
``drt::check_drc`` over the whole block was tried for that judgment and killed at 27 GB.

What was not run or not checked
-------------------------------

- DRC ran on the 83 windows of 414 that the sign-off command's default seed draws, and on the 83
  that ``--seed 2`` draws (``signoff run signoff/orinoco_qrd.toml --only drc --seed 2``, 1,050 s,
  pass, 19,235 markers in the 15 rules that stock blocks break too). How far the draws overlap
  was not measured, and no other seed was run.
- The claim that the router's check flags a routed database read back rests on two windows of
  run 009's database (64 and 116 entries). A whole-block check was killed at 27 GB, so the count
  over the block is not known, and whether each entry is a false alarm was judged only by
  sign-off's drc finding none of those rules in its sampled windows.
- The ECO's route leaves whatever the router reports on unchanged nets as it found it, and its
  second pass may route unchanged nets again in the windows that its false alarms mark.
