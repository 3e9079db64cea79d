# orinoco-qrd

orinoco-qrd is the sorted MMSE-QR preprocessor of a 5G handset modem's 4x4 MIMO detector. For every
tone it takes the channel estimate H from an AXI4-Stream, forms the regularized Gram matrix
G = H^H H + sigma^2 I, factors it as R^H R = P^T G P with greedy pivoting, and sends R and the
permutation P to the detector on a second AXI4-Stream, one tone every 13.3 cycles at 1.0625 GHz. It
is one flat ASAP7 macro with six `fakeram7_64x256` SRAMs and a register ring on its own 100 MHz
clock. The block is **not signed off**: the first full pass (run 007) built the designed clock
tree and reached detailed routing, which had not finished, so there is no GDS and no whole
sign-off run yet. Every open check is listed with its figure in `signoff/pending`.

![Placement](runs/placement.png)

*Cells of run 007 after the clock tree, repair and global routing (`runs/007-first-full-pass.rst`):
SRAMs in blue, cell density in green, north up. Gram buffer in the northwest, R buffer in the
northeast. The darkest areas, in the Gram channel between the SRAM columns and along the west
edge, were lighter at global placement: the tree and repair filled them.*

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | at most 14 cycles a tone | 13.33 cycles a tone (`FIGURE cycles_per_tone`) | bench `test=workload`, sign-off `bench`, `f9610d5` |
| Bit-exact results | every tone equal to the model | 11 of 11 bench runs pass | `signoff --only bench`, `f9610d5` |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 2 survivors (explained in `runs/002-synthesized-form.rst`) | `signoff --only mutants`, `f9610d5` |
| Line and branch coverage | 90% | pass | `signoff --only coverage`, `f9610d5` |
| Planned size | about 50,000 cells | 79,558 cells after synthesis (planned size corrected) | run 004, `886a28b` |
| core_clk at SS with OCV | 941 ps, no negative slack | +40.3 ps WNS in mode func at global route, propagated clocks, placement parasitics; no extracted figure yet | run 007, `f944db2` |
| Utilization | 54% | 53.5% of the scan netlist and SRAMs (freeze); 56.9% after the tree and repair | run 007 |
| Hold | no negative slack at SS and FF | +39.6 ps at SS in mode func at global route; the flow's own mode, with `scan_en` free, -24.6 ps | run 007 |
| Insertion delay, skew | at most 350 ps, 80 ps | 409 ps and 98 ps at SS (missed), 292 ps and 76 ps at FF, estimated with M5 clock wires at global route; 363.6 ps (missed) and 48.6 ps at SS with the committed tree, before hold repair | run 007; `5a69758` |
| SLVT share | at most 28% | 2.7% after the tree and repair | run 007 |
| Static IR drop | at most 3% per rail | not measured: detailed routing has not finished | run 007 |
| DRC, LVS, antennas | clean | not run: detailed routing had 25,001 violations after its first pass | run 007 |

## RTL freeze

The RTL is frozen as of commit `886a28b`; nothing under `rtl/` has changed since, and the first
full pass (run 007) was built from it. A later RTL change needs a reason from a report, a review
or a failing test, and is recorded in `runs/`. Coverage of lines and branches (at least 90%) runs
in CI with the other sign-off checks on the sources.

| Item | Value |
|---|---|
| Scan netlist, standard cells | 79,906 cells, 11,213 um2 (10,291 scan flip-flops), after scan replacement at the floorplan, taps left out |
| Six SRAMs | 6 x 33.25 x 46.8 um, 9,337 um2 |
| Core that 54% and 1.3:1 give | 222.4 x 171.1 um (38,056 um2) |
| Core of the flow | 223.452 x 171.99 um at (1.08, 1.08), 38,431 um2, 53.5% |
| Die | 225.612 x 174.15 um |

The flow keeps the core it has used since run 003, which was derived from the trial synthesis and
lies on the site grid. It is 1% larger than the one the frozen netlist gives, and the difference
is left as margin for the tree and repair cells.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, `doc/integration.rst`), the
review table (`doc/design_review.rst`), the bit-exact reference model with its tests and vectors,
the full RTL at six contexts (frozen), the self-checking testbench, coverage and mutants, the
constraints for both modes, scan stitching, and the flow through global routing with the designed
floorplan, pins, power grid and clock tree.

Open, in the order they will be worked (`signoff/pending` lists each with its figure):

- Detailed routing, fill and GDS. In run 007 the first pass of detailed routing took 48 minutes
  and left 25,001 violations, two thirds of them on M2 around cell pins, and the later passes did
  not finish in time. So every layout, timing, power and deck check of the sign-off command is
  still open. M2 is to be relieved first, judged at global route.
- The clock tree of run 007 misses both limits at SS by the estimate at global route (409 ps,
  98 ps), because the SRAM clock pins arrived 30 to 70 ps after the registers. The committed tree
  gives each SRAM a branch of its own and, on the same placement before hold repair, reads 363.6 ps
  and 48.6 ps at SS (274.5 ps and 54.0 ps at FF), so insertion still misses by 13.6 ps. The trunk
  is routed like any clock net, so the planned M6 and M7 for it are not enforced.
- The repair on global-route parasitics is skipped (`SKIP_INCREMENTAL_REPAIR`), because its
  incremental reroute did not end in 30 minutes. The last timing misses are to be fixed on the
  routed database.
- The register file's write ports had only 1.6 ps of setup slack at SS on the clock-tree database
  of the earlier RTL (`make check-rf-slack`, estimated parasitics); it needs the signed-off
  parasitics to run on this netlist.
- The M8/M9 mesh is sized from stock settings, not yet from a power figure.
- The cell count is about 80,000, not the planned 50,000, so the outline grew from the plan's
  198 x 153 um to 223 x 172 um (`runs/001-trial-synthesis.rst`).
- `make views` (GDS, LEF, Liberty, netlist, SPEF, SDC) has not been run, since there is no final
  database yet.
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
`make cts`, `make route`, `make final` and `make signoff` (the later stages, the whole sign-off
run and then the project's own checks, which take hours), `make check-own` (the project's own
checks beside the sign-off command: four-state simulation, scan shift, clock insertion and skew,
SLVT share and the register file's per-port slack), `make views` (the hand-off views) and
`make layout-picture`.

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
