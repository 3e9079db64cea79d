# orinoco-qrd

orinoco-qrd is the sorted MMSE-QR preprocessor of a 5G handset modem's 4x4 MIMO detector. For every
tone it takes the channel estimate H from an AXI4-Stream, forms the regularized Gram matrix
G = H^H H + sigma^2 I, factors it as R^H R = P^T G P with greedy pivoting, and sends R and the
permutation P to the detector on a second AXI4-Stream, one tone every 13.3 cycles at 1.0625 GHz. It
is one flat ASAP7 macro with six `fakeram7_64x256` SRAMs and a register ring on its own 100 MHz
clock. Release 1.0 is signed off: run 012 took a clean checkout (`83bf8d7`) through synthesis,
layout and the timing ECO stage to a routed GDS, and the sign-off command gave SIGNOFF PASS on it,
first in a run that wrote the record and then with `--release` (`runs/012-signed-off.rst`). The
project's own checks pass on the same database. Its hand-off views are those at `v1.0`.
The tag `v1.0` marks the commit that the release run judged (`6375abb`). Run 013 took a clean
clone of `v1.0` through one `make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record` in 170 minutes,
with SIGNOFF PASS, every own check passing and every figure equal to run 012's, and its release
run passed too (`runs/013-release-rebuild.rst`). To build release 1.0, check out its tag (or
`6375abb`) in a clean clone beside the locked files and run `make signoff FLOW_CORES=8`.

