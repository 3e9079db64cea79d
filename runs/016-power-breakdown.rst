Run 016: power breakdown of release 1.0
=======================================

Release 1.0 draws 73.4 mW on the sign-off workload at TT, of which 21.0 mW is the 3.5 mW that the
limits assume for each SRAM. This run takes the other 52.4 mW apart, by class, by unit and by
clock gate, before any change for release 1.1.

A clean clone of ``v1.0`` (``6375abb``), beside the locked limits, ran ``make eco FLOW_CORES=8``
on this machine (15 cores, 47 GB) in 2 h 11 min, 60 min of it in detailed routing. The router
left 21,668, 2,384, 1,447, 28, 3, 3 and 0 violations after its passes and the ECO stage reported
+12.8 ps of setup at SS, as in run 013. The sign-off command's own power run was then::

   signoff run signoff/orinoco_qrd.toml -D flow=build/flow -D variant=eco -j 8 --only power --out build/signoff/power

It passed in 262 s with ``power_mw`` 73.4306, the figure of ``runs/signoff.csv``, and 100% of
302,121 pins annotated from the workload.

By class
--------

The sign-off command's figures, in mW. Its macro class holds the SRAM view's own power and the
assumed 21.0 mW. The other columns come from its per-instance table.

=============  ========  =========  =======  =====
Class          Internal  Switching  Leakage  Total
=============  ========  =========  =======  =====
clock          8.06      3.70       0.08     11.84
sequential     8.55      1.02       0.03     9.59
combinational  6.00      6.95       0.07     13.03
SRAM view      17.16     0.00       0.77     17.94
assumed SRAM                                 21.00
total          39.78     11.70      0.95     73.43
=============  ========  =========  =======  =====

The design's power is 52.4 mW. The SRAM view's 17.16 mW of internal power is the 1.345 pJ that
it charges on every edge of its clock pin, enabled or not (2.86 mW a bank at 1.0625 GHz). No SRAM
is behind a clock gate in release 1.0.

By unit
-------

``make power-units POWER_TABLE=build/signoff/power/power/instances.tsv
POWER_NETLIST=build/flow/results/asap7/orinoco_qrd/eco/6_final.v`` sums the sign-off command's
per-instance table by unit (``scripts/power_units.py``). A cell that the netlist does not name
by hierarchy takes the unit of the cells it drives, through hold and tree buffers, or else of its
drivers. The SRAMs, the clock tree (trunk, branches, the tree builder's buffers and the delay
buffers) and the hold buffers are rows of their own. Every instance maps to a unit.

===============  =========  ========  =========  =======  =====  =====
Unit             Instances  Internal  Switching  Leakage  Total  Share
===============  =========  ========  =========  =======  =====  =====
SRAM macros      6          17.16     0.03       0.77     17.97  34.3%
clock tree       2,760      7.97      3.70       0.07     11.74  22.4%
factorization    39,847     8.04      3.40       0.05     11.49  21.9%
Gram array       18,351     3.96      3.19       0.02     7.17   13.7%
register file    9,530      0.86      0.80       0.01     1.67   3.2%
channel input    1,467      0.40      0.13       0.00     0.54   1.0%
R output         1,236      0.38      0.07       0.00     0.45   0.9%
Gram buffer      1,963      0.21      0.15       0.00     0.36   0.7%
register ring    2,678      0.34      0.02       0.00     0.36   0.7%
R buffer         1,937      0.26      0.09       0.00     0.36   0.7%
hold buffers     5,295      0.20      0.13       0.00     0.34   0.6%
taps and fill    120,559    0         0          0      0      0
total            205,632    39.78     11.70      0.95     52.43  100%
===============  =========  ========  =========  =======  =====  =====

The Gram and R buffer rows hold the buffers' logic. Their SRAMs are in the first row.

The workload
------------

