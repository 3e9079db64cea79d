orinoco-qrd integration notes
=============================

The modem top places two identical instances of ``orinoco_qrd``, a flat ASAP7 hard macro. These
notes tell you how to place, supply and clock them and which views to use. The ports and
registers are described in the interface document (orinoco-qrd interface, sections Ports and
Register ring). Each figure below names the run that made it. Those of run 012 are listed in
``runs/012/integration_figures.txt``, which ``make integration-figures`` writes from the routed
database, its parasitics and the sign-off report.

.. note::

   The abstract and timing models under ``views/`` are release 1.2's, built from run 020's routed
   database after its ECO stage, which sign-off passed (die 224.586 x 173.34 um, core_clk latency
   231.9 to 327.1 ps at SS and 160.4 to 211.0 ps at FF in the models,
   ``runs/020-tvalid-reset-layout.rst``). Releases 1.1 and 1.2 have the floorplan, grid and pin
   regions of release 1.0, so the figures of run 012 for those still hold. Each pin's own
   position along its edge follows the release's netlist and moved in each release (369 of 388
   signal pins from 1.1 to 1.2): take the abstract of the release you integrate. The clock and
   hold figures that name run 012 were not measured again on releases 1.1 and 1.2, and the
   timing models carry each release's own.

Views
-----

``make views`` writes the views into ``build/views`` from the flow's final results. To take them
from another results folder, for example the ECO variant's, give it as ``VIEWS_RESULTS``. The
target ends with ``make check-views``, which reads every view back.

===================  ==========================  ===============================================
View                 File                        Content
===================  ==========================  ===============================================
GDS                  ``orinoco_qrd.gds``         routed layout, SRAMs as references (below)
LEF abstract         ``orinoco_qrd.lef``         outline, signal pins, supply pins on M8 and M9,
                                                 obstruction of M1 to M7 over the whole die
netlist              ``orinoco_qrd.v``           final netlist without supply pins, physical
                                                 cells left out
netlist, supplies    ``orinoco_qrd_pwr.v``       with ``VDD`` and ``VSS`` ports and every cell's
                                                 supply pins, taps, end caps and fillers included
parasitics           ``orinoco_qrd.spef``        extracted from the final routing
constraints          ``orinoco_qrd_func.sdc``,   the sign-off constraints of modes func and
                     ``orinoco_qrd_shift.sdc``   shift, port budgets tied to a reference register
timing models        ``orinoco_qrd_SS.lib``,     mode func at SS and FF, clock tree paths
                     ``orinoco_qrd_FF.lib``      included, area of the die
===================  ==========================  ===============================================

The GDS keeps the six SRAMs as references to the cell ``fakeram7_64x256``, which is empty because
the platform has no SRAM layout. Your stream-out must replace that cell with the SRAM's own GDS.

Each timing model is written in an OpenROAD session with only its own corner loaded, so the fast
model carries fast delays. The models leave out the driving cells of the constraints, which would
otherwise sit in every input arc. They are written in mode func, with ``scan_en`` held at 0, so
the shift at 100 MHz is described by the shift SDC alone.

The abstract and both timing models are also kept in the repository under ``views/``. The sign-off
command's rebuilt check compares them with the ones just built, so after a run that changes the
layout, run ``make views`` and then ``make views-commit``. ``make rf-report VIEWS_RUN=N`` writes
the worst slack of every register-file port at SS and FF into ``views/rf_slack.txt``, from the same
database and parasitics.

``make check-views`` checks the following:

* The abstract is read back by OpenROAD. Its size equals the die, every port has a pin with the
  database's shapes on its expected edge and layer, the supplies lie on M8 and M9, and M1 to M7
  are obstructed over the whole die.
* The netlist with supply pins links, has as many instances as the database, and every supply
  pin is on ``VDD`` or ``VSS``.
* Both SDC files are read back against that netlist, with the period of each mode and every
  reference pin found.
* The GDS has the single top cell ``orinoco_qrd``, six references to the empty SRAM cell, and no
  shape outside the abstract's outline.
