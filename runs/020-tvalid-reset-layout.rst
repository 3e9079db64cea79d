Run 020: layout of the TVALID reset change, stopped in the ECO stage
===================================================================

The RTL after release 1.1 (``e17a2bc``) changes one register: ``core_rst_n`` now also clears the
``m_axis_tvalid`` register, so that TVALID is 0 after the first ``core_clk`` edge that samples
the pin low, as AXI4-Stream asks of TVALID during reset. In release 1.1 it stayed 1 for two more
edges, until the synchronized clear arrived. The constraints name the new path in the pin's
bound and hold exception, and the sign-off configuration lists the pin into that register as a
crossing of its own, with its reason. The signed-off database of release 1.1 was not on this
machine, so the change took a new layout: a clean clone of ``e17a2bc`` beside the locked files,
``make views FLOW_CORES=8``, brought forward by ``git pull`` to each of the ECO stage's changes
below, with which make found every earlier stage up to date. Every step ran on 8 threads.

Stages
------

The flow reproduced the structure of release 1.1's build with the new netlist: synthesis took 2
minutes, floorplan to the end of detailed placement 6, the tree 4 (306 delay buffers and 5,242
hold buffers, against run 018's 336 and 5,414), global route 5 with no overflow on any layer,
and detailed routing 50 minutes, ending with no violation after eight passes (21,282, 2,438,
1,311, 59, 14, 13, 13, 0). The flow's own global-route report in its mode read -29.4 ps and
-3.2 ns (run 017: -68.9 ps and -7.6 ns). This machine ran every stage faster than the one of
runs 012 to 019.

The ECO stage
-------------

Before the ECO, on the stage's own extraction of the routed database:

==============  ============================  ============================
Check           Run 018 (release 1.1)         Run 020
==============  ============================  ============================
setup at SS     -6.9 ps, 13 endpoints         -11.9 ps, 12 endpoints
hold at FF      -6.2 ps, 121 endpoints        -5.9 ps, 112 endpoints
hold at SS      -4.5 ps, 46 endpoints         +1.6 ps
slew            28 nets over the limit        123 nets over the limit, up to 0.689 ns
==============  ============================  ============================

The repair sized 75 cells and added 611 buffers (375 of them for slew in 214 nets, with the
flow's 10% margin), and the stage routed 3,466 nets: the changed ones and 2,226 unchanged nets
with M1 to M3 wire within 50 nm of a changed cell. As in release 1.1, the slew misses are the
Gram buffer's read selection in the channel between the Gram SRAM columns, here ``AO221x1`` and
``AO22x1`` cells driving long nets. The stage stopped four times. The first three took a path of
``flow/eco.tcl`` that no earlier ECO had taken, because 22 changed cells (13 ``AO22x2``
sized from ``AO22x1`` and 9 added ``BUFx12``) had no unchanged cell of their master at their
offset to the tracks, so pin access had to be found again:

1. Pin access ran inside the incremental global route. Its end then took every net as changed
   and removed all 85,425 detailed wires; the router routed only the 3,466 guided nets (8 passes,
   0 violations, 6 minutes) and the stage stopped on "some nets are not routed". The same
   sequence on the base routed database removed every wire, and either step alone removed none.
   Pin access now runs after the global route's end, and the route step first checks that every
   net it is not asked to route keeps its wire (it failed as it must on that database, 82,570
   nets), and lists the open nets if any remain (``8580e07``).
2. With the stored access points of that order, the router's passes went 17,324 and 1,443 over
   the die, and its third pass stopped on DRT-1231: the
   scan input of ``u_gram_array.assembly_word[245]``, an unchanged flip-flop, had no access
   point.
3. With pin access left to the router, as in run 019's trial (``f7937d1``), it stopped on the
   same pin in the same pass.
4. The stage then gave a sized cell without a twin its old master back and an added buffer
   without a twin the strongest buffer of no greater width that has one (``2e7d832``,
   ``626cef2``): 13 ``AO22x2`` went back to ``AO22x1`` and 9 ``BUFx12`` became ``BUFx10``. Every
   changed cell took stored access points, and the router ran without pin access, as in release
   1.1. Its passes went 17,563 and 1,376 over the die, and the third pass stopped on the same
   DRT-1231 on the same pin.

So pin access was not the cause. In the repaired database that pin's net, ``net13133`` (the
flip-flop's scan input, from ``hold13134``, a ``BUFx2``, with ``_086091_``, an ``INVx1``), has no
guides and keeps its wire from the flow's route, and the pin keeps one stored access point.
The router is not asked to route that net, yet its third pass needs the pin's access point. In
the first trial, where that net had lost its wire and had no guides, the router never touched it
and ended with no violation. Why the router reaches an unguided net with a wire, and why it then
finds no access point on a pin that has one stored, was not worked out. The changed cells
nearest that flip-flop were not listed either.

State
-----

The layout of this RTL is not finished and not signed off. There are no views, no record and no
sign-off run of it; ``views/``, ``runs/signoff.csv`` and the README's figures are release 1.1's.
The RTL change itself passes the checks on the sources (``make check-rtl``: lock, design, bench
with 15 of 15 items, coverage, mutants 93.3% and 100%) and ``make ci``. The crossings check, run
alone on this build's tree database through a copy of the results folder, passed, with the new
entry taking the pin's crossing into ``u_stream_out.m_axis_tvalid``.

Next: find why the router's third pass takes up ``net13133``, for example by routing that pass
alone on the repaired database with the router's debug output for that net, or by giving the
unguided nets of the windows it visits their guides from the flow's global route; then run the
ECO stage to the end, the views, ``make signoff SIGNOFF_ARGS=--record`` and the release run.
