# orinoco-qrd

orinoco-qrd is the sorted MMSE-QR preprocessor of a 5G handset modem's 4x4 MIMO detector. For every
tone it takes the channel estimate H from an AXI4-Stream, forms the regularized Gram matrix
G = H^H H + sigma^2 I, factors it as R^H R = P^T G P with greedy pivoting, and sends R and the
permutation P to the detector on a second AXI4-Stream, one tone every 13.3 cycles at 1.0625 GHz. It
is one flat ASAP7 macro with six `fakeram7_64x256` SRAMs and a register ring on its own 100 MHz
clock. The block is **not signed off**: the current RTL has reached global placement with timing
met, and a first pass of an earlier netlist has reached global routing.

![Placement](runs/placement.png)

*Global placement of run 004 (commit `886a28b`, `runs/004-operand-picks.rst`): SRAMs in blue,
cell density in green, north up. Gram buffer in the northwest, R buffer in the northeast.*

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | at most 14 cycles a tone | 13.33 cycles a tone (`FIGURE cycles_per_tone`) | bench `test=workload`, sign-off `bench`, `f9610d5` |
| Bit-exact results | every tone equal to the model | 11 of 11 bench runs pass | `signoff --only bench`, `f9610d5` |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 2 survivors (explained in `runs/002-synthesized-form.rst`) | `signoff --only mutants`, `f9610d5` |
| Line and branch coverage | 90% | pass | `signoff --only coverage`, `f9610d5` |
| Planned size | about 50,000 cells | 79,558 cells after synthesis (planned size corrected) | run 004, `886a28b` |
| core_clk at SS with OCV | 941 ps, no negative slack | +52.7 ps WNS at global placement, ideal clocks | run 004, `886a28b`; again run 006, `f8d7014` |
| Utilization | 54% | 53.5% as the flow counts, 53.5% placed | run 004, `886a28b` |
| Hold | no negative slack at SS and FF | +10.6 ps at SS, ideal clocks; FF not run | run 004, `886a28b` |
| Insertion delay, skew | at most 350 ps, 80 ps | 453 ps and 129 ps at SS, 293 ps and 83 ps at FF (missed) | run 005, earlier netlist |
| SLVT share | at most 28% | 0% at placement; 2.4% after the tree and repair | run 004, `886a28b`; run 005 |
| Static IR drop | at most 3% per rail | not measured: no routed layout yet | |
| DRC, LVS, antennas | clean | not run: no routed layout yet | |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, `doc/integration.rst`), the
review table (`doc/design_review.rst`), the bit-exact reference model with its tests and vectors,
the full RTL at six contexts, the self-checking testbench, coverage and mutants, the constraints
for both modes, and the flow through global placement with the designed floorplan, pins and power
grid.

Open, in the order they will be worked (`signoff/pending` lists each with its figure):

- The clock tree misses both limits (run 005): the tree builder's own trunk costs about 137 ps
  against the planned 70, and it balances the clock gates with 52 delay buffers. The planned
  trunk on M6 and M7 to the sink centroid, with the gated nets built from its end, comes next,
  and hold repair after it.
- Detailed routing, fill and GDS. Run 005 stopped in the first pass of detailed routing, so every
  layout, timing, power and deck check of the sign-off command is still open.
- The worst slack at global placement moves by hundreds of picoseconds with small netlist
  changes (run 006), because select copies and the register file's write selection have long
  unbuffered fan-outs there. Those paths are the next to restructure.
- The register file's write ports had only 1.6 ps of setup slack at SS on the clock-tree database
  of the earlier RTL (`make check-rf-slack`, estimated parasitics).
- The M8/M9 mesh is sized from stock settings, not yet from a power figure.
- The cell count is about 80,000, not the planned 50,000, so the outline grew from the plan's
  198 x 153 um to 223 x 172 um (`runs/001-trial-synthesis.rst`). The outline is not frozen yet.
- Two mutants survive the top-level bench: a relabeling of contexts that no port can see, and the
  stop at all ones of a 32-bit counter, which only the unit test reaches.
- In the four-state simulation (`make check-4state`) the counter snapshot handshake stays unknown,
  because its registers have no reset by design. No control output is unknown, but the counters
  read 0 there.

The block is flat, so there is no flat-timing-across-levels script.

## Running it

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model tests, the unit tests, the sign-off checks that need only the sources
(`lock,design,bench,coverage,mutants`), the flow through global placement, the floorplan check
and `signoff run --early` on the placed database. It took 37 minutes on 8 cores in run 004. Other
targets: `make bench` (the testbench alone, about 2 minutes with its build), `make place`,
`make check-floorplan`, `make picture`, `make vectors` (regenerates `tests/cases/` from the model),
`make cts`, `make route`, `make final` and `make signoff` (the later stages and the whole
sign-off run, which take hours), and `make check-own` (the project's own checks beside the
sign-off command: four-state simulation, scan shift, clock insertion and skew, SLVT share and
the register file's per-port slack).

## Tools

The project needs, as installed on this machine:

- the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform, and OpenROAD
- Yosys with `read_slang`
- Verilator 5 (testbench and unit tests) and Icarus Verilog 12 or later (four-state simulation)
- Python 3.11 with NumPy (model, vectors, picture)

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the top-level testbench |
| `tb_unit/` | unit tests of the RTL blocks |
| `model/` | the reference model, the inverse-root table generator and the vector generator |
| `tests/cases/` | vectors generated by the model |
| `constraints/` | the SDC of both modes |
| `flow/` | flow settings and Tcl hooks |
| `scripts/` | the project's own checks and the placement picture |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and the layout picture |
