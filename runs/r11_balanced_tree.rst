======================================================
r11: synthesis that repeats, balanced tree, sign-off
======================================================

Run
===

``make signoff NUM_THREADS=8`` ran from a clean clone of commit 93f99c7 with
an empty ``build``. Against r10 the commit maps the flat netlist before the
unit pass of synthesis, repairs slew 20% under the limit in every
``repair_design``, repeats the clock tree's slew passes over the whole tree,
and balances the tree's latency at SS with delay buffers (section "Trials
before the run" below). The ECO stage stopped at its legalisation::

    [INFO DPL-0035]  wire9588
    [ERROR DPL-0036] Detailed placement failed.

``wire9588`` is a wire buffer of the ECO's ``repair_design``, which had to
find a site with every other cell locked, within the placer's default reach.
Commit 05b1ec2 lets new cells move up to 300 µm, as the scan stage does. The
clone was brought to 05b1ec2 and ``make signoff NUM_THREADS=8`` went on in the
same folder: the stages from the kit to routing found their inputs unchanged
(only ``flow/eco.tcl`` differs between the two commits) and were kept, and the
ECO, the GDS, the views, the whole ``signoff`` run with ``--record`` and the
project's own checks ran at 05b1ec2. While the project's checks ran,
``signoff run signoff/tms.toml --release --out build/signoff/release`` ran in
the same folder. No clean checkout of 05b1ec2 was built from an empty
``build``.

Trials before the run
=====================

Synthesis. The netlists of r08 and r10 differ (49,600 and 49,582 cells)
although no input of synthesis changed between their commits. Nine trial runs
of ``flow/synth.tcl`` on the same inputs, in several folders, gave eight
netlists (two started in the same second agreed); with address-space
randomisation off (``setarch -R``) or with ``YOSYS_MAX_THREADS=1`` alone
they still differed. The Yosys logs agree up to ABC's first result of the
flat mapping and differ from there on (``Current delay`` 971.35 ps in r08,
1030.02 ps in r10, 1042.72 and 966.27 ps in two trials). Yosys keeps its ABC
process for later calls, and the flat mapping came after the calls of the
unit pass. With the flat mapping first, two runs in different folders (one
without ``YOSYS_MAX_THREADS=1``), two runs of a variant without the unit
pass and the synthesis of r11 gave one netlist (MD5 a6026713...). The skew
difference between r08 and r10 therefore comes from two different netlists
and placements, not from the tree stage alone, as the r10 record had
supposed.

Clock tree on the placement of r10. ``flow/cts.tcl`` of commit 93f99c7 ran on
r10's ``3_scan.odb`` (folder outside the repository, 4 threads):

* Slew passes over the whole tree: 26, 13, 5, 2, 1 and 1 nets over 50 ps at
  SS in six passes (38 twins), against 10 nets at 94.4 ps after r10's two
  passes.
* The placement estimate with clock wires on M6 ranks the leaves as the
  routed block does: over r10's 552 leaf nets, the mean arrival of each at
  ``4_cts`` against the same at sign-off extraction has a correlation of
  0.98 and a residual of 5.0 ps standard deviation; the routed spread is 0.78
  of the estimated one (77 against 99 ps).