Release 1.1 recovers power at the same clock, function, throughput and outline. Each SRAM now
sits behind a clock gate enabled by its access (`runs/017-sram-clock-gates.rst`), which the power
breakdown of release 1.0 called for (`runs/016-power-breakdown.rst`: 34% of the design's power
went to the SRAMs' clock pins). Run 019 built it from a clean checkout through the ECO stage,
and `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS with every own check passing
(`runs/019-release-1-1.rst`). The design's power, power_mw less the 21.0 mW assumed for the
SRAMs, fell from 52.43 to 36.09 mW (target 42.0 mW). Its views and record are those at
`v1.1`. Its release run (`signoff run ... --release`) passed on `59069e6`, which
is tagged `v1.1`. To build release 1.1, check out `v1.1` in a clean clone beside the locked files
and run `make signoff FLOW_CORES=8`.

Release 1.2 changes one register after release 1.1 (`e17a2bc`): `core_rst_n` also clears the
`m_axis_tvalid` register, so that TVALID is 0 from the first edge that samples the pin low, as
AXI4-Stream asks during reset. Run 020 laid it out from a clean checkout. Its ECO stage now
routes every net again on its guides, since the router stopped four times on a pin without an
access point while it routed the changed nets alone, and it moves a leaf buffer of the clock
tree that lies far from its registers, since the first result failed sign-off's clock slew. On
the result, `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS with every own check passing
(`runs/020-tvalid-reset-layout.rst`). The views in `views/` and the record in `runs/signoff.csv`
are release 1.2's. Its release run (`signoff run ... --release`) passed on `cb52b31`, the record's
commit, which is tagged `v1.2`. To build release 1.2, check out `v1.2` in a clean clone beside the
locked files and run `make signoff FLOW_CORES=8`; run 020 itself was not rebuilt that way (its
build started at `e17a2bc` and was brought forward by `git pull` through the ECO stage's
changes, which touch no earlier stage), but `make eco` on its build gave the signed-off
database again, the same to the byte.

![Routed layout](runs/020/layout.png)

*Release 1.2, run 020's routed database after its ECO stage (`runs/020-tvalid-reset-layout.rst`),
drawn by `make layout-picture`, north up. Cells are coloured by unit, the six SRAMs are the
outlined blocks (the Gram buffer in two columns in the northwest, the R buffer in the northeast,
every bank with its pins facing east), white lines are the clock trunk from `core_clk` in the
southwest corner and its branches, among them the SRAM branch to each SRAM's clock gate beside its
clock pin, and the pins are drawn on their edges. Hold buffers are grey and the clock tree's cells
white. Release 1.1's picture (run 019) is `runs/019/layout.png`, release 1.0's (run 012)
`runs/layout.png`.*

## Targets and results

Release 1.0: run 012 is a clean clone of `83bf8d7` with `make eco FLOW_CORES=8`, beside the
locked limits. Its views were committed at `e771e4a`, and the clone at that commit ran `make
signoff FLOW_CORES=8 SIGNOFF_ARGS=--record` on the ECO variant, and then `signoff run
signoff/orinoco_qrd.toml --release` at `6375abb`. Run 013 rebuilt `6375abb` from a clean clone
with one `make signoff` and gave every figure again. Release 1.1: run 019 is a clean clone of
`c79cd39` (run 018's build) brought to `9e926cf`, whose changes reran only the ECO stage; its
views were committed at `fb18990`, and `make signoff SIGNOFF_ARGS=--record` ran at `9e926cf`.
Release 1.2: run 020 is a clean clone of `e17a2bc` brought to `18d1c27`, whose changes reran only
the ECO stage, by its steps; its views were committed at `18d1c27`, where `make signoff
SIGNOFF_ARGS=--record` ran, and the record at `cb52b31`.

| Target | Required | Release 1.0 (run 012, `e771e4a`) | Release 1.1 (run 019, `9e926cf`) | Release 1.2 (run 020, `18d1c27`) | Source |
|---|---|---|---|---|---|
| Design power (power_mw less 21.0 mW) | 1.1: at most 42.0 mW | 52.43 mW (power_mw 73.43) | 36.09 mW (power_mw 57.09) | 35.86 mW (power_mw 56.86) | sign-off `power` |
| Sustained rate | at most 14 cycles a tone | 13.33 cycles a tone | 13.33 cycles a tone | 13.33 cycles a tone | sign-off `bench` |
| Bit-exact results | every tone equal to the model | 15 of 15 bench items | 15 of 15 bench items | 15 of 15 bench items | sign-off `bench` |
| Mutants | 85% of 30 and 70% of 20 caught | 93.3% and 100% | 93.3% and 100% (same 2 survivors, `runs/002-synthesized-form.rst`) | 93.3% and 100% (the same 2 survivors) | sign-off `mutants` |
| Line and branch coverage | 90% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% | sign-off `coverage` |
| Planned size | about 50,000 cells | 79,789 after synthesis, 85,067 placed (planned size corrected) | 79,861 after synthesis, 85,611 placed | 79,182 after synthesis, 85,198 placed | sign-off `size` |
| core_clk at SS with OCV | 941 ps, no negative slack | +12.8 ps at SS, +140.2 ps at TT, +196.9 ps at FF | +2.2 ps at SS, +156.9 ps at TT, +207.6 ps at FF | +3.6 ps at SS, +168.1 ps at TT, +215.6 ps at FF | sign-off `slack` |
| Hold | no negative slack at SS and FF | +13.0 ps at SS, +3.2 ps at FF | +12.4 ps at SS, +3.5 ps at FF | +14.8 ps at SS, +4.1 ps at FF | sign-off `slack` |
| Outline and utilization | die at most 38,950 um2 | 224.586 x 173.34 um; 11,924.5 um2 of cells, 55.8% routed | the same die; 11,967.4 um2 of cells, 56.3% routed | the same die; 11,941.5 um2 of cells, 56.2% routed | sign-off `size` |
| Insertion delay, skew | at most 350 ps, 80 ps | 315.1, 60.3 ps at SS; 214.9, 42.6 ps at FF | 310.0, 47.1 ps at SS; 211.6, 35.0 ps at FF | 310.7, 54.2 ps at SS; 207.8, 33.8 ps at FF | `make check-clocks` |
| Clock slew | at most 60 ps | 39.2 ps at TT | 37.7 ps at TT | 39.1 ps at TT | sign-off `clocks` |
| SLVT share | at most 28% | 3.1% | 3.1% | 3.1% | `make check-slvt` |
| Static IR drop | at most 3% per rail | 2.53% VDD, 2.13% VSS | 1.99% VDD, 2.21% VSS | 2.20% VDD, 2.34% VSS | sign-off `ir` |
| DRC, LVS | clean | pass; DRC in 301 of 414 windows (seeds 1 to 15) | pass; DRC in the default seed's windows only | pass; DRC in the default seed's windows only | sign-off `drc`, `lvs` |
| Electrical | slew 0.32 ns, every port buffered | 0.282 ns worst at SS | 0.313 ns worst at SS | 0.309 ns worst at SS | sign-off `electrical` |
| Scan shift | every chain | 9 chains, 10,422 flip-flops | 9 chains, 10,422 flip-flops | 9 chains, 10,422 flip-flops | `make check-scan` |
| Four-state reset | no unknown control output | pass | pass | pass | `make check-4state` |
| Register file ports | positive slack at SS and FF | least 118.9 ps setup at SS, 28.5 ps hold at FF | least 86.6 ps setup at SS, 23.3 ps hold at FF (run 019) | least 110.8 ps setup at SS, 18.8 ps hold at FF (`views/rf_slack.txt`) | `make check-rf-slack` |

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

The RTL changed three times after the freeze. At `8e6bb1f`: run 008's worst setup paths at SS ran
about 15 levels from the pivot step through the register file's write selection, so the write
address and data source are now registered a cycle ahead as one-hot selects for each slice
(`runs/009-closure-pass.rst`). The unit tests, the bench, design, coverage and mutants ran again
on it and pass. At `dc180c5`, for release 1.1: the SRAM wrapper puts a clock gate in front of each
memory, enabled by its chip enable, with `scan_en` on its test enable; the unit tests and the
bench pass unchanged, and coverage, mutants and the four-state simulation pass on it
(`runs/017-sram-clock-gates.rst`). At `e17a2bc`, for release 1.2: `core_rst_n` also clears the
`m_axis_tvalid` register, so that TVALID is 0 after the first `core_clk` edge that samples the pin
low (`runs/020-tvalid-reset-layout.rst`).

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, `doc/integration.rst`), the
review table (`doc/design_review.rst`), the bit-exact reference model with its tests and vectors,
the RTL at six contexts, the self-checking testbench, coverage and mutants, the constraints for
both modes, scan stitching with buffered scan ports, the flow from a clean checkout to a routed
GDS with the designed floorplan, pins, power grid and clock tree, the timing ECO stage on the
routed database, and the hand-off views. On the ECO variants of runs 012, 019 and 020 (releases
1.0, 1.1 and 1.2) the sign-off command passed every check that applies (29), and `tb/pending`,
the list of open items, is empty. The project's scan shift, four-state, SLVT, clock insertion
and skew, and register-file checks passed at SS and FF on each.

Weaknesses and what was not checked:

- Release 1.2's ECO stage sizes 104 cells, adds 617 (616 buffers, 375 of them for slew in the
  Gram channel), moves five leaf buffers of the clock tree and routes every net again on its
  guides (41 minutes, seven router passes in run 020), since routing the changed nets alone
  stopped four times on DRT-1231, a pin of an unchanged flip-flop without an access point, whose
  cause was not found (`runs/020-tvalid-reset-layout.rst`). Routing every net again changes every
  net's parasitics, so the repair aims at 5 ps of setup margin; the route left +3.6 ps.
