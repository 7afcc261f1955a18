===================================================
r22: release 2.0, clock-cell sizing in the touch-up
===================================================

Run
===

- r22: run r21's ``build`` copied without the touch-up, final, view,
  sign-off and test outputs, and ``make signoff NUM_THREADS=8`` run in a
  clean clone of commit 1df9638, which replaces the touch-up's leaf-driver
  sizing by the clock-cell sizing of specification section 7.1. Every stage
  up to the ECO reported "inputs unchanged", so they are r19's and r20's;
  the touch-up and every later stage ran. The flow repeats at a fixed thread
  count, so r22 is the build that a run of 1df9638 from r20's ECO database
  gives.
- Commit 4094713 empties ``signoff/pending`` and commits this run's
  ``runs/signoff.csv``; ``signoff run signoff/tms.toml --release`` was then
  run on the same build in the same clone at 4094713 (section Release run).

Touch-up
========

At SS unless marked::

    touchup: 5_eco, extracted  slow setup -5.8 tns -17.4 hold 18.5  fast setup 283.2 tns 0.0 hold 7.9
    touchup: clock net clknet_twin_66 reads 96.1 ps at SS at 2 loads: repeater clkbuf_touchup_011837 at (266.3, 117.3)
    touchup: register clock arrival at SS 365.1 to 436.7 ps, spread 71.5 ps on 8685 registers
    touchup: clock cell clkbuf_3_0__f_clock_pipe\[4\]_2 BUFx12f_ASAP7_75t_L to BUFx8_ASAP7_75t_L, 104 registers below its parent: spread 71.5 to 66.4 ps (370.2 to 436.7), excess 2381.4 to 2314.6 ps
    touchup: clock cell clkbuf_3_0_1_clk_regs BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, 351 registers below its parent: spread 66.4 to 63.5 ps (373.1 to 436.7), excess 1051.7 to 826.8 ps
    touchup: clock cell clkbuf_twin_65 BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, 16 registers below its parent: spread 63.5 to 62.8 ps (373.9 to 436.7), excess 518.5 to 445.7 ps
    touchup: clock cell clkbuf_repeat_0 BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, 202 registers below its parent: spread 62.8 to 60.4 ps (376.3 to 436.7), excess 397.9 to 201.5 ps
    touchup: clock cell clkbuf_0_clock_pipe\[4\]_2 BUFx12f_ASAP7_75t_L to BUFx12_ASAP7_75t_L, 104 registers below its parent: spread 60.4 to 60.1 ps (376.5 to 436.7), excess 117.9 to 92.4 ps
    touchup: clock cell clkbuf_0_clock_pipe\[0\] BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, 54 registers below its parent: spread 60.1 to 58.3 ps (378.4 to 436.7), excess 86.5 to 64.9 ps
    touchup: clock cell g_gate_pipe\[0\].u_gate.u_icg_3 ICGx4_ASAP7_75t_R to ICGx3_ASAP7_75t_R, 351 registers below its parent: spread 58.3 to 57.8 ps (378.9 to 436.7), excess 35.2 to 20.7 ps
    touchup: clock cell wire9711 BUFx24_ASAP7_75t_L to BUFx12_ASAP7_75t_L, 117 registers below its parent: spread 57.8 to 56.9 ps (379.8 to 436.7), excess 17.1 to 13.2 ps
    touchup: clock cell clkbuf_4_3__f_clock_pipe\[2\]_3 BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 47 registers below its parent: spread 56.9 to 56.9 ps (379.8 to 436.7), excess 9.6 to 6.4 ps
    touchup: clock cell clkbuf_twin_7 BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, 202 registers below its parent: spread 56.9 to 56.9 ps (379.8 to 436.7), excess 6.4 to 3.7 ps
    touchup: clock cell clkbuf_0_clock_pipe\[2\]_3 BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 171 registers below its parent: spread 56.9 to 56.1 ps (380.5 to 436.7), excess 3.7 to 1.6 ps
    touchup: 11 clock cells resized; register clock arrival at SS 380.5 to 436.7 ps, spread 56.1 ps, from u_vector_store.g_bank\[0\].u_ram.read_data\[15\]$_DFF_P_ to u_sobel_cur.tag_q\[70\]$_DFF_P_
    touchup: clock edits, changed nets on global routes  slow setup 1.2 tns 0.0 hold 18.5  fast setup 284.9 tns 0.0 hold 8.3
    touchup: 0 pin limits broken after the repairs, listed in build/flow/5_touchup_limits.rpt
    touchup: repaired, changed nets on global routes  slow setup 15.7 tns 0.0 hold 18.5  fast setup 284.9 tns 0.0 hold 8.3
    touchup: 14 cells added, resized or moved, 1 clock repeaters (0 left), 30 nets changed, every net routed again, 0 detailed-route violations, 0 antenna rounds
    touchup: after its detailed route, extracted  slow setup 18.0 tns 0.0 hold 19.6  fast setup 284.3 tns 0.0 hold 7.5

