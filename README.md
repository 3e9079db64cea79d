# orinoco-qrd

orinoco-qrd is the sorted MMSE-QR preprocessor of a 5G handset modem's 4x4 MIMO detector. For every
tone it takes the channel estimate H from an AXI4-Stream, forms the regularized Gram matrix
G = H^H H + sigma^2 I, factors it as R^H R = P^T G P with greedy pivoting, and sends R and the
permutation P to the detector on a second AXI4-Stream, one tone every 13.3 cycles at 1.0625 GHz. It
is one flat ASAP7 macro with six `fakeram7_64x256` SRAMs and a register ring on its own 100 MHz
clock. The block is **not signed off**. Run 009 took it from a clean checkout to a routed GDS
with no router violation, in 3.4 hours to the end of detailed routing, and ran the whole sign-off
command on that database before its timing ECO: SIGNOFF FAIL, with 24 checks passed, setup met at
SS, FF and TT, and four checks open or failed on small counts. Hold missed by 8.1 ps on two scan
paths, slew by 0.073 ns on 67 pins of two scan-enable nets, clock slew on one register, and DRC on
32 markers of the clock trunk's double-width wires. The ECO stage that answers each of them then ran
on that database, but its detailed route did not converge (`runs/009-closure-pass.rst`).

![Routed layout](runs/layout.png)

