=============================
Harlech-TMS design review
=============================

1. Findings
===========

The plan was reviewed before design work against the requirements, by working
concrete cases through it. A second reading of the plan added cases S1 to S3.
Each finding is listed in the following table with its failing case, its
severity, the fix and the test or run that covers it. Bench runs are named by
their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A configuration switched at the new frame's start reaches the old
       frame's last three lines, which leave up to 3·L + D later. Pass-through
       cleared for frame 1 would blend frame 0's last lines against an
       unwritten reference ring.
     - high
     - The configuration travels with the frame. The input side takes it at
       start of frame, the output side at the new frame's output line 0
       (specification 3.5).
     - ``+test=config``, back-to-back frames with pass-through then filtering,
       a curve and a gain change, checked pixel for pixel against the model.
   * - R2
     - A narrower frame started during the flush overwrites current lines
       H−3 to H−1 and the vector store before the flush has read them, and
       its output line 0 collides with flush line H−3.
     - medium
     - Line k of the new frame starts no earlier than flush line k. A frame of
       another width waits until the flush has ended (specification 3.4).
     - ``+test=widths``, 64, 4,096 and 64 pixels wide back to back.
   * - R3
     - With a registered ``m_axis_luma_tready`` the output register loads the
       next pixel in the cycle the downstream drops tready, so a pixel is lost
       or the rate halves.
     - medium
     - Two-entry output skid buffer selected directly by
       ``m_axis_luma_tready``. A registered copy feeds the advance.
     - ``+test=backpressure +seed=1`` with single-cycle drops; placed timing of
       the tready path at SS.
   * - R4
     - The synchronous reset never reaches flops behind closed clock gates, so
       stale pixels leave after reset.
     - medium
     - Every clock gate is forced open while the distributed reset is active.
     - ``+test=reset_bp``; gate-level runs of sign-off from random starts.
   * - R5
     - Ports go on accepting for three cycles after ``rst_n`` is first sampled
       low, because the handshake flops take the last distribution stage.
     - low
     - Handshake flops take the first stage; the exact cycles are stated
       (interface 5).
     - ``+test=reset +seed=2``, cycle-by-cycle checks and a transfer at the
       first possible edge after reset.
   * - R6
     - The weight recursion without fraction bits stops short of w (241 for
       256 at k = 4).
     - medium
     - The state carries fraction bits and is rounded only at the blend input
       (specification 2.4; eight bits, see S3).
     - ``+test=borders`` constant-weight runs at k = 4 and k = 7; model
       self-tests.
   * - R7
     - Near D = 48 a current-ring macro serves a gradient read, a write and a
       search read in the same three cycles at the start of a search line.
     - low
     - Fixed phases from one modulo-3 counter (specification 4.2).
     - ``+test=gap`` at the final D with the minimum gap; assertions in the
       rings that no macro gets two requests in one cycle.
   * - R8
     - In R0 a RAM clock pin lies 167 µm from the nearest row, so its slew
       cannot meet 60 ps, and a late RAM clock needs heavy hold padding.
     - high
     - Wall in R180 and MX with clock, address and control pins at the
       channel mouth; RAM clocks balanced with the register sinks.
     - Floorplan check of macro orientation; clock slew and hold at every RAM
       pin in the first routed run.
   * - R9
     - The 16-cycle gap counted against the block gives 0.996 pixels a cycle
       for back-to-back 4,096-pixel lines.
     - medium
     - The gap is an interface requirement, and the figure counts cycles in
       which a compliant source offered a pixel.
     - ``+test=workload`` prints the figure; ``+test=gap`` offers lines closer
       together and checks that tready enforces the gap.
   * - R10
     - The search budget was smaller than its own 39 lanes plus the window.
     - low
     - Search budgeted as lanes plus window, with totals at ``SEARCH_X`` 4
       and 8.
     - Cell count by unit at the first synthesis, in the run records.
   * - R11
     - The 4 µm strip between the wall and the notch holds short rows that
       get no taps.
     - low
     - The strip has no rows.
     - Tap check of the early sign-off run; floorplan check of keep-outs.
   * - S1
     - A word period that restarts with each line lets two lines that start
       at different offsets modulo 3 meet on one macro (L = 4,112 is 2 modulo
       3; a new frame's line 0 two cycles after flush line H−3).
     - high
     - All access phases come from one modulo-3 counter of advanced cycles
       that no line or frame restarts; the word buffers absorb the offset,
       which is counted in D.
     - Ring assertions in every bench run; ``+test=widths`` and
       ``+test=workload`` with frames that overlap the flush.
   * - S2
     - After a reset in mid-frame the reference stream stays misaligned, or
       stalls live luma while stale beats are dropped.
     - medium
     - Both inputs drop beats until their start of frame after reset. The
       reference start of frame is held until the first filtered frame
       starts (interface 4).
     - ``+test=config`` (its first three frames) and ``+test=reset +seed=2``.
   * - S3
     - Seven fraction bits leave the smoothed weight one step low at k = 7
       (w = 128 settles at 127.008 steps and rounds to 127).
     - medium
     - The state carries eight fraction bits.
     - Model self-test of settling from both sides at k = 7;
       ``+test=borders``.

2. Status
=========

The state of each finding's test or run on the frozen RTL is given in the
following table (run r04 unless named).

=====================  ===================================================================
Findings               Result
=====================  ===================================================================
R1 to R7, R9, S1, S2   The named bench runs pass on the RTL and, in sign-off's gatesim,
                       on the synthesized and the final netlists; the ring assertions hold
R6, S3                 Model self-tests of settling at k = 4 and 7 from both sides pass
R3 (timing)            Setup of the tready path is met at SS (WNS of the block +5.9 ps, r08)
R8                     Wall in R180 and MX (floorplan check). In run r08 the RAM clock
                       pins lie +1.4 to +35.0 ps from the register mean at SS and +3.9
                       to +23.6 ps at FF, within the ±50 and ±40 ps of the specification
                       (section 7.1), and every pin of the clock tree is within 60 ps at
                       TT (worst 43.3 ps); hold passes at every RAM input (sign-off
                       slack check, r08)
R10                    Cell counts by unit at 4, 6 and 8 in run r01
R11                    Taps pass in the early and whole sign-off runs; no row in the strip
=====================  ===================================================================

3. Closure findings
===================

The sign-off runs of the frozen RTL left findings on the implementation, and
each is given in the following table with the run that closed it or the
state it is in.

======================================================  ==========================================
Finding                                                 Test or run and result
======================================================  ==========================================
Clock slew over 60 ps below the clock gates (r04),      Gates cloned by sink cluster, tree on M6
from leaf nets up to 209 µm long                        and M7 (r06); 0 tree pins over 60 ps at TT
                                                        in both modes, worst 43.3 ps (r08)
The project's clock-slew check read only the typical    It reads every tree pin at every corner in
corner                                                  both modes, judges TT against 60 ps as the
                                                        specification decides (section 7.1) and
                                                        reports the others
Register skew of 93 ps at SS (r04)                      53.2 ps at SS and 39.3 ps at FF against
                                                        60 and 45 ps (r08,
                                                        ``tests/clock_tree_report.tcl``); 78.4 and
                                                        56.0 ps in r10; latency balance by delay
                                                        buffers in the tree stage: 41.2 ps at SS
                                                        and 26.0 ps at FF (r11), closed
Pins over the slew limit on the scan_en tree and at     scan_en free in every ``repair_design``;
the inputs of cloned gates (r04)                        no SE pin over the limit (r08); 48 pins on
                                                        long routed nets remained because the ECO
                                                        stopped when timing was met, which commit
                                                        de3ac7f corrects (r08 record); one pin
                                                        over in r10; repairs 20% under the limit:
                                                        none over, worst 247.9 ps (r11), closed
RTL comparison unmatched on 7,796 registers (r04)       Word-level optimisation before mapping
                                                        re-encoded registers; the rtl check passes
                                                        on the final netlist (r08)
Hold margin of 25 ps (r04)                              15 ps at the tree and 10 ps in the ECO;
                                                        974 hold buffers in r08 against 3,912;
                                                        842 and 39 in r11
Clock-slew passes left 10 tree nets over 50 ps at SS    Passes repeat over the whole tree; 2 nets
and one routed twin input at 68.1 ps at TT (r10)        without a second load left at 59.6 and
                                                        54.8 ps on the estimate; worst tree pin
                                                        45.6 ps at TT (r11), closed
Synthesis gave a different netlist in each run (r08,    Flat mapping before the unit pass, one
r10), so runs of the same scripts differed in skew      Yosys thread: the same netlist in four
                                                        runs (r11 record), closed
The passing run r11 was resumed after an ECO fix, not   r12: one whole ``make signoff`` from an
built whole from an empty build                         empty ``build`` at 908c5de, SIGNOFF PASS
                                                        (27 checks), project checks 9 passed;
                                                        netlist and databases equal to r11's
                                                        (r12 record), closed
Routed skew was measured on one netlist only            A second netlist of the same RTL routed
(r11, r12)                                              with the same flow: 46.1 ps at SS and
                                                        31.3 ps at FF against 60 and 45 ps (r12
                                                        record, OpenROAD extraction); one sample,
                                                        the spread over netlists remains unknown
======================================================  ==========================================


4. Release 2.0
==============

Release 2.0 cuts the line rings and sets ``SEARCH_X`` again by the sizing rule.
The plan of the change was read against the requirements and the two
specifications by working concrete cases through it (V1 to V9), with no
access to the RTL. Findings R12 to R15 of the plan of record are listed with
them in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A wider search adds a winner level, so D goes from 40 to 41. Every
       check still passes, but the neighbour's chroma delay is set for
       3·L + 40 and luma leaves one pixel late in both pipes.
     - high
     - The winner compares groups of four with one register a level, so its
       three stages hold 64 candidates and D stays 40 at every setting. D is
       stated as an interface figure (specification 3.1) and pinned by the
       goal ``latency_d_cycles`` (minimum and maximum 40).
     - ``+test=workload`` gives 472 cycles at L = 144 for ``SEARCH_X`` 4 to 8
       (run r13); the goal is judged in every sign-off run and fails at 41.
   * - R13
     - Ring figures from the unit report need not show in the placed netlist,
       and a search step costs at least 4,400 cells, so a flat cut of about
       7,000 is needed before setting 5 beats setting 4.
     - medium
     - Cells are counted by unit in the flat netlists (``flow/flat_units.py``,
       ``make units``), with release 1.1 counted the same way. Both settings
       nearest 48,000 go through placement, clock tree and hold repair.
     - Run r13 record: flat ring cells of both releases and the placed counts
       of both settings.
   * - R14
     - A buffer sized for one D and a stage added later leaves it one pixel
       short, so the input stalls once a line or a line is overwritten before
       the gradient has read it.
     - low
     - D stays 40. The write-behind is tied to the compensation offset
       (specification 4.3). The stream words follow from the read latency
       and the phase wait, not from D (specification 4.2).
     - ``+test=widths`` (64, 72, 96 and 4,096 pixels), ``+test=gap`` and
       ``+test=stalls`` with the ring assertions of write after read.
   * - R15
     - At a width of 8 the search would read line y − 1 before the
       write-behind has written it. The width is at least 64, so this is not
       a fault.
     - none
     - None.
     - The 64-pixel frame of ``+test=widths`` at the new rings.
   * - V1
     - A stall in the cycle after a read: if the word landed on an
       advance-gated clock, the macro output (valid for one cycle) would be
       lost and a stale word popped.
     - high
     - The landing and its word registers run on the ungated clock, with a
       clock gate opened by the landing flag alone (specification 4.2).
     - ``+test=backpressure`` and ``+test=stalls`` compare every output pixel
       with the model.
   * - V2
     - A read issued in a restart cycle would enable the old line's macros
       while the new row masks select others.
     - medium
     - A line restarts only once its reads are all issued. The request leaves
       out the restart for timing, and an assertion checks that no read falls
       in a restart cycle.
     - Assertion in ``rtl/tms_read_stream.sv``, every bench run.
   * - V3
     - The compensation prefill of ``SEARCH_X`` + 1 pixels after the previous
       output line has little slack on the narrowest frame at ``SEARCH_X`` = 8.
     - medium
     - None needed at the built setting. Settings 4 to 8 were simulated.
     - ``+test=widths`` at ``SEARCH_X`` 4 to 8 (run r13) with the assertion
       that every pop finds its word landed.
   * - V4
     - At L = 144 every line starts in the same phase, so the worst phase
       wait of a stream is never exercised by the workload.
     - medium
     - New run with L mod 3 = 1. With ``+test=workload`` (0) and
       ``+test=widths`` (2) every line phase is run.
     - ``+test=widths`` (its frames 72 and 96 pixels wide).
   * - V5
     - The gradient read moves up to two cycles later with two words and the
       write one cycle earlier without the register beside the macro, so the
       write-behind margin shrinks by three cycles.
     - low
     - The write-behind stays 20 pixels. The margin is checked by assertion
       only, and it is not derived in the specification.
     - Write-after-read assertion in ``rtl/tms_cur_ring.sv``, every bench run.
   * - V6
     - The two-word derivation holds for U = 2 only. A registered read path
       would need three words unless reads may issue before their slot is
       free.
     - low
     - Recorded as the fallback. The built rings keep U = 2.
     - Placed timing of the RAM read paths (run r13).
   * - V7
     - Without registers beside the macros the read path carries the macro
       delay, the pin channel and the row select, and the write data crosses
       from the south edge to the wall in one cycle.
     - medium
     - Words are held by macro in registers beside the pin channels, and the
       reference write port is registered once for each macro pair. A first
       arrangement that assembled rows before the buffer placed at −207 ps
       (run r13).
     - Placed timing at SS of every RAM input and output (run r13 record).
   * - V8
     - Macros that are not read give no defined output, which lands in the
       word registers.
     - low
     - Only the selected rows pass a word on, and pass-through lines select
       the current pixel at the blend.
     - Four-state reset simulation of the final netlist (``make reset-x``).
   * - V9
     - The flops saved by the plan may bring too few cells to move the
       search range.
     - low
     - The flat count is measured, and both settings nearest 48,000 are
       placed.
     - Run r13 record.

4.1 Closure of release 2.0
--------------------------

The layouts of release 2.0 left the findings in the following table, with
the change made for each and the state it is in.

======================================================  ==========================================
Finding                                                 Change and result
======================================================  ==========================================
Rows assembled from the RAMs before the word            Words held by RAM beside the pin channels;
registers: read path −206.9 ps placed (r13, A)          +82.9 ps placed (r13, D), closed at
                                                        placement
Hold buffers on the scan inputs of gated words,         Chains ordered by clock net in each strip:
1,886 at ``SEARCH_X`` 5 (r13, C)                        508 (r13, D), closed
Two repair buffers with no site after hold repair       Legalizer reach 300 µm as in the ECO
(DPL-0036, r13 at ``SEARCH_X`` 4)                       (c63976d), closed
Current-ring read net of 910.9 ps at global route,      Words placed at the pin-channel mouths and
through a repair buffer legalized 130 µm away           read nets unbuffered (438cb94): read paths
(clean run of c63976d, −120.0 ps)                       +750 ps placed; the same without the
                                                        placement of the words gave −251.9 ps
Word placement adds 4,924 long-wire buffers, mostly     Sizing choice taken again on the final
on the current-ring pop side (r14)                      flow (r15): 46,633 cells at 4 and 50,659
                                                        at 5 after the clock tree, so 4 is built
Global route −59.7 ps at SS, TNS −5,504 ps (r14):       Masks decoded in the cycle after the
22 levels from the output line through the row          restart from the ring's own registers, in
masks of the compensation stream, and the pop side      a shorter form proved equal (50bb770,
                                                        2153734): +6.0 ps after the tree at 5 in
                                                        the long form; in r15 the decode is off
                                                        the sign-off's five worst paths, closed
Sign-off setup −3.4 ps at SS on 4 endpoints of the      Current ring's pixel registered by macro
current ring's pop side (r14)                           at the pin channel, its select and
                                                        selects held there (50bb770): −176 ps
                                                        placed before the select logic followed,
                                                        +4.7 ps placed after; sign-off setup
                                                        +18.2 ps at SS in r15, closed
Clock slew 108.8 ps at TT at 9 clock pins (r14)         Cause read: the slew passes of the tree
                                                        ran away (53 nets over after the builder,
                                                        303 after six passes), twins climbing to
                                                        the root; on r14's placement 253 ps at
                                                        tree pins at TT. Four static levels of
                                                        the builder, no twin for a net whose
                                                        driver takes a slow input, and passes
                                                        again after the balance: 4 nets over
                                                        50 ps at SS after the tree in a trial at
                                                        5. In r15: 10 register clock pins at
                                                        71.4 ps at TT (one leaf net under the
                                                        wall) and 32 tree-pin edges at up to
                                                        148.1 ps. The passes had measured low;
                                                        they measure afresh from 865a677 (2 nets
                                                        over after the tree, 70.7 ps), and the
                                                        ECO splits clock nets over 52 ps at SS on
                                                        extracted parasitics (5 nets in r16).
                                                        r16 resumed: ``clocks`` pass (45.0 ps),
                                                        but the net above two splits read
                                                        214.9 ps at TT. r17: no split, one
                                                        leaf net at 84.8 ps at TT after the
                                                        ECO's reroute (row below)
Register skew 94.1 ps at SS, 80.7 ps at FF (r15)        Balance to the latest register (865a677),
                                                        441.4 to 477.7 ps at SS on the placement
                                                        estimate in r16; 102.9 ps at SS after
                                                        the ECO's splits (r16 resumed); 61.0 ps
                                                        at SS in r17; 65.6 ps in r20; 61.9 ps
                                                        in r21 after the touch-up's leaf sizes
                                                        (9beae6b); clock cells sized by the
                                                        excess outside a 56 ps window on the
                                                        flow's timer (1df9638): 55.1 ps at SS
                                                        and 41.4 ps at FF in r22, closed
Three pins over the 320 ps slew limit, 328.5 ps (r15)   Buffer beside each register output with a
                                                        load beyond 40 µm (865a677): 28 pins over
                                                        before the ECO in r16 against 221 in r15;
                                                        5 pins at up to 379.8 ps after the ECO
                                                        (r16 resumed); 4 before and none after
                                                        the ECO in r17 (``electrical`` pass),
                                                        closed
Split clock drivers locked off the sites in the ECO     A moved cell is legalised with the new
(r16: four M1 violations, fill stopped)                 cells (7a03b2b): 0 violations, fill
                                                        passed (r16 resumed), closed
ECO clock split lengthens the net above it and moves    The ECO upsizes clock drivers and splits
the sequencer's registers apart (r16 resumed)           no net (e3d2a3b): r17 met setup (+12.0 ps
                                                        at SS) and hold (+6.4 ps at FF), closed
