==============================================
r18: release 2.0, sixth attempt
==============================================

Run
===

``make signoff NUM_THREADS=8`` ran from a clean clone of commit cf52046 with
an empty ``build`` and an empty ``signoff/pending``, from the kit to the last
project check (3 h 20 min). The RTL carries the three port mends of 3cf7993
(reference framing after a size change, the start of a frame of another
width at the end of the flush, the packet address counter); the flow is r17's
with the ECO's twin for wire-bound clock nets (62ea351). The synthesized flat
netlist has 40,447 cells (r17: 40,282).

Before it, r17's flow and RTL (1cf74c5) were built again up to detailed
route. Global route gave r17's −39.4 ps and −355.3 ps again, and the leaf
net that failed r17's sign-off read 89.2 ps at SS on extraction, as in r17.

Causes read on the rebuild of r17
=================================

- The leaf net ``clknet_1_0__leaf_clock_pipe[3]_1`` had four delay buffers
  at x 200 to 208 µm, its driver at (217.6, 92.1) and five registers at x
  239 to 249 µm. Its route went from (208, 91.7) down to y = 70.7 µm and back
  up to the registers at y 83 to 90: 104 µm of wire for loads 48 µm apart,
  along the band of stream words and sequencer cells under the RAM pin
  channels (RAM wall from y = 102.9 µm). On extraction it read 29.2 ps at its
  driver's output and 89.2 ps at its far registers at SS.
- Of every clock net over the ECO's bar of 52 ps at SS, this was the only
  one whose wire added more than 24.4 ps between driver and load. Upsizing,
  which met the limit on the others in r17, only sharpens the driver's
  output.
- Of the 33 leaf nets whose pins span more than 40 µm, only this one read
  more than 1.3 times its placement estimate once routed.

Changes
=======

- ECO (62ea351): a clock net over the bar whose wire adds more than 30 ps
  between its driver's output and its slowest load gives the loads in the
  half away from the driver to a twin of the driver on the driver's input,
  placed amid them. The driver stays. Other nets are upsized as before.
- A leaf-span rule in the tree stage was tried on r17's placement and not
  kept. Before the balance it split 31 leaf nets and left the tree passes at
  91.7 ps after eight passes; after the balance it split 36, 11 and 2 nets
  and, with six passes, left a delay buffer's net at 88.9 ps.
- ``signoff/pending`` was emptied for the run (cf52046).

Stages
======

The stage lines, at SS unless marked:

::

    place: worst slack max 2.65
    cts: 552 delay buffers; register clock pins from 361.9 to 392.8 ps at SS
    cts: 67 twin buffers, 1 repeaters, 2 drivers moved to their loads, 1 drivers
         on a nearer parent, 34 gates upsized, 3 clock nets left over 50 ps at SS,
         worst 74.1 ps
    slow  setup wns    -0.4 ps  tns      -0.4 ps  hold wns    24.5 ps
    route: global route  slow setup -230.4 tns -9306.1 hold 21.0  fast setup 247.8 tns 0.0 hold 4.6
    route: 0 detailed-route violations, 0 antenna rounds
    eco: routed  slow setup -234.2 tns -11690.3 hold 3.4  fast setup 275.5 tns 0.0 hold -3.2
    eco: 79 pin limits broken
    eco: 11 clock nets over 52 ps at SS
    eco: clock net clknet_3_6_0_clk_regs at 71.1 ps, 33.2 ps at its driver: 3 of 4 loads to twin clkbuf_eco_twin_0
    eco: clock net clknet_4_7__leaf_clock_pipe\[2\]_3 at 56.4 ps, 22.3 ps at its driver: 8 of 16 loads to twin clkbuf_eco_twin_1
    eco: clock net clknet_twin_66 at 83.7 ps, 35.4 ps at its driver: 2 of 3 loads to twin clkbuf_eco_twin_2
    eco: 3 clock nets split by a twin, 7 clock drivers upsized over 52 ps at SS; left: 1 {clock_pipe\[2\]_3}
    eco: repaired, before detailed route  slow setup 10.1 tns 0.0 hold 14.5  fast setup 272.2 tns 0.0 hold 10.1
    eco: 276 cells added or resized on 520 nets, 0 detailed-route violations

The tree stage left three nets over 50 ps: the worst, 74.1 ps, is the output
of the clock gate ``g_gate_pipe[4].u_gate.u_icg_2`` (ICGx2) with one load,
the root buffer 39 µm away. The slew passes skip a net with fewer than two
loads before they reach the gate upsizing, so that gate was never upsized
there; the ECO took it to ICGx3 (56.6 ps at SS on extraction).

