==============================================
r16: release 2.0, fourth attempt
==============================================

Run
===

``make signoff NUM_THREADS=8`` ran from a clean clone of commit 9763e55 with
an empty ``build`` and an empty ``signoff/pending``. The RTL is that of run
r15 (``SEARCH_X`` = 4, D = 40), and the stages up to the scan chains gave
r15's databases again (placement +2.60 ps at SS). The run stopped in the
finish stage, before sign-off (below), and was resumed from the ECO stage
after a fix.

Causes read on r15's build
==========================

- The clock tree's slew passes measured slews that the same netlist did not
  give once the constraints were read again. On r15's placement the passes
  ended at 11 nets over 50 ps at SS, worst 90.4 ps, and the tree stage's
  later timing read 4 nets at up to 159.5 ps on the same netlist. The worst
  net (two loads 150 µm from their driver) read 153 ps at SS after routing
  and failed the project's clock-tree slew check at 148.1 ps at TT.
- The latency balance aimed at the 98th percentile of the register
  arrivals. The sequencer, behind two long-wire buffers of
  ``repair_clock_nets``, stayed later than that target, and its paths into
  the RAM mouths were the worst at global route.
- The leaf net that failed ``clocks`` took 85 µm of M2 and M3 for 17
  registers within 39 µm of its driver under the RAM mouths. Over r15's 899
  leaf nets the routed slew at SS matched the placement estimate (median
  ratio 1.01), so this net was a routing detour, seen only after routing.
- At the routed block, before the ECO, 221 pins were over 320 ps at SS, and
  nearly all of them were on the outputs of reference-ring word registers at
  the RAM mouths, whose selects stand 60 to 70 µm away. The ECO buffered most
  of them, and three pins were left at up to 328.5 ps.

Changes
=======

- Clock tree (865a677): each slew pass, each balance step and each log line
  reads the constraints again before it measures; the balance aims at the
  latest register; every register output with a load beyond 40 µm gets a
  buffer beside the register for its loads beyond 20 µm.
- ECO (865a677): every clock net is measured again on the extracted
  parasitics, and a net over 52 ps at SS is split between its driver and a
  twin (four loads or more) or takes the next driver size.
- ``signoff/pending`` was emptied for the run (9763e55).

On r15's placement the trials of these changes gave the following at the
clock tree and global route (``build`` copies at 8 threads, figures at SS).

======================================  ==============  ====================  ==================
Trial                                   Nets over 50    Global route WNS      Delay buffers
                                        ps after tree   and TNS (ps)
======================================  ==============  ====================  ==================
r15 as run                              11, 90.4 ps     −45.2, −452.0         339
Fresh measure, far-load buffers,        2, 71.4 ps      −55.6, −801.0         624
98th percentile
Same, latest register as target         2, 70.7 ps      −39.3, −517.3         719
======================================  ==============  ====================  ==================

The last row is the committed flow.

Stages
======

The stage lines of the run are::

    place: worst slack max 2.60, worst slack min 20.85
    cts:   audit before the passes: 43 clock nets over 50 ps at SS, worst 116.8 ps
    cts:   audit after the tree passes: 2 clock nets over 50 ps at SS, worst 74.9 ps
    cts:   719 delay buffers; register clock pins from 441.4 to 477.7 ps at SS (placement estimate)
    cts:   54 twin buffers, 1 repeaters, 13 drivers moved to their loads, 39 gates upsized,
           2 clock nets left over 50 ps at SS, worst 70.7 ps
    cts:   487 register outputs buffered for loads beyond 40 um
    cts:   hold buffers 554, slow setup wns 3.6 ps, fast hold wns 15.0 ps, mean register latency 455.0 ps
    route: global route  slow setup -39.3 tns -517.3 hold 9.9  fast setup 281.9 tns 0.0 hold -3.3
    route: 0 detailed-route violations, 0 antenna rounds
    eco:   routed  slow setup -34.0 tns -151.9 hold -8.2  fast setup 306.5 tns 0.0 hold -8.8
    eco:   28 pin limits broken
    eco:   5 clock nets over 52 ps at SS
    eco:   4 clock nets split and 1 clock drivers upsized over 52 ps at SS
    eco:   252 cells added or resized on 484 nets, 4 detailed-route violations
    eco:   repaired  slow setup 10.9 tns 0.0 hold 26.6  fast setup 306.5 tns 0.0 hold 10.0
    finish: [WARNING DPL-0006] Site aligned check failed (4).
            [ERROR DPL-0033] detailed placement checks failed.

