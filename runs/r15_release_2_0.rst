==============================================
r15: release 2.0, third attempt
==============================================

Run
===

``make signoff NUM_THREADS=8`` ran from a clean clone of commit 06f3812 with
an empty ``build``. Two earlier starts of the same run were stopped in their
first hour, because later commits changed the flow: one of 6a25d9b (stopped
in global route) and one of 50d05b5 (stopped in global route; its
``make sim-assert`` would have looked for gate-level cell models that a clean
checkout does not have yet, which the CI run of that commit showed).

The causes of run r14's misses were read first, on r14's build:

- Clock slew at 9 register clock pins (108.8 ps at TT). The tree's slew
  passes had run away: 53 nets were over 50 ps at SS after the tree builder
  and 303 after six passes. A twin loads the net above it, and a net whose
  driver takes a slow input inherits that slew, so twins climbed the tree
  pass by pass to the root; the port buffer's net then spanned 409 µm.
  ``tests/check_clock_slew.tcl`` on r14's final database with sign-off's TT
  parasitics found 232 tree-pin edges over 60 ps at TT, the worst 253.1 ps
  at a twin's input. The nine register pins sit on a leaf net with one
  register 65 µm from its driver: leaf nets are routed on the signal layers
  (the global router keeps the clock layers for nets that drive no register),
  and this one ran 49 µm on M3.
- Setup −3.4 ps at SS on the current ring's pop side. The word registers
  took their clock 78 ps after the column registers (532 against 454 ps at
  global route), and the select logic stood between the RAM mouths and the
  readers behind ten wire buffers.
- The row-mask decode (22 levels) from the sequencer's restart line.

Changes
=======

- RTL (commit 50bb770): the current ring registers each macro's selected
  pixel on the pipeline clock beside its words, with a copy of the row masks,
  and the row's macro is chosen behind those registers; they replace the
  column registers. The reference ring decodes its row masks in the cycle
  after the restart from registers that the restart loads; the first read
  after a restart enables all eight macros. Flops: reference ring 1,569 to
  1,625, current ring 1,160 to 1,204.
- RTL (commit 2153734): the decode in ``rtl/tms_row_decode.sv``, from the
  three low bits of the line and one comparison, proved equal to the signed
  arithmetic it replaced by ``make decode-equiv``; ``SEARCH_X`` = 4 (below);
  a new run ``edge_motion``.
- Placement: the current ring's selects, pixel registers and the select
  logic between them stay at the RAM mouths through the incremental
  placement.
- Clock tree (commits 6a25d9b, 50d05b5): four static levels of the builder;
  no twin for a net whose driver takes a slow input; a leaf net with a
  register over 40 µm from its driver counts as slow; a wire-bound net of up
  to three tree loads over 100 µm takes a repeater; a driver far from its
  loads moves toward them; slew passes again after the latency balance.
- ECO: setup is repaired to a margin of 10 ps.
- ``make sim-assert`` runs the RTL assertions, which sign-off's bench does
  not build; none failed in any run.

Trials
======

The trials ran in ``build/trial`` at four threads. Placement (``3_place``,
ideal clocks) and the clock tree at SS gave the following figures.

==========================================  ===========  =========================================
Trial                                       Setup (ps)   Worst path or remark
==========================================  ===========  =========================================
Pixel registers at 5, placed as free cells  −7.1         Words to pixel register, 13 wire buffers
Selects and pixel registers at the mouths   −176.0       The select logic stayed where global
                                                         placement had put it, 300 µm away
Select logic held at the mouths             −28.9        Buffers kept by global placement ended
                                                         the walk of the logic at 4 cells
Walk through kept buffers                   +4.7         Configuration to alias state
Same, clock tree at 5                       −4.1         Pipeline advance to the reference
                                                         ring's selects at the mouths; those
                                                         stay free since
Decode from the ring's registers (long      +6.0         Search row masks, 22 levels, after the
form), clock tree at 5                                   tree
Final RTL and placement at 4, placed        +2.6         Configuration to alias state
==========================================  ===========  =========================================