All 11 changes raised the earliest registers: the latest register stayed at
436.7 ps on the flow's timer through the sizing, and the changes that kept
the least excess each time were upper tree cells above the early registers
(up to 351 registers below a cell's parent). The clock edits alone took
setup at SS from −5.8 to +1.2 ps; the repair took it to +15.7 ps, and the
detailed route along the kept global routes gave +18.0 ps on extraction.
The same stage's clock edits, run alone at 4 threads on r21's copy of r20's
ECO database before the run, gave the same 11 lines.

The spread read 56.1 ps on the stage's estimate and 60.8 ps on the same
timer after the route (``tests/clock_arrival.tcl`` on ``5_touchup`` with its
own extraction, after the run); the earliest registers after the route are
reference-ring word registers at 374.7 ps, 5.8 ps below the estimate's
earliest. In r21 the route had widened the spread by 1.1 ps.

Sign-off
========

``make signoff`` at 1df9638 gave SIGNOFF PASS with 27 checks passed and none
failed (``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable; ``record`` wrote the figures). The
worst setup path at SS runs from ``u_sequencer.frame_on`` to the search
stream's ``pick[47]`` (+18.0 ps), and the worst hold path at FF from the port
``scan_in[2]`` to ``u_ref_ring.write_data_q[0][13]`` (+3.5 ps).
``runs/signoff.csv`` is this run's record, and ``runs/r22_layout.png`` its
picture, drawn by ``flow/layout_picture.py`` in the finish stage.

==========================================  ==================  ==================
Figure                                      r21                 r22
==========================================  ==================  ==================
Setup at SS                                 +27.3 ps            +18.0 ps
Hold at FF                                  +4.2 ps             +3.5 ps
Clock-pin slew at TT (sign-off)             48.0 ps             48.2 ps
Register skew at SS (sign-off's figure)     61.9 ps             55.1 ps
Clock latency at SS                         369.9 ps            370.2 ps
Port-register skew at SS                    25.5 ps             18.5 ps
Slew and capacitance limits                 none over           none over
Power at TT, workload                       71.1 mW             71.0 mW
Static IR drop                              1.88%               1.88%
Cell area                                   7,596.7 µm²         7,595.0 µm²
Wire length                                 589.8 mm            589.8 mm
DRC, LVS                                    0, pass             0, pass
Cells placed (sign-off)                     47,651              47,650
==========================================  ==================  ==================

Release run
===========

``signoff run signoff/tms.toml --release --out build/signoff-release -j 8``
on the same build in the same clone at 4094713 gave SIGNOFF PASS with 28
checks passed, ``record`` among them (20 of 20 figures within 2% of
``runs/signoff.csv``); ``lock``, ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``faults`` were not applicable. The clone lies outside the
project's folder, so the release run had no lock to compare; ``signoff run
signoff/tms.toml --only lock`` in the project's folder, whose locked files are those of 4094713, passed
(3 of 3 items).

Project checks
==============

``make signoff`` at 1df9638 gave 15 steps passed and none failed:
``signoff-run``, the RTL assertions, the flush-end bench and the row-decode
proof with their failing cases, the floorplan check, ``check-extras`` (scan
shift, four-state reset, SLVT, clock-tree slew and the clock-tree and
electrical reports: 6 passed, 0 failed) with its failing case, the kit
check with its failing case, ``views-bad`` and the notch trial with its
failing case.

The project's clock-tree slew check passed, now at every corner within the
bar that it judges at TT::

    clock_slew: func slow     11851 pins, worst 58.4 ps at u_vector_store.g_bank\[0\].u_ram.u_macro/clk, 0 over 60 ps, reported
    clock_slew: func typical  11851 pins, worst 53.3 ps at u_vector_store.g_bank\[0\].u_ram.u_macro/clk, 0 over 60 ps, judged
    clock_slew: func fast     11851 pins, worst 50.8 ps at u_vector_store.g_bank\[0\].u_ram.u_macro/clk, 0 over 60 ps, reported

The clock-tree report gave::

    gate                                  sinks corner   min_ps  mean_ps   max_ps  skew_ps
    (no gate)                              1906 slow     350.4    370.1    405.0     54.6
    all registers                          8685 slow     350.4    370.2    405.5     55.1
    all registers                          8685 fast     210.7    225.0    252.1     41.4

Register skew
=============

Register skew is 55.1 ps at SS (350.4 to 405.5 ps) and 41.4 ps at FF,
within the specification's 60 and 45 ps (section 7.1). The same report gives
the other targets of that section: skew under one clock gate at most 30.9 ps
at SS (``g_gate_pipe[4].u_gate.u_icg_1``) and 19.7 ps at FF, against 40 and
30 ps, and RAM clock pins from −26.5 to +22.8 ps of the register mean at SS
and from −2.7 to +14.2 ps at FF, against ±50 and ±40 ps. The latest register
is a Sobel tag behind a delay buffer of the tree's balance
(``u_sobel_cur.tag_q[70]``, 405.5 ps), with reference-ring pick registers
at 405.0 ps; the earliest are reference-ring word registers
(``u_ref_ring.write_data_q[3][15]``, 350.4 ps). ``tests/clock_arrival.tcl``
and ``tests/clock_arrival_compare.py`` on the final database after the run
gave::

    flow       374.7 to   435.5 ps, spread  60.8 ps
    signoff    350.4 to   405.5 ps, spread  55.1 ps
    offset   mean 27.5 ps, standard deviation 1.0 ps

with the same registers at both ends, as in r21 (67.0 against 61.9 ps). The
flow's spread is 1.10 times sign-off's in r22 and 1.08 times in r21.

Worst paths
===========

``make path-report`` on the same build, after the run, with the flow's
timer on the hand-off SPEF files. Its script had set the clocks propagated
before reading the SDC, whose helper leaves them ideal until the tree is
declared built, so the report had timed ideal clocks (+60.3 ps for the worst
setup path, the row decode of the reference ring); the fix is in the commit
of this record. With propagated clocks::

    # setup, SS, func: slack, levels (cell arcs), cell and wire delay in ps, start -> end
        18.0      15     855.9      51.6  u_sequencer.frame_on$_DFF_P_/QN -> u_ref_ring.u_search_stream.pick[47]$_DFF_P_/D
        21.0      15     855.9      51.4  u_sequencer.frame_on$_DFF_P_/QN -> u_ref_ring.u_search_stream.pick[41]$_DFF_P_/D
        21.5      15     855.9      50.4  u_sequencer.frame_on$_DFF_P_/QN -> u_ref_ring.u_search_stream.pick[23]$_DFF_P_/D
        21.5      12     819.6     117.4  u_sequencer.advance$_DFF_P_/QN -> u_ref_ring.u_search_stream.pick[30]$_DFF_P_/D
        22.8      15     855.9      48.4  u_sequencer.frame_on$_DFF_P_/QN -> u_ref_ring.u_search_stream.pick[35]$_DFF_P_/D
    # hold, FF, func: slack, levels (cell arcs), cell and wire delay in ps, start -> end
         7.5       0       0.0       0.3  u_ref_ring.search_column[32]$_DFF_P_/QN -> u_ref_ring.search_column[45]$_DFF_P_/SI
         8.8       1      13.7       1.2  u_cur_ring.u_search_stream.g_slot_registers.row_q[0]$_DFF_P_/QN -> u_search.cur_q[9]$_DFF_P_/D
         9.8       3      49.2      11.7  u_winner.tag_q[22]$_DFF_P_/QN -> u_vector_store.g_bank[1].u_ram.u_macro/addr_in[4]
        10.7       1      23.1      29.4  scan_in[2] -> u_ref_ring.write_data_q[0][13]$_DFF_P_/SI
        11.7       0       0.0       1.0  u_ref_ring.search_column[43]$_DFF_P_/QN -> u_ref_ring.search_column[34]$_DFF_P_/SI

The worst setup paths are the sequencer's frame and advance enables into
the search stream's pick registers, at sign-off's figure of +18.0 ps. The
hold rows differ from sign-off's: the port path from ``scan_in[2]`` reads
+10.7 ps here and +3.5 ps at sign-off, which times FF in a session of its
own. A probe after the run timed that path on the same database and SPEF
with the flow's corner set-up: with FF alone loaded it read +3.2 ps and an
input delay of 209.08 ps at FF; with SS and FF loaded, as in every back-end
stage and this report, +10.7 ps and 216.58 ps. The port delays follow the
mean register latency, and with both corners in one session the FF figure
comes out 7.5 ps later, so the flow reads hold at the input ports at FF
about 7.5 ps better than sign-off. The touch-up's hold margin of 8 ps
covered it in r22 (+3.5 ps at sign-off); the flow was not changed for it.

Views
=====

``make views`` in the same run wrote the hand-off views and read them back
(8 passed, 0 failed). The figures of the integration notes (sections 1, 4,
6, 7 and 9) are now those of r22: register nearest the mean at 398.645 ps
late and 341.783 ps early in the functional mode, 16 chains of 542 and 543
flops, IR drop 1.88% and 1.71%, and the slow model's input setup 32.8 to
37.9 ps optimistic against the block.

Not checked
===========

- The build of r22 comes from r21's build (stages up to the ECO from r19 and
  r20) and a clean clone of 1df9638; no run from an empty ``build`` was made
  at 1df9638 or later.
- The clock-cell sizing was judged on the flow's timer only; its effect on
  sign-off's skew is the r22 figure above, one sample. The route widened the
  flow's spread by 4.7 ps, against 1.1 ps in r21, so the 56 ps target left
  4.9 ps at sign-off in this run and may leave less on another netlist.
- Hold at FF is +3.5 ps, on a port path of the scan input, which the flow's
  two-corner sessions read 7.5 ps better than sign-off (section Worst paths).
