Run 017: a clock gate in front of each SRAM
===========================================

Run 016 put 34% of the design's power in the SRAMs' clock pins, which the SRAM view charges on
every edge while each bank is accessed in a few percent of the cycles. The SRAM wrapper
(``rtl/sram_64x256.sv``) now puts a clock gate in front of the memory, enabled by its chip enable,
with ``scan_en`` on its test enable. The Gram and R buffers pass ``scan_en`` down. The wrapper's
ports, the buffers' enables and the memories' pins are otherwise as before, so the unit tests and
the bench pass unchanged, and coverage, mutants (two survivors, the same as release 1.0's) and
the four-state simulation pass on the RTL.

The run was a trial clone of the RTL change with the flow's changes below, judged after the clock
tree and its repair and at global route, on 8 threads. Its flow files are those of ``c79cd39``.

The clock branch
----------------

The flow took each SRAM clock pin off ``core_clk`` and gave it a branch of its own (run 009).
With the gate in front, ``flow/pre_cts.tcl`` takes the gate's clock pin off ``core_clk`` instead,
places the gate 3 um beside the SRAM clock pin, and hangs it on the SRAM branch behind a BUFx4
leaf. The gate becomes ICGx6p67DC SLVT, which drives the 25 fF SRAM pin at about 31 ps of slew at
TT, where the ICGx1 of synthesis gave 325 ps at SS. The leaf, which drove that pin as a BUFx16f,
now drives one gate clock pin. ``flow/post_cts.tcl`` measures each SRAM group at the SRAM pin,
through its gate, and still aims it 15 ps ahead of the latest register group. The gates' enables
keep 143.5 to 318.9 ps of setup at SS after the tree.

Placement
---------

The first placement of the new netlist had 732,000 um of wire after detailed placement, against
438,000 um in run 016, and registers behind one gate spread across the die (``u_r_buf.out_word``
from y = 2 to 168 um). The routability mode of global placement had run 42 rounds of cell
inflation without reaching its target. In run 016 it ran 14 rounds and then the placer reverted
to the placement from the mode's start on a divergence, which is the placement that release 1.0
routed with no global-route overflow. The mode's estimate (a weighted congestion of 1.47 on that
placement) therefore does not predict this design's routing, and it is now off
(``GPL_ROUTABILITY_DRIVEN = 0``). The placement then converged at 420,000 um and 408,000 um after
detailed placement. The same placement came out on 4 and 8 threads.

The trunk from ``core_clk`` to the centroid grew from 179 to 184 um, and rounding the number of
90 um segments up gave it a fourth buffer. It is now rounded to the nearest, which leaves release
1.0's trunk as it was.

After the tree
--------------

Both columns come from the database after the tree and its repair (``4_cts.odb``), with
parasitics estimated from the placement: insertion and skew from ``make check-clocks`` (the
platform's clock wire estimate, which reads higher than the routed tree), buffers and squares from
``make tree-figures``, hold margins from ``make hold-margin`` and power from ``make
power-estimate`` on the whole workload run at TT.

========================================  ===================  ===================
Figure                                    Release 1.0 (016)    SRAM gates (017)
========================================  ===================  ===================
insertion, skew at SS                     426.4, 96.8 ps       452.1, 118.3 ps
insertion, skew at FF                     344.0, 122.0 ps      371.7, 146.5 ps
group means after balancing (M5 wires)    317.6 to 342.3 ps    324.1 to 347.6 ps
SRAM clock pins at SS                     365.4 to 377.7 ps    372.6 to 381.4 ps
standard cells                            85,061               85,272
clock gates                               107                  113
delay buffers                             299                  336
hold buffers                              5,293                5,414
densest 10 um squares                     97.4, 87.1, 75.8 %   97.7, 93.6, 79.1 %
setup after repair, flow mode             +0.3 ps              -3.6 ps, 1 endpoint
least scan-input hold at FF, func         17.8 ps              35.0 ps
least register hold at FF, func, shift    10.4, 15.0 ps        11.3, 14.9 ps
power estimate                            53.11 mW             36.73 mW
========================================  ===================  ===================

By class the estimate moved from 12.51 to 12.39 mW in the clock tree, 9.63 to 9.61 mW
sequential, 13.04 to 13.11 mW combinational and 17.94 to 1.62 mW in the SRAM view. The gates are
enabled in 3.6% of the cycles for a Gram bank and 7.3% for an R bank (``clock_gates.py``). The
SRAM gates add to the clock tree what their leaves save.

Against run 016 the tree is 6 ps later on the group means and its worst pin 26 ps later, on
``u_factor.r_word[195]``. That pin hangs on a gate cluster whose root drives 55 ps of wire with
168 ps of slew at its far end, a weakness of the gates' tree that release 1.0 has too (its worst
pin, ``u_r_buf.g_fetch``, is in the same region). With the routed tree release 1.0 read 315.1 ps
and 60.3 ps at SS. Global route had no overflow on any layer. The flow's global-route report in
its own mode read -68.9 ps and -7.6 ns against -64.9 ps and -2.6 ns for release 1.0, which then
signed off at +12.8 ps in mode func after detailed routing.

The scan-input hold budget (``constraints/orinoco_qrd.sdc``, mode ``flow`` only) gives every scan
input a minimum input delay of -15 ps, so that the repair after the tree buffers them. The least
margin of a scan input at FF rose from 17.8 to 35.0 ps after the tree (``scan_in[4]``: 25.2 to
44.4 ps). Modes ``func`` and ``shift``, which the sign-off command times, are unchanged.

Not checked here: detailed routing of this trial, which was stopped so that the release build
could use the machine. ``make hold-margin`` cannot time the scan inputs whose first flop is behind
a clock gate in mode ``shift``, because OpenSTA passes no rising edge through a gate held open by
its test enable, and it lists them as untimed.
