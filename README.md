# orinoco-qrd

orinoco-qrd is the sorted MMSE-QR preprocessor of a 5G handset modem's 4x4 MIMO detector. For every
tone it takes the channel estimate H from an AXI4-Stream, forms the regularized Gram matrix
G = H^H H + sigma^2 I, factors it as R^H R = P^T G P with greedy pivoting, and sends R and the
permutation P to the detector on a second AXI4-Stream, one tone every 13.3 cycles at 1.0625 GHz. It
is one flat ASAP7 macro with six `fakeram7_64x256` SRAMs and a register ring on its own 100 MHz
clock. The block is **not signed off**. Run 008 took it from a clean checkout to a routed GDS with
no router violation, and ran the whole sign-off command on that GDS in both modes. Its verdict was
SIGNOFF FAIL. Three checks failed on the design: DRC (88 markers of one rule, in the power grid's
via stacks), slack (-61.2 ps of setup at SS, -23.2 ps of hold at FF) and electrical (slew on 9 to
19 pins, 12 unbuffered scan ports). Thirteen more failed only because `signoff/pending` still
listed them from run 007, when they could not run. Those rows are now removed, and the three open
checks are listed there with their figures.

![Routed layout](runs/layout.png)

*Routed layout of run 008 (`runs/008-routed-pass.rst`), M2 to M9 drawn from the final GDS, north
up. The three SRAM areas are the dark blocks: the Gram buffer in two columns in the northwest and
the R buffer in the northeast. The M8 and M9 mesh covers the whole die.*

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | at most 14 cycles a tone | 13.33 cycles a tone (`FIGURE cycles_per_tone`) | bench `test=workload`, sign-off `bench`, `f9610d5` |
| Bit-exact results | every tone equal to the model | 11 of 11 bench runs pass | `signoff --only bench`, `f9610d5` |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 2 survivors (explained in `runs/002-synthesized-form.rst`) | `signoff --only mutants`, `f9610d5` |
| Line and branch coverage | 90% | pass | `signoff --only coverage`, `f9610d5` |
| Planned size | about 50,000 cells | 79,558 cells after synthesis (planned size corrected) | run 004, `886a28b` |
| core_clk at SS with OCV | 941 ps, no negative slack | -61.2 ps setup at SS in mode func, 55 endpoints, register file write data (missed) | sign-off `slack`, run 008, `390358c` |
| Utilization | 54% | 53.5% of the scan netlist and SRAMs (freeze); 56.9% routed | run 008 |
| Hold | no negative slack at SS and FF | -23.2 ps at FF, 357 endpoints at SRAM data inputs; -17.4 ps at SS on a scan input port (missed) | sign-off `slack`, run 008 |
| Insertion delay, skew | at most 350 ps, 80 ps | 362.6 ps (missed) and 69.5 ps at SS, 272.6 ps and 65.3 ps at FF, from the final parasitics; the revised tree reads 337.5 ps and 73.0 ps at SS at the tree stage, not yet routed | `make check-clocks`, run 008; `b0a9765` |
| SLVT share | at most 28% | 2.8% | `make check-slvt`, run 008 |
| Static IR drop | at most 3% per rail | 2.0% on VSS, 1.6% on VDD, fed at the M9 pins, 73.2 mW on the workload at TT | sign-off `ir`, `power`, run 008 |
| DRC, LVS, antennas | clean | LVS and antennas pass; DRC has 88 markers of M6.W.2 in the grid's via stacks (missed) | sign-off, run 008 |
| Scan shift | every chain | 9 chains, 10,291 flip-flops, no error on the final netlist | `make check-scan`, run 008 |

## RTL freeze

The RTL was frozen at commit `886a28b`, and the first full pass (run 007) was built from it. A
later RTL change needs a reason from a report, a review
or a failing test, and is recorded in `runs/`. Coverage of lines and branches (at least 90%) runs
in CI with the other sign-off checks on the sources.

| Item | Value |
|---|---|
| Scan netlist, standard cells | 79,906 cells, 11,213 um2 (10,291 scan flip-flops), after scan replacement at the floorplan, taps left out |
| Six SRAMs | 6 x 33.25 x 46.8 um, 9,337 um2 |
| Core that 54% and 1.3:1 give | 222.426 x 171.18 um (38,075 um2) on the site grid |
| Core of the flow | the same, at (1.08, 1.08) |
| Die | 224.586 x 173.34 um (38,930 um2, within the locked 38,950 um2) |

The flow used a core 1% larger (223.452 x 171.99 um) up to run 008. From run 009 it uses the
core that the frozen netlist gives, which the locked limits bound.