* Latency balance: the register skew on the estimate went from 100.0 ps at
  SS and 67.5 ps at FF (r10's ``4_cts``) to 36.1 and 28.4 ps at the end of
  the stage with four passes (422 delay buffers). After three passes (220
  buffers) the balance read 36.3 ps at SS; the fourth added 202 buffers for
  0.4 ps, so the stage keeps three.
  A first version that delayed only pins of buffers and gates stopped at
  63 ps, because registers and a RAM twin hang on nets of the upper tree
  beside leaf buffers; such pins now get their own delay buffers.
* Hold buffers after the tree (four-pass trial): 1,136 against r10's 1,046
  on the same placement; setup at SS +1.7 ps against +1.3 ps.

Stages
======

The following lines come from the stage logs::

    synth: 49,453 cells (1_synth_flat.rpt)
    place: worst slack max 9.67, tns 0
    cts:   21 clock gates cloned; slew passes 22, 11, 7, 2, 2, 2 nets over 50 ps
    cts:   30 twin buffers, 8 gates upsized, 2 clock nets left over 50 ps at SS, worst 59.6 ps
    cts:   balance 266.3 to 372.5 ps -> 336.3 to 371.7 ps at SS, 170 delay buffers
    cts:   hold buffers 842, slow setup wns 6.4 ps, fast hold wns 15.0 ps
    route: global route  slow setup -20.5 tns -94.3 hold 39.5  fast setup 255.4 tns 0.0 hold 3.9
    route: detailed-route violations 0
    eco:   routed  slow setup 10.9 tns 0.0 hold 15.9  fast setup 282.8 tns 0.0 hold -2.4
    eco:   0 pin limits broken
    eco:   89 cells added or resized on 152 nets, 0 detailed-route violations
    eco:   repaired ... slow setup 10.9 tns 0.0 hold 35.6  fast setup 282.8 tns 0.0 hold 10.1

The two clock nets left over 50 ps at SS on the estimate have no second load
to give a twin: the RAM twin of ``u_vector_store.g_bank[0]`` (one load,
59.6 ps) and the output of ``g_gate_pipe[2].u_gate.u_icg_1``, an ICGx5 with
two loads (54.8 ps). The routed RAM pin reads 45.6 ps at TT. The routed
block broke no slew or capacitance limit; the ECO ran for hold at FF
(−2.4 ps against its 10 ps margin), and its ``repair_design`` put 16 buffers
on 8 nets that were over the 20% margin.

Figures
=======

The following table gives the main figures of the sign-off run of r11
(``build/signoff/tms/report.json``, recorded in ``runs/signoff.csv``)
against r10.

=================================  ==================  ==================
Figure                             r10                 r11
=================================  ==================  ==================
Verdict                            FAIL (electrical)   PASS (27 passed)
Setup slack, func, SS              +1.8 ps             +10.3 ps
Hold slack, func, SS / FF          +17.2 / +4.2 ps     +35.9 / +9.9 ps
Pins over the slew limit (SS)      1                   0
Clock-pin slew at TT (sign-off)    45.2 ps             37.1 ps
Clock skew, latency (sign-off)     78.4 ps, 333 ps     41.2 ps, 317 ps
Port-register skew                 38.7 ps             20.3 ps
Hold buffers (tree / ECO)          1,046 / 18          842 / 39
Cells synthesized / placed         49,582 / 52,973     49,439 / 52,790
Cell area                          8,113.3 µm²         8,098.8 µm²
Wire length                        519 mm              481 mm
Static IR drop                     1.87%               1.87%
Power (workload, TT)               72.2 mW             72.2 mW
DRC, LVS, routing markers          0, pass, 0          0, pass, 0
=================================  ==================  ==================

The project's checks in the same ``make signoff``, on the sign-off's
parasitics (``build/tests/6_final.spef``):

* Floorplan check, scan shift (4,117 bits on 16 chains), the four-state reset
  run and the SLVT check passed.
* Clock-tree slew: every one of 11,112 tree pins within 60 ps at TT in both
  modes, worst 45.6 ps at ``u_vector_store.g_bank[0].u_ram.u_macro/clk``
  (55.0 ps at SS, 41.2 ps at FF, reported).
* ``tests/clock_tree_report.tcl``: register skew 41.2 ps at SS and 26.0 ps at
  FF against the specification's 60 and 45 ps; within one gate at most
  30.1 ps at SS and 18.6 ps at FF against 40 and 30 ps; the RAM clock pins
  lie −16.5 to +6.9 ps from the register mean at SS and −4.3 to +7.6 ps at FF
  against ±50 and ±40 ps.
* ``tests/electrical_report.tcl``: worst slew 247.9 ps at SS
  (``_66396_/B``) and 222.8 ps at FF, largest capacitance 9.0 fF of 23.04 fF.
* Views: eight readback steps passed; the slow model's input setup checks are
  31.9 and 32.9 ps more optimistic than the block's, clock to output within
  5.8 ps (``build/views/compare.txt``).
* Kit check, notch trial and every failing case (``check-extras-bad``,
  ``check-kit-bad``, ``views-bad``, ``notch-trial-bad``) passed; the run
  ended ``9 passed, 0 failed``.

The release run (``--release``, folder ``build/signoff/release``) of the
same build ended::

    SIGNOFF PASS tms: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed against the figures that the sign-off run had
just written. ``lock`` is not applicable in a clone that has no lock beside
it; it passes in the project's own checkout.

CI (``.ci/run``) on a clean clone of 05b1ec2 with an empty ``HOME`` gave
``6 passed, 0 failed``.

Items closed
============

The three rows that ``signoff/pending`` held after r10 are closed by r11:
``tms:electrical:slew/*`` (no pin over, ``electrical`` pass),
``clock_slew_tree`` (worst tree pin 45.6 ps at TT) and ``clock_skew_target``
(41.2 ps at SS, 26.0 ps at FF).

Not checked
===========

A clean checkout of 05b1ec2 was not built from an empty ``build``; the
stages up to routing come from the clean checkout of 93f99c7 and have the
same inputs at 05b1ec2. The delay buffers were placed on the placement
estimate only; no run measured how the routed skew varies from one netlist
or placement to another with the balance in place.
