Run 012: clean checkout through the ECO stage to sign-off
=========================================================

This run took a clean clone of commit ``83bf8d7`` through every stage with ``make eco
FLOW_CORES=8``, beside the locked limits, on a new machine of the same kind (15 cores, 47 GB).
The flow's inputs are those of runs 010 and 011. After the ECO stage, ``make views`` wrote the
hand-off views, which were committed with the register-file report at ``e771e4a`` together with
the removal of the two pending rows. The clone was advanced to that commit and ran ``make -o final
-o eco -o views signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` and then
``signoff run signoff/orinoco_qrd.toml --release``.

Base stages
-----------

Detailed routing left the same violations after every pass as in runs 010 and 011 (21,668,
2,384, 1,447, 28, 3, 3, 0) and 553,063 um of wire, so the base variant is the database that run
010 signed off before its ECO. This machine is faster than the one of runs 010 and 011:

=================  ==========================  ==========================
Stage              Run 011, finished           Run 012, finished
=================  ==========================  ==========================
synthesis          6 min                       5 min
floorplan          10 min                      8 min
placement          34 min                      23 min
clock tree         46 min                      31 min
global route       59 min                      39 min
detailed route     3 h 44 min (2 h 42 min)     2 h 01 min (1 h 21 min)
final report, GDS  \-                          2 h 08 min
=================  ==========================  ==========================

Detailed routing peaked at 31.0 GB (30,987,508 kB).

ECO stage
---------

The stage took 57 minutes: extraction 1 minute, repair 4, route 43, final report and GDS 7, and
the timing after it 3. Its record (``6_eco.rpt``):

.. code-block:: text

   before func  setup SS  WNS     12.8 ps  TNS     0.000 ns      0 endpoints
   before func  hold  SS  WNS     -5.3 ps  TNS    -0.005 ns      1 endpoints
   before func  hold  FF  WNS     -6.6 ps  TNS    -0.007 ns      1 endpoints
   eco: 2 nets over the slew limit on extracted parasitics
   eco: 0 cells sized, 6 added (6 buffers), 0 removed (0 buffers), 0 moved by the legaliser
   added   hold15890 BUFx2_ASAP7_75t_L
   added   hold15888 BUFx2_ASAP7_75t_L
   added   wire15887 BUFx6f_ASAP7_75t_L
   added   wire15886 BUFx6f_ASAP7_75t_L
   added   eco_slew_buffer_1 BUFx5_ASAP7_75t_SL
   added   eco_slew_buffer_0 BUFx10_ASAP7_75t_L
   eco: routed 12 nets in 42.2 minutes on 8 threads, 2 router passes, 625 router violations
   eco: 0 of the router's violations touch changed nets, 625 only unchanged ones; 0 antenna violations
   after  func  setup SS  WNS     12.8 ps  TNS     0.000 ns      0 endpoints
   after  func  hold  SS  WNS     13.3 ps  TNS     0.000 ns      0 endpoints
   after  func  hold  FF  WNS      2.9 ps  TNS     0.000 ns      0 endpoints

The repair was the same as in runs 010 and 011, and ``scan_in_4_buffered`` was routed again
after losing its wire in repair. The two router passes took 12 and 30 minutes and left 764 and
625 violations, none on a changed net. The 625 are the router's own check of the routed database
read back, which runs 009 and 010 found in the unchanged database too.

Before the ECO, the tail of the stage (final report, GDS and the timing after it for the variant
``eco``) had never run. It was tried first on a copy of the base database in a folder of its own,
beside the ECO route, and wrote every file that sign-off reads.

Sign-off
--------

The record run gave SIGNOFF PASS with 29 checks passed and five not applicable (``frozen``,
``antenna``, ``levels``, ``faults`` and ``record``), in 1,122 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 433 s
   PASS  slack        36 of 36 items passed, 434 s
   PASS  drc          3 of 3 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1122 s
   SIGNOFF PASS orinoco_qrd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks then passed on the same database (``CHECKS PASS``): four-state, scan
shift through 9 chains and 10,422 flip-flops, clock insertion and skew, SLVT share and the
register file's ports.

===================================  ==========================  ==========================
Figure                               Run 010, before the ECO     Run 012, after the ECO
===================================  ==========================  ==========================
setup at SS, TT, FF                  +12.8, +140.2, +198.2 ps    +12.8, +140.2, +196.9 ps
hold at SS, TT, FF                   -5.6, -5.3, -5.0 ps         +13.0, +7.4, +3.2 ps
slew at SS (limit 0.32 ns)           70 pins over, 0.407 ns      0 over, 0.282 ns
insertion and skew at SS             315.1 ps, 60.3 ps           315.1 ps, 60.3 ps
insertion and skew at FF             214.9 ps, 42.6 ps           214.9 ps, 42.6 ps
clock slew at TT                     39.2 ps                     39.2 ps
IR drop VDD, VSS                     2.53%, 2.13%                2.53%, 2.13%
power at TT                          73.4 mW                     73.4 mW
wire                                 553,063 um                  553,107 um
===================================  ==========================  ==========================

The worst hold path is still the scan input's, now at +3.2 ps at FF where the ECO's own timing
read +2.9 ps and its repair aimed at 5 ps. The repair stops at its margin on its own
parasitics, and the new buffers' wires were extracted after the route.

With the record committed (``6375abb``), ``signoff run signoff/orinoco_qrd.toml --release`` on the
same build gave SIGNOFF PASS with 30 checks passed, the record's 18 figures among them, and four
not applicable, in 1,135 s:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1135 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS orinoco_qrd: 30 passed; not applicable: frozen, antenna, levels, faults

Hand-off views
--------------

``make views`` took 8 minutes and passed ``make check-views``. The abstract is the same file as
run 010's, since the ECO moved no pin or strap. The timing models changed with the ECO's
buffers, and their clock latency did not (230.5 to 321.9 ps at SS, 159.1 to 220.2 ps at FF).
``views/rf_slack.txt`` (``make rf-report VIEWS_RUN=012``) has every register-file port positive,
the least 118.9 ps of setup at SS and 28.5 ps of hold at FF, both on the pivot-state write
port. ``make check-abstract`` routed two instances of the abstract in a small top: 151 nets, none
unrouted, no violation.

DRC windows
-----------

The sign-off deck checks 83 of the die's 414 windows, drawn by a seed. On the ECO variant's GDS
it passed with the default seed and with seeds 2 to 15 (``signoff run signoff/orinoco_qrd.toml
--only drc --seed N --out DIR``, 597 to 612 s alone for seeds 2 and 3, 1,143 to 1,159 s for
seeds 4 to 7 run four at a time, and 3,287 to 3,466 s for seeds 8 to 11 run four at a time with
one core each, beside another run's detailed routing; seeds 12 to 15, run later on the same GDS
in the same way, took 2,325 to 2,355 s, beside another run's ECO route for their first half
hour). The windows each run checked were
compared by the tile that each window file's busiest layer centres on (23 x 18 tiles,
``scripts/drc_windows.py``, output in ``runs/012/drc_windows.txt``):

==========================================  ==========
Windows                                     Count
==========================================  ==========
each seed                                   83
default seed and seed 2 in common           20
default seed and seed 3 in common           29
seed 2 and seed 3 in common                 21
checked by the default seed, 2 or 3         187 of 414
checked by the default seed or 2 to 7       265 of 414
checked by the default seed or 2 to 11      286 of 414
checked by the default seed or 2 to 15      301 of 414
==========================================  ==========

The draw favours windows that hold more wires, so the 113 windows that no seed reached are
mostly the less crowded ones, but none of them was checked. Seeds 8 to 11 added only 21 windows,
and seeds 12 to 15 only 15.

The same script placed the 625 entries of the ECO route's router check (``6_eco_drc.rpt``, all
Metal Spacing) on the tiles. 620 of them lie in windows that the deck checked (610 before seeds
12 to 15), and no marker of
an M1 or M2 rule lies within 50 nm of any of them, including the rules that the deck leaves
unjudged as stock:

=====  =======  ======================  =====================  ==========================
Layer  Entries  In checked windows      Windows checked        With a marker of its layer
=====  =======  ======================  =====================  ==========================
M1     202      200                     74 of 76               0
M2     423      420                     97 of 99               0
=====  =======  ======================  =====================  ==========================

What was not run or not checked
-------------------------------

- DRC in 113 of the die's 414 windows.
- The ECO route's 625 router entries on unchanged nets were not looked at one by one. They are
  taken for the router's false alarms on a routed database read back, because the deck finds no
  marker of their layers at the 620 that lie in checked windows. The other 5 were not checked.
- The hold margin of the scan inputs in the flow's own constraints, which would let the tree
  stage's repair buffer ``scan_in[4]``, was not tried.