On r14's own placement, the clock-tree changes gave the following: the
builder's four levels with the twin rule ended at 9 nets over 50 ps at SS
(303 before), setup −0.2 ps after the tree (−2.9 in r14), 534 hold buffers.

Search range
============

Settings 4 and 5 were taken through placement, clock tree and hold repair
on the flow of these trials (RTL of 50bb770, the select flops of both rings
at the mouths). The cells of each unit, counted in the flat netlists by
``flow/flat_units.py``, are given in the following table.

===========================  ===========  ===========  ===========  ===========
Unit                         4, synth.    4, tree      5, synth.    5, tree
===========================  ===========  ===========  ===========  ===========
``u_search``                 16,075       16,764       19,636       20,599
``u_compensate``             5,409        5,661        5,901        6,191
``u_winner``                 2,306        2,360        2,912        3,007
``u_ref_ring``               4,621        7,865        4,592        6,739
``u_cur_ring``               2,954        3,811        2,955        3,824
Other units and buffers      8,894        10,172       8,944        10,299
Total standard cells         40,259       46,633       44,940       50,659
===========================  ===========  ===========  ===========  ===========

After the clock tree and hold repair setting 4 has 46,633 cells (1,367 below
48,000) and setting 5 has 50,659 (2,659 above), so release 2.0 is built at
``SEARCH_X`` = 4, the setting of release 1.1. On the flow of run r13, before
the words were placed at the mouths and before the clock-tree changes, the
same rule had given 5 (45,207 and 50,184 cells).

Stages
======

The stage lines of the run are::

    place: 468 RAM read nets held unbuffered
    place: 457 cells of the pixel selects at the mouths
    place: 1440 stream word, 48 select and 80 pixel registers at the mouths of their RAM pin channels
    place: worst slack max 2.60, tns 0, worst slack min 20.85
    cts:   25 clock gates cloned
    cts:   339 delay buffers; register clock pins from 424.7 to 461.3 ps at SS (placement estimate)
    cts:   84 twin buffers, 1 repeaters, 12 drivers moved to their loads, 43 gates upsized,
           11 clock nets left over 50 ps at SS, worst 90.4 ps
    cts:   hold buffers 563, slow setup wns 0.5 ps, fast hold wns 15.0 ps, mean register latency 442.4 ps
    route: global route  slow setup -45.2 tns -452.0 hold 30.6  fast setup 264.3 tns 0.0 hold -5.7
    route: 0 detailed-route violations, 0 antenna rounds
    eco:   routed  slow setup -29.0 tns -116.2 hold 11.1  fast setup 283.6 tns 0.0 hold -5.4
    eco:   221 pin limits broken
    eco:   413 cells added or resized on 786 nets, 0 detailed-route violations
    eco:   repaired  slow setup 21.4 tns 0.0 hold 17.5  fast setup 283.6 tns 0.0 hold 10.2

After the clock tree and hold repair the block has 45,986 standard cells.
The worst paths at global route ran from the sequencer to the current
ring's selects at the RAM mouths (−45.2 ps) and from the configuration to
the alias state (−32.6 ps); both launched on registers that the tree
clocked 73 to 93 ps after their capture registers. The ECO's timing repair
swapped 62 cells to LVT, and its hold repair added 53 buffers. Detailed route
wrote 547 mm of wire (820 mm in r14, 481 mm in release 1.1).

Sign-off
========

``signoff run`` inside ``make signoff`` gave SIGNOFF FAIL with 25 checks
passed and two failed, as the following table gives. Lock, frozen, antenna,
rebuilt, levels, faults and record had nothing to judge in the clone.

==============================================  ==================================================
Checks                                          Result
==============================================  ==================================================
size, structure, placement, design, grid,       pass
equiv, bench, macros, crossings, coverage,
parasitics, slack, corners, rtl, lvs, power,
exceptions, constrained, sdc, gatesim, ir,
routing, drc, mutants, goals
clocks                                          fail: slew 71.4 ps at TT (at most 60) at 10 of
                                                8,658 clock pins, worst
                                                ``u_search.g_dy[0].g_dx[7].column_carry[7]``
