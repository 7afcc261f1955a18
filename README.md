# Harlech-TMS

Harlech-TMS is the temporal moiré suppressor of a 4K camera image pipe. It
takes 10-bit luma at one pixel per cycle, finds a motion vector for every
8 x 4 block by a full SAD search against the previous filtered frame, and
blends each pixel with its motion-compensated reference under a weight from
an alias estimator. The block `tms` is one flat hardened level on the ASAP7
kit without SLVT cells, clocked at 850 MHz, with twelve 2048x39 line RAMs and
two 256x32 vector RAMs in an L-shaped outline.

![Placed tms, release 2.0, run r22](runs/r22_layout.png)

The picture shows the final placement of run r22 (release 2.0) with the
standard cells by unit, the RAMs in their orientations, the pins by side and
the empty notch. The finish stage draws it from the final database with
`flow/layout_picture.py`. Release 1.1's picture, of run r11, is
`doc/tms_layout.png`.

**Status: release 2.0 is the released version.** Its design files and the
flow's stages are those of commit 1df9638, and commit 4094713 adds its sign-off record and
empties `signoff/pending`. Run r22 (run r21's build up to the ECO, with the
touch-up of 1df9638 and every later stage run by `make signoff
NUM_THREADS=8` in a clean clone) gave SIGNOFF PASS at `tms` with 27 checks
passed and none failed, and the project's own checks in the same `make
signoff` passed (15 steps passed, 0 failed). `signoff run signoff/tms.toml
--release` on the same build at 4094713 gave SIGNOFF PASS with 28 checks
passed, `record` among them. Every stage up to the ECO read "inputs
unchanged" in r22, so those stages are the ones that runs r19 (clean run of
fd56c10) and r20 built; no run from an empty `build` was made at 1df9638 or
later. The record is `runs/r22_release_2_0.rst`. Release 1.1 (commit
05b1ec2) is the release before it (section below).

## Targets and results

The targets of the specification and the results of release 2.0, run r22,
are given below; sign-off's figures unless the row names another source.

| Target | Specification | Result |
|---|---|---|
| Clock | 850 MHz, 1,176 ps, 35 ps setup uncertainty | 1,176 ps met, setup +18.0 ps at SS |
| Setup at SS, 0.63 V, 100 C, 5% OCV | ≥ 0 in every mode | +18.0 ps func, +6,383.8 ps shift (10 ns) |
| Hold at SS and FF, 8 ps uncertainty | ≥ 0 in every mode | +6.7 ps SS, +3.5 ps FF |
| Port budgets 470 / 640 / 530 ps | held in the SDC; port registers within 58.8 ps of the mean | `sdc` pass; port-register skew 18.5 ps |
| Throughput | 1 pixel a cycle | 1.0 |
| Latency | ≤ 3 L + 48 cycles | 3 L + 40 (472 at L = 144), constant |
| Cells | about 48,000 placed | 40,433 synthesized, 47,650 placed |
| Outline | L in a 1.6:1 box, NE third notched; die area ≤ 117,108 µm² | 432.864 x 270.540 µm, die area 117,107 µm² |
| Clock slew | ≤ 60 ps at TT at every clock pin | 48.2 ps at register pins (`clocks` pass); 53.3 ps at every pin of the tree (`make check-extras`) |
| Clock skew (specification 7.1) | ≤ 60 ps at SS, 45 ps at FF | 55.1 ps at SS, 41.4 ps at FF, latency 370 ps |
| Skew under one clock gate, RAM clock pins (specification 7.1, `make check-extras`) | ≤ 40 ps and ±50 ps at SS, 30 ps and ±40 ps at FF | 30.9 ps and −26.5 to +22.8 ps at SS, 19.7 ps and −2.7 to +14.2 ps at FF |
| Slew, capacitance | Liberty limits (320 ps) | none over (`electrical` pass) |
| SLVT | none in the netlist or GDS | none (`make check-slvt`) |
| Signal layers | M1 to M7, M8 and M9 supply only | held (`routing` pass, `make check-floorplan`) |
| RTL against the final netlist | proved | `rtl` pass, `equiv` pass, `gatesim` pass |
| Static IR drop | ≤ 3% per rail | 1.88% (13.2 mV) VDD, 1.71% (12.0 mV) VSS |
| DRC, LVS, routing | clean | 0 DRC, `lvs` pass, 0 router markers |
| Coverage | 90% lines, 90% branches | 100.0%, 99.5% |
| Mutants | 26 of 30, 14 of 20 in control | 90.0%, 75.0% |
| Power | none set | 71.0 mW on the workload at TT |

Run r22 is described in `runs/r22_release_2_0.rst`, and the runs that led
to it in `runs/runs.rst`. The clock skew of the table is sign-off's figure;
`tests/clock_tree_report.tcl` gives it by clock gate (specification,
section 7.1). The cell count is near the planned 48,000; release 1.1 was
above it (52,790 placed) because its two line rings mapped to about three
times their planned size (run r01), which release 2.0 cuts (section below).

Known gaps: release 2.0's register skew was measured on one build (r22);
the touch-up's sizing aims at it on the flow's timer, whose spread read
1.08 and 1.10 times sign-off's in runs r21 and r22, and the route widened
that spread by 1.1 and 4.7 ps, so another netlist may land nearer the 60 ps.
Hold at FF is +3.5 ps, on a port path of a scan input; the flow's stages
load SS and FF in one session, where the input ports' delays at FF come out
7.5 ps later than in sign-off's FF session, so the flow reads that hold
7.5 ps better than sign-off (record r22). The points that
`doc/integration.rst` lists as not checked (section 10) and the surviving
mutants that `doc/verification.rst` lists (section 3) stay open.
Sign-off's bench builds without Verilator's `--assert`, so the RTL's
assertions run only in the project's `make sim-assert`.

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

The following table compares the two releases. Release 1.1's figures are
those of run r12 and release 2.0's those of run r22 (the touch-up of commit 1df9638 on the ECO database
of run r20, which is r19's clean build of fd56c10 up to detailed route with
the ECO of 5c7d00b), sign-off's unless the row names another source.

| Figure | Release 1.1 (r12) | Release 2.0 (r22) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 27 checks |
| Search range, candidates | ±4, 27 | ±4, 27 |
| D (latency 3·L + D) | 40 | 40 (bench, every run; goal met) |
| Cells synthesized | 49,439 | 40,433 |
| Cells placed (final, `flow/flat_units.py`) | 52,790 | 47,650 |
| Flat ring cells, final (`flow/flat_units.py`) | 18,336 | 11,777 (−35.8%) |
| Setup at SS | +10.3 ps | +18.0 ps |
| Hold at FF | +9.9 ps | +3.5 ps |
| Register skew at SS, FF | 41.2 ps, 26.0 ps | 55.1 ps, 41.4 ps (FF: `make check-extras`) |
| Clock latency at SS | 317 ps | 370 ps |
| Clock-pin slew at TT | 37.1 ps | 48.2 ps; 53.3 ps at every tree pin (`make check-extras`) |
| Port-register skew at SS | 20.3 ps | 18.5 ps |
| Pins over the 320 ps slew limit | 0 | 0 |
| Power at TT, workload | 72.2 mW | 71.0 mW |
| Utilization of the L-shaped core, placed (`make check-floorplan`) | 48.0% | 47.4% |
| Wire length | 481 mm | 590 mm |
| Static IR drop | 1.87% | 1.88% |
| DRC, LVS | 0, pass | 0, pass |

`runs/runs.rst` lists release 2.0's whole runs, r14 to r22, with their
figures at each stage, and each has a record under `runs/`
(`runs/r22_release_2_0.rst` gives the five worst setup and hold paths of
`make path-report`). The hand-off views of r22 were built and read back in
its `make signoff`, and the timing, scan and supply figures of the
integration notes are those of r22. Run r21's touch-up, which sized leaf
drivers one step at a time and left register skew at 61.9 ps, is
`flow/touchup.tcl` at commit 9beae6b; the clock-cell sizing of 1df9638
replaces it in the same file.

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
and reads each back with the tool that uses it (eight readback steps,
passed for release 1.1 in record r11 and for release 2.0 in record r22). The integration notes (`doc/integration.rst`) say which view
serves what.

| View | Content |
|---|---|
| `tms.gds` | Routed block, streamed by the flow |
| `tms.lef`, `asap7_tech_overlap.lef` | Abstract with pins, the L as an OVERLAP outline, obstructions over the L only and supply pins on M9; the kit's technology LEF with the OVERLAP layer |
| `tms_slow.lib`, `tms_typical.lib`, `tms_fast.lib` | Timing models, one session a corner, from an SDC without `set_driving_cell` |
| `tms.v`, `tms_pg.v` | Netlist without and with supplies |
| `tms_slow.spef`, `tms_typical.spef`, `tms_fast.spef` | Parasitics of each corner |
| `tms_func.sdc`, `tms_shift.sdc` | Constraints of each mode, port budgets as numbers |

