Run 013: release 1.0 rebuilt with one make signoff
==================================================

Release 1.0 was signed off in run 012 in steps: ``make eco``, then ``make views`` and a commit of
the views, then the sign-off run on the same build. This run shows that the release commit needs
none of that. A clean clone of the tag ``v1.0`` (``6375abb``), beside the locked limits, ran one
command on this machine (15 cores, 47 GB)::

   make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record

It took 170 minutes and exited 0, with SIGNOFF PASS and every own check passing. Then
``signoff run signoff/orinoco_qrd.toml -D variant=eco -j 8 --release --out DIR`` on the same
build gave SIGNOFF PASS.

Stages
------

=================  ==========================  ==========================
Stage              Run 012, finished           Run 013, finished
=================  ==========================  ==========================
floorplan          8 min                       6 min
placement          23 min                      17 min
clock tree         31 min                      24 min
global route       39 min                      32 min
detailed route     2 h 01 min (1 h 21 min)     1 h 42 min (1 h 09 min)
final report, GDS  2 h 08 min                  1 h 46 min
ECO stage          3 h 05 min                  2 h 22 min
views              3 h 13 min                  2 h 27 min
sign-off command   not one command             2 h 42 min
own checks         not one command             2 h 50 min
=================  ==========================  ==========================

Every stage was faster than in run 012. During run 012's ECO route (42 minutes, against 28 here)
the machine also ran a trial of the stage's tail on a copy of the database, and the cause of the
difference in the earlier stages was not looked into.

What was reproduced
-------------------

Detailed routing left 21,668, 2,384, 1,447, 28, 3, 3 and 0 violations after its passes, as in
runs 010 to 012. The ECO stage made the same six buffers and twelve routed nets, and its record
(``6_eco.rpt``) differs from run 012's only in its database path and routing time. Its router
report (``6_eco_drc.rpt``, 625 entries) is byte for byte run 012's.

===================================  ==================================================
View                                 Compared with run 012
===================================  ==================================================
``views/orinoco_qrd.lef``            the same bytes as the committed file
``views/orinoco_qrd_SS.lib``         the same bytes as the committed file
``views/orinoco_qrd_FF.lib``         the same bytes as the committed file
final netlist (``6_final.v``)        the same bytes
SPEF                                 differs in its ``*DATE`` line
GDS                                  the same size, cells and shapes (KLayout's
                                     LayoutDiff), differs in its time stamps
===================================  ==================================================

Every figure in the sign-off report equals run 012's, except the testbench's own simulation time
(1.9 s for 2.7 s). ``runs/signoff.csv``, written again by ``--record``, came out unchanged.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  drc          3 of 3 items passed, 808 s
   PASS  rtl          6 of 6 items passed, 852 s
   SIGNOFF PASS orinoco_qrd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on the same database:

.. code-block:: text

   ok    insertion 315.1 ps (at most 350)
   ok    skew 60.3 ps (at most 80)
   CLOCKS SS PASS
   ok    insertion 214.9 ps (at most 350)
   ok    skew 42.6 ps (at most 80)
   CLOCKS FF PASS
   SLVT PASS (3.1% of cells, at most 28.0%)
   RF SLACK PASS
   CHECKS PASS

The release run then gave SIGNOFF PASS with 30 checks passed, the record's 18 figures among
them, in 836 s (14 minutes, beside a CI run on the same machine):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS orinoco_qrd: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

=============================  ===================================
Figure                         Runs 012 and 013
=============================  ===================================
setup at SS, TT, FF            +12.8, +140.2, +196.9 ps
hold at SS, TT, FF             +13.0, +7.4, +3.2 ps
insertion and skew at SS       315.1 ps, 60.3 ps
insertion and skew at FF       214.9 ps, 42.6 ps
clock slew at TT               39.2 ps
IR drop VDD                    2.53% (17.7 mV)
power at TT                    73.4 mW
wire                           553,107 um
=============================  ===================================

What was not run or not checked
-------------------------------

- The sign-off drc ran with the default seed only, on 83 of the die's 414 windows. Seeds 2 to 11
  ran on run 012's GDS, whose shapes equal this run's (``runs/012-signed-off.rst``).
- Nothing else differs from run 012, so its list of weaknesses stands.