The power comes from the locked testbench's run ``test=workload``. It offers the 1,320 tones of
the workload case at the full input rate (5,280 input beats) and drains them (2,640 output beats).
The whole run counts, 17,063.7 ns or 18,134 core_clk cycles, and it sustains 13.33 cycles a
tone. Counted from a tone's first input handshake to its last output handshake, a tone is in
flight in 97.7% of the cycles. The block is busy for nearly the whole run, so a recovery measured
on it is not one that only helps an idle block.

``make toggle-rates`` (``scripts/toggle_rates.py``) counts transitions in the dump of the
gate-level workload run below, per core_clk cycle, over the whole run (``runs/016/toggle_rates.txt``).

===============  ======  =========  ======  ========  =====
Unit             Flops   Flop rate  Nets    Net rate  Quiet
===============  ======  =========  ======  ========  =====
factorization    3,930   0.133      39,842  0.124     1.4%
Gram array       1,734   0.143      18,334  0.239     0.5%
register file    1,908   0.028      9,488   0.053     1.4%
channel input    978     0.042      1,455   0.081     2.8%
clock tree                          1,939   1.208     0
===============  ======  =========  ======  ========  =====

Quiet nets never toggle. The clock tree's 989 free-running core_clk nets toggle twice a cycle and
its 914 gated nets 0.39 times. The busiest registers are the factorization's delay lines
(``diag_delay``, 192 bits at 0.19; ``pivot_delay``, 160 at 0.20; ``row_delay``, 256 at 0.12),
its ``stage_perm`` (140 at 0.26) and the Gram array's operands and sums (0.26 to 0.33).

Clock gates
-----------

``make power-estimate`` (``scripts/power_sim.py``) repeats the workload on the routed netlist
before the ECO stage, which differs from the final one by six buffers, in a gate-level simulation
of its own, and dumps every net, and ``scripts/clock_gates.py`` reads
the dump. The register file instantiates 42 clock gates and synthesis infers 68 more. The flow
removes three whose enable is tied high, so 107 gate core_clk or ring_clk. Of the 10,422
flip-flops, 5,890 (56.5%) are behind a gate, and in an average cycle the gates clock 1,137 of them
(19.3%). Each gate's enable is sampled before each rising clock edge.

==============  =====  ===========  ======  =====  ========================
Unit            Gates  Gated flops  Flops   Gated  Gated flops clocked
==============  =====  ===========  ======  =====  ========================
Gram array      17     1,689        1,734   97.4%  37.4%
Gram buffer     16     256          347     73.8%  7.3%
R buffer        13     444          564     78.7%  7.3%
R output        2      265          270     98.1%  96.5%
channel input   11     926          978     94.7%  10.0%
factorization   5      508          3,930   12.9%  7.3%
register file   42     1,596        1,908   83.6%  3.9%
register ring   1      206          691     29.8%  3.1%
==============  =====  ===========  ======  =====  ========================

``runs/016/clock_gates.txt`` lists each gate with its flops and the share of cycles with its
enable high. The 4,532 flops that no gate covers are mostly the factorization's pipeline
(3,422).

The flow's own estimate
-----------------------

``scripts/power_estimate.tcl`` reads the same dump into OpenROAD at TT. On this run's routed
database before the ECO stage, with its SPEF, it gives 52.39 mW (clock 11.84, sequential 9.59, combinational 13.02,
SRAM view 17.94), within 0.1% of the sign-off command. On the database after the clock tree, with
parasitics estimated from the placement, it gives 53.11 mW. Changes are judged on that estimate
after the tree, before routing.

What it shows
-------------

The SRAMs' clock pins take 34% of the design's power while each bank is accessed in a few percent
of the cycles, and their clock branch drives six 25 fF pins on every edge. A clock gate in front of
each SRAM, enabled by its access, addresses the largest share and part of the clock tree's. The
factorization's ungated pipeline and the Gram array's datapath come next.

Not checked: glitch power (the workload runs without cell delays, in both the sign-off command and
the flow's estimate), and the SRAM's power at corners other than its typical view.
