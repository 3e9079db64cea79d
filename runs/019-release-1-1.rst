Run 019: release 1.1
====================

Run 018 routed the SRAM clock gates clean, and its ECO stage then stopped on router violations of
the nets it changed. This run is the same build, a clean clone of ``c79cd39`` beside the locked
files, brought forward by ``git pull`` to the commits below. They changed only the ECO stage's
scripts, ``flow/flow.mk``'s ECO recipe and documents, so ``make eco views FLOW_CORES=8`` found
the placement, tree, route and final stages up to date (it wrote the base variant's merged GDS
again from the same DEF, because of a file date) and ran the ECO stage alone. Every trial below
ran on 8 threads.

The ECO stage's route
---------------------

The ECO's repair is the same in every trial: 15 cells sized and 339 buffers added (128 for 79
slew misses in the Gram channel, 2 for setup, 208 for hold at 5 ps, mostly ``u_r_buf.out_word``
and ``u_ring_node.hold_count``), as in run 018. Each router pass visits the die, and the router's
own check also counts Metal Spacing entries on M1 and M2 of unchanged nets in the database read
back, which release 1.0's ECO had too (625 there) and sign-off's DRC did not report.

====================================  ======================  =========================  ==============
Trial                                 Nets routed             Violations after each pass  On changed nets
====================================  ======================  =========================  ==============
run 018, two passes                   669                     3,302, 714                  123
five passes, stored access points     669                     3,302, 714, 659, 614, 603   12
five passes, pin access again         669                     3,300, 719, ..., 602        11
(``ceb26f9``)
five passes, nets across changed      1,798                   9,355, 971, 761, 590, 570   3
cells routed again (``6090c9f``)
eight passes (``9d23d5d``)            1,798                   ..., 570, 567, 567, 567     0
====================================  ======================  =========================  ==============

The twelve violations of the second trial were shorts on M2 and M3, eleven of them at cells that
the ECO added or sized, against unchanged nets routed across those cells. Finding pin access
again (4 minutes) left the same eleven in the same places, so access points were not the cause,
and the stage keeps the stored ones. The router keeps a net without guides as it is, so
``flow/eco.tcl`` now also routes again, on its own guides from the flow's global route, every
unchanged net with a wire or via on M1 to M3 within 50 nm of a changed cell (1,129 nets). Five
passes then left three shorts between one of them, ``_023636_`` (a select net of 16 loads in the
Gram buffer), and the fixed pin wires of two ``AO221x1`` beside it, and eight passes, as many as
the flow's own detailed route takes, left none. The route took 72.4 minutes.

The slew stage
--------------

The first sign-off run on this database failed ``electrical``: ``_085901_/C`` at 0.3284 ns at
SS against 0.32, on a Gram buffer read net (``_085900_``, ``AO22x1``) that the ECO routed again
as a net across a changed cell. A new step of the ECO stage (``flow/eco_slew.tcl``) extracts the
routed database in a session of its own, lists the pins over the limit, swaps each driver to its
SLVT flavour, which has the same outline and pins, so no wire changes, and fails if any pin is
still over. It found the same two pins and swapped ``_085900_`` to ``AO22x1_ASAP7_75t_SL``. Run on
the base variant's routed database, where flip-flops drive nets over the limit, it failed as it
must (50 pins, 19 drivers swapped, 20 pins left). That step and the ones after it in the ECO
recipe (final report, GDS, timing report) ran by the recipe's own commands on the routed ECO
database, without routing it again, and ``make views`` ran after them. The views came out the
same as before the swap.

ECO stage report (``6_eco.rpt``), mode ``func``; ``shift`` hold is the same:

==============  ================  ================
Check           Before the ECO    After the ECO
==============  ================  ================
setup at SS     -6.9 ps, 13       +2.2 ps
setup at FF     +207.4 ps         +208.0 ps
hold at SS      -4.5 ps, 46       +12.4 ps
hold at FF      -6.2 ps, 121      +3.5 ps
==============  ================  ================

Why the ECO had so much to do
-----------------------------

All 121 hold misses at FF ended on ``u_r_buf.out_word`` from the fetch registers
``u_r_buf.g_fetch[*].group_word``, which are behind another clock gate. The launch branch runs
through the long net from a root buffer to the gate cluster ``core_clk_gate_cluster_24``. On the
worst path (``out_word[221]``) the launch clock reached its flip-flop 20.5 ps earlier extracted
than on global-route parasitics and the capture clock 12.8 ps earlier, most of the launch's
difference in that cluster buffer's stage (40.5 against 30.9 ps), and the slack went from +3.4 ps
to -6.2 ps. The hold margin of the repair after the tree (15 ps) did not cover that.
The Gram channel's slew misses were nets of ``AO22x1`` cells and the
``load_select`` flip-flops: 52 to 76 um long, 125 ps of slew on the placement's estimate (the
repair after the tree aims at 288 ps) and up to 357 ps extracted. Global-route parasitics showed
14 pins over the limit, not the same ones. Why the routed slew is almost three times the
placement's estimate on these nets was not worked out.

Sign-off
--------

With the views committed (``fb18990``), ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` on
the same build at ``9e926cf``, run with ``-o eco -o views`` so that make took the ECO stage and the
views as built, gave::

   SIGNOFF PASS orinoco_qrd: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed (``CHECKS PASS``): four-state, scan shift (9 chains, 10,422
flip-flops), clocks (310.0 ps and 47.1 ps at SS, 211.6 ps and 35.0 ps at FF), SLVT (3.1%) and
the register file's ports (``views/rf_slack.txt``). The record was committed at ``2c84b81``.

==================================  ===================  ===================
Figure, sign-off report             Release 1.0 (012)    Release 1.1 (019)
==================================  ===================  ===================
power_mw, workload at TT            73.43 mW             57.09 mW
design's power (less 21.0 mW)       52.43 mW             36.09 mW
clock, sequential, combinational    11.84, 9.59, 13.03   11.70, 9.58, 13.15
setup at SS, func                   +12.8 ps             +2.2 ps
hold at FF, func and shift          +3.2 ps              +3.5 ps
hold at SS                          +13.0 ps             +12.4 ps
insertion, skew at SS               315.1, 60.3 ps       310.0, 47.1 ps
insertion, skew at FF               214.9, 42.6 ps       211.6, 35.0 ps
clock slew at TT                    39.2 ps              37.7 ps
static IR drop, VDD and VSS         2.53%, 2.13%         1.99%, 2.21%
worst data slew at SS               0.282 ns             0.313 ns
cells after synthesis, placed       79,789, 85,067       79,861, 85,611
cell area, routed utilization       11,924.5 um2, 55.8%  11,967.4 um2, 56.3%
wire length                         553,107 um           561,486 um
==================================  ===================  ===================

The release run, ``signoff run signoff/orinoco_qrd.toml -D variant=eco -j 8 --release --out
DIR`` on the same build at ``59069e6``, which holds the record and the documents, gave SIGNOFF
PASS with 30 checks passed, the record's 18 figures among them (``runs/019/signoff.txt``), and
that commit is tagged ``v1.1``.

DRC ran on the default seed's windows only, not on the further seeds that release 1.0 added.

Not done in this run: a change of the placement or the tree to remove these causes, which would
have needed another full build.