The ECO judged its repair before the nets that it       Changed nets timed on their global routes
changed were routed: +10.9 ps on its estimate, −33.4    under the extracted parasitics (e3d2a3b),
ps at sign-off (r16)                                    which put about a third less wire on a
                                                        changed net than extraction (probe in
                                                        record r17): +10.2 ps estimated and +12.0
                                                        ps at sign-off in r17, closed
Sequencer's branch ran 150 µm out and back; its driver  The driver takes its clock from the
was moved to the same spot in every slew pass (r16)     nearest earlier net below the same gate
                                                        (e3d2a3b): no net over 50 ps after the
                                                        tree, mean latency 403.6 ps at SS in r17,
                                                        closed
One M4 corner spacing at a RAM read pin after the       Not seen again: ``routing`` passed in r17;
ECO's reroute (r16 resumed)                             no change was made for it
The ECO's full reroute left one leaf net at 84.8 ps at  The ECO gives a net whose wire adds more
TT on five register clock pins (r17); it had detoured   than 30 ps a twin amid its far loads
around the band under the RAM pin channels              (62ea351): ``clocks`` passed at 49.4 ps in
                                                        r18, closed at sign-off
The ECO's twin loads its driver's input net: one twin   Twins go on leaf nets only and a twin's
input read 97.3 ps at TT (r18, project's tree-slew      input net has its driver upsized
check)                                                  (fd56c10); r19 made no twin, closed for
                                                        twins
