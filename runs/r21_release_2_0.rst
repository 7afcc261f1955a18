==============================================
r21: release 2.0, the touch-up after the ECO
==============================================

Run
===

- r21: run r20's ``build`` copied without the final, view, sign-off and test
  outputs, and ``make signoff NUM_THREADS=8`` run in a clean clone of commit
  9beae6b, which adds the touch-up stage (``flow/touchup.tcl``) between the
  ECO and the finish stage. Every stage up to the ECO reported "inputs
  unchanged"; the touch-up and every later stage ran. The flow repeats at a
  fixed thread count, so r21 is the build that a clean run of 9beae6b gives.
  Its sign-off failed on one item alone: the pending setup row, under which
  nothing failed any more. Commit bedc6ef removes that row and the tree-slew
  row, and ``make signoff NUM_THREADS=8`` in the same clone at bedc6ef judged
  the same build again (every stage "inputs unchanged"); the verdict below is
  that second judgement.
- A first start at d5a8545 kept the wires of the unchanged nets in the
  touch-up's detailed route. It stopped in the router's third pass with
  DRT-1231 (a pin without access point) at the scan pins
  ``u_ref_ring.search_column[39]/SI`` and
  ``u_winner.g_level[1].g_node[2].result[20]/SE``, as a trial on a copy of
  r20's ECO database had stopped at the same pins without the access points
  computed again. Neither register was changed or moved by the touch-up,
  and in a trial of the stage at 4 threads no changed cell stood beside
  either of them after legalisation. The retry with those two nets unrouted
  was stopped in the router's first pass, and 9beae6b routes every net
  again along the kept global routes.

Touch-up
========

The stage reads the ECO's database and the ECO's own extraction of it, so
that the unchanged nets are timed on their routed wires and only the changed
nets on global routes. It puts a repeater on a clock net whose loads read
over 60 ps at SS, sizes leaf clock drivers to narrow the spread of register
clock arrival at SS on the flow's timer, repairs setup to 15 ps and hold to
8 ps, and routes the block again: the changed nets take new global routes
and every other net keeps the global route that the ECO's detailed route
followed. At SS unless marked::

    touchup: 5_eco, extracted  slow setup -5.8 tns -17.4 hold 18.5  fast setup 283.2 tns 0.0 hold 7.9
    touchup: clock net clknet_twin_66 reads 96.1 ps at SS at 2 loads: repeater clkbuf_touchup_011837 at (266.3, 117.3)
    touchup: register clock arrival at SS 365.1 to 436.7 ps, spread 71.5 ps on 991 leaf drivers
    touchup: 53 leaf drivers resized; register clock arrival at SS 370.2 to 436.2 ps, spread 65.9 ps
    touchup: clock edits, changed nets on global routes  slow setup -5.8 tns -17.4 hold 18.5  fast setup 283.2 tns 0.0 hold 7.9
    touchup: 0 pin limits broken after the repairs, listed in build/flow/5_touchup_limits.rpt
    touchup: repaired, changed nets on global routes  slow setup 25.9 tns 0.0 hold 18.5  fast setup 283.2 tns 0.0 hold 8.3
    touchup: 58 cells added, resized or moved, 1 clock repeaters (0 left), 76 nets changed, every net routed again, 0 detailed-route violations, 0 antenna rounds
    touchup: after its detailed route, extracted  slow setup 27.3 tns 0.0 hold 17.9  fast setup 282.7 tns 0.0 hold 7.7

The first line read r20's sign-off setup (−5.8 ps) to the tenth of a
picosecond. Three resizes took setup to +25.9 ps; hold needed no buffer.
Of the 53 leaf drivers, 52 were delay buffers of the tree's balance taken
from BUFx4 to BUFx6f (1 to 13 ps earlier each), and one leaf of a clock gate
went from BUFx12f to BUFx8 (11 ps later). The detailed route along the kept
global routes gave +27.3 ps at SS on extraction, 1.4 ps better than the
estimate; in r20 the ECO's estimate on fresh global routes had been 55.9 ps
optimistic. Its first pass left 12,834 violations and its last none, in
about an hour, as the ECO's full route takes.

Estimates against routed timing
===============================

Three stages of the flow judge a repair before the changed nets are routed.
Their setup at SS on their own estimate and on extraction after their
detailed route, in the runs that built r21's layout:

=============  =================================  ==========  ==========  ===========
Stage          Estimate                           Estimated   Extracted   Difference
=============  =================================  ==========  ==========  ===========
route (r19)    every net on global routes         +30.1 ps    −1.1 ps     31.2 ps
ECO (r20)      every net on global routes         +50.1 ps    −5.8 ps     55.9 ps
touch-up       changed nets on global routes,     +25.9 ps    +27.3 ps    −1.4 ps
(r21)          the others on extraction
=============  =================================  ==========  ==========  ===========

The route and the ECO route every net from fresh global routes, and their
estimates were optimistic under the RAM pin channels; they are left as they
are, and the touch-up, which judges on the routed wires and routes along the
same global routes, sets the final timing.