electrical                                      fail: 3 pins over 320 ps at SS, worst
                                                ``wire10227/A`` at 328.5 ps
==============================================  ==================================================

Its figures: setup +18.2 ps at SS, +206.9 ps at TT; hold +21.3 ps at SS and
+7.6 ps at FF; clock latency 418 ps and register skew 94.1 ps at SS,
port-register skew 39.5 ps; 70.9 mW; static IR drop 1.88%; 0 DRC, LVS pass;
40,282 cells synthesized, 46,336 placed, cell area 7,461.9 µm²; 545.8 mm of
wire; coverage 100% of lines and 99.5% of branches; mutants 27 of 30 and 15
of 20; bench latency 472 cycles at L = 144 (D = 40, goal
``latency_d_cycles`` met).

The project's checks in the same ``make signoff`` gave 11 steps passed and
2 failed: ``signoff-run`` (the verdict above) and ``check-extras``, whose
clock-tree slew check found 32 pin edges over 60 ps at TT (worst
``wire9167/A`` at 148.1 ps) and stopped the step before its two reports.
Scan shift (16 chains of 541 to 542 flops), four-state reset, SLVT,
floorplan (47.3% of the L-shaped core), kit, views readback, notch trial,
``sim-assert``, ``decode-equiv`` and every failing case passed. The two
reports were run afterwards on the same build: ``tests/clock_tree_report.tcl``
gives register skew 94.1 ps at SS and 80.7 ps at FF (targets 60 and 45 ps),
mean latency 417.9 ps at SS. The release run was not started, since
``--release`` allows nothing open.

The final database holds 46,336 standard cells, 5,273 of them repair buffers
and 1,605 in the clock tree. ``runs/r15_layout.png`` is its picture, drawn by
``flow/layout_picture.py`` in the finish stage and copied from the build.

Ring cells
==========

The cells of the two rings, counted by ``flow/flat_units.py`` by instance
path in each netlist of the run, with release 1.1's run r12 counted the same
way, are given in the following table.

=====================================  ===========  ===========  ===========
Netlist                                Release 1.1  Release 2.0  Change
=====================================  ===========  ===========  ===========
Synthesized (``1_synth``)              16,739       7,588        −54.7%
Placed (``3_place``)                   17,363       10,204       −41.2%
After clock tree (``4_cts``)           18,306       10,703       −41.5%
Final (``6_final``)                    18,336       10,985       −40.1%
=====================================  ===========  ===========  ===========

The reference ring holds 4,649 cells synthesized and 7,236 in the final
netlist, the current ring 2,939 and 3,749. Between synthesis and placement
the rings take the long-wire buffers of their word outputs, which leave the
RAM mouths for the readers.

Worst paths
===========

