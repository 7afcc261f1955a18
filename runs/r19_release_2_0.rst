==============================================
r19 and r20: release 2.0, seventh attempt
==============================================

Runs
====

- r19: ``make signoff NUM_THREADS=8`` from a clean clone of commit fd56c10
  with an empty ``build`` and ``signoff/pending`` without its setup row, from
  the kit to the last project check (3 h 29 min). The RTL is r18's (cf52046,
  with the three port mends of 3cf7993).

- r20: r19's ``build`` copied without the ECO, final, view, sign-off and test
  outputs, and ``make signoff NUM_THREADS=8`` run in a clean clone of commit
  5c7d00b, which changes only the ECO's margins after fd56c10. Every stage up
  to detailed route reported "inputs unchanged"; the ECO and every later
  stage ran again. The flow repeats at a fixed thread count, so r20 is the
  build that a clean run of 5c7d00b gives. A first start at 33a907a (hold
  margin 30 ps) was stopped in the ECO's hold repair: 4,557 endpoints lay
  below that margin at FF on global routes (57 at 15 ps in r19), and the
  repair had run for over ten minutes.

Changes
=======

- Route (fd56c10): after global route, setup is repaired to 30 ps inside an
  incremental global route, with ``repair_design`` after it, before detailed
  route.
- ECO (fd56c10): once the clock edits are made, the changed nets are routed
  and the whole block is timed on global routes, since the ECO routes every
  net again. r18 had timed the repair on the old extracted wires of the
  unchanged nets and on no wire at all for the nets of its twins; its worst
  path at sign-off took its launch clock through a twin on a tree net
  (``clknet_3_6_0_clk_regs``) whose delay read 67.1 ps, against about 24 ps
  for the tree buffers around it. Twins now go on leaf nets only (no buffer,
  inverter or clock gate among the loads), a twin's input net has its driver
  upsized, and the ECO extracts its own routes at the end and reports them.
- ECO margins: 20 ps setup and 15 ps hold in r19 (fd56c10); 50 ps setup with
  every endpoint below it repaired, and 20 ps hold, in r20 (5c7d00b).
- ``check-extras`` (fd56c10) extracts the final layout once and runs each of
  its checks and reports, counting them.

Stages
======

r19 and r20 share every stage up to detailed route, and the clock-tree
database is r18's, equal by ``cmp``. At SS unless marked::

    route: global route  slow setup -230.4 tns -9306.1 hold 21.0  fast setup 247.8 tns 0.0 hold 4.6
    route: global route, repaired  slow setup 30.1 tns 0.0 hold 21.0  fast setup 268.2 tns 0.0 hold 3.8
    route: 0 detailed-route violations, 0 antenna rounds
    eco: routed  slow setup -1.1 tns -1.1 hold 2.2  fast setup 294.4 tns 0.0 hold -3.2
    eco: 0 pin limits broken
    eco: 12 clock nets over 52 ps at SS
    eco: 0 clock nets split by a twin, 11 clock drivers upsized over 52 ps at SS; left: 1 {clock_pipe\[2\]_3}
    eco: clock edits, on global routes  slow setup -35.0 tns -64.8 hold 23.1  fast setup 265.8 tns 0.0 hold -1.8

The repair on global routes inserted 11 buffers and resized 97 cells for 292
endpoints, and ``repair_design`` then inserted 113 buffers on 74 nets. The
routed block read −1.1 ps on extraction against +30.1 ps on global routes:
the worst path, from ``u_sequencer.out_active`` to the compensate stream's
``pick[25]``, ends in two nets of 23.1 and 25.9 fF at 194.3 and 149.6 ps of
slew under the RAM wall. No net of the routed block broke a slew or
capacitance limit (r18: 79).

r19's ECO (margins 20 and 15 ps)::

    eco: repaired, before detailed route  slow setup 20.2 tns 0.0 hold 23.1  fast setup 265.8 tns 0.0 hold 15.0
    eco: 113 cells added or resized on 219 nets, 0 detailed-route violations
    eco: after the ECO's detailed route, extracted  slow setup -16.6 tns -72.9 hold 7.3  fast setup 294.3 tns 0.0 hold 0.7

The ECO's extracted line gave sign-off's setup to the tenth of a picosecond
and its hold at FF within 0.2 ps (0.7 against 0.9 ps). Its estimate on global routes was
36.8 ps optimistic for setup and 14.3 ps for hold at FF, which set r20's
margins.