- Release 1.1's ECO stage is larger than release 1.0's: it sizes 15 cells and adds 339 buffers
  (128 for slew in the packed Gram channel, 208 for hold, mostly `u_r_buf.out_word`), routes
  1,798 nets in eight router passes (72 minutes) and then swaps one driver to SLVT for slew
  (run 019). The causes are in the placement and tree and were not removed: with
  routability-driven placement off (run 017) the channel between the Gram SRAM columns packs to
  97.7% in its densest 10 um square, routed slew there reads up to three times the placement's
  estimate, and the hold misses come from a gate cluster's long root net whose extracted delay is
  about 10 ps below its estimate.
- Release 1.2's setup margin at SS is +3.6 ps and its hold margin at FF +4.1 ps (release 1.1:
  +2.2 and +3.5 ps, release 1.0: +12.8 and +3.2 ps), and the DRC of releases 1.1 and 1.2 ran on
  the default seed's windows only.
- In the clock gates' tree, a root buffer can drive a long net to a far cluster: after the tree of
  run 017, 55 ps of wire and 168 ps of slew at SS (M5 estimate) ahead of `u_factor.r_word`. The
  routed tree met its limits in run 018. In run 020 the tree builder left the five leaf buffers
  under that gate 45 to 59 um from their registers (`u_factor.r_word`) on M2 and M3, and
  sign-off read 71.75 ps of clock slew at TT against 60. The ECO stage now moves such a leaf
  buffer halfway towards its registers (39.1 ps after it); the tree stage itself was not changed.
