==============================
Harlech-TMS verification
==============================

1. Model and cases
==================

``model/tms_model.py`` is a bit-accurate stream model written from the
specification. It turns the luma and reference beat streams into the output
beat stream, with the configuration packets, the framing rules, the search
with its rank order, the border replication, the gradients, the alias curve,
the recursion and the blend. ``model/test_model.py`` holds its self-tests,
which run under pytest. ``model/make_cases.py`` writes every test case under
``tests/cases`` from fixed seeds, for the ``SEARCH_X`` of ``rtl/tms.sv``.

2. Testbench runs
=================

The self-checking testbench ``tb/tms_tb.sv`` compares every output beat with
the model's, checks the AXI4-Stream rules on every port and the reset cycles
of the interface specification, and measures the latency of every pixel. In a
closed-loop case the reference stream holds each output frame of the model as
the reference frame of the next filtered frame. Its runs are listed in the
following table.

======================  ==================================================================
Run                     Content
======================  ==================================================================
``workload``            Four frames of 128 x 16, the first pass-through, the rest closed
                        loop, minimum line gap; prints the throughput and latency figures
``widths``              Frames 64, 4,096 and 64 pixels wide, each width entered through a
                        pass-through frame and then filtered in closed loop; closed-loop
                        frames 72 and 96 pixels wide at the shortest gap, so that
                        L mod 3 = 1 and line starts step through every ring phase
``backpressure``        Random output back-pressure with single-cycle drops, a late and
                        stalling reference stream
``config``              Beats before the start of frame, start of frame inside a frame,
                        wrong ``tlast``, a reference frame that ends early; then
                        back-to-back frames whose configuration differs, a packet inside
                        a line and one during the flush
``reset``               Reset in mid-line, cycle checks at entry and exit, a beat in the
                        first possible cycle, then a fresh stream
``reset_bp``            Reset of minimum length under output back-pressure
``gap``                 Lines offered with no gap
``borders``             Constant frames, edge patterns, ties, settling at k = 4 and 7, and
                        ramps that move one line past the top and the bottom edge with
                        dx from -2 to 3, found at every ``SEARCH_X``, so that the
                        compensation rows beyond the frame repeat the edge line
``stalls``              Random gaps inside lines and a stalling reference
``resize``              Filtered frames across size changes in closed loop: 104 x 8
                        pass-through, 104 x 8, then 104 x 12 three times; the same at 152
                        pixels; fewer lines, 16 pixels more, then 64 fewer. The first
                        frame after each size change leaves as its input
``address``             Packets from 0x3FF and 0x3FE that run past the last address, and
                        one from 0 with 1,027 data beats; the 64 x 8 frames after them
                        keep their size and are filtered as configured
======================  ==================================================================

The workload run gives 1.0 pixel a cycle and a latency of 472 cycles for every
pixel at a line period of 144, so D = 40 (commit dcf00cc, and again at
``SEARCH_X`` 4 to 8 on the rings of release 2.0 in run r13). The goal
``latency_d_cycles`` of ``signoff/tms.toml`` holds D at exactly 40.

The cases are written for the built ``SEARCH_X`` (4; runs r13 and r14 were
built at 5). For run r13 they were also written and run at 4, 6, 7 and 8, in
a copy of the tree, and all eleven runs then in the bench passed at each
setting. The ``borders`` run holds a ramp that moves by dx = 5 through the
corner, which the search reaches at 5 and above, and ramps that move past the
top and bottom edges within the range of 4.

3. Coverage and mutants
=======================