Global route read −230.4 ps, against −39.4 ps for r17's netlist. The worst
paths run from ``u_sequencer.advance_copy`` through an INVx1 with nine loads
and a NAND2x1 with five to the gradient stream's pick registers 150 µm to the
west. On global routes those two nets carry 19.9 and 21.4 fF of wire, about
twice their placement estimate: the sequencer stands in the band under the
RAM pin channels (x 187 to 254 µm, y 77 to 99 µm, against x 158 to 270 µm in
r17), and the nets there detour. ``repair_timing`` on the same global routes,
run apart from the flow, took the block from −230.4 to +11.9 ps in 23 s.

Sign-off
========

SIGNOFF FAIL with 26 checks passed; ``slack`` failed alone::

    fail setup/func/SS: -0.054494 ns (at least 0), u_sequencer.advance_copy$_DFF_P_/QN
         to u_cur_ring.u_gradient_stream.pick[2]$_DFF_P_/D; 37 of 17984 endpoints miss,
         by 0.773 ns in all

The ECO had repaired the block to +10.1 ps on its estimate, with the changed
nets on global routes; its full reroute left the same path at −54.5 ps on
extraction, so the estimate of the changed nets in that band was 64.6 ps
optimistic.

==========================================  ==================  ==================
Figure                                      r17                 r18
==========================================  ==================  ==================
Setup at SS                                 +12.0 ps            −54.5 ps (37 endpoints)
Hold at FF                                  +6.4 ps             +1.6 ps
Clock-pin slew at TT (sign-off)             84.8 ps, 5 over     49.4 ps, none over
Register skew at SS (sign-off's figure)     61.0 ps             75.6 ps
Clock latency at SS                         384.9 ps            369.5 ps
Port-register skew at SS                    29.5 ps             27.0 ps
Slew and capacitance limits                 none over           none over
Power at TT, workload                       72.1 mW             71.0 mW
Static IR drop                              1.88%               1.88%
Cell area                                   7,576.7 µm²         7,554.4 µm²
Wire length                                 554.2 mm            595.1 mm
DRC, LVS                                    0, pass             0, pass
Cells, final (``flow/flat_units.py``)       47,392              47,267
Line rings, final                           11,337              11,671
==========================================  ==================  ==================

The rings' 11,671 final cells (current 3,821, reference 7,850) are 36.3%
fewer than release 1.1's 18,336. Mutants: the three control survivors that
sign-off names lie in the read stream's priming and the sequencer's start and
flush logic.

Project checks
==============

``make signoff`` gave 11 steps passed and 2 failed: ``signoff-run`` and
``check-extras``. Scan shift (16 chains, 4,115 bits), four-state reset, SLVT,
floorplan (47.4% of the L-shaped core), kit, views readback (8 of 8), the
notch trial and every failing case passed. ``check-extras`` stopped at the
tree-slew check::

    clock_slew: func typical  11855 pins, worst 97.3 ps at clkbuf_eco_twin_0/A, 4 over 60 ps, judged

The ECO's first twin hangs on its driver's input net, and that net's wire to
the twin reads 97.3 ps at the twin's input at TT. Sign-off's ``clocks`` reads
register and RAM clock pins only, and passed. The clock-tree and electrical
reports after that check did not run. ``make flush-end`` was added after
cf52046 and did not run in r18; it passes at the head of the tree on the
same RTL.

Not checked
===========

- The release run (``--release``), the five worst paths and the integration
  notes wait for a pass.
- A second ECO pass on r18's ECO database with a setup margin of 50 ps,
  outside the flow, read the routed block as sign-off did (−54.5 ps at SS,
  hold +1.6 ps at FF, 5 clock nets over 52 ps at SS). It stopped at its first
  twin, whose name the first pass had taken (61c30f9 skips taken names).
  Run again with that fix, it split two clock nets and upsized two drivers,
  then stopped in ``repair_design`` with ``EST-0104 inconsistent parasitics
  state``. That error was not looked into, and no second pass has repaired
  this block.

Reference-start measurement
===========================

Beside the run, a copy of the bench with late reference lines on the
workload case measured how soon a line held for its reference lines starts
after the last beat of the last of them (specification, section 3.3): 12 to
14 advanced cycles on the last line of a block row at ``SEARCH_X`` = 4 and 5,
15 to 17 at 6 to 8, and at most 4 on other lines, on the RTL of 1cf74c5. The
mended RTL of 3cf7993 gave the same at ``SEARCH_X`` = 4. The copy of the
bench is not kept in the tree.

Next
====

- Keep the sequencer's high-fanout enable logic out of the band under the RAM
  pin channels, or repair setup on global routes before detailed routing, so
  that the ECO starts near zero as in r17.
- Check the input net of each ECO twin, and upsize its driver when the twin
  loads it over the bar.
- Let the tree stage upsize a clock gate with a single load.
