Run 015: ECO with a 10 ps hold margin and cleanup rounds, not adopted
======================================================================

Release 1.0 meets hold at FF by 3.2 ps on ``scan_in[4]`` and by 5.0 ps between registers. Run 014
repaired hold to 10 ps in the ECO stage, and its route left one spot on M2 between a new hold
buffer's net and an unchanged neighbour. This run tried the stage with that margin as the default,
a third router pass, and cleanup rounds that route the nets of such a spot again, unchanged
neighbours included (``runs/014-hold-margin-eco.rst``, section "Cleanup round, first form"). It was
meant to become release 1.1 if the stage routed clean and the sign-off passed.

Command: a clean clone of ``6eb54c1`` (branch ``hold-margin-10``, the release's flow with
``ECO_HOLD_MARGIN ?= 10``, ``QRD_ECO_ROUTE_ITERATIONS`` 3, ``QRD_ECO_ROUTE_CLEANUPS`` 2 of
``QRD_ECO_CLEANUP_ITERATIONS`` 3), beside the locked limits::

   make eco FLOW_CORES=8

Base stages
-----------

Synthesis to the routed GDS of the variant ``base`` took 77 minutes (01:13 to 02:30 UTC), against
106 in run 013, with nothing else running beside it after the first minute; detailed routing took
52 minutes with 21,668 violations after its first pass, as in runs 012 and 013. The final netlist
of the base variant is byte-identical to run 013's, so the stages before the ECO have the same
inputs and the same result as release 1.0's.

ECO repair
----------

The repair was the same as run 014's, since it has the same database and margin: 59 endpoints
under 10 ps at FF before it, +10.005 ps at the end of its hold repair, 61 buffers (57 of them
hold ``BUFx2``) and 124 nets to route.

.. code-block:: text

   eco: before func  hold  SS  WNS     -5.3 ps  TNS    -0.005 ns      1 endpoints
   eco: before func  hold  FF  WNS     -6.6 ps  TNS    -0.007 ns      1 endpoints
   [INFO RSZ-0046] Found 59 endpoints with hold violations.
       final |       0 |       1 |            0 |    +0.0% |  10.005 |   0.000 | u_r_buf.out_word[197]$_DFF_P_/D
   eco: 0 cells sized, 61 added (61 buffers), 0 removed (0 buffers), 0 moved by the legaliser

ECO route
---------

===========================  ==============  ======================  ========================
Step                         Time            Violations after        On the nets routed
===========================  ==============  ======================  ========================
Route, 3 passes              32.9 minutes    848, 633, 629           4
Cleanup round 1, 3 passes    32.8 minutes    1,264, 1,254, 1,254     4
Cleanup round 2, 3 passes    33.1 minutes    1,889, 1,879, 1,879     4
===========================  ==============  ======================  ========================

.. code-block:: text

   eco: route: router violations 629, 4 of them on routed nets
   eco: cleanup round 1: 2 nets routed again, 1 of them unchanged by the repair: net15911 net9130
   eco: cleanup round 1: router violations 1254, 4 of them on routed nets
   eco: cleanup round 2: 2 nets routed again, 0 of them unchanged by the repair: net15911 net9130
   eco: cleanup round 2: router violations 1879, 4 of them on routed nets
   Error: eco_route.tcl, 204 eco: 4 violations on routed nets, listed in .../6_eco_cleanup2_changed_drc.rpt

The three passes of the route cleared the router's Recheck markers that two passes had left in
run 014, and left the same four entries as run 014's third pass. Each cleanup round took the two
nets that they name, ``net15911`` (the output of the new hold buffer ``hold15912``) and the
unchanged ``net9130`` (a buffered net of 40 AND-gate inputs in the bottom rows), and routed them
again, ``net9130`` from the flow's own guides. Every round left the same four entries with the
same box:

.. code-block:: text

   violation type: Metal Spacing
   srcs: net:net9130 net:net15911
   bbox = (80.6630, 2.7360) - (80.6710, 2.7540) on Layer M2
   violation type: Lef58EolKeepOut
   srcs: net:net9130 net:net15911
   bbox = (80.6630, 2.7360) - (80.6710, 2.7540) on Layer M2

The spot is 0.04 um above the edge between two rows. ``hold15912`` stands in the upper row at
x = 80.46 to 80.73 um, its output pin on ``net15911``; in the lower row ``_099708_`` (an
``AND3x1``, x = 80.352 to 80.676 um) has its input A on ``net9130``. A spot that no pass and no
rip-up of both nets moves points to their pins' access points: the ECO's new cells take the
access points stored for an unchanged twin (``flow/eco.tcl``), and a route with
``-no_pin_access`` does not change them. The stage stops before it writes the routed database,
so the shapes were not looked at, and that cause is not proven. The router's report after a
cleanup round counts the Metal Spacing entries on M1 and M2 of the unchanged nets again for each
call of the router in the session (about 1,250 after round 1 and 1,875 after round 2, against 625
after the route), as run 014's did after its round.

Result
------

The stage stopped with its error, as it is written to (04:14 UTC, 3 hours after the start), and nothing after it ran: no GDS of the
variant, no views, no sign-off. The 10 ps margin is not adopted and release 1.0 stands. The commit
after this run puts ``flow/`` and the ECO check's test back as they are at ``v1.0``, so that
``make signoff`` stays release 1.0's; the cleanup rounds and their readers (with their tests,
each seen to fail) remain in ``6eb54c1`` for a next try. That try would move a new cell named in a
spot that a round leaves (``move_to_twin`` in ``flow/eco.tcl`` already finds the nearest free
place with a twin) or give the two cells new access points, before routing again.

The same session timed release 1.0's block flat in a top of two instances (``make
flat-top-hold``, ``runs/013/flat_top_hold.txt``): the worst internal hold read the same there as
alone, 5.0 ps at FF and 14.1 ps at SS in mode ``func``, so the top's clock buffers, common to both
ends of every path inside an instance, take no margin from it.