The register outputs' buffers took the routed block from 221 pins over the
slew limit to 28. The ECO found five clock nets over its bar, among them the
leaf net that failed sign-off in r15 (57.0 ps at SS here) and the two nets
behind the sequencer's long-wire buffers (78.4 and 81.1 ps).

Failure
=======

The ECO moved each split net's driver to the middle of its half of the
loads, and then locked every cell whose master had not changed before it
legalised the new cells. The four moved drivers were therefore locked off
the sites. The ECO's detailed route left four M1 violations at them (three
shorts and one spacing, all on the split nets), and the fill stopped on the
placement check. Commit 7a03b2b legalises a moved cell with the new ones.

Resumed from the ECO
====================

The same clone was brought to 7a03b2b and ``make signoff NUM_THREADS=8`` ran
again in the same ``build``. Every stage up to global and detailed route
found its inputs unchanged, and the ECO and every later stage ran again.
This is a resumed run, not a clean one. Its ECO gave the same repair lines
with 256 cells added or resized on 488 nets and 0 detailed-route violations,
and the fill passed.

``signoff run`` gave SIGNOFF FAIL with 24 checks passed and three failed,
as the following table gives. ``clocks`` passed: the slowest register clock
pin reads 45.0 ps at TT (71.4 ps in r15).

==============================================  ==================================================
Checks                                          Result
==============================================  ==================================================
clocks, size, structure, placement, design,     pass
grid, equiv, bench, macros, crossings,
coverage, parasitics, corners, rtl, lvs,
power, exceptions, constrained, sdc, gatesim,
ir, drc, mutants, goals
slack                                           fail: setup −33.4 ps at SS (19 endpoints),
                                                ``u_sequencer.y[1]`` to ``u_sequencer.next_base[1]``;
                                                hold −39.6 ps at FF (87 endpoints) and −18.0 ps
                                                at TT, ``u_sequencer.gap[4]`` to
                                                ``u_sequencer.gap_ok``
electrical                                      fail: 5 pins over 320 ps at SS, worst
                                                ``wire7606/A`` at 379.8 ps
routing                                         fail: one M4 corner spacing at a current-ring
                                                RAM read pin (``net8775``, 25.0, 98.7 µm)
==============================================  ==================================================

Other figures: hold +17.0 ps at SS; register skew 102.9 ps and latency
437 ps at SS; 71.5 mW; IR drop 1.88%; 0 DRC; 40,282 cells synthesized and
47,049 placed, cell area 7,538.1 µm²; 559.6 mm of wire; D = 40 (goal
met). The project's ``check-extras`` failed on the clock-tree slew check (4
pin edges over 60 ps at TT, worst ``wire9167/A`` at 214.9 ps); ``sim-assert``,
``decode-equiv``, ``check-floorplan``, ``check-kit``, ``views-bad``, the notch
trial and their failing cases passed (11 steps passed, 2 failed, the other
being ``signoff-run``).

The timing misses are all in the sequencer, whose registers hang below the
two nets that the ECO split behind ``wire9167``. A split puts a twin on the
driver's input net and moves the driver to its half of the loads, so that
input net (``wire9167``'s, two loads before) grew long and read 214.9 ps at
TT, and the sequencer's registers moved apart in clock arrival. The ECO
judged its timing with the new clock nets unrouted, which hid this. The split
must therefore check the net above it, as the tree stage's passes do, or
leave a net whose driver's input is slow to a repeater on that input.

``runs/r16_layout.png`` is the final database of the resumed run, drawn by
``flow/layout_picture.py`` in the finish stage and copied from the build.

Not checked
===========

The release run. The integration notes were not brought to this layout,
because it is not signed off. The clock-tree and electrical reports of
``check-extras`` did not run, since its clock-tree slew check stopped the
step.