* Both timing models are read by OpenSTA with the abstract's pins, the same arcs, the die's area
  and a smaller clock latency at FF than at SS.

``make check-abstract`` is a routing trial of the abstract, which takes about ten minutes. It
places two instances in R0 side by side in a small top, joins the R stream of one to the channel
stream of the other and their rings, and routes the top on M2 to M9 with OpenROAD. In run 008 all
151 nets were routed with no violation.

Placement
---------

The block measures 224.586 x 173.34 um in every release. Its pins lie on three edges. The pins'
centres span these ranges in release 1.0 (run 012) and release 1.2 (run 020, ``views/``):

=====  =====  ==============================================  ====================  ====================
Edge   Layer  Pins                                            Run 012               Run 020
=====  =====  ==============================================  ====================  ====================
west   M4     ``s_axis_*``, the channel stream (128 pins)     y = 26.4 to 73.7 um   y = 33.1 to 73.7 um
east   M4     ``m_axis_*``, the R stream (139 pins)           y = 66.5 to 136.7 um  y = 65.6 to 131.6 um
south  M5     ``core_clk``, ``core_rst_n``, ``scan_en``,      x = 5.0 to 14.0 um    x = 5.0 to 14.0 um
              ``scan_in``
south  M5     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,    x = 75.3 to 126.4 um  x = 52.9 to 125.2 um
              ``ring_out_*``, ``scan_out``
north  \-     none                                            \-                    \-
=====  =====  ==============================================  ====================  ====================

Place both instances in orientation R0, with the channel estimator to the west and the detector
to the east. MX is also allowed, and moves the south pins with the clock entry to the north edge.
Do not use MY or R180, which swap the stream edges. Rotations by 90 degrees would turn the pins
and straps across their layers' directions.

The pins lie on the platform's M4 and M5 tracks, which repeat every 48 nm from an offset of
12 nm. In R0, place the origin on a multiple of 0.048 um in x and in y, so that every pin stays on
a track. In MX the M4 pins are mirrored about the block's height, so y must then also make up for
the height's remainder on that grid (0.012 um in run 012).

Keep your standard cells at least 2 um from the block on every edge, as the block does around its
own SRAMs. In front of the west and east pins, leave room to fan the streams out on M4 and above.
Each stream port is a flip-flop inside the block, so put the registers of the estimator and the
detector close to these edges. When the two instances are stacked, leave a channel below the
upper one's south edge for its clock, reset, scan and ring wiring. The ring runs from the
``ring_out`` pins of one node to the ``ring_in`` pins of the next, and the node is addressed by
its position on the ring, so either instance may come first.

The abstract obstructs M1 to M7 over the whole die, because the block routes its signals on M2 to
M7. M8 and M9 carry only the block's supply straps. Your signals may cross the block on M8 and M9
between those straps, with the layers' usual spacing to them. Your own M8 and M9 supply straps
must not cross the block, except where they lie on the block's straps of the same net.

Power
-----

``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps, each 1.6 um wide. The straps of one
net are 20 um apart and those of the other lie halfway between.

=====  ===============  ======  ===============================================
Net    Layer            Straps  Position from the block's origin, run 012
=====  ===============  ======  ===============================================
VDD    M9, vertical     11      x = 15.28 + 20k um, from y = 1.071 to 172.269 um
VSS    M9, vertical     11      x = 5.28 + 20k um, from y = 1.071 to 172.269 um
VDD    M8, horizontal   8       y = 15.28 + 20k um, from about x = 2 to 220 um
VSS    M8, horizontal   9       y = 5.28 + 20k um, from about x = 2 to 220 um
=====  ===============  ======  ===============================================

Feed the block at its M9 straps. If your M9 mesh has the same 20 um pitch, place each instance
so that its straps fall on your straps of the same net.