Sign-off
========

``make signoff`` at bedc6ef on r21's build gave SIGNOFF PASS with 27 checks
passed and none failed (``lock``, ``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable). The worst setup path
at SS runs from ``u_sequencer.advance`` to the search stream's ``pick[47]``
(+27.3 ps), and the worst hold path at FF from the port ``scan_in[1]`` to
``u_cur_ring.assemble_address[8]`` (+4.2 ps). ``runs/signoff.csv`` is this
run's record, and ``runs/r21_layout.png`` its picture, drawn by
``flow/layout_picture.py`` in the finish stage. ``signoff run --release``
was not run: the register-skew row stays in ``signoff/pending``.

==========================================  ==================  ==================
Figure                                      r20                 r21
==========================================  ==================  ==================
Setup at SS                                 −5.8 ps (4)         +27.3 ps
Hold at FF                                  +5.2 ps             +4.2 ps
Clock-pin slew at TT (sign-off)             48.6 ps             48.0 ps
Register skew at SS (sign-off's figure)     65.6 ps             61.9 ps
Clock latency at SS                         371.8 ps            369.9 ps
Port-register skew at SS                    25.0 ps             25.5 ps
Slew and capacitance limits                 none over           none over
Power at TT, workload                       71.0 mW             71.1 mW
Static IR drop                              1.88%               1.88%
Cell area                                   7,594.1 µm²         7,596.7 µm²
Wire length                                 590.0 mm            589.8 mm
DRC, LVS                                    0, pass             0, pass
Cells placed (sign-off)                     47,649              47,651
==========================================  ==================  ==================

Project checks
==============

``make signoff`` at bedc6ef gave 15 steps passed and none failed:
``signoff-run``, the RTL assertions, the flush-end bench and the row-decode
proof with their failing cases, the floorplan check, ``check-extras`` (scan
shift, four-state reset, SLVT, clock-tree slew and the clock-tree and
electrical reports: 6 passed, 0 failed) with its failing case, the kit
check with its failing case, ``views-bad`` and the notch trial with its
failing case. The first judgement of the same build at 9beae6b had given
the same project steps, with ``signoff-run`` failed on the pending setup
row alone.

The project's clock-tree slew check passed::

    clock_slew: func typical  11851 pins, worst 57.4 ps at clkbuf_delay_28810002/A, 0 over 60 ps, judged
    CLOCK SLEW PASS: mode func, every clock pin within 60.0 ps at typical

At SS the same pin reads 73.6 ps, and 29 pin edges are over 60 ps there;
the specification judges the tree at TT. The repeater took the far load of
``clknet_twin_66`` from 91.7 ps at TT (r20) to under the bar. The clock-tree
report gave register skew 61.9 ps at SS (343.4 to 405.3 ps) and 44.1 ps at
FF.

Register skew
=============

Register skew is 61.9 ps at SS, against the specification's 60 ps and r17's
61.0 ps. Sign-off's latest registers are stream pick registers of the
reference ring (405.3 ps) and its earliest two word registers of the
reference ring on a BUFx8 leaf (343.4 ps). The Sobel tags behind the
balance's delay buffers, which were the latest before the touch-up (406.6 ps
in r20), read 400.2 to 400.8 ps.

The flow's timer was compared with sign-off on r21's final database after
the run, by ``tests/clock_arrival.tcl`` (register clock arrival at SS) and
``tests/clock_arrival_compare.py`` (beside the sink rows of sign-off's
``timing/func/SS/sta.tsv``): register clock arrival at SS on the touch-up's
own extraction and on sign-off's SS parasitics gave the same figures at
every register, and these lie 27.5 ps (standard deviation 1.0 ps) above
sign-off's latency figures, with the same registers at both ends; the spread
reads 67.0 ps on the flow's timer against sign-off's 61.9 ps. The touch-up's
sizing stopped at 65.9 ps on that timer, above its target of 62 ps. It left
both end leaves at their sizes: the pick registers' leaf drivers are not
among the 53 that it changed, and the one size step down, BUFx6f, does not
delay the word registers' BUFx8 leaf. In a trial on r20's ECO database with
a target of 57 ps, a BUFx6f in place of a BUFx8 leaf made its registers 4 to
7 ps earlier, and a BUFx8 in place of a BUFx12f made them 4 to 10 ps later,
so a smaller size does not always delay a leaf. The item stays open in
``signoff/pending``.

Not checked
===========

- The build of r21 comes from r20's build and a clean clone of 9beae6b; no
  run from an empty ``build`` was made at 9beae6b or later.
- The touch-up's sizing of leaf drivers was judged on the flow's timer only;
  its effect on sign-off's skew is the r21 figure above, one sample.
- The hand-off views of r21 were built and read back (``views-bad`` and the
  view steps of ``make signoff``), but the integration notes' timing figures
  stay those of release 1.1.