The ECO judges clock nets on the routed block and then  The touch-up judges the tree on the ECO's
routes every net again: a delay buffer's input read     extraction and puts a repeater on a net
91.9 ps at TT after its reroute (r19, project's tree-   over 60 ps at SS (9beae6b): tree slew
slew check)                                             57.4 ps worst at TT in r21, closed
A clock gate with one load is skipped by the slew       Open: the ECO upsizes it to ICGx3 (56.6 ps
passes: 74.1 ps at SS after the tree stage (r18)        at SS on extraction, r19)
The mended RTL placed the sequencer more densely under  Setup is repaired on global routes before
the RAM pin channels; its enable nets took twice their  detailed route (fd56c10): routed block
placement wire at global route (−230.4 ps, r18)         −1.1 ps in r19 against −234.2 ps in r18
The ECO timed its repair on old extracted wires for     Every net is timed on global routes after
unchanged nets and on no wire for its twins' nets,      the clock edits, and the ECO extracts its
though it routes every net again: +10.1 ps estimated,   own routes (fd56c10); its extracted line
−54.5 ps at sign-off, through a twin on a tree net      gave sign-off's setup in r19 (−16.6 ps),
that added 67.1 ps to a launch clock (r18)              closed for the estimate
Global routes read 36.8 ps of setup and 14.3 ps of      The touch-up repairs on the ECO's
hold at FF better than the ECO's own detailed route     extraction, the changed nets on global
(r19); 55.9 ps of setup with margins of 50 and 20 ps    routes, and routes every net along the
(5c7d00b), and sign-off gave −5.8 ps at SS (r20)        kept global routes (9beae6b): +25.9 ps
                                                        estimated, +27.3 ps extracted and at
                                                        sign-off in r21, closed