r20's ECO (margins 50 and 20 ps), from the same routed block and the same
clock edits::

    eco: repaired, before detailed route  slow setup 50.1 tns 0.0 hold 45.8  fast setup 265.8 tns 0.0 hold 18.4
    eco: 542 cells added or resized on 1085 nets, 0 detailed-route violations
    eco: after the ECO's detailed route, extracted  slow setup -5.8 tns -17.4 hold 7.1  fast setup 294.5 tns 0.0 hold 4.9

The setup repair on global routes inserted 23 buffers and resized 56 cells
for 125 endpoints, and hold took 3 buffers. The estimate was 55.9 ps
optimistic for setup, against 36.8 ps in r19: the wider margin bought 10.8 ps
at sign-off for 50 ps on global routes.

Sign-off
========

r19: SIGNOFF FAIL with 26 checks passed; ``slack`` failed alone::

    fail setup/func/SS: -0.016606 ns (at least 0), u_sequencer.advance$_DFF_P_/QN
         to u_ref_ring.u_compensate_stream.pick[24]$_DFF_P_/D; 8 of 17984 endpoints
         miss, by 0.07292 ns in all

r20: SIGNOFF FAIL with 26 checks passed; ``slack`` failed alone::

    fail setup/func/SS: -0.00583 ns (at least 0), u_sequencer.advance$_DFF_P_/QN
         to u_ref_ring.u_search_stream.pick[45]$_DFF_P_/D; 4 of 17984 endpoints
         miss, by 0.0174 ns in all

As in r19, the ECO's extracted line gave sign-off's setup figure. The
failing paths of both runs start at the sequencer's ``advance`` register
and end at stream pick registers, through nets under the RAM wall.

==========================================  ==================  ==================  ==================
Figure                                      r18                 r19                 r20
==========================================  ==================  ==================  ==================
Setup at SS                                 −54.5 ps (37)       −16.6 ps (8)        −5.8 ps (4)
Hold at FF                                  +1.6 ps             +0.9 ps             +5.2 ps
Clock-pin slew at TT (sign-off)             49.4 ps             49.0 ps             48.6 ps
Register skew at SS (sign-off's figure)     75.6 ps             70.7 ps             65.6 ps
Clock latency at SS                         369.5 ps            370.0 ps            371.8 ps
Port-register skew at SS                    27.0 ps             24.5 ps             25.0 ps
Slew and capacitance limits                 none over           none over           none over
Power at TT, workload                       71.0 mW             71.0 mW             71.0 mW
Static IR drop                              1.88%               1.88%               1.88%
Cell area                                   7,554.4 µm²         7,555.7 µm²         7,594.1 µm²
Wire length                                 595.1 mm            589.4 mm            590.0 mm
DRC, LVS                                    0, pass             0, pass             0, pass
Cells placed (sign-off)                     47,267              47,271              47,649
==========================================  ==================  ==================  ==================

Project checks
==============

r19: ``make signoff`` gave 13 steps passed and 2 failed: ``signoff-run`` and
``check-extras``. Within ``check-extras`` five of six passed: scan shift,
four-state reset, SLVT and the clock-tree and electrical reports (which now
run after a failed slew check). The tree-slew check failed::

    clock_slew: func typical  11849 pins, worst 91.9 ps at clkbuf_delay_129726/A, 2 over 60 ps, judged

The clock-tree report gave register skew 70.7 ps at SS and 51.8 ps at FF
(mean latency 370.0 and 225.0 ps).

r20: ``make signoff`` gave 13 steps passed and 2 failed, the same two as
r19. ``check-extras`` again
passed five of six and failed the tree-slew check at the same pin (91.7 ps
at TT). That pin is the input of a delay buffer on ``clknet_twin_66``, a
tree net whose driver stands at (282.3, 134.2) µm and whose far load, that
buffer, at (228.4, 101.0) µm beside the RAM wall. The ECO had read the net at
85.7 ps at SS on the routed block and upsized its driver to BUFx16f; its
loads are buffers, so it took no twin, and the larger driver does not
shorten the wire.

Not checked
===========

- The release run (``--release``), the five worst paths (``make
  path-report``) and the integration notes' timing figures wait for a pass.
- r20 is not a clean run: it reuses r19's stages up to detailed route, which
  a clean run of 5c7d00b would repeat at eight threads; that clean run was
  not made.
- The tree stage is r18's, so its open items stand: a clock gate with one
  load is skipped by the slew passes, and register skew is over 60 ps at SS.