The five worst setup paths at SS and hold paths at FF in ``func``, from
sign-off's timing reports of this run, are given below. The stages are the
cell arcs of the data path, the launching register's included; the delay is
that of the data path, cells and wires together, as sign-off's report gives
each stage; the last column counts the repair buffers on the path::

    # setup SS func : slack ps, stages, data-path delay ps, repair buffers on it, start -> end
        18.2   23   1018.0   2  u_config.gain[0]$_DFF_P_ -> u_alias.state[16]$_DFF_P_
        31.0   19   1031.1   1  u_sobel_cur.gx[12]$_DFF_P_ -> u_sobel_cur.magnitude[6]$_DFF_P_
        31.6   17   1037.6   2  u_search.cur_q[10]$_DFF_P_ -> u_search.g_dy[2].g_dx[5].column_sum[4]$_DFF_P_
        32.0   19   1030.5   1  u_sobel_cur.gx[12]$_DFF_P_ -> u_sobel_cur.magnitude[3]$_DFF_P_
        33.3   19   1029.7   1  u_sobel_cur.gx[12]$_DFF_P_ -> u_sobel_cur.magnitude[8]$_DFF_P_
    # hold FF func : slack ps, stages, data-path delay ps, repair buffers on it, start -> end
         7.6    1     44.6   0  u_ref_ring.write_data_q[1][23]$_DFF_P_ -> u_sequencer.flush_left[6]$_DFF_P_
         9.6    2     56.4   0  u_config.shadow_node[6][8]$_DFF_P_ -> u_config.input_nodes[62]$_DFF_P_
        10.4    1     52.1   0  u_ref_ring.compensate_column[31]$_DFF_P_ -> u_winner.tag_q[18]$_DFF_P_
        10.5    1     40.6   0  u_ref_ring.u_compensate_stream.buffer[201]$_DFF_P_ -> u_ref_ring.u_compensate_stream.buffer[185]$_DFF_P_
        11.3    1     48.0   0  u_cur_ring.u_search_stream.issue_pixel[9]$_DFF_P_ -> u_luma_in.count[1]$_DFF_P_

The worst setup path is the alias unit's recursion from the gain register:
a carry chain with 9 MAJ cells among its 23 stages, cell-bound, with 80 ps of clock skew
against it (launch 462 ps, capture 382 ps). The hold paths are scan-chain
hops from a QN to the next SI. ``make path-report`` on the same build, with
the flow's timer and its extraction, ranks other paths first
(``u_ref_ring.compensate_line_q[1]`` to ``compensate_uses[2]``, +52.7 ps,
19 levels, 919.0 ps in cells and 10.7 ps in wires): the row decode, now
cell-bound inside the ring. The two timers differ here by their clock
arrivals, which were not compared further.

Open after r15
==============

The rows in ``signoff/pending`` give each miss with its best figure and
cause:

- Clock pins: 10 of 8,658 at 71.4 ps at TT, on one leaf net of 17 registers
  within 39 µm of its driver at the wall's bottom edge, estimated at 47.4 ps
  at SS. Leaf nets route on the signal layers under the RAM mouths.
- Electrical: 3 pins over 320 ps at SS, 328.5 ps at worst, on one word
  register's output net. r14 met this limit.
- Clock-tree slew (project check): 32 pin edges over 60 ps at TT, worst
  148.1 ps, on a net whose driver stayed at the tree builder's branch point
  150 µm from both of its loads, behind a long-wire buffer that
  ``repair_clock_nets`` put on the tree.
- Register skew 94.1 ps at SS and 80.7 ps at FF against 60 and 45 ps: the
  registers behind that net arrive late, and the balance only adds delay.

The three well-founded attempts of release 2.0 are the clean run of
c63976d (stopped at global route, −120.0 ps), run r14 (setup −3.4 ps and 9
clock pins) and this run (setup met with +18.2 ps; the four rows above).
Release 1.1 stays the signed-off release.

With these rows in ``signoff/pending``, ``signoff run signoff/tms.toml --only
lock,clocks,electrical`` on the same build reported both checks OPEN with
their rows.

Next
====

- Clock tree: the long-wire buffers that ``repair_clock_nets`` puts on the
  upper tree come before the slew passes, which then treat their nets as any
  other; a driver left at the builder's branch point 150 µm from its loads
  needs the passes to move it after that repair, and the balance to meet the
  late tail as well as the early sinks (it adds delay only, toward the 98th
  percentile).
- Leaf nets under the RAM wall: a shorter reach or a stronger leaf driver
  there, since those nets route on the signal layers among the words' nets.
- The word registers' output nets at the RAM mouths: a buffer beside each
  word register's QN, so that no repair buffer 35 µm away carries the load.

Not checked
===========

The release run; the clock-tree and electrical reports of ``check-extras``
inside ``make signoff`` (run afterwards on the same build); the hand-off
views were written and read back (8 steps passed) but the integration notes
still describe release 1.1's views.
