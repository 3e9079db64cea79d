Run 009: closure pass
=====================

This run took a clean clone of commit ``281c980`` through every stage with ``make signoff
FLOW_CORES=8 SIGNOFF_ARGS=--record``, in a folder where the locked limits lie beside the
checkout, so that the lock check runs. Against run 008 it carries these changes, each made at the
cause that run 008's reports showed:

==========  ===========================================================================
Commit      Change
==========  ===========================================================================
``9410b29`` clock gates' tree planned from where the tree builder leaves the gates
``b0a9765`` scan chains kept within each clock gate, SRAM clocks aimed 45 ps ahead
``dfd774d`` the locked outline (die 224.586 x 173.34 um), every Gram bank mirrored (MY)
``2b11498`` scan ports buffered in the stitch stage, clock trunk on M6 and M7 with twice the
            width and spacing, design repair aimed 10% below the slew and capacitance limits
``8e6bb1f`` register file write selects registered a cycle ahead (RTL change after freeze)
``281c980`` grid via stacks from M5 to M8 kept to eight rows of cuts
==========  ===========================================================================

The grid was checked alone before the run. A GDS streamed from the floorplan database, with no
cells placed, went through the sign-off drc on the same 83 windows with each grid: the old one
gave ``fail rule/M6.W.2: 101 of 'Max. vertical width of M6 : 640nm'``, all 0.054 x 1.574 um, and
the new one no rule item. A KLayout measurement of every merged M6 and M7 pad over the whole die
found 391 pads 0.614 um tall and none taller. Fewer cuts raise the grid's resistance. OpenROAD's
own grid analysis, on run 008's tree database with each grid, read 16 to 18% more worst drop,
which on run 008's measured 2.0% gives about 2.4%.

Stage times
-----------

==================================  ==========  ======================================
Stage                               Time        Note
==================================  ==========  ======================================
synthesis                           5.2 min
floorplan, macros, taps, grid       3.0 min
placement, resizing, legalization   19.4 min    global placement 11.3 min
clock tree and repair               8.4 min
global route                        11.2 min    pin access 6.0 min, routing 1.1 min
detailed route                      2 h 36 min  8 threads, routing 2 h 27 min, peak 29.7 GB
==================================  ==========  ======================================

Clock tree and hold buffers
---------------------------

The balancing found 114 groups with mean latencies of 199.0 to 337.9 ps, and ended at 284.4 to
343.7 ps with 294 delay buffers. Repair after the tree found 37 setup and 4,082 hold endpoints and
inserted 4,936 hold buffers. The database holds exactly that many cells named ``hold`` and a
number, counted by name (run 008's log line said 5,666, while its database held 13,945, because
the repair's count restarts partway through: ``hold11331`` to ``hold19609`` and ``hold19611`` to
``hold25276``). Scan chains kept within each clock gate and the SRAMs clocked 45 ps ahead cut
the hold buffers to about a third, and those directly in front of SRAM inputs from 1,894 to 514.

Global routing
--------------

Mirroring Gram banks 2 and 3 leaves the channel between the Gram columns to banks 0 and 1. A
trial of the same floorplan (commit ``2b11498``, before the RTL change) was judged at global
route first, and this run repeats it:

=========================================  ==============  ==============
Global route                               Run 008         Run 009
=========================================  ==============  ==============
wirelength                                 727,743 um      694,206 um
extra iterations to no overflow            11              4
M2 demand (usage)                          230,950 (42.1%) 222,976 (41.1%)
M3 demand (usage)                          317,629 (36.1%) 323,198 (37.1%)
M6 and M7 demand                           114,847         127,429
densest 10 um square of the channel        98%             97%
most hold buffers in a 10 x 20 um square   783             395
hold buffers                               13,945          4,936
=========================================  ==============  ==============

The trunk, the gates' root nets and the SRAM branch, 18 nets, were routed on M6 and M7 with
the rule ``clock_trunk``. The densest square is still in the channel, at its north end. Of its 97 um2 of cells, the Gram
array's registers and logic take 53 and hold buffers 20.

Timing at global route, propagated clocks, global-route parasitics, mode func:

