Run 011: clean checkout to the ECO route, stopped by a restart
==============================================================

This run took a clean clone of commit ``1cb1d34`` through every stage with ``make signoff
FLOW_CORES=8 SIGNOFF_ARGS=--record``, beside the locked limits. It is the first run in which
``make signoff`` includes the timing ECO and signs off its variant. The clone was advanced to
``8068a93`` at global route, before the ECO stage began; that commit changes only the ECO route's
default count of router passes (one to two), which no earlier stage reads.

Base stages
-----------

The flow's inputs up to the routed database are those of run 010 (``75c4274``), and the run
repeated it exactly at 8 threads. The final netlist and DEF of the base variant have the same
SHA-256 as run 010's, and detailed routing left the same violations after every pass (21,668,
2,384, 1,447, 28, 3, 3, 0).

=================  ==========================
Stage              Finished (elapsed)
=================  ==========================
synthesis          6 min
floorplan          10 min
placement          34 min
clock tree         46 min
global route       59 min
detailed route     3 h 44 min (2 h 42 min)
=================  ==========================

ECO stage
---------

The ECO read the parasitics of its own extraction and found what sign-off had found on run 010's
base variant:

.. code-block:: text

   eco: before func  setup SS  WNS     12.8 ps  TNS     0.000 ns      0 endpoints
   eco: before func  hold  SS  WNS     -5.3 ps  TNS    -0.005 ns      1 endpoints
   eco: before func  hold  FF  WNS     -6.6 ps  TNS    -0.007 ns      1 endpoints
   eco: 2 nets over the slew limit: net9971 net9996
   eco: split net9971, 41 of 81 loads behind eco_slew_buffer_0
   eco: split net9996, 34 of 68 loads behind eco_slew_buffer_1
   eco: 0 cells sized, 6 added, 0 removed, 0 moved
   eco: net scan_in_4_buffered lost its wire in repair, routed again
   eco: 12 nets to route again

The ECO route started its two router passes over the die 18 minutes after the base variant was
written. About 90 minutes were expected for them, but the machine was restarted about 40 minutes
in, which ended the run. The ECO route, its final report and GDS, the views and the sign-off run
on the ECO variant were therefore not reached. Run 012 repeats the run from a clean clone.

Why the flow's hold repair missed the scan path
-----------------------------------------------

``scan_in_4_buffered`` runs 114 um along the south edge, on M2 between the die edge and the
first row, from the scan input's buffer to the flip-flop's SI pin, with nothing beside it. The
flow's estimates gave it 20.4 fF at placement and 22.0 fF at global route, and extraction 7.66 fF
(0.1 fF of it coupling), with about the estimated resistance. The data path is therefore 37 ps
shorter at SS (26 ps at FF) than the hold repair after the tree saw, and the sharper slew raises
the flip-flop's hold time by 2.5 to 5 ps:

==========================================  ==============  ==============
Path slack, mode flow                       SS              FF
==========================================  ==============  ==============
tree stage, placement estimate              +26.4 ps        +22.2 ps
global route, global-route estimate         +40.3 ps        +39.0 ps
routed, flow SPEF                           -3.8 ps         -2.8 ps
routed, sign-off's reference pin            -5.6 ps         -5.0 ps
==========================================  ==============  ==============

The repair after the tree works to a 15 ps margin, so it left the path alone. An input path
gets no common-path credit on the trunk, which leaves it little room to begin with. The ECO's
repair reads the extracted parasitics and buffers it. A flow-mode hold budget on the scan inputs
would make the tree stage's repair buffer it too, but that was not tried.

What was not run or not checked
-------------------------------

Nothing after the ECO repair ran: the ECO route, the ECO variant's report and GDS, the hand-off
views, the sign-off command and the project's own checks. The base variant was not signed off
again, because it is run 010's database to the byte.
