Runs
====

Each run that decided something has a record beside this file. Slack figures are at SS with 5%
OCV, 10% on the SRAMs and 28 ps of setup uncertainty, from the flow's own timing in mode ``func``
unless a record says otherwise. A dash means the stage was not reached. Run 007's figures in mode
``func`` had ideal clocks (see run 008).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - 001 first synthesis
     - ``cef7ecc``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 81,420 cells, 19,548 um2 with SRAMs
   * - 002 synthesized form
     - ``f9610d5``
     - RTL checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 003 trial placement
     - ``0b30093``
     - global placement
     - -7.2
     - -0.0
     - +10.7
     - \-
     - \-
     - 82,920 cells placed, 11,328 um2; 53.4% utilization
   * - 004 operand picks
     - ``886a28b``
     - global placement
     - +52.7
     - 0.0
     - +10.6
     - \-
     - \-
     - 81,533 cells placed, 11,221 um2; 53.5% utilization
   * - 005 first back-end pass
     - work tree before ``f9610d5``
     - global route
     - -60.6 (flow), -10.0 (func)
     - -9.39
     - -30.4 (flow), -47.4 at FF
     - 0 after 10 extra iterations
     - not reached
     - 95,602 cells; 56.7% placed
   * - 006 gate removal at the floorplan
     - ``9d96daf``
     - global placement
     - -757.0
     - -375.5
     - +12.3
     - \-
     - \-
     - 81,391 cells placed; 53.5% utilization
   * - 006, gate removal before the tree
     - ``f8d7014``
     - global placement
     - +52.7
     - 0.0
     - +10.6
     - \-
     - \-
     - 81,533 cells placed; 53.5% utilization (as run 004)
   * - 007 first full pass
     - ``f8d7014`` to ``f944db2``
     - detailed route, second pass
     - +40.3 (func, global route, placement parasitics); -84.9 (flow)
     - -8.29 (flow)
     - +39.6 (func, SS); -24.6 (flow)
     - 0 after 9 extra iterations
     - 25,001 after the first pass, 3,774 after the second
     - 98,296 instances; 56.9% utilization, 57.3% placed
   * - 008 routed pass
     - ``390358c``
     - sign-off run on the routed GDS
     - -61.2 (func, SS, sign-off)
     - -1.27
     - -23.2 (FF), -17.4 (SS)
     - 0 after 11 extra iterations
     - 0 router violations; 88 DRC markers (M6.W.2) in 83 of 414 windows
     - 93,502 cells, 12,514 um2; 56.9% utilization
   * - 009 closure pass
     - ``281c980``
     - sign-off run on the routed GDS before its ECO
     - +14.2 (func, SS, sign-off)
     - 0
     - -8.1 (FF), -6.9 (SS)
     - 0 after 4 extra iterations
     - 0 router violations; 32 DRC markers (M6.W.3, M7.W.3) in 83 of 414 windows
     - 84,694 cells, 11,896 um2; 56.1% utilization
   * - 010 clock branch and ECO
     - ``75c4274``
     - sign-off run on the routed GDS before its ECO; ECO stage at ``978d296``
     - +12.8 (func, SS, sign-off)
     - 0
     - -5.6 (SS), -5.0 (FF)
     - 0 after 5 extra iterations
     - 0 router violations; 0 DRC markers in 83 of 414 windows
     - 85,061 cells, 11,924 um2; 56.2% utilization
   * - 011 clean checkout to the ECO route
     - ``1cb1d34``, ECO at ``8068a93``
     - ECO route, stopped by a machine restart
     - +12.8 (func, SS, ECO's own extraction)
     - 0
     - -5.3 (SS), -6.6 (FF), ECO's own extraction
     - 0 after 5 extra iterations
     - 0 router violations before the ECO; DRC not run
     - the same database as run 010
   * - 012 signed off
     - ``83bf8d7``, sign-off at ``e771e4a``
     - sign-off run and release run on the ECO variant: SIGNOFF PASS
     - +12.8 (func, SS, sign-off)
     - 0
     - +13.0 (SS), +3.2 (FF)
     - 0 after 5 extra iterations
     - 0 router violations on changed nets; 0 DRC markers in 301 of 414 windows over fifteen seeds
     - 85,067 cells, 11,925 um2; 56.2% utilization
   * - 013 release rebuilt
     - ``6375abb`` (``v1.0``)
     - one ``make signoff`` from a clean checkout, then the release run: SIGNOFF PASS
     - +12.8 (func, SS, sign-off)
     - 0
     - +13.0 (SS), +3.2 (FF)
     - 0 after 5 extra iterations
     - 0 router violations on changed nets; 0 DRC markers in 83 of 414 windows, shapes equal to run 012's
     - 85,067 cells, 11,925 um2; 56.2% utilization
   * - 014 hold margin ECO
     - ``6375abb`` (``v1.0``), ``ECO_HOLD_MARGIN=10``
     - ECO route on run 013's base database; stopped on 4 violations on changed nets, not adopted
     - +12.8 (func, SS, ECO's own extraction before repair)
     - 0
     - +10.0 (FF) in the ECO's repair, not measured after the route
     - \-
     - 629 router violations after 3 passes, 4 on changed nets; DRC not run
     - 61 buffers added, against 6 in the release's ECO
   * - 015 hold margin ECO, cleanup rounds
     - ``6eb54c1`` (``ECO_HOLD_MARGIN`` 10, three passes, cleanup rounds)
     - clean clone through ``make eco``; the ECO route stopped on 4 violations on changed nets after the route and two cleanup rounds, not adopted
     - +12.8 (func, SS, ECO's own extraction before repair)
     - 0
     - +10.0 (FF) in the ECO's repair, not measured after the route
     - 0 after 5 extra iterations
     - 629 router violations after 3 passes, 4 on changed nets, the same 4 after each cleanup round; DRC not run
     - 61 buffers added, against 6 in the release's ECO
   * - 016 power breakdown of release 1.0
     - ``6375abb`` (``v1.0``)
     - clean clone through ``make eco``, then sign-off's power run alone
     - +12.8 (func, SS, ECO stage's report)
     - 0
     - +2.9 (FF, ECO stage's report)
     - 0
     - 0 router violations
     - 52.4 mW of design power, 73.4 mW with the assumed SRAM power
   * - 017 SRAM clock gates
     - ``c79cd39`` (flow files), trial clone
     - clock tree and global route, judged there; detailed route stopped
     - -3.6 (flow mode, after the tree's repair)
     - \-
     - +15.0 (flow's repair, SS and FF)
     - 0
     - \-
     - 85,272 cells after the tree; 36.73 mW estimated after the tree against 53.11 mW for release 1.0
   * - 018 first release build of 1.1
     - ``c79cd39``
     - clean clone through detailed routing (0 violations); the ECO stage stopped on 123 router violations of changed nets after adding 339 buffers
     - -6.9 (func, SS, ECO stage's extraction before repair)
     - -0.039
     - -6.2 (FF, 121 endpoints, before repair)
     - 0
     - 714 router violations after the ECO route, 123 on changed nets
     - 36.08 mW of design power, 57.08 mW with the assumed SRAM power (routed, before the ECO stage)
   * - 019 release 1.1
     - ``9e926cf`` (record ``2c84b81``)
     - run 018's clean clone through the ECO stage (eight router passes, 0 violations on changed nets, one SLVT swap for slew), views and ``make signoff``: SIGNOFF PASS
     - +2.2 (func, SS, sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - 0
     - 0 (sign-off drc)
     - 36.09 mW of design power, 57.09 mW with the assumed SRAM power; 85,611 cells, 11,967.4 um2
   * - 020 release 1.2, the TVALID reset change
     - ``e17a2bc`` to ``18d1c27`` (record ``cb52b31``)
     - clean clone through detailed routing (0 violations); the ECO stage stopped five times while routing the changed nets alone (four times on DRT-1231), then routed every net again (0 violations); the first result failed sign-off's clock slew at TT (71.75 ps), and after the leaf buffer move views and ``make signoff``: SIGNOFF PASS
     - +3.6 (func, SS, sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - 0 (sign-off drc)
     - 35.86 mW of design power, 56.86 mW with the assumed SRAM power; 85,198 cells, 11,941.5 um2