*Run 009's routed database before its ECO (`runs/009-closure-pass.rst`), drawn by `make
layout-picture`, north up. Cells are coloured by unit, the six SRAMs are the outlined blocks (the
Gram buffer in two columns in the northwest, the R buffer in the northeast, every bank with its
pins facing east), white lines are the clock trunk from `core_clk` in the southwest corner and its
branches, and the pins are drawn on their edges. Hold buffers are grey and the clock tree's cells
white.*

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | at most 14 cycles a tone | 13.33 cycles a tone (`FIGURE cycles_per_tone`) | sign-off `bench`, run 009, `281c980` |
| Bit-exact results | every tone equal to the model | 15 of 15 bench items pass | sign-off `bench`, run 009, `281c980` |
| Mutants | 85% of 30 and 70% of 20 caught | 28 of 30 and 20 of 20 (with 1 equivalent) after the saturation tone; 2 survivors explained in `runs/002-synthesized-form.rst` | sign-off `mutants`, `e3a451a` |
| Line and branch coverage | 90% | pass | sign-off `coverage`, run 009, `281c980` |
| Planned size | about 50,000 cells | 79,789 cells after synthesis, 84,694 placed (planned size corrected) | run 009 |
| core_clk at SS with OCV | 941 ps, no negative slack | +14.2 ps setup at SS, +135.8 ps at TT, +191.0 ps at FF, in both modes, before the ECO | sign-off `slack`, run 009, `281c980` |
| Hold | no negative slack at SS and FF | -8.1 ps at FF and -6.9 ps at SS, 1 to 2 endpoints from `scan_in[4]`, before the ECO (missed) | sign-off `slack`, run 009 |
| Outline and utilization | die at most 38,950 um2, 54% | 224.586 x 173.34 um (38,930 um2, pass); 53.5% of the scan netlist and SRAMs at freeze, 55.8% routed | sign-off `size`, `make check-clocks`, run 009 |
| Insertion delay, skew | at most 350 ps, 80 ps | 318.1 ps and 103.6 ps at SS (skew missed, SRAM clock pins 70 ps ahead of the register mean), 219.9 ps and 60.1 ps at FF | `make check-clocks`, run 009 before the ECO |
| SLVT share | at most 28% | 3.1% | `make check-slvt`, run 009 |
| Static IR drop | at most 3% per rail | 2.14% (15.0 mV) worst rail, fed at the M9 pins, 73.4 mW on the workload at TT | sign-off `ir`, `power`, run 009 |
| DRC, LVS | clean | LVS passes; DRC has 30 markers of M6.W.3 and 2 of M7.W.3 on the clock trunk's double-width wires in the 83 windows sampled (missed); M6.W.2 is gone | sign-off, run 009 |
| Electrical | slew 0.32 ns, every port buffered | 67 pins over at SS, 0.393 ns worst, on two scan-enable nets (missed); every port buffered | sign-off `electrical`, run 009 |
| Scan shift | every chain | 9 chains, 10,422 flip-flops, no error on the final netlist | `make check-scan`, run 009 |
| Four-state reset | no unknown control output | pass | `make check-4state`, run 009 |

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
the RTL at six contexts, the self-checking testbench, coverage and mutants, the constraints for
both modes, scan stitching with buffered scan ports, and the flow from a clean checkout to a routed
GDS with the designed floorplan, pins, power grid and clock tree. On run 009's routed database the
sign-off command passed the lock, design, bench, size, structure, placement, coverage, grid,
crossings, macros, equivalence, parasitics, corners, LVS, exceptions, constraints, SDC, power,
routing, gate-level simulation, IR drop and mutant checks, and setup at every corner. The project's
scan shift, four-state and SLVT checks passed, as did insertion delay at SS and FF and skew at FF.

Open (`signoff/pending` lists each with its figure):

- The ECO stage (`make eco`) does not route to the end. On run 009 it found and repaired every
  open class below (50 cells added, 100 nets), but its detailed route reached 942,906 violations
  by 30% of its first pass, twice, and the cause was not found. `make signoff` therefore signs off
  the base variant, and the classes below stay open at the base figures.

- Hold: -8.1 ps at FF and -6.9 ps at SS on one or two paths from `scan_in[4]` to a register of
  the inverse root, before the ECO.
- Electrical: 67 pins over the 0.32 ns slew limit at SS (0.393 ns worst), all on two scan-enable
  nets behind placement buffers with 81 and 68 loads. The flow's own extraction gave the vias no
  resistance, so it read far less slew than sign-off; the final report and the ECO now give the
  vias the platform's resistance, and the ECO splits nets that extraction puts over the limit.
- Clock slew: 89.4 ps at TT (limit 60) at one register that the placer left 88 um from its leaf
  buffer. The ECO gives such a register a tree buffer halfway.
- DRC: 30 markers of M6.W.3 and 2 of M7.W.3 on the clock trunk, whose non-default rule doubled the
  width, an even multiple of the minimum that the deck forbids. The rule now doubles the spacing
  alone, and the ECO routes the trunk again at the layers' own width.
- Clock skew at SS: 103.6 ps against 80 over every register and SRAM clock pin, because the SRAM
  clock pins arrive at 214.6 to 250.2 ps against a register mean of 287.9 ps. The tree aimed them
  45 ps ahead on an M5 estimate of the clock wires, but their branch was then routed on M6 and M7
  with the trunk's rule, which is faster. Insertion delay (318.1 ps) passes.
- The register file's port check (`make check-rf-slack`) did not recognise the write ports'
  registered selects after the RTL change and reported their address paths as missing. Every
  port's data and the read ports meet setup and hold at SS and FF with at least 25 ps. The check
  is rewritten for the new selects.
- Detailed routing still takes 2.5 hours on 8 threads, with 21,772 violations after its first pass.
  Mirroring Gram banks 2 and 3 cut global-route wire by 4.6% and the densest channel's hold
  buffers by half, but not the router's first pass.
- The sign-off tool reports two surviving mutants. One relabels contexts and is equivalent, so no
  test can catch it. The other removes the stop at all ones of a 32-bit counter. The testbench's
  run `test=counter_stop` catches it by depositing a count just below all ones, but the tool
  cannot run that run, because its benches may not reach inside the design.
- In the four-state simulation (`make check-4state`) the counter snapshot handshake stays unknown,
  because its registers have no reset by design. No control output is unknown, but the counters
  read 0 there.
- Hand-off views: `make views` builds them from the variant signed off. `views/` holds the
  abstract and timing models of run 009's base variant, which pass `make check-views` and
  sign-off's rebuilt check. The integration notes still quote run 008's figures, and release 1.0
  is not made.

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
`make cts`, `make route`, `make final`, `make signoff` (the later stages, the whole sign-off run
and then the project's own checks: about 4.5 hours on 8 threads in run 009, 2.5 of them in detailed
routing), `make eco` (the timing ECO on the routed database, which writes the variant `eco`; its
detailed route reached 942,906 violations by 30% of its first pass in both of run 009's attempts,
so `make signoff` signs off the base variant unless `SIGNOFF_VARIANT=eco` is given), `make check-own` (the project's own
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
- a Tcl 8.6 shell, `tclsh` (the test of the ECO stage's check filter; `.ci/run` installs it)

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