============  ===========================  ==============================================
Corner        Setup WNS (TNS)              Hold WNS
============  ===========================  ==============================================
SS            -24.3 ps (-0.375 ns)         +0.9 ps
FF            +196.5 ps                    -8.9 ps, ``u_r_buf.out_word`` from SRAM outputs
============  ===========================  ==============================================

The worst setup paths now end at ``u_gram_array.real_pair``, not in the register file, whose
write paths left the top of the list. The hold misses at FF are from the R buffer's SRAM outputs
to its output registers, which the 45 ps advance of the SRAM clocks brought closer.

Detailed routing
----------------

=========  =====================  ==========  =====================  ==========
Pass       Run 008 violations     Time        Run 009 violations     Time
=========  =====================  ==========  =====================  ==========
0          21,262                 43 min      21,772                 37 min
1          2,746                  58 min      2,376                  60 min
2          1,725                  28 min      1,288                  31 min
3          45                     16 min      37                     13 min
4 to 6     8, 8, 0                            4, 4, 0                7 min
=========  =====================  ==========  =====================  ==========

Routing took 2 h 27 min against about 3 h, with no violation at the end. The first pass found as
many violations as before, so relieving the channel did not set the router's time. Where the
first pass's violations lie was not measured, because the router writes its report only every
fifth pass. Detailed routing still takes most of a session, which leaves too little room
for an ECO round and the sign-off run after it.

Sign-off before the ECO
-----------------------

The whole sign-off command ran on the routed database of the base variant, the same command as
run 008 (35 min on 8 cores), with the locked limits beside the checkout:

.. code-block:: text

   SIGNOFF FAIL orinoco_qrd (not signed off): 24 passed; failed: clocks; open: drc, slack, electrical
   OPEN  slack   fail hold/func/FF: -0.008087 ns (at least 0), scan_in[4] to
                 u_factor.u_inv_sqrt.square_carry_s4[11]$_DFF_P_/SI; 2 of 22505 endpoints miss
   OPEN  electrical  fail slew/func/SS: 67 pins over; worst u_stream_in.beat_last$_DFF_P_/SE 0.3927 ns
   FAIL  clocks  fail slew/func/TT: 89.35 ps (at most 60), u_gram_buf.write_pointer[6]$_SDFF_PP0_/CLK
   OPEN  drc     fail rule/M6.W.3: 30 of 'M6 vertical width may not be an even integer multiple
                 of its minimum width'; fail rule/M7.W.3: 2 of the same on M7

==========================  ======================  ======================
Figure                      Run 008                 Run 009, before ECO
==========================  ======================  ======================
setup at SS                 -61.2 ps, 55 endpoints  +14.2 ps
hold at FF                  -23.2 ps, 357           -8.1 ps, 2
hold at SS                  -17.4 ps, 2             -6.9 ps, 1
slew over 0.32 ns at SS     9 pins, 0.327 ns        67 pins, 0.393 ns
unbuffered ports            12                      0
DRC markers judged          88 (M6.W.2)             32 (M6.W.3, M7.W.3)
static IR drop              2.0%                    2.14%
power at TT, workload       73.2 mW                 73.4 mW
die                         39,290 um2              38,930 um2
==========================  ======================  ======================

The three classes that remained each had a single cause, found in the reports:

* Slew. Both nets are scan enables behind a placement buffer, one BUFx10 with 81 loads over a box
  of 18 x 51 um. The flow's extraction gave every via zero resistance, because the platform's LEF
  has none, while sign-off sets the platform's values before it extracts. The flow's final report
  and ECO now set them too (``flow/via_resistance.tcl``).
* Clock slew. One register was placed 88 um from the leaf buffer that the tree builder gave it.
* DRC. ``create_ndr -width {M6:M7 *2}`` made the trunk's wires exactly twice the minimum width,
  which M6.W.3 and M7.W.3 forbid. Sign-off's routing check held those nets to the LEF's spacing,
  not to the rule's.

The own checks on the base variant's parasitics (without via resistance) gave:

.. code-block:: text

   FOURSTATE PASS
   SCAN PASS (9 chains, 10422 flops)
     utilization 55.8% (standard cells and SRAMs), placed 56.1% (with taps)
     unannotated drivers: 939 without loads, 0 with loads
     ok    insertion 318.1 ps (at most 350)
     MISS  skew 103.6 ps (at most 80)
   CLOCKS SS FAIL
     ok    insertion 219.9 ps (at most 350)
     ok    skew 60.1 ps (at most 80)
   CLOCKS FF PASS
   SLVT PASS (3.1% of cells, at most 28.0%)
   RF SLACK FAIL

