Run 003: trial placement at full size
=====================================

The CI command (``make ci``) ran on a clean clone of commit ``0b30093`` with 8 threads and an
empty home folder, in 30 min 54 s. The source checks, the flow through global placement, the
floorplan check and the early sign-off run all passed. The timing figures below come from
``flow/report_timing.tcl`` on the same database (``3_3_place_gp.odb``), in mode ``func`` at SS
with 5% OCV (10% on the SRAMs), 28 ps of setup uncertainty, ideal clocks, scan flip-flops and clock
gates in place.

.. code-block:: text

   mode func: setup WNS -7.2 ps, TNS -0.0 ns, hold WNS 10.7 ps
   cells 82920, area 11328 um2, SLVT 0 (0.0%), LVT 82920

==================================  ==========================================
Figure                              Value
==================================  ==========================================
cells after synthesis               79,282 (19,534 um2 with the SRAMs)
flip-flops, all scan                10,282 of 10,282
clock gates                         110 (42 from the RTL wrapper, 68 inferred)
core                                223.45 x 171.99 um, 1.299:1
utilization, as the flow counts     53.4% (11,194 um2 of cells, 9,337 um2 SRAM)
utilization, placed                 53.8%
setup WNS, TNS                      -7.2 ps, -0.0 ns (13 endpoints)
hold WNS                            +10.7 ps
SLVT share                          0%
==================================  ==========================================

The worst setup slack is 1% of the period, inside the 5% (-47 ps) that the trial aims at. All
13 failing endpoints are in the first stage of ``u_factor.u_offdiag_update``. The worst path
starts at a step-control register, passes the operand selection of the off-diagonal update in
``factor`` (about 400 ps with two placement buffers), and ends in the first Booth and carry-save
stage:

.. code-block:: text

   u_factor.stage_busy[0][16]$_SDFF_PP0_/QN (SDFHx1)     74.0
   _082973_/Y (AND3x1), place12562, place12560           272.8
   _108402_/Y (OAI21x1), place11338, place11337          478.1
   ... MAJx2, XOR2x2, XNOR2x2 (carry-save stage)         878.9
   u_factor.u_offdiag_update.sum_s1[3][17]/D              881.7
   data required                                          874.6
   slack                                                   -7.2

The cause is the operand multiplexer in front of the update's first stage. Registering the
operands would remove it, but it moves the update's writes by a cycle and so needs a new
reservation table. The earlier run of the same flow on the RTL before commit ``f9610d5`` had a
worst slack of -1,157 ps at global placement, on the R buffer's bank-select fan-out; that fix is
recorded in the commit.

Timing after legalization and repair is not part of this run. On the earlier RTL, repair and
detailed placement took the worst slack from -1,157 to -237 ps.

The placement picture ``runs/placement.png`` was drawn from this database by the two commands of ``make picture``.
Cell density is green, the six SRAMs blue. The factorization fills the centre at full height,
the Gram array and input the southwest, and the R path the east side below the R buffer. The
20 um Gram channel holds the write fan-out of banks 0 and 1.
