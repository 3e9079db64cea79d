Run 018: first release build of 1.1, stopped in the ECO stage
=============================================================

A clean clone of ``c79cd39`` (the SRAM clock gates of run 017 and the flow of release 1.1),
beside the locked files, ran ``make eco views FLOW_CORES=8`` on this machine as the first of the
release's three steps. The flow reproduced run 017's placement and tree exactly (the same global
placement iterations and wire length, 336 delay buffers, 5,414 hold buffers and the same SRAM gate
slacks), and detailed routing ended with no violation after eight passes (21,750, 2,391, 1,393,
49, 5, 3, 3, 0) in 61 minutes. The ECO stage then stopped with an error, so there are no views and
no sign-off run of 1.1 yet.

The routed database
-------------------

============================================  ===================  ===================
Figure, routed database before the ECO stage  Release 1.0          Run 018
============================================  ===================  ===================
insertion, skew at SS (``make check-clocks``)  315.1, 60.3 ps       311.9, 49.0 ps
insertion, skew at FF                         214.9, 42.6 ps       213.1, 36.5 ps
setup at SS, func (ECO stage's extraction)    +12.8 ps             -6.9 ps, 13 endpoints
hold at FF, func                              -6.6 ps, 1 endpoint  -6.2 ps, 121 endpoints
hold at SS, func                              -5.3 ps, 1 endpoint  -4.5 ps, 46 endpoints
nets over the slew limit                      2                    28
power_mw, sign-off power run                  73.43 mW             57.08 mW
design's power (less 21.0 mW assumed)         52.43 mW             36.08 mW
============================================  ===================  ===================

The power figures come from the sign-off command's own power run on the routed database before
the ECO stage (``--only power`` with ``-D variant=base``), summed by unit in
``runs/018/power_units.txt``. The design's power is 31% below release 1.0's and 5.9 mW inside the
42.0 mW target. By unit the SRAMs went from 17.97 to 1.64 mW, the clock tree from 11.74 to
11.59 mW, and the factorization (11.56 mW) and the Gram array (7.19 mW) are unchanged. The clock
tree meets its limits with more margin than release 1.0 (``runs/018/clocks.txt``).

Why the ECO stage failed
------------------------

The ECO stage is meant for the last few violations, and release 1.0's changed six cells. Here it
sized 15 cells and added 339 buffers (``runs/018/eco.txt``): 128 for 79 nets over the 320 ps slew
limit, 2 for setup and 208 for hold at a 5 ps margin. Its router then had 669 nets to route in two
passes and left 714 violations, 123 of them on changed nets (shorts, cut spacing on V5 and V6,
end-of-line keep-outs), so the stage stopped, as it must.

The slew misses are the Gram buffer's read selection. Each ``AO22x1`` that merges the banks'
read data for one bit of a ``g_load`` group now drives about 52 um of wire to its
``group_word`` register (up to 357 ps of slew at SS at its output, against 320 ps), and the one-hot
``load_select`` copies drive up to 54 um. These cells sit in the channel between the two
columns of Gram SRAMs, which holds the densest 10 um squares after the tree (97.7% and 93.6%).
With routability-driven placement off (run 017), the placer packed that channel and pushed the
registers out of it. The repair after the tree, which works on the placement's estimate, left
these nets unbuffered. The hold misses are between gated register groups at routed parasitics,
mostly ``u_r_buf.out_word`` from the fetch registers and ``u_ring_node.hold_count``.

Next
----

The placement needs room in the Gram channel again, for example a density limit there or the
fetch and staging registers kept beside their selection, and the repair before routing must
see the slew that the routed channel gives. The change is judged at global route by the slew and
hold figures on estimated and global-route parasitics, before another release build. Not done in
this run: the views, the sign-off run, DRC, LVS and the project's own checks on 1.1.
