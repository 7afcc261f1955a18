# Harlech-TMS

Harlech-TMS is the temporal moiré suppressor of a 4K camera image pipe. It
takes 10-bit luma at one pixel per cycle, finds a motion vector for every
8 x 4 block by a full SAD search against the previous filtered frame, and
blends each pixel with its motion-compensated reference under a weight from
an alias estimator. The block `tms` is one flat hardened level on the ASAP7
kit without SLVT cells, clocked at 850 MHz, with twelve 2048x39 line RAMs and
two 256x32 vector RAMs in an L-shaped outline.

![Routed tms](doc/tms_layout.png)

The picture shows the signal metals M3 to M7 of the routed block (run r04,
drawn by `flow/layout_image.py`). The RAM wall stands along the north edge,
and the notch in the north-east is empty.

**Status: not signed off.** The last whole run of `signoff` (run r04) failed
on clock slew, pin slew and the RTL comparison. Those misses, and one of the
project's own checks, stand in `signoff/pending` with their figures and
causes.

## Targets and results

The targets of the specification and the results are given below. Figures
come from the whole sign-off run r04 (`build/signoff/pass2`) on the layout
of the frozen RTL, unless the run column says otherwise.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 850 MHz, 1,176 ps, 35 ps setup uncertainty | met at SS, WNS +5.0 ps | r04 |
| Setup at SS, 0.63 V, 100 C, 5% OCV | ≥ 0 | +5.0 ps, TNS 0 | r04 |
| Hold at SS and FF, 8 ps uncertainty | ≥ 0 | +25.0 ps SS, +18.9 ps FF | r04 |
| Port budgets 470 / 640 / 530 ps | held in the SDC | `sdc` check passes; port-register skew 28 ps | r04 |
| Throughput | 1 pixel a cycle | 1.0 | bench workload, r04 |
| Latency | ≤ 3 L + 48 cycles | 3 L + 40 (472 at L = 144), constant | bench workload, r04 |
| Cells | about 48,000 placed | 51,239 synthesized, 57,473 placed | r04 |
| Utilization | 48% of the L-shaped core | 48.1% | `tests/check_floorplan.tcl`, r04 |
| Outline | L in a 1.6:1 box, NE third notched | 432.864 x 270.540 µm, notch 144.288 x 90.180 µm | r04 |
| SLVT | none in netlist or GDS | none | `tests/check_slvt.py`, r04 |
| Static IR drop | ≤ 3% per rail | 1.87% | r04 |
| Signal layers | M1 to M7, M8 and M9 supply only | held | `routing` check, r04 |
| DRC, LVS | clean | 0 markers, LVS pass | r04 |
| Clock slew at register pins | ≤ 60 ps at TT | **115.8 ps, 48 pins over** | r04 |
| Slew, all pins | ≤ 320 ps | **422 to 496 pins over, worst 555 ps** | r04 |
| RTL against final netlist | proved | **fails: registers unmatched**; equiv and gatesim pass | r04 |
| Coverage | 90% lines, 90% branches | 100%, 99.7% | r04 |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 75% | r04 |
| Power | none set | 71.2 mW on the workload at TT | r04 |

The misses in bold stand in `signoff/pending` with their causes, and the run
record `runs/r04_frozen_rtl.rst` gives the next steps. The cell count is
above the planned 48,000 because the two line rings map to about three
times their planned size (run r01); `SEARCH_X` is at its lowest accepted
setting, 4.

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

The project needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 with NumPy and pytest, the
ASAP7 platform of the OpenROAD flow scripts under `$FLOW_HOME`, and the
installed `signoff` command. That command is the project's sign-off, and
only its verdict SIGNOFF PASS counts as signed off. `flow/kit.tcl` writes the
platform without its SLVT cells under `build/kit`, and every stage uses that
copy.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command of CI: model tests, `signoff` function checks (lock, design, bench, coverage, mutants), placement, `signoff --early` on the placed block and the floorplan check with its failing case |
| `make sim` | Every bench run in Verilator |
| `make place` | Kit, synthesis, floorplan and placement under `build/flow` |
| `make finish` | Scan chains, clock tree, routing, ECO and GDS |
| `make views` | LEF, Liberty per corner, SPEF, netlists, SDC and GDS under `build/views` |
| `make signoff` | Everything above, the whole `signoff` run and the project's own checks |