The block's static IR drop is analysed with ideal supplies at the M9 pins. Its budget is 3% of the
supply on each rail inside the block, with each SRAM assumed to draw 3.5 mW on top of what its
view states (1.345 pJ on each clock edge and 0.13 mW of leakage) and the rest taken from the
workload at TT. On that basis release 1.2 (run 020) draws 56.9 mW, about 81 mA at 0.7 V, and
drops 2.3% on VSS and 2.2% on VDD. The two instances together draw about 114 mW. Release 1.1
(run 019) drew 57.1 mW and dropped 2.2% on VSS and 2.0% on VDD; release 1.0 (run 012) drew
73.4 mW, about 105 mA, and dropped 2.1% on VSS and 2.5% on VDD. Your grid's drop up to the M9 pins adds to the block's own, so your grid must keep its
drop at those pins within the modem's supply budget less the block's 3%.

Clock
-----

``core_clk`` enters on M5 at the southwest corner, beside the modem's clock generator, and
``ring_clk`` at the west end of the ring's pins on the south edge (x = 5.0 and 75.3 um in
run 012). The timing models carry each clock's tree as its minimum and maximum clock tree path.
The SDC files count the port budgets from the mean arrival at the registers.

========  ======  =============================  ===========================
Clock     Corner  Tree path, with OCV derates    Mean arrival at registers
========  ======  =============================  ===========================
core_clk  SS      230.5 to 321.9 ps              269.4 ps
core_clk  FF      159.1 to 220.2 ps              183.4 ps
ring_clk  SS      73.6 to 87.5 ps                77.6 ps
ring_clk  FF      47.5 to 53.0 ps                50.0 ps
========  ======  =============================  ===========================

Both figures are run 012's, taken without a driving cell on the clock pin, as in the timing
models. The sign-off constraints drive every input with a BUFx2, which makes the mean arrival of
core_clk at SS about 11 ps later (280.4 ps).

The block's own limit on core_clk insertion delay is 350 ps with at most 80 ps of skew, measured
without derates by ``make check-clocks``. Run 012 meets it, with the latest clock pin at 315.1 ps
and 60.3 ps of skew at SS, and 214.9 ps and 42.6 ps at FF.

Between its own registers the block meets hold at FF by 5.0 ps in run 012
(``u_gram_array.assembly_done`` to ``u_gram_buf.g_load[12].load_select[0]``), after 8 ps of hold
uncertainty and the OCV derates. The timing models hold no internal path, so only a flat timing
run of the top sees these paths with your clock. Drive ``core_clk`` at least as fast as a BUFx2
would, as the sign-off constraints assume. Timed flat in a top of two instances, with each clock
fed from a BUFx16f root through a BUFx12f leaf for each instance and 20 fF on each leaf net,
the worst internal hold is the same as alone: 5.0 ps at FF and 14.1 ps at SS in mode func, in
run 013 (``make flat-top-hold``, ``runs/013/flat_top_hold.txt``). The top's buffers there are
common to the launch and the capture of every path inside an instance, so they take no margin. A
top that times with more hold uncertainty or wider derates than the block's (8 ps, and 5% early
and late) loses the difference from these figures.

Clock reference point
---------------------

The port budgets count from the mean arrival of the clock at the block's registers, not from the
clock pin. In run 012 the clock reaches the registers at the stream ports between 9.0 ps before
and 15.9 ps after that mean at SS.

===============  ======================================  ==========================  ===========
Interface        Ports                                   Budget, max                 Budget, min
===============  ======================================  ==========================  ===========
channel stream   ``s_axis_*``                            425 ps of core_clk          0
R stream         ``m_axis_*``                            470 ps of core_clk          0
register ring    ``ring_in_*``, ``ring_out_*``           4 ns of ring_clk            0
scan             ``scan_in``, ``scan_out``, ``scan_en``  40% of the period (4 ns in  0
                                                         shift)
===============  ======================================  ==========================  ===========

In the SDC files the budgets carry ``-reference_pin`` on the clock pin of the register whose
arrival lies nearest the mean at SS. In run 012 that is ``u_factor.u_row_scale.r_entry1[17]``
for core_clk in func and ``u_ring_node.shadow_count[44]`` for ring_clk. The reset pins get a
maximum delay of one period of their own clock and no hold check; for ``core_rst_n`` the bound
covers its synchronizer's first stage and the ``m_axis_tvalid`` register.

