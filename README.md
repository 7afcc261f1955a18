# Harlech-TMS

Harlech-TMS is the temporal moiré suppressor of a 4K camera image pipe. It
takes 10-bit luma at one pixel per cycle, finds a motion vector for every
8 x 4 block by a full SAD search against the previous filtered frame, and
blends each pixel with its motion-compensated reference under a weight from
an alias estimator. The block `tms` is one flat hardened level on the ASAP7
kit without SLVT cells, clocked at 850 MHz, with twelve 2048x39 line RAMs and
two 256x32 vector RAMs in an L-shaped outline.

![Placed tms](doc/tms_layout.png)

The picture shows the placement of run r11 with the standard cells by unit,
the RAMs in their orientations, the pins by side and the empty notch. It is
drawn from the final database by `flow/layout_picture.py`; run r12 gave the
same final database.

**Status: release 1.1 is the released version; release 2.0 passes
sign-off with one target of the specification open.** Release 1.1 is commit
05b1ec2. Run r12, one whole `make signoff` from a clean checkout of commit
908c5de with an empty `build`, gave SIGNOFF PASS at `tms` with 27 checks
passed and none failed, and `signoff run signoff/tms.toml --release` on the
same build gave SIGNOFF PASS with 28 checks passed, `record` among them. The
project's own checks in the same `make signoff` passed (9 steps passed, 0
failed). The design files of 908c5de are those of release 1.1, and r12 gave
the same netlist and databases as run r11 (record `runs/r12_clean_run.rst`).
`git checkout 05b1ec2 && make signoff` rebuilds it. The tables below give
release 1.1's figures unless they name release 2.0.

Release 2.0 (section below) cuts the line rings by 40% to 55% by netlist
and, by the sizing rule, keeps `SEARCH_X` = 4 at the same latency. It also
mends three port faults of release 1.1. Its latest build, run r21 (run r20's
build with the touch-up stage of commit 9beae6b and every later stage run,
judged at commit bedc6ef), gave SIGNOFF PASS with 27 checks passed and none
failed: setup +27.3 ps at SS, hold +4.2 ps at FF, and the project's own
checks in the same `make signoff` passed (15 steps passed, 0 failed, the
clock-tree slew check among them at 57.4 ps at TT). Register skew is 61.9 ps
at SS against the specification's 60 ps (section 7.1), the one row of
`signoff/pending`, so release 2.0 is not released: the release run (`signoff
run --release`), the five worst paths and the timing figures of the
integration notes wait for it. `runs/r21_release_2_0.rst` records r21.

## Targets and results

The targets of the specification and the results of run r12 (commit
908c5de, clean checkout, empty `build`) are given below. Run r11 gave the
same figures.

| Target | Specification | Result |
|---|---|---|
| Clock | 850 MHz, 1,176 ps, 35 ps setup uncertainty | 1,176 ps met, setup +10.3 ps at SS |
| Setup at SS, 0.63 V, 100 C, 5% OCV | ≥ 0 in every mode | +10.3 ps func, +6,424.1 ps shift (10 ns) |
| Hold at SS and FF, 8 ps uncertainty | ≥ 0 in every mode | +35.9 ps SS, +9.9 ps FF |
| Port budgets 470 / 640 / 530 ps | held in the SDC; port registers within 58.8 ps of the mean | `sdc` pass; port-register skew 20.3 ps |
| Throughput | 1 pixel a cycle | 1.0 |
| Latency | ≤ 3 L + 48 cycles | 3 L + 40 (472 at L = 144), constant |
| Cells | about 48,000 placed | 49,439 synthesized, 52,790 placed |
| Outline | L in a 1.6:1 box, NE third notched; die area ≤ 117,108 µm² | 432.864 x 270.540 µm, die area 117,107 µm² |
| Clock slew | ≤ 60 ps at TT at every clock pin | 37.1 ps worst (`clocks` pass) |
| Clock skew (specification 7.1) | ≤ 60 ps at SS, 45 ps at FF | 41.2 ps at SS, 26.0 ps at FF, latency 317 ps |
| Slew, capacitance | Liberty limits (320 ps) | none over (`electrical` pass) |
| SLVT | none in the netlist or GDS | none (`make check-slvt`) |
| Signal layers | M1 to M7, M8 and M9 supply only | held (`routing` pass, `make check-floorplan`) |
| RTL against the final netlist | proved | `rtl` pass, `equiv` pass, `gatesim` pass |
| Static IR drop | ≤ 3% per rail | 1.87% (13.1 mV) |
| DRC, LVS, routing | clean | 0 DRC, `lvs` pass, 0 router markers |
| Coverage | 90% lines, 90% branches | 100.0%, 99.7% |
| Mutants | 26 of 30, 14 of 20 in control | 93.3%, 75.0% |
| Power | none set | 72.2 mW on the workload at TT |

