==============================================
r19: release 2.0, seventh attempt
==============================================

Runs
====

- r19: ``make signoff NUM_THREADS=8`` from a clean clone of commit fd56c10
  with an empty ``build`` and ``signoff/pending`` without its setup row, from
  the kit to the last project check (3 h 29 min). The RTL is r18's (cf52046,
  with the three port mends of 3cf7993).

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
- ECO margins: 20 ps setup and 15 ps hold (fd56c10).
- ``check-extras`` (fd56c10) extracts the final layout once and runs each of
  its checks and reports, counting them.

Stages
======

The clock-tree database is r18's, equal by ``cmp``. At SS unless marked::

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
36.8 ps optimistic for setup and 14.3 ps for hold at FF. Commits 33a907a
and 5c7d00b raise the ECO's margins to 50 ps for setup, with every endpoint
below it repaired, and 20 ps for hold.

Sign-off
========

SIGNOFF FAIL with 26 checks passed; ``slack`` failed alone::

    fail setup/func/SS: -0.016606 ns (at least 0), u_sequencer.advance$_DFF_P_/QN
         to u_ref_ring.u_compensate_stream.pick[24]$_DFF_P_/D; 8 of 17984 endpoints
         miss, by 0.07292 ns in all

==========================================  ==================  ==================
Figure                                      r18                 r19
==========================================  ==================  ==================
Setup at SS                                 −54.5 ps (37)       −16.6 ps (8)
Hold at FF                                  +1.6 ps             +0.9 ps
Clock-pin slew at TT (sign-off)             49.4 ps             49.0 ps
Register skew at SS (sign-off's figure)     75.6 ps             70.7 ps
Clock latency at SS                         369.5 ps            370.0 ps
Port-register skew at SS                    27.0 ps             24.5 ps
Slew and capacitance limits                 none over           none over
Power at TT, workload                       71.0 mW             71.0 mW
Static IR drop                              1.88%               1.88%
Cell area                                   7,554.4 µm²         7,555.7 µm²
Wire length                                 595.1 mm            589.4 mm
DRC, LVS                                    0, pass             0, pass
Cells placed (sign-off)                     47,267              47,271
==========================================  ==================  ==================

Project checks
==============

``make signoff`` gave 13 steps passed and 2 failed: ``signoff-run`` and
``check-extras``. Within ``check-extras`` five of six passed: scan shift,
four-state reset, SLVT and the clock-tree and electrical reports (which now
run after a failed slew check). The tree-slew check failed::

    clock_slew: func typical  11849 pins, worst 91.9 ps at clkbuf_delay_129726/A, 2 over 60 ps, judged

That pin is a delay buffer's input. The ECO judged every clock net on the
routed block before its own route, where it listed twelve nets over 52 ps at
SS and not this one, and it does not judge them again after that route. The clock-tree report gave register skew 70.7
ps at SS and 51.8 ps at FF (mean latency 370.0 and 225.0 ps).

Not checked
===========

- The release run (``--release``) was not run: ``signoff/pending`` still
  holds the project's clock-tree slew and skew rows.
- The tree stage is r18's, so its open items stand: a clock gate with one
  load is skipped by the slew passes, and register skew is over 60 ps at SS.