- `make hold-margin` cannot time, in mode `shift`, a scan input whose first flip-flop is behind a
  clock gate, and lists it as untimed.
- Power candidates left untried: clock gating of the factorization's pipeline (3,422 flip-flops
  that no gate covers, 32% of 1.1's design power with its logic) and operand isolation in the Gram
  array (20%).
- Hold has little margin at FF: +3.2 ps on `scan_in[4]` to a register of the inverse root, the
  path that missed by 5.0 ps before the ECO. Its wire was extracted at a third of the
  capacitance that the flow's estimates gave, so the hold repair after the tree left it alone
  (`runs/011-clean-eco.rst`). The ECO repair buffers it. A hold budget for the scan inputs in
  the flow's own constraints would let the tree stage's repair buffer it, but was not tried. An
  ECO repair to 10 ps (runs 014 and 015, `runs/014-hold-margin-eco.rst`,
  `runs/015-hold-margin-cleanup.rst`) added 57 hold buffers, 32 of them near the ring's pins on
  the south edge, and its route left one spot on M2 between a new hold buffer's output and the
  input of the cell in the row below. A third router pass and two cleanup rounds, which routed
  both nets again, left it in the same place, which points to the pins' access points that the
  ECO's cells take from their twins. It was not adopted, and release 1.0 keeps 5 ps.
- Up to release 1.1 the ECO's detailed route routed the changed nets alone, in eight passes of
  the router over the whole die (72 minutes in run 019; release 1.0's two took 28 to 43 minutes in
  runs 012 and 013). `ECO_ROUTE_ALL=0` still runs it that way; release 1.1's stage as it ran is
  the one at `v1.1`. Its router check
  flags Metal Spacing entries on M1 and M2 on unchanged nets (567 in run 019, 625 in release 1.0) of the routed database read
  back. Release 1.0's are taken as false alarms: 620 of them lie in windows that sign-off's drc
  checked, and its deck has no marker of an M1 or M2 rule within 50 nm of any of them. The other
  5 were not checked (`runs/012/drc_windows.txt`). Run 019's 567 were not compared with the
  deck's markers; sign-off's drc passed on its default windows. Release 1.2's full route ended
  with no router violation at all.
- For release 1.0, DRC passed on 301 of the die's 414 windows: the 83 of the default seed and those of seeds 2 to
  15 (`signoff run signoff/orinoco_qrd.toml --only drc --seed N --out DIR`; overlap counted by
  `scripts/drc_windows.py`). The other 113 windows were not checked. The draw favours crowded
  windows, so seeds 8 to 11 added only 21 and seeds 12 to 15 only 15.
- Between its own registers the block meets hold at FF by 5.0 ps. The timing models hold no
  internal path. Timed flat in a top of two instances, each clock fed from a BUFx16f root through
  a BUFx12f leaf for each instance (`make flat-top-hold`, `runs/013/flat_top_hold.txt`), the
  worst internal hold is the same 5.0 ps at FF and 14.1 ps at SS in mode `func`, since those
  buffers are common to both ends of every path inside an instance. A top with wires on its
  tree, or its own uncertainty and derates, was not timed.
- The SRAM has a typical view only. Its timing at SS and FF is derated by 10%, and the SRAM clock
  advance that the tree aims for was calibrated from one measurement (run 010).
- Detailed routing takes 0.87 to 1.35 hours on 8 threads of the machine of runs 012 to 019
  (0.87 in run 015, with nothing else running) and 50 minutes on this one (run 020),
  and took 2.6 on the machine of runs 010 and 011, with 21,668 violations after its first pass.