Run r12 is described in `runs/r12_clean_run.rst`, the changes that it
builds in `runs/r11_balanced_tree.rst`, and the runs that led to them in
`runs/runs.rst`. The clock skew of the table is sign-off's figure;
`tests/clock_tree_report.tcl` gives it by clock gate (specification,
section 7.1). The cell count of release 1.1 is above the planned 48,000
because its two line rings map to about three times their planned size (run
r01), and `SEARCH_X` is at its lowest accepted setting, 4. Release 2.0 cuts
the rings (section below).

Known gaps: the routed skew was measured on two netlists of the same RTL
(41.1 and 46.1 ps at SS on OpenROAD's extraction, record
`runs/r12_clean_run.rst`), so its spread over other netlists and placements
is not known. The points that `doc/integration.rst` lists as not checked
(section 10) and the surviving mutants that `doc/verification.rst` lists
(section 3) stay open. Release 2.0 is not released; `signoff/pending` holds
its open row (register skew at SS), and `doc/design_review.rst` (section
4.1) and the section below give its cause. `make signoff` at the head of the
tree builds release 2.0. Sign-off's bench builds without Verilator's `--assert`, so the
RTL's assertions run only in the project's `make sim-assert`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking top-level testbench and its simulation models |
| `model/` | Bit-accurate Python model and the test-case generator |
| `tests/` | Generated cases, the project's own checks and their failing cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the view scripts |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration, verification, design review |
| `runs/` | Table and records of the runs |

## Tools

The project needs Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 with NumPy and
pytest, the ASAP7 platform of the OpenROAD flow scripts under `$FLOW_HOME`,
and the installed `signoff` command. That command is the project's sign-off,
and only its verdict SIGNOFF PASS counts as signed off.

`flow/kit.tcl` is the cell-list script: it writes the platform without its
SLVT cells under `build/kit` and changes nothing else, and every stage uses
that copy. `make check-kit` lists every difference between the installed
platform and the reduced kit and fails on any but the removed SLVT cells;
`make check-kit-bad` shows it failing on a kit that lost one RVT cell.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command of CI (`.ci/run` calls it): model tests, `signoff` function checks (lock, design, bench, coverage, mutants), the RTL assertions, the flush-end timing bench and the row-decode proof with their failing cases, placement, `signoff --early` on the placed block, the floorplan check with its failing case and the unit count with its failing case |
| `make sim` | Every bench run in Verilator |
| `make sim-assert` | Every bench run with the RTL's assertions built in (`--assert`), and `make sim-assert-bad` its failing case |
| `make flush-end` | Timing bench of its own: every pixel at 3·L + 40 across a frame of another width that starts as the flush ends, and `make flush-end-bad` its failing case |
| `make decode-equiv` | SAT proof that the reference ring's row decode equals its earlier signed form, and `make decode-equiv-bad` its failing case |
| `make place` | Kit, synthesis, floorplan and placement under `build/flow` |
| `make finish` | Scan chains, clock tree, routing, ECO, touch-up and GDS |
| `make views` | The hand-off views under `build/views`, each read back by the tool that uses it |
| `make notch-trial` | The abstract placed four ways in a trial chip with the notch filled (record r05) |
| `make check-extras` | Scan shift, four-state reset, SLVT, clock-tree slew, clock-tree and electrical reports |
| `make trial-synth` | Synthesis at `SEARCH_X` 4 to 8 under `build/trial` (`TRIAL_SETTINGS` picks them) |
| `make units` | Cells by unit in the synthesized and placed flat netlists (`flow/flat_units.py`), and `make units-bad` its failing case |
| `make wall-density` | Cell density under the RAM wall, by RAM |
| `make path-report` | The five worst setup paths at SS and hold paths at FF of the final block |
| `make signoff` | Everything above, the whole `signoff` run (recorded in `runs/signoff.csv`) and every project check with its failing case |

## Release 2.0

Release 2.0 cuts the two line rings and then sets `SEARCH_X` again by the
sizing rule of the specification (section 1). The RAM wrappers hold no
registers; each read stream keeps two words of every RAM beside its pin
channel on a clock gate for each word; in the current ring each RAM's pixel
is selected and registered there, and in the reference ring the row masks
are decoded in the cycle after the restart (specification, sections 4.2 and
4.6). D stays 40, pinned by the goal `latency_d_cycles`, so the chroma delay
beside the block is unchanged. Ports, clocks, modes, port budgets, outline,
pin sides and RAMs are those of release 1.1. On the final flow, settings 4
and 5 came to 46,633 and 50,659 cells after placement, clock tree and hold
repair (run r15), so release 2.0 is built at 4 (27 candidates, ±4 pixels),
the setting of release 1.1; on the flow of run r13 the same rule had given 5.