The RTL changed once after the freeze, at `8e6bb1f`: run 008's worst setup paths at SS ran about
15 levels from the pivot step through the register file's write selection, so the write address
and data source are now registered a cycle ahead as one-hot selects for each slice
(`runs/009-closure-pass.rst`). The unit tests, the bench, design, coverage and mutants ran again
on it and pass.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, `doc/integration.rst`), the
review table (`doc/design_review.rst`), the bit-exact reference model with its tests and vectors,
the full RTL at six contexts (frozen), the self-checking testbench, coverage and mutants, the
constraints for both modes, scan stitching, and the flow from a clean checkout to a routed GDS with
the designed floorplan, pins, power grid and clock tree. On that GDS (run 008) the sign-off
command passed gate-level simulation, equivalence, the RTL match, crossings, placement, grid,
routing, antennas, LVS, power, IR drop, parasitics, corners, clocks, constraints and exceptions,
and the project's scan shift, four-state and SLVT checks passed, as did the skew limit of its
clock check.

Open, in the order they will be worked (`signoff/pending` lists each with its figure):

- Timing. Setup misses by 61.2 ps at SS on the register file's write data (55 endpoints), hold by
  23.2 ps at FF on SRAM data inputs (357 endpoints) and by 17.4 ps at SS on a scan input port.
  The repair on global-route parasitics is skipped (`SKIP_INCREMENTAL_REPAIR`), because its
  incremental reroute did not end in 30 minutes, so these are to be fixed by a scripted ECO on the
  routed database, which is not written yet.
- DRC: 88 markers of M6.W.2 in the sampled windows, where the grid's stacked vias from M5 to the
  1.6 um M8 straps leave M6 shapes 1.57 um tall. The grid needs via stacks that keep M6 within
  640 nm, and the whole flow must then run again.
- Electrical: slew up to 0.328 ns against 0.32 on 9 to 19 pins, and 12 scan ports that reach
  logic with no buffer, because the chains are stitched after the flow buffers the ports.
- Clock insertion: 362.6 ps at SS against 350, at an SRAM clock pin. The committed tree (revised
  after run 008) reads 337.5 ps and 73.0 ps of skew at SS at the tree stage, with scan chains kept
  within each clock gate and the SRAMs clocked 45 ps ahead, which halved the hold buffers in that
  trial (10,724 to 5,341). It is not yet routed. The trunk is routed like any clock net, so the
  planned M6 and M7 for it are not enforced.
- Detailed routing takes 3 hours on 8 threads, with 21,262 violations after its first pass, 14,083
  of them on M2 in the densest rows. Run 008 had 13,945 hold buffers (14% of the cells), 768 of
  them in one 10 x 20 um square beside the western SRAMs' data pins.
- The register file's write ports miss setup by 61.2 ps at SS (`make check-rf-slack`, final
  parasitics), the same paths as the sign-off's worst.
- The M8/M9 mesh is sized from stock settings; IR drop passes at 2.0%, fed at the M9 pins.
- The cell count is about 80,000, not the planned 50,000, so the outline grew from the plan's
  198 x 153 um to 223 x 172 um (`runs/001-trial-synthesis.rst`).
- The sign-off tool reports two surviving mutants. One relabels contexts and is equivalent, so no
  test can catch it. The other removes the stop at all ones of a 32-bit counter. The testbench's
  run `test=counter_stop` catches it by depositing a count just below all ones, but the tool
  cannot run that run, because its benches may not reach inside the design.
- In the four-state simulation (`make check-4state`) the counter snapshot handshake stays unknown,
  because its registers have no reset by design. No control output is unknown, but the counters
  read 0 there.
- The lock check was N/A in run 008, because that checkout had no locked copy beside it. In the
  working copy `signoff lock` passes (the one locked file is unchanged).
- Hand-off views. The OpenROAD step of `make views` ran on run 008's final database and wrote the
  LEF abstract (225.612 x 174.15 um), the functional SDC and timing models at SS and FF, each
  corner in a session of its own. Their core_clk tree paths span 268.6 to 385.1 ps at SS and 192.7
  to 281.9 ps at FF, derates included. The target's copy steps (GDS, netlist, SPEF) did not run,
  and the views describe a layout whose timing is still open.

The block is flat, so there is no flat-timing-across-levels script.

## Running it

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model tests, the unit tests, the testbench's run `test=counter_stop`, the sign-off
checks that need only the sources (`lock,design,bench,coverage,mutants`), the flow through global
placement, the floorplan check and `signoff run --early` on the placed database. The checks on the
sources run beside the flow, with `CI_SOURCE_CORES` threads (4), and the floorplan check runs beside
the early sign-off run. The flow to global placement keeps only about two cores busy and sets the
time: 24.6 minutes, then 1.7 minutes of checks, against 11.3 minutes for the source checks on 3
threads. CI therefore takes about 27 minutes on 8 cores, where it took 34 with every step in
turn. The global placement stage alone takes 12 to 14 minutes of it. Other targets: `make bench` (the
testbench with all its runs and `test=counter_stop`, about 2 minutes with its build),
`make bench-counters` (that run alone), `make place`,
`make check-floorplan`, `make picture`, `make vectors` (regenerates `tests/cases/` from the model),
`make cts`, `make route`, `make final`, `make eco` (the timing ECO on the routed database, which
writes the variant `eco` that sign-off reads) and `make signoff` (the later stages, the whole
sign-off run and then the project's own checks: 5 hours on 8 threads in run 008, 3 of them in
detailed routing), `make check-own` (the project's own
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
