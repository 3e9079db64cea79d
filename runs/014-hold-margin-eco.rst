Run 014: ECO with a 10 ps hold margin, not adopted
==================================================

Release 1.0 meets hold at FF by 3.2 ps on ``scan_in[4]`` and by 5.0 ps between registers. This
run tried to raise both by repairing hold to 10 ps in the ECO stage, in place of the stage's 5 ps.
It started from run 013's routed base database (the same as run 012's), in a build folder of its
own, with the release's scripts::

   make -o final eco FLOW_WORK=DIR ECO_HOLD_MARGIN=10 FLOW_CORES=8

Repair
------

On the stage's own extraction the repair found 59 endpoints under 10 ps at FF and reached
+10.0 ps with 57 hold buffers (``BUFx2``), beside the two slew buffers and two wire buffers that
the release's ECO also adds. Among the endpoints that its log names are the register ring's
holding registers (``u_ring_node.hold_count``), and 32 of the 57 hold buffers stand within 20 um
of the south edge, where the ring's pins are. 124 nets had to be routed again, against 12 in the
release's ECO.

.. code-block:: text

   [INFO RSZ-0046] Found 59 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -6.622 |  -6.622 | u_factor.u_inv_sqrt.square_carry_s4[11]$_DFF_P_/SI
         50 |       0 |      14 |            0 |    +0.0% |   9.300 |   0.000 | u_ring_node.hold_count[152]$_DFF_P_/D
      final |       0 |       1 |            0 |    +0.0% |  10.005 |   0.000 | u_r_buf.out_word[197]$_DFF_P_/D
   eco: 0 cells sized, 61 added (61 buffers), 0 removed (0 buffers), 0 moved by the legaliser

Route
-----

The stage's route did not close on the changed nets, so the stage stopped with an error as it
is written to, and nothing after it ran:

======================  ==============  ======================  ========================
Router passes           Time            Violations after        On changed nets
======================  ==============  ======================  ========================
2 (the stage's default) 26 minutes      848, 633                8
3                       31 minutes      848, 633, 629           4
======================  ==============  ======================  ========================

After three passes the four that remain are one spot on M2 at (80.66, 2.74) um, next to the
south edge, between the net of hold buffer ``hold15911``'s output and ``net9130``:

.. code-block:: text

   eco: router violations 629, 4 of them on changed nets; antenna violations 0
   violation type: Metal Spacing
   srcs: net:net9130 net:net15911
   bbox = (80.6630, 2.7360) - (80.6710, 2.7540) on Layer M2

Result
------

The 10 ps margin is not adopted, and release 1.0 keeps the 5 ps ECO margin. A wider margin would
need the hold buffers for the ring's holding registers kept out of the pin region on the south
edge, or more router passes in the ECO stage, and then a new release with its own views. Sign-off
was not run on this database, so its slack at sign-off is not known.

Cleanup round, first form
-------------------------

The ECO's route step then gained cleanup rounds (``flow/eco_route.tcl``): the nets named in a
violation that touches a routed net, unchanged neighbours too, lose their wires and are routed
again, the unchanged ones from the flow's own guides (``base/route.guide``). It ran once on this
run's repaired database, with the step's then two router passes and one pass a round::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=DIR FLOW_VARIANT=eco \
        QRD_ECO_HOLD_MARGIN=10 ... run RUN_SCRIPT=flow/eco_route.tcl

======================  ==============  ======================  ========================
Step                    Time            Violations after        On the nets routed
======================  ==============  ======================  ========================
Route, 2 passes         26.8 minutes    848, 633                8 (6 Recheck, 2 Short)
Cleanup round 1, 1 pass 13.4 minutes    1,305                   55
======================  ==============  ======================  ========================

Round 1 took four nets: the hold buffer's ``net15911``, the slew buffer's
``eco_slew_buffer_1_net`` (named only by the router's Recheck markers), and the two unchanged
neighbours ``net9130`` (a buffered net of 40 AND-gate inputs in the bottom rows) and
``u_ring_node.count[110]``. A single pass routes them roughly, as the step's own first pass does
(it leaves some 200 violations that its later passes clear): 21 of the 55 are on the slew
buffer's net alone, and six are between ``net9130`` and a leaf net of the ring clock. The second
round would have routed 20 nets, 16 of them unchanged, among them four clock nets, and was stopped
by hand when it started. The router's report after the round also counts the Metal Spacing
entries on M1 and M2 that lie on unchanged nets twice (404 and 847, against 202 and 423 after the
route); they are the router check's own findings on the base database (``runs/012-signed-off.rst``).

What changed for run 015: three router passes in the route (the third cleared the Recheck
markers above), and three passes a cleanup round.