Release 2.0 also mends three faults at the ports that release 1.1 has. A
filtered frame whose size differs from the frame before it is output as
pass-through, and its reference frame, counted with the old size, is taken
and discarded (in release 1.1 the reference input counted it with the new
size, and the block stopped after two or three frames). A frame of another
width that arrives as the flush ends starts in that cycle (release 1.1
started it a cycle late, so its pixels left at 3·L + 41). The configuration
packet's address no longer wraps past 0x3FF (release 1.1 wrote WIDTH from a
packet at 0x3FF). The bench runs `resize` and `address` fail on release
1.1's RTL and pass on release 2.0's (specification, sections 2.6
and 3.4; interface specification, sections 2.2, 4 and 6).

![Placed tms, release 2.0, run r21](runs/r21_layout.png)

The picture is the final database of run r21, drawn by
`flow/layout_picture.py` in the finish stage. The following table compares
the two releases. Release 1.1's figures are those of run r12 and release
2.0's those of run r21 (the touch-up of commit 9beae6b on the ECO database
of run r20, which is r19's clean build of fd56c10 up to detailed route with
the ECO of 5c7d00b), sign-off's unless the row names another source.

| Figure | Release 1.1 (r12) | Release 2.0 (r21) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 27 checks |
| Search range, candidates | ±4, 27 | ±4, 27 |
| D (latency 3·L + D) | 40 | 40 (bench, every run; goal met) |
| Cells synthesized | 49,439 | 40,433 |
| Cells placed (final, `flow/flat_units.py`) | 52,790 | 47,651 |
| Flat ring cells, final (`flow/flat_units.py`) | 18,336 | 11,777 (−35.8%) |
| Setup at SS | +10.3 ps | +27.3 ps |
| Hold at FF | +9.9 ps | +4.2 ps |
| Register skew at SS | 41.2 ps | 61.9 ps (specification 60 ps, open) |
| Clock latency at SS | 317 ps | 370 ps |
| Clock-pin slew at TT | 37.1 ps | 48.0 ps |
| Pins over the 320 ps slew limit | 0 | 0 |
| Power at TT, workload | 72.2 mW | 71.1 mW |
| Utilization of the L-shaped core, placed (`make check-floorplan`) | 48.0% | 47.4% |
| Wire length | 481 mm | 590 mm |
| Static IR drop | 1.87% | 1.88% |
| DRC, LVS | 0, pass | 0, pass |

Release 2.0 is not released. `runs/runs.rst` lists its whole runs, r14 to
r21, with their figures at each stage, and each has a record under `runs/`
(`runs/r15_release_2_0.rst` gives five worst setup and hold paths). The
hand-off views and the timing figures of the integration notes stay those of
release 1.1; the notes' port rules are those of release 2.0's RTL.

## Release 1.1

Release 1.1 is commit 05b1ec2, as built and judged by run r11. It has the
three port faults that release 2.0 mends (section above). Its sign-off
verdict is SIGNOFF PASS (27 checks passed), and `signoff run
signoff/tms.toml --release` on the same build gave SIGNOFF PASS with 28
checks passed, `record` among them. Run r12 built the same design files
from an empty `build` (commit 908c5de, which adds only documents) and gave
the same netlist, databases and views; the GDS and SPEF files differ only in
their dates. Release 1.0
(commit de3ac7f, run r10) was handed over not signed off, with one pin over
the slew limit. `make views` builds the following views under `build/views`
and reads each back with the tool that uses it (record r11, eight readback
steps passed). The integration notes (`doc/integration.rst`) say which view
serves what.

| View | Content |
|---|---|
| `tms.gds` | Routed block, streamed by the flow |
| `tms.lef`, `asap7_tech_overlap.lef` | Abstract with pins, the L as an OVERLAP outline, obstructions over the L only and supply pins on M9; the kit's technology LEF with the OVERLAP layer |
| `tms_slow.lib`, `tms_typical.lib`, `tms_fast.lib` | Timing models, one session a corner, from an SDC without `set_driving_cell` |
| `tms.v`, `tms_pg.v` | Netlist without and with supplies |
| `tms_slow.spef`, `tms_typical.spef`, `tms_fast.spef` | Parasitics of each corner |
| `tms_func.sdc`, `tms_shift.sdc` | Constraints of each mode, port budgets as numbers |

