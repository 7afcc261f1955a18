==============================================
r17: release 2.0, fifth attempt
==============================================

Run
===

``make signoff NUM_THREADS=8`` ran from a clean clone of commit b82f2e5 with
an empty ``build`` and an empty ``signoff/pending``, from the kit to the last
project check (2 h 57 min). The RTL is that of runs r15 and r16
(``SEARCH_X`` = 4, D = 40), and the stages up to the scan chains gave r16's
databases again (placement +2.60 ps at SS).

Causes read on r16's build
==========================

- The two clock nets that r16's slew passes left over (74.9 and 70.7 ps at
  SS) sat behind a driver that the passes moved to the same spot in every
  pass. The tree builder had hung the sequencer's registers, about 30 µm from
  the tree's root, on a branch that runs out to (366, 38) µm and back: the
  driver above them stood 95 µm from its four loads, and the move halfway
  toward them from the driver above put it where it already was.
- The ECO's split of those nets hung twins on the input net and moved the
  driver, and the ECO judged its repair before the new nets were routed. A
  probe on r16's routed block inserted one buffer beside the driver of a net
  with 33.1 fF of extracted wire: the probe's worst setup slack went from −34.0
  to −11.6 ps, both without and with the global-route estimate set ahead of
  the extracted parasitics. With the estimate, the changed net read 21.2 fF
  of wire, so the global route puts about a third less wire on a changed net
  than extraction does. What the changed net carried without the estimate
  was not read (the probe's report failed there).

Changes
=======

- Clock tree (e3d2a3b): a driver that already stands halfway toward its
  loads takes its clock from the nearest net below the same clock gate that
  arrives no later than its old input and stands at most half as far, and
  moves amid its loads; the balance meets the earlier arrival with delay
  buffers. Up to eight slew passes.
- ECO (e3d2a3b): a clock net over 52 ps at SS takes the next driver size and
  is no longer split. The changed nets are timed on their global routes under
  the extracted parasitics (``estimate_parasitics -global_routing`` ahead of
  ``read_spef``, with the detailed placer's grid built first, since
  ``insert_buffer`` stopped with a signal in ``Opendp::pointOffMacro``
  without it). The ECO writes its timing and limits before its detailed
  route.
- ``signoff/pending`` was emptied for the run (b82f2e5).

The clock-tree trials ran on r16's scan database at 4 threads (r16 as run at
8), up to global route; r17 at 8 threads repeated the committed row exactly.
Figures at SS:

==========================================  ==============  ================  ==============  =============
Trial                                       Nets over 50    Mean register     Tree stage      Global route
                                            ps after tree   latency (ps)      setup (ps)      WNS, TNS (ps)
==========================================  ==============  ================  ==============  =============
r16 as run                                  2, 70.7 ps      455.0             +3.6            −39.3, −517.3
Repeater in the driver's place              0, 48.7 ps      548.8             +1.5            −38.8, −421.9
Nearer parent (committed)                   0, 49.9 ps      403.6             +1.1            −39.4, −355.3
==========================================  ==============  ================  ==============  =============

The repeater met the slew bar but made the sequencer's branch the latest by
about 90 ps, and the balance then raised every register to it (904 delay
buffers). The nearer parent gave the lowest latency with 1,132 delay
buffers. The ECO's trial on r16's routed block reached +12.8 ps setup at SS
and +10.1 ps hold at FF before its detailed route, with no pin limit broken;
it was stopped in its detailed route to free the memory for r17.

Stages
======

The stage lines of the run are::

    place: worst slack max 2.60, worst slack min 20.85
    cts:   audit before the passes: 43 clock nets over 50 ps at SS, worst 116.8 ps
    cts:   wire9167 takes its clock from clknet_1_1_0_clk instead of clknet_3_5_1_clk_regs
    cts:   clkbuf_3_0_1_clk_regs takes its clock from clknet_repeat_0 instead of clknet_3_0_0_clk_regs
    cts:   audit after the tree passes: 1 clock nets over 50 ps at SS, worst 51.1 ps
    cts:   1132 delay buffers; register clock pins from 388.3 to 423.1 ps at SS (placement estimate)
    cts:   56 twin buffers, 1 repeaters, 4 drivers moved to their loads, 2 drivers on a nearer parent,
           39 gates upsized, 0 clock nets left over 50 ps at SS, worst 49.9 ps
    cts:   488 register outputs buffered for loads beyond 40 um
    cts:   hold buffers 580, slow setup wns 1.1 ps, fast hold wns 15.0 ps, mean register latency 403.6 ps
    route: global route  slow setup -39.4 tns -355.3 hold 17.0  fast setup 273.9 tns 0.0 hold -0.8
    route: 0 detailed-route violations, 0 antenna rounds
    eco:   routed  slow setup -20.8 tns -89.6 hold -1.2  fast setup 301.9 tns 0.0 hold -13.4
    eco:   4 pin limits broken
    eco:   6 clock nets over 52 ps at SS
    eco:   6 clock drivers upsized over 52 ps at SS; left: 0
    eco:   repaired, before detailed route  slow setup 10.2 tns 0.0 hold 23.4  fast setup 301.9 tns 0.0 hold 10.3
    eco:   0 pin limits broken after the repair
    eco:   175 cells added or resized on 314 nets, 0 detailed-route violations