- The sign-off tool reports two surviving mutants. One relabels contexts and is equivalent, so no
  test can catch it. The other removes the stop at all ones of a 32-bit counter. The testbench's
  run `test=counter_stop` catches it by depositing a count just below all ones, but the tool
  cannot run that run, because its benches may not reach inside the design.
- In the four-state simulation (`make check-4state`) the counter snapshot handshake stays unknown,
  because its registers have no reset by design. No control output is unknown, but the counters
  read 0 there.

The block is flat, so there is no flat-timing-across-levels script.

## Running it

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model tests, the unit tests, the testbench's run `test=counter_stop`, the sign-off
checks that need only the sources (`lock,design,bench,coverage,mutants`), the flow through global
placement, the floorplan check and `signoff run --early` on the placed database. The checks on the
sources run beside the flow, with `CI_SOURCE_CORES` threads (4), and the floorplan check runs beside
the early sign-off run. The flow to global placement keeps only about two cores busy and sets the
time. CI took 9.0 minutes on this machine (15 cores) with an empty `HOME` for the commit of run
015's record, beside four DRC runs of one core each in its first minutes, and about 27 minutes on the 8 cores of the
machine of runs 010 and 011. The global placement
stage is most of it. Other targets: `make bench` (the
testbench with all its runs and `test=counter_stop`, about 2 minutes with its build),
`make bench-counters` (that run alone), `make place`,
`make check-floorplan`, `make picture`, `make vectors` (regenerates `tests/cases/` from the model),
`make cts`, `make route`, `make final`, `make signoff` (the later stages, the whole sign-off run
and then the project's own checks: 2.8 hours on 8 threads from a clean checkout in run 013, 1.15
of them in detailed routing), `make eco` (the timing ECO on the routed database, which writes the
variant `eco`; its detailed route routes every net again, 41 minutes in run 020, and with
`ECO_ROUTE_ALL=0` the changed nets alone, 72 minutes in run 019; `make signoff` runs it
and signs off the variant `eco`, and `SIGNOFF_VARIANT=base` signs off the routed database without
it), `make test-eco-check` (the test of the
ECO route's filter of router violations), `make integration-figures` (the figures that the
integration notes quote), `make flat-top-hold FLAT_TOP_RUN=NNN` (the worst hold inside the block
at SS and FF in both modes, alone and flat in a top of two instances, from the sign-off
command's parasitics), `make check-own` (the project's own
checks beside the sign-off command: four-state simulation, scan shift, clock insertion and skew,
SLVT share and the register file's per-port slack), `make hold-margin` (the hold margin at FF of
every scan input and between registers, in func and shift, from a database and its parasitics or
their estimate, for example `HOLD_ODB=.../4_cts.odb`), `make power-estimate POWER_ODB=...` (the
workload simulated on a database's netlist and its power at TT by class, unit and clock gate,
about 10 minutes after a 6-minute build; `POWER_SPEF` gives routed parasitics), `make power-units
POWER_TABLE=... POWER_NETLIST=...` (the sign-off command's per-instance power table summed by
unit), `make tree-figures TREE_ODB=...` (the buffers that the tree stage added and the densest
10 um squares), `make views` (the hand-off views) and `make layout-picture`.

The sign-off holds the committed views to those that `make views` rebuilds, and a release run
compares its figures with `runs/signoff.csv`, which only a run of its own may write. With the
views and the record committed, as at `v1.0`, one `make signoff` from a clean checkout passes
(run 013). A change that moves the views takes three steps on one build: `make eco views`, then
`make views-commit` and a commit, then `make signoff SIGNOFF_ARGS=--record` and, with the record
committed, `signoff run signoff/orinoco_qrd.toml --release`.

## Tools

The project needs, as installed on this machine:

- the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform, and OpenROAD
- Yosys with `read_slang`
- Verilator 5 (testbench and unit tests) and Icarus Verilog 12 or later (four-state simulation)
- Python 3.11 with NumPy (model, vectors, picture)
- KLayout with its Python module (views check, layout picture, DRC window count)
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
| `views/` | hand-off views: LEF abstract, Liberty models at SS and FF, register-file slack report |