The timing models instead count from the clock pin and include the tree. In run 012 they ask
the ``s_axis`` inputs at SS for a setup of -160.5 to -105.2 ps and a hold of 146.8 to 191.2 ps at
the pin. Balance your clock at the estimator and the detector against the block's registers, so
that it arrives about the mean arrival above (269 ps at SS, 183 ps at FF) after the edge at the
block's ``core_clk`` pin. Treating the pin as the reference would make the R outputs miss setup
by 68.7 ps at SS (``m_axis_tlast``) and ask for hold delay on every input.

Resets
------

``core_rst_n`` is the AXI4-Stream reset of both streams. Reset the channel estimator and the
detector with it, as AXI4-Stream requires of both ends of a stream. A reset of the core domain
alone drops every tone in flight and can cut a tone between its beats at either stream, and a
detector that is not reset with the block would then stay a beat off.

Both resets act through their domain's clock, which must run during the reset. Hold each reset
low for at least four cycles of its clock. ``ring_rst_n`` alone stops the block at the next tone
boundary, because it clears ``CONTROL.enable``.

Start-up
--------

1. Start both clocks and release ``core_rst_n`` and ``ring_rst_n``.
2. Read ``ID`` to find the instance (block code 0x4F51) and its context count.
3. Write ``CONTROL`` = 1 to enable the channel stream.

The node is addressed by its hop count, so both instances are identical. A request with hop count
*n* is performed by the *n*-th node downstream (0 for the first). The ring has no backpressure and
every node adds one ``ring_clk`` cycle. Counter values are snapshots at most eight ``ring_clk``
cycles old.

Scan
----

Scan is full. Eight chains shift on ``core_clk`` and one on ``ring_clk``, both clocks at 100 MHz
with ``scan_en`` = 1, which is mode shift of the SDC. ``scan_en`` is timed from core_clk alone,
so change it only while both clocks are stopped. Hold ``scan_en`` at 0 in functional operation,
and assert both resets after a shift.

The scan inputs have the least hold margin in the block. In run 012 the path from ``scan_in[4]``
meets hold by 3.2 ps at FF, with its minimum budget of 0 at the reference point, so your scan
source must not change a scan input before the budget allows.

=====  ========  ===========  ============  ==========================
Chain  Clock     Input        Output        Flip-flops in run 012
=====  ========  ===========  ============  ==========================
0      core_clk  scan_in[0]   scan_out[0]   1,269
1      core_clk  scan_in[1]   scan_out[1]   1,269
2      core_clk  scan_in[2]   scan_out[2]   1,269
3      core_clk  scan_in[3]   scan_out[3]   1,269
4      core_clk  scan_in[4]   scan_out[4]   1,269
5      core_clk  scan_in[5]   scan_out[5]   1,269
6      core_clk  scan_in[6]   scan_out[6]   1,269
7      core_clk  scan_in[7]   scan_out[7]   1,270
8      ring_clk  scan_in[8]   scan_out[8]   269
=====  ========  ===========  ============  ==========================

Each scan flip-flop passes its inverted output on, so the chains invert at every flip-flop. Take
each chain's order and length from the scan report of the same run (``scan_chains.rpt`` among the
flow's reports), because the closure run stitches the chains by clock gate and changes both.

Estimates in the views
----------------------

The SRAM ``fakeram7_64x256`` has a typical Liberty view only. The block times it at SS and FF with
its delays and checks derated by 10%, so every figure on a path through an SRAM is an estimate.
That includes its read data, the setup and hold at its inputs, and the load its clock pin puts on
the tree. The SRAM's 3.5 mW in the IR-drop analysis is assumed, and its layout is not in the GDS.
The parasitics are the flow's own extraction, which writes no net for a driver without loads. In
run 012 it leaves 939 drivers unannotated: 928 clock tree dummy loads, 3 tie cells and 8 unused
SRAM outputs, none of them with loads. ``make check-clocks`` fails on any unannotated driver that
has loads.