A detailed route that kept the unchanged nets' wires    Every net routed again along the kept
stopped with DRT-1231 at two scan pins of registers     global routes (9beae6b): 0 violations in
that the touch-up had neither changed nor moved (r21,   r21; the router's cause was not found,
first start at d5a8545)                                 closed for the flow
check-extras stopped at its first failed check, so the  Each check runs and is counted (fd56c10);
clock-tree and electrical reports did not run (r18)     both reports ran after a failed slew check
                                                        in r19, closed
RTL assertions were run by no bench: sign-off's bench   ``make sim-assert`` builds the bench with
builds without ``--assert``                             ``--assert`` and runs every run, with a
                                                        failing case (50bb770), in CI and
                                                        ``make signoff``
A filtered frame after a change of size counted its     The reference frame is counted with the
reference frame with its own size, took beats of the    previous frame's size, and a filtered
next one and stopped the block after two or three       frame of a new size passes through and
frames (1cf74c5, at the ports)                          discards it (3cf7993); bench run
                                                        ``resize`` fails on 1cf74c5 and passes,
                                                        closed
A frame of another width offered as the flush ended     The admission anticipates the flush tick
started a cycle late, so its pixels left at 3·L + 41    (3cf7993); ``make flush-end`` checks every
(1cf74c5, at the ports)                                 pixel at 3·L + 40 and its failing case
                                                        gives 641 against 640 cycles, closed
The packet address counter wrapped past 0x3FF, so a     The counter holds once past 0xC
packet at 0x3FF wrote WIDTH (1cf74c5, at the ports)     (3cf7993); bench run ``address`` fails on
                                                        1cf74c5 and passes, closed
The flow's stages load SS and FF in one session, where  No change; the touch-up's hold margin of
the input ports' delays at FF come out 7.5 ps later     8 ps covered it in r22 (+3.5 ps at
than in an FF session: hold at ``scan_in[2]`` read      sign-off), open
+10.7 ps in the flow's timer, +3.2 ps with FF alone
and +3.5 ps at sign-off (probe on r22)
======================================================  ==========================================