``signoff run signoff/tms.toml --only coverage,mutants`` measures line and
branch coverage of all runs and draws 30 mutants over all modules and 20 in
control logic. At the RTL of release 2.0 (commit c63976d, ``SEARCH_X`` = 5,
eleven runs) coverage was 100% of the lines and 99.5% of the branches, and
the benches caught 28 of 30 mutants over all modules and 15 of 20 in control
logic. The two branches left uncovered are in ``rtl/tms_sequencer.sv``. The
true arm of line 208 needs a frame of fewer than two lines, which the
height register cannot hold. The else arm of line 429 needs a stall in the
cycle after a search line ends, which no run gives. Release 1.1 (commit
dcf00cc, ten runs) gave 100% and 99.7%, 28 of 30 and 15 of 20. At the RTL
of commit 50bb770 (pixel registers by macro in the current ring, row masks
decoded after the restart in the reference ring, ``SEARCH_X`` = 5) the same
run gave 100% and 99.5%, 28 of 30 and 15 of 20, with the same seven
survivors. With the row decode in a module of its own and ``SEARCH_X`` = 4
it gave 100% and 99.5%, 27 of 30 and 15 of 20, at commit 2153734 before the
``edge_motion`` run (eleven runs) and again in the sign-off of run r15
(commit 06f3812, twelve runs): the seven survivors below and one more in
the row decode, also in the table. The sign-off of run r22 (release 2.0)
gave the same figures and the same eight survivors.
That one was made by hand in a copy of the RTL (bit 1 of the row index of
compensation rows 2 and 3 forced to 1) and every run passed on it, as the
table's reason predicts; a wider mutant made the same way (the clamped
index of every compensation row) failed ``borders`` and ``edge_motion``.

The seven surviving mutants of commit c63976d were read one by one and are
listed in the following table, with the eighth of run r15. The same seven changes survived at commit 5464386 (the first
ring arrangement of run r13, ``SEARCH_X`` = 4). There, every port of the
eleven runs was recorded in every cycle on each mutated RTL and compared with
the unmutated RTL, and the traces were equal; this was not repeated at
c63976d. Six change no value that the ports show for any legal
input, so no test can catch them. The flush timer mutant can be shown by a
legal input, a stall of more than 2^17 cycles between the last two lines of
a frame, and then only as flush lines that leave early. The testbench checks
latency in its workload run alone, and its cases cannot hold such a stall,
so it stays a known blind spot.

==========================================================  ===============================================
Survivor                                                    Why no test here shows it
==========================================================  ===============================================
Vector RAM read capture stuck after writes                  The held word is read only at its own landing
                                                            cycle, after its own read
Reference search stream ``issued_all`` stuck at 0           Up to two extra reads in its own phase after
                                                            the line's last word, into words never popped
Vector store ``~restart`` stuck at 1 in the search push     The extra entry is overwritten before it is read
Current search stream pixel count bit 10 stuck at 0         Only extra reads past the end of lines over
                                                            1,024 pixels, in a phase no other stream uses
Current search stream primed hold stuck at 0                The flag is read only in the wait after a
                                                            restart, where two landed words decide it
``~in_line`` stuck at 1 in the line start                   Redundant with the gap condition
Compensation row decode, bit 1 of a clamped row index       Rows 2 and 3 of the five carry bit 1 for every
stuck at 1                                                  line inside the frame (index 2 or 3); only a
                                                            line past the last line, which the sequencer
                                                            never restarts, would clear it
Flush timer bit 17 stuck at 0                               Flush lines leave early after a stall of more
                                                            than 2^17 cycles before the last line; the
                                                            bench's cases hold no such stall
==========================================================  ===============================================

4. Checks of the project's own
==============================

``signoff`` makes every sign-off check. The project's own scripts cover only
what it does not, and each is listed in the following table with the bad
input that it is seen to fail on.

==============================  ================================================  ====================================
Check                           What it reads                                     Failing case
==============================  ================================================  ====================================
``make sim-assert``             Every bench run on the RTL built with             ``sim-assert-bad``: one assertion
                                Verilator's ``--assert``, so that the RTL's       of the reference ring edited into
                                assertions run; sign-off's bench builds without   a false claim
                                it and runs none of them
``make flush-end``              Latency of every pixel of the ``flush_end`` case  ``flush-end-bad``: the flush count
                                at fixed line timing, frames of another width     compare of a frame of another
                                offered in the cycle that the flush ends          width put back in a copy
``make decode-equiv``           SAT proof that the reference ring's row decode    ``decode-equiv-bad``: the bottom
                                equals its earlier signed arithmetic              clamp reversed in a copy