The SRAM clock pins arrive at 214.6 to 250.2 ps at SS against a register mean of 287.9 ps. The
tree aimed them 45 ps ahead of the registers with clock wires estimated on M5, but their branch
(``core_clk_srams``) took the trunk's rule and was routed on M6 and M7, which is faster, so they
came out about 70 ps ahead and the skew over all clock pins missed. The register file check found
no address path for either write port, because it still looked for the stage registers that the
RTL change moved behind registered selects. Every data path of every port, and the read ports,
met setup and hold at SS and FF with at least 25 ps.

The register file check was then rewritten to time each write port's address in two steps, from
the stage registers to the registered selects and from the selects to the words, with the data
picks as a class of their own. On the same database and parasitics it passes at SS and FF, with
write port 0's worst setup at +168.7 ps where run 008 missed by 61.2 ps (``runs/009/rf_slack.txt``,
written by ``scripts/check_rf_slack.tcl``):

==================  ========  =======  ========  =======
Port                SS setup  SS hold  FF setup  FF hold
==================  ========  =======  ========  =======
read 0 to 3         387.6     97.6     618.4     46.4
write 0             168.7     156.8    488.3     69.2
write 1             246.6     122.4    564.1     60.4
pivot-state read    567.4     65.6     727.9     25.2
pivot-state write   124.8     87.1     484.9     33.3
==================  ========  =======  ========  =======

The read row gives the worst of the four ports.

ECO stage
---------

The ECO stage ran on the base variant's routed database from a second checkout at the later
commits, which share the run's work folder. Its own extraction, with the vias given the
platform's resistance, read the same timing as sign-off:

.. code-block:: text

   eco: before func  setup SS  WNS     14.2 ps  TNS     0.000 ns      0 endpoints
   eco: before func  hold  SS  WNS     -7.0 ps  TNS    -0.007 ns      1 endpoints
   eco: before func  hold  FF  WNS     -8.1 ps  TNS    -0.010 ns      2 endpoints
   eco: 2 nets over the slew limit: net9971 net9996
   eco: split net9971, 41 of 81 loads behind eco_slew_buffer_0
   eco: split net9996, 34 of 68 loads behind eco_slew_buffer_1
   eco: clock buffer eco_clock_buffer_0 for u_gram_buf.write_pointer\[6\]$_SDFF_PP0_, 87.9 um
   eco: 0 cells sized, 50 added, 0 removed, 0 moved
   eco: 100 nets to route again

Each changed cell took stored access points from an unchanged twin, so no pin access ran. The
detailed route of the 100 nets then failed:

.. code-block:: text

   Completing 10% with 0 violations.
   Completing 20% with 0 violations.
   Completing 30% with 942906 violations.
   Completing 50% with 942906 violations.
   Completing 60% with 1512375 violations.

An earlier attempt, which also routed the trunk again at the layers' own width, reached 942,231
at the same point. The violations appear in two bands of the router's tiles, at 30% and 60%
of the pass, and stay constant between them, but the router writes its report only at the end of
a pass and their place was not found before the session ended. The trunk reroute is now off by
default, and ``make signoff`` signs off the base variant until the stage routes to the end
(``SIGNOFF_VARIANT=eco`` runs it). Three earlier starts were stopped by hand, each to add a fix
found in the reports: the via resistance, the split of slew nets (the repair's global-route
estimates found one slew violation where extraction found 67) and the clock buffer; a fourth
stopped at its write, because the clock buffer step reused the name of the output path.

What was not run or not checked
-------------------------------

* No sign-off of an ECO variant, so hold, slew, clock slew and the trunk's DRC stay open at the
  figures above.
* DRC with other window seeds on the final GDS.
* The SRAM clock advance's effect on the routed skew was not foreseen. The next run must either
  estimate the SRAM branch on M6 and M7 in the tree stage or take the branch off the trunk's rule.
* The own checks before the ECO read the base variant's SPEF, whose vias had no resistance. The
  sign-off's figures above have them.
* The trunk's new rule (double spacing at the layers' own width) has not been routed.
