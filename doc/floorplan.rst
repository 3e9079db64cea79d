The outline is fixed at RTL freeze from the frozen scan netlist. Its standard cells take
11,213 um2 after scan replacement and the six SRAMs 9,337 um2 (6 x 33.25 x 46.8 um), so 54%
utilization asks for a core of 38,056 um2. At 1.3:1 on the placement grid (0.054 um sites, 0.27
um rows) that is a core of 222.426 x 171.18 um at an offset of 1.08 um, in a die of 224.586 x
173.34 um (38,930 um2). This is larger than the plan's 198 x 153 um because the cells came out at
about 80,000 instead of 50,000. Utilization is counted as the flow counts it, the scan netlist's
cell area plus the SRAMs over the core, and is reported beside the placed figure, which also holds
taps, end caps, port buffers, the clock tree and the hold buffers.

==================  =========================================================================
Region              Place
==================  =========================================================================
Gram buffer         2x2 block in the northwest: banks 0 and 1 flush with the west core edge,
                    banks 2 and 3 east of a 20 um channel, every bank mirrored (MY) so that its
                    pins face east. The channel serves banks 0 and 1 alone, and banks 2 and 3
                    face the register file.
R buffer            banks 0 and 1 stacked in the northeast, mirrored (MY, pins east), 15 um
                    from the east core edge, which leaves a channel for the staging and output
                    registers
channel input and   southwest, beside the ``s_axis`` pins below the Gram buffer
Gram array
register file and   centre, full height; the global placer puts them by their connections
factorization
register ring       south centre, beside its pins
==================  =========================================================================

Both SRAM stacks are flush with the north core edge. Each SRAM keeps a 2 um halo, and lies flush
with a core edge or at least 14 um from it, because rows narrower than 14 um beside a macro get no
tap cell. In y the SRAMs sit on a 2.16 um grid, where the 0.27 um rows meet the 0.048 um M4
tracks of the SRAM pins.

The channel stream pins are on the west edge below the Gram buffer and the R stream pins on the
east edge, both on M4. The ring, scan and reset pins are on the south edge on M5, with
``core_clk`` and ``core_rst_n`` at its west end. Signals route on M2 to M7. The power grid has
rails on M1 and M2, 0.12 um M5 straps on a 10.8 um pitch (5.4 um over the SRAMs, whose supply
pins run on M4), and a mesh of 1.6 um straps on a 20 um pitch on M8 and M9. The M9 straps are the
block's power pins. The vias from M5 to M8 are spaced 80 nm apart and those from M8 to M9 114 nm
apart, as the DRC deck requires. Each stack from M5 to M8 holds at most eight rows of cuts, so
that its M6 and M7 pads stay 0.614 um tall, within the 640 nm that M6.W.2 allows. A stack of the
full 1.6 um strap left 1.574 um pads. The mesh passes its IR drop limit at 73 mW (run 008).

Clock
~~~~~

``core_clk`` enters at the southwest corner, about 340 um of wire from the farthest SRAM clock
pin. Its insertion delay must stay within 350 ps and its skew within 80 ps, over every register
and SRAM clock pin at SS and FF. The tree is built in three parts by ``flow/pre_cts.tcl`` and
``flow/post_cts.tcl``:

* A trunk of two BUFx12f buffers takes the clock from the pin, about 90 um apart, to the centroid
  of the registers (a clock gate counts with the registers behind it), and ends there in a BUFx24
  that drives the branch roots. The trunk nets, the root nets of the clock gates and the SRAM
  branch are routed on M6 and M7 with twice the spacing (``flow/pre_global_route.tcl``),
  so that routing cannot detour them through the crowded lower layers.
* One root drives the registers that no clock gate drives, and the tree builder builds that
  branch. Every clock gate first moves to the centroid of its registers, where the tree builder
  would move it anyway, and becomes ICGx4 SLVT. Gates with more than 120 registers hang on BUFx24
  roots, at most four within 100 um on one root. The others form clusters of at most eight gates
  within 40 um, each behind a BUFx12f placed on the gate nearest the cluster's centroid, and the
  clusters of one region (at most six within 60 um) share a BUFx24 root. A region nearer a trunk
  buffer than the trunk's end takes its root beside that buffer. The tree builder builds the tree
  behind each gate. One more BUFx24 root drives, through a buffer for each side and each column
  of SRAMs, a BUFx4 leaf beside each SRAM clock pin. The leaf drives the SRAM's own clock gate,
  which stands between the leaf and the pin and becomes ICGx6p67DC SLVT, because the 25 fF
  SRAM clock pin loads a gate far more than a register does.
* After the tree, each group (the ungated branch, each SRAM, and the registers behind each gate)
  is delayed at its root by a short chain of BUFx4 buffers, so that its mean latency meets that of
  the latest group. An SRAM group is measured at the SRAM clock pin, through its gate, and aimed
  15 ps ahead of the latest register group (``QRD_SRAM_CLOCK_ADVANCE``). Three rounds add only
  the whole steps that fit below that target, and a fourth adds one smaller buffer (BUFx12f,
  BUFx4f or BUFx5) where a group is still short by about half a step or more.

The tree builder gave the clock gates a tree of four levels and balanced it against the registers
with delay buffers, which cost 453 ps of insertion and 129 ps of skew at SS (run 005). Trunk and
tree buffers and clock gates may be SLVT and count in the SLVT share, while flip-flops, hold
buffers and taps stay LVT. The SRAM clock gates are taken off the clock net before the tree
builder runs, so that neither the gates' tree nor the tree builder takes them. ``make
check-clocks`` measures insertion delay and skew.