``make scan-shift``             Every chain of the final netlist shifted in       ``scan-shift-bad``: a broken chain
                                Icarus, patterns out inverted as the SDFH cells
                                give them
``make reset-x``                Four-state reset run of the final netlist; no     ``reset-x-bad``: a register
                                control output unknown after reset                without reset
``make check-slvt``             No SLVT cell in the netlist or the GDS            ``check-slvt-bad``
``make check-clock-slew``       Every pin of the clock tree at TT in both modes   ``check-clock-slew-bad``: a weak
                                against 60 ps, other corners reported             leaf buffer
``make clock-tree-report``      Skew and insertion delay by gate at SS and FF,    none (a report)
                                RAM clock pins against the register mean
``make check-floorplan``        L-shaped utilization, empty notch, macro          ``check-floorplan-bad``
                                orientation, pin sides, rows, routing layers,
                                scan enables
``make check-kit``              Every difference between the installed and the    ``check-kit-bad``: a kit that lost
                                reduced kit, only SLVT cells removed              one RVT cell
``make views``                  Each hand-off view read back by the tool that     ``views-bad``: a cut Liberty file
                                uses it, and the hand-off SDC free of paths
``make notch-trial``            The abstract placed four ways in a trial chip     ``notch-trial-bad``: the old
                                with the notch filled, outlines, placement and    abstract, a shifted stand-in and
                                global route                                      the kit's technology LEF
==============================  ================================================  ====================================

``make signoff`` runs every one of them after the whole ``signoff`` run. In
runs r11 and r12 every one passed, and so did every
failing case (``make signoff``: 9 steps passed, 0 failed); in run r10 every one passed but the clock-tree slew
check, which found one buffer input at 68.1 ps at TT; in run r08 all passed.
The RTL comparison of sign-off (``rtl``) passed on the final netlists of r08,
r10, r11 and r12.

The RTL assertions (one request per macro and cycle, no write into a slot
that a stream still reads, a pop finds its word landed and its row masks
decoded, the stream counters and flags) ran in no bench before run r15,
because sign-off's bench builds without ``--assert``. ``make sim-assert`` runs
them in every run of ``design.json``; at the RTL of commit 50bb770 (eleven
runs) and of run r15 (twelve) none failed, and its failing case stops on the
edited assertion in the workload run.

The bench measures latency in its workload run only, where the line period
never changes. ``make flush-end`` builds ``tests/flush_end/flush_end_tb.sv``
on the RTL with Verilator and drives the ``flush_end`` case across frame ends.
A 72 x 12 frame is followed by a packet and two 184 x 12 frames, the first
offered 4·L after the start of the old last line and the second at the line
gap behind it. A 72 x 12 pass-through frame follows at the end of that flush,
and a filtered 72 x 12 frame at the line gap against it. Lines are offered
with 16 idle cycles between them (L = 88 and 200), and packets go straight
after the last pixel of a frame. Each frame after the first is offered in the
cycle in which the specification lets it start, because the input buffer
would take its first beats earlier and their wait would count in the latency.
The bench checks that every output pixel leaves exactly 3·L + 40 cycles after
its input pixel was taken, with the value of ``out.hex``, and that every pixel
of the frames after the first is taken in the cycle it is offered. On the
current RTL the 72-pixel frames leave at 304 cycles and the 184-pixel frames
at 640. Its failing case puts back the flush count compare, so each frame of
another width starts one cycle late. The 184-pixel frames then leave at 641
cycles and the last two frames at 306.

``make decode-equiv`` proves, with a SAT miter in Yosys, that the row decode
of ``rtl/tms_row_decode.sv`` gives the same selects and used macros as the
signed row arithmetic that it replaced (kept in
``tests/cases/ring_decode_reference.sv``) over all lines, last lines and
base slots, for the search and the compensation. Its failing case breaks
the bottom clamp in a copy and is refuted for both.

Sign-off's own gate-level runs (gatesim) passed every bench run on the
synthesized and the final netlists of runs r04, r10, r11 and r12, from three random starts and
from all ones.
