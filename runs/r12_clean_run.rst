==========================================
r12: one whole sign-off run from empty
==========================================

Run
===

``make signoff NUM_THREADS=8`` ran once from a clean clone of commit 908c5de
with an empty ``build``, from the kit to the last project check, without a
stop or a resumed stage. The design files of 908c5de are those of release 1.1
(05b1ec2); the commit between them changed only documents, records and the
layout picture. While the project's checks ran,
``signoff run signoff/tms.toml --release --out build/signoff/release -j 4``
ran on the same build.

Stage times on this machine (from the logs' times):

=================================  ===========
Stages                             Time
=================================  ===========
Kit, synthesis                     2 min
Scan, floorplan, placement, CTS    10 min
Routing                            45 min
ECO                                45 min
GDS and views                      3 min
``signoff run`` (27 checks)        22 min
Project checks and failing cases   12 min
Whole ``make signoff``             2 h 19 min
=================================  ===========

Stages
======

The stage lines are those of r11 to the last digit::

    place: worst slack max 9.67, tns 0, worst slack min 20.37
    cts:   hold buffers 842, slow setup wns 6.4 ps, fast hold wns 15.0 ps
    route: global route  slow setup -20.5 tns -94.3 hold 39.5  fast setup 255.4 tns 0.0 hold 3.9
    route: detailed-route violations 0
    eco:   routed  slow setup 10.9 tns 0.0 hold 15.9  fast setup 282.8 tns 0.0 hold -2.4
    eco:   0 pin limits broken
    eco:   89 cells added or resized on 152 nets, 0 detailed-route violations
    eco:   repaired ... slow setup 10.9 tns 0.0 hold 35.6  fast setup 282.8 tns 0.0 hold 10.1

The files of r11 and r12 were compared by MD5. The synthesized netlist
(a6026713...), ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``,
``6_final.def``, ``6_final.v``, ``tms.lef`` and ``tms_slow.lib`` are equal.
``6_final.gds`` has the same length, and its 822 differing bytes all lie in
the date fields of the library and structure records (BGNLIB, BGNSTR).
Of the hand-off views, the abstracts, netlists, SDCs and the three Liberty
models are equal to r11's, and so are ``compare.txt`` and the readback log;
the three SPEF files differ only in their ``*DATE`` line.
The flow therefore repeats exactly at 8 threads from an empty ``build``.
``make cts NUM_THREADS=4`` in a third clone gave the same ``4_cts.odb`` as
well.

Sign-off
========

``signoff run`` in ``make signoff`` gave::

    SIGNOFF PASS tms: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``, which is equal to the file of r11: setup
+10.3 ps and hold +9.9 ps (worst over the corners), 49,439 cells
synthesized, cell area 8,098.8 µm², wire length 481 mm, 72.2 mW.
The release run on the same build (``build/signoff/release``) gave::

    SIGNOFF PASS tms: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` passed with 19 of 19 items, against the ``runs/signoff.csv``
that the first run had written.

Project checks
==============

``make signoff`` ended with ``9 passed, 0 failed``: the floorplan check,
scan shift (16 chains), the four-state reset run, the SLVT check, the
clock-tree slew check, the kit check, the views readback and the notch trial,
each with its failing case. Their figures equal r11's:

* Clock-tree slew: 11,112 tree pins within 60 ps at TT in both modes, worst
  45.6 ps at ``u_vector_store.g_bank[0].u_ram.u_macro/clk``.
* ``tests/clock_tree_report.tcl``: register skew 41.2 ps at SS and 26.0 ps at
  FF (targets 60 and 45 ps).
* ``tests/electrical_report.tcl``: worst slew 247.9 ps at SS (``_66396_/B``).

Second netlist
==============

r12 repeats r11 exactly, so it says nothing about how the routed skew moves
when the netlist or the placement changes. One probe was run beside it: the
synthesized netlist of r10 (the same RTL, mapped by the synthesis that still
varied from run to run, 49,582 cells) was put in place of
``1_synth.v`` in a clone of 908c5de, and the flow of 908c5de ran on it up to
routing (``make route NUM_THREADS=6``, folder outside the repository). It
did not run the ECO or sign-off. Both routed databases were extracted by the
ECO stage's own step (OpenROAD, the kit's RC rules) and read by
``tests/clock_tree_report.tcl`` with ``STAGE=5_route``.

=================================  ==================  ==================
Figure                             r12                 r10's netlist
=================================  ==================  ==================
Balance, register pins at SS       336.3 to 371.7 ps   381.9 to 424.5 ps
(tree-stage estimate)
Delay buffers, twins               170, 30             310, 41
Hold buffers (tree)                842                 1,148
Global route, slow setup           −20.5 ps            −48.1 ps
Detailed-route violations          0                   0
Wire length, detailed route        481 mm              520 mm
Register skew, routed, SS / FF     41.1 / 26.7 ps      46.1 / 31.3 ps
Mean register latency, SS          317.6 ps            365.6 ps
RAM clock pins from the mean, SS   −16.9 to +7.2 ps    −4.8 to +2.8 ps
=================================  ==================  ==================

On r12's database this extraction gives the sign-off's skew within 0.7 ps
(41.2 ps SS and 26.0 ps FF at sign-off). The second netlist meets the
specification's skew targets (60 ps at SS, 45 ps at FF) with 13.9 ps to
spare at SS, against 18.9 ps on r12's netlist. Its tree is 48 ps longer and
its setup at global route 27.6 ps worse, so that netlist would have needed
more of the ECO; how much was not measured. This is one sample: the spread
of the routed skew over many netlists and placements is still not known.

Worst paths
===========

``flow/path_report.tcl`` (``make path-report``) was run afterwards on r12's
final database with the SPEF of its views, in OpenSTA with scan_en tied low.
It gives the five worst setup paths at SS and the five worst hold paths at FF
in the func mode, each with its slack, its levels (cell arcs, the launching
register's included) and its cell and wire delay::

    # setup, SS, func
      10.5 ps  21 levels  993.4 ps cell   4.0 ps wire  u_blend.difference[2] -> u_blend.product_low[15]
      19.2 ps  22 levels  975.1 ps cell   4.3 ps wire  u_blend.difference[2] -> u_blend.product_low[14]
      23.6 ps  19 levels  973.3 ps cell   7.9 ps wire  u_ref_in.beat_pixel[1] -> u_ref_in.lines_done[11]
      27.6 ps  19 levels  971.3 ps cell   6.0 ps wire  u_ref_in.beat_pixel[1] -> u_ref_in.line[11]
      35.6 ps  19 levels  971.5 ps cell   7.9 ps wire  u_ref_in.beat_pixel[1] -> u_ref_in.lines_done[12]
    # hold, FF, func
       2.1 ps   1 level    19.5 ps cell   4.7 ps wire  u_cur_ring.g_line[3].u_ram.macro_enable -> RAM ce_in
       9.1 ps   1 level    20.9 ps cell   8.0 ps wire  u_cur_ring.g_line[1].u_ram.macro_address[2] -> RAM addr_in[2]
      11.5 ps   1 level    21.9 ps cell   9.8 ps wire  u_cur_ring.g_line[3].u_ram.macro_address[2] -> RAM addr_in[2]
      12.3 ps   1 level    20.6 ps cell  10.4 ps wire  u_cur_ring.g_line[3].u_ram.macro_address[0] -> RAM addr_in[0]
      14.4 ps   2 levels   20.1 ps cell  18.7 ps wire  u_cur_ring.g_line[0].u_ram.macro_write_data[28] -> RAM wd_in[28]

The worst setup path is limited by its cells: 21 levels of the blend multiply
and under 8 ps of wire. The worst hold paths run from the registers beside
the current-ring RAMs straight into the macro pins. Sign-off's own analysis
of the same layout gave +10.3 ps setup and +9.9 ps hold at FF; the hold
figures here are OpenSTA's on the view SPEF and are lower.
