Run 020: release 1.2, the TVALID reset change laid out and signed off
=====================================================================

The RTL after release 1.1 (``e17a2bc``) changes one register: ``core_rst_n`` now also clears the
``m_axis_tvalid`` register, so that TVALID is 0 after the first ``core_clk`` edge that samples
the pin low, as AXI4-Stream asks of TVALID during reset. In release 1.1 it stayed 1 for two more
edges, until the synchronized clear arrived. The constraints name the new path in the pin's
bound and hold exception, and the sign-off configuration lists the pin into that register as a
crossing of its own, with its reason. The signed-off database of release 1.1 was not on this
machine, so the change took a new layout: a clean clone of ``e17a2bc`` beside the locked files,
``make views FLOW_CORES=8``, brought forward by ``git pull`` to each of the ECO stage's changes
below, with which make found every earlier stage up to date. Every step ran on 8 threads. Over
two sessions the ECO stage stopped five times, the result of its sixth trial failed sign-off on
clock slew, and that of the seventh passed.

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

In the first five trials the repair sized 75 cells and added 611 buffers (375 of them for slew
in 214 nets, with the flow's 10% margin), and the stage routed about 3,466 nets: the changed ones
and 2,226 unchanged nets with M1 to M3 wire within 50 nm of a changed cell. As in release 1.1, the slew misses are the
Gram buffer's read selection in the channel between the Gram SRAM columns, here ``AO221x1`` and
``AO22x1`` cells driving long nets. The stage stopped five times. The first three took a path of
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
finds no access point on a pin that has one stored, was not worked out.

5. The stage then routed again every net of that flip-flop, on its own guides from the flow's
   global route (``2fa9780``; its clock and scan-enable nets already were, beside two added
   buffers 1.9 and 2.3 um away), and the third pass stopped on DRT-1231 on the scan input of
   another unchanged flip-flop, ``u_gram_array.gram_word[186]``, in the same column 4.6 um
   higher, none of whose nets the stage routed, with eight added buffers within 2.8 um. Each such
   stop costs about 25 minutes, and there was no sign that it would be the last.
6. The stage now routes every net again on its guides (``c18990c``, ``ECO_ROUTE_ALL``, on by
   default): the changed nets on those of the incremental global route and the 82,418 others on
   the flow's own, so that no net is left without guides for the router. Since that changes
   every net's parasitics, the repair now aims at 5 ps of setup margin as well as 5 ps of hold
   (it sized 104 cells and added 617, all buffers but one cloned gate). The route took 42 minutes and five passes (21,468,
   2,363, 1,530, 54, 0). After it the stage read +5.1 ps of setup at SS and +2.7 ps of hold at FF
   with no pin over the slew limit. With ``ECO_ROUTE_ALL=0`` the stage still runs the partial
   route, and make then repeats the stage after a DRT-1231 stop, up to four times, each time
   adding the stopped pin's cell to the nets to route again. That loop does by itself what trial 5
   did by hand; its repeat after a stop has never run.

Sign-off on that result (``make signoff SIGNOFF_ARGS=--record``) failed one check, ``clocks``:
12 registers of ``u_factor.r_word`` read up to 71.75 ps of clock slew at TT against 60. They are
the loads of a leaf buffer of the tree under the clock gate ``core_clk_gated_88``, which the tree
builder had left beside that gate's first buffer, 52 um from its registers, on a 72.5 um net of M2
and M3; the net was the same length before the ECO, so the cause is the tree, not the route. The
next leaf of that gate read 57.7 ps. Every other check passed (setup +5.1 ps at SS, hold +2.7 ps
at FF, IR drop 2.34%, 56.86 mW), and so did every own check. The stage now moves a leaf buffer of
the tree whose registers' centroid lies over 45 um away halfway towards them, counting out the
tree builder's dummy loads (``304731a``, ``6b55872``). That moved the five leaf buffers of that
gate, 45 to 59 um from their registers, before the repair.

The result
----------

The seventh trial is the stage as committed, run by its own steps (the make recipe's commands
with the same variables; no DRT-1231 stop came): the repair moved the five leaf buffers, sized
104 cells and added 617 (616 buffers for slew, setup and hold, and one cloned gate), and the router routed all 86,042 nets in 41.3 minutes and seven passes
(21,274, 2,554, 1,598, 67, 3, 1, 0). The ECO stage's report (``runs/020/eco.txt``):

==============  ================  ================
Check           Before the ECO    After the ECO
==============  ================  ================
setup at SS     -11.9 ps, 12      +3.6 ps
setup at FF     +212.4 ps         +214.2 ps
hold at SS      +1.6 ps           +13.9 ps
hold at FF      -5.9 ps, 112      +3.3 ps
slew            123 nets over     0 pins over
==============  ================  ================

Sign-off
--------

With the views committed (``18d1c27``), ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` on
the same build at that commit, run with ``-o eco -o views`` so that make took the ECO stage and
the views as built, gave::

   SIGNOFF PASS orinoco_qrd: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed (``CHECKS PASS``): four-state, scan shift (9 chains, 10,422
flip-flops), clocks (310.7 ps and 54.2 ps at SS, 207.8 ps and 33.8 ps at FF), SLVT (3.1%) and
the register file's ports (``views/rf_slack.txt``). The record was committed at ``cb52b31``
(``runs/020/signoff.txt``).

==================================  ===================  ===================
Figure, sign-off report             Release 1.1 (019)    Release 1.2 (020)
==================================  ===================  ===================
power_mw, workload at TT            57.09 mW             56.86 mW
design's power (less 21.0 mW)       36.09 mW             35.86 mW
clock, sequential, combinational    11.70, 9.58, 13.15   11.49, 9.55, 13.17
setup at SS, func                   +2.2 ps              +3.6 ps
hold at FF, func and shift          +3.5 ps              +4.1 ps
hold at SS                          +12.4 ps             +14.8 ps
insertion, skew at SS               310.0, 47.1 ps       310.7, 54.2 ps
insertion, skew at FF               211.6, 35.0 ps       207.8, 33.8 ps
clock slew at TT                    37.7 ps              39.1 ps
static IR drop, VDD and VSS         1.99%, 2.21%         2.20%, 2.34%
worst data slew at SS               0.313 ns             0.309 ns
cells after synthesis, placed       79,861, 85,611       79,182, 85,198
cell area, routed utilization       11,967.4 um2, 56.3%  11,941.5 um2, 56.2%
wire length                         561,486 um           577,267 um
==================================  ===================  ===================

The first result's sign-off (the sixth trial, before the leaf buffer move) read +5.1 ps of setup
at SS, +2.7 ps of hold at FF, 2.34% of IR drop and 56.86 mW; its record was not kept.

The pins are on the same edges and in the same regions as in release 1.1, but 369 of the 388
pin shapes moved along their edges, because the flow places each pin by the new netlist's
connectivity (release 1.1's had moved 373 from release 1.0's). A top takes the abstract of the
release it uses.

The release run, ``signoff run signoff/orinoco_qrd.toml -D variant=eco -j 8 --release --out
DIR`` on the same build at ``cb52b31``, which holds the record, gave SIGNOFF PASS with 30 checks
passed, the record's 18 figures among them (``runs/020/signoff.txt``), and that commit is tagged
``v1.2``. The documents that describe the release came after it.

After the release run, ``make eco FLOW_CORES=8`` on the same build at ``2d31831`` (the ECO scripts
of ``cb52b31``) ran the stage by its own recipe. The loop's first attempt routed with no stop,
and the stage wrote a 6_final.def and a 6_1_fill.odb with the same MD5 sums as those signed off,
in 48 minutes. DRC ran on the default seed's windows only, and the build was not repeated from a clean
clone of the release commit.