The routed block read −20.8 ps before the ECO (r16: −34.0) with 4 pins over
a limit (r16: 28).

Sign-off
========

``signoff run`` gave SIGNOFF FAIL with 26 checks passed and one failed:

==============================================  ==================================================
Checks                                          Result
==============================================  ==================================================
size, structure, crossings, placement, design,  pass
grid, equiv, rtl, parasitics, electrical,
slack, corners, coverage, bench, macros, lvs,
exceptions, constrained, sdc, power, gatesim,
ir, routing, mutants, drc, goals
clocks                                          fail: 84.8 ps at TT at ``column_tag[1]``'s clock
                                                pin, 5 of 8,658 register clock pins over 60 ps,
                                                all on ``clknet_1_0__leaf_clock_pipe[3]_1``
==============================================  ==================================================

Figures: setup +12.0 ps at SS (``u_ref_ring.search_line_q[1]`` to
``u_ref_ring.search_uses[1]``), hold +6.4 ps at FF and +30.6 ps at SS;
register skew 61.0 ps and latency 384.9 ps at SS; port-register skew
29.5 ps; 72.1 mW; IR drop 1.88%; 0 DRC; LVS pass; 40,282 cells synthesized;
cell area 7,576.7 µm²; 554.2 mm of wire; utilization 42.5% (sign-off's
figure); D = 40 (goal met). The project's checks: 11 steps passed and 2
failed (``signoff-run`` and ``check-extras``, whose clock-tree slew check
found the same ten pin edges, 84.8 ps at TT).

The failing net has its driver at (217.6, 92.1) µm, four delay buffers 10 to
17 µm to its west and five registers 22 to 31 µm to its east. The ECO read
it at 89.2 ps at SS on the block as first routed and gave it a BUFx16f, but
then routed every net again: the net came out with 104 µm of wire (30 µm of
M2, 43 of M3, 27 of M4, 3 of M5 and M6) for pins within 49 x 9 µm, and the
registers' pins read 84.8 ps at TT against 29.2 ps at the driver.

Cells by unit in the final netlist (``flow/flat_units.py`` on r17's
``6_final.v``): 47,392 cells, of which the line rings hold 11,337 (current
ring 3,902, reference ring 7,435) against 7,588 synthesized. Against release
1.1's 18,336 in its final netlist that is a cut of 38.2%, under the 40% that
r15 reached (10,985). The growth from synthesis to the final netlist was not
broken down by cell kind. The synthesized cut stays 54.7%.

Clock stage after the ECO (withdrawn)
=====================================

Commit 004f03c added a stage between the ECO and the fill
(``flow/clock_eco.tcl``). It extracted the ECO's database in a session of
its own, measured every pin of the tree at TT, and found the same single net
at 84.8 ps, as sign-off had. It gave the net's five registers a twin of the
driver (BUFx16f) on the driver's input, placed amid them, legalised the twin
with every other cell locked, and routed the changed nets inside an
incremental global route. Its ``make signoff`` on r17's build (the stages up
to the ECO unchanged) was stopped in the detailed route: in that new session
the router met 655 violations on the block (393 metal spacing on M1, 240 on
M2, a few on M3 and M4) that the ECO's own session had not reported, and the
first repair iteration left 638. The stage was withdrawn again, so the head
of the tree builds the flow of r17. Neither the twin's effect on the slew nor
its effect on timing was measured. The measurement and the mend are to run
inside the ECO's session after its detailed route, where the router keeps its
own state.

Not checked
===========

The release run (sign-off did not pass). ``check-extras`` stopped at its
clock-tree slew check, so the clock-tree and electrical reports of that step
did not run, and the register skew at FF was not read. The five worst paths
were not extracted for this run.
