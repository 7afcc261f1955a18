==============================================
r14: release 2.0 from an empty build
==============================================

Run
===

``make signoff NUM_THREADS=8`` ran from a clean clone of commit 438cb94 with
an empty ``build``. The RTL is that of c63976d (``SEARCH_X`` = 5, rings of
arrangement D of run r13). The flow adds two placement steps to c63976d's:
the 1,440 stream word registers are moved to the mouths of their RAM pin
channels after global placement and held while the rest is placed again,
and the 468 RAM read nets are held unbuffered from before global placement.

A first clean run of c63976d itself was stopped at global route, where
setup at SS read −120.0 ps (TNS −3,291 ps) and −80.5 ps at FF. Its worst
path was a current-ring read net of 910.9 ps: global placement had kept a
repair buffer of its own on the net, legalization had moved it 130 µm east of
the pin channel, and the net detoured through it to word registers that had
drifted toward their readers.

Stages
======

The stage lines of r14 are::

    place: 468 RAM read nets held unbuffered
    place: 1440 stream word registers at the mouths of their RAM pin channels
    place: worst slack max 2.22, tns 0, worst slack min 27.57
    cts:   hold buffers 513, slow setup wns -2.9 ps, fast hold wns 15.0 ps
    route: global route  slow setup -59.7 tns -5503.9 hold 24.9  fast setup 179.4 tns 0.0 hold -23.5
    route: 0 detailed-route violations, 0 antenna rounds
    eco:   routed  slow setup -60.4 tns -2440.9 hold 19.2  fast setup 201.7 tns 0.0 hold -24.1
    eco:   501 pin limits broken
    eco:   23 port buffers added

Detailed route ended with no violation after its fifth pass (17 violations
in the third and fourth). The wire length is 820 mm, against 481 mm in
release 1.1. On the extracted layout the ECO's timing repair resized 184
cells (182 to LVT), its hold repair added 112 buffers, and its repair of the
501 pins over the slew limit touched 255 nets; its own detailed route ended
with no violation::

    eco:   793 cells added or resized on 1535 nets, 0 detailed-route violations
    eco:   repaired  slow setup 0.8 tns 0.0 hold 19.2  fast setup 201.7 tns 0.0 hold 10.0

Sign-off
========

``signoff run`` inside ``make signoff`` judged the final database and gave
SIGNOFF FAIL with 25 checks passed and two failed, as the following table
gives. Lock, frozen, antenna, rebuilt, levels, faults and record had nothing
to judge in this clone. The project's checks had started (check-floorplan
passed) when the run was stopped to land the session's work, and the release
run was not started.

==============================================  ==================================================
Checks                                          Result
==============================================  ==================================================
size, structure, placement, crossings, equiv,   pass
design, grid, bench, coverage, rtl,
parasitics, electrical, macros, corners, lvs,
exceptions, constrained, sdc, power, gatesim,
routing, ir, mutants, drc, goals
slack                                           fail: setup −3.4 ps at SS in func,
                                                ``u_cur_ring.u_search_stream.buffer[114]`` to
                                                ``u_cur_ring.search_column[14]``, 4 of 19,282
                                                endpoints, −5.1 ps in all
clocks                                          fail: slew 108.8 ps at TT (at most 60) at 9 of
                                                9,321 clock pins, worst ``u_winner.valid_q[2]``
==============================================  ==================================================

The setup miss is on the pop side of the current ring, the path that the
ECO's estimate put at +0.8 ps. The clock-slew miss is new in release 2.0;
its cause was not read.

The final database holds 54,558 standard cells, 8,584 of them repair
buffers. ``runs/r14_layout.png`` is its picture, drawn by
``flow/layout_picture.py`` in the finish stage of r14 and copied from the
build: the current-ring logic (red) runs along the whole band under the
wall, away from its four RAMs at the west end.

Causes
======

The worst paths at global route are given in the following table.

==============================================  ==========  ==============================================
Path                                            Slack (ps)  Cause
==============================================  ==========  ==============================================
``u_sequencer.out_line[0]`` to                  −59.7       22 levels decode the compensation row masks
``u_ref_ring.compensate_uses[5]``                           from the sequencer's restart line in one
                                                            cycle, with 69 ps of clock skew against it
``u_sequencer.y[0]`` to                         −49.4       The same decode for the search masks
``u_ref_ring.search_select[24]``
``u_cur_ring.u_search_stream.buffer[235]`` to   −47.7       Pop side: the words sit at the pin channels
``u_cur_ring.search_column[5]``                             and the select logic near the readers
Winner results to the vector RAM pins (FF)      −22.8 hold  RAM clock pins late against the registers
==============================================  ==========  ==============================================

The 501 slew violations sit on the word registers of the reference ring,
whose outputs run from the pin channels to the select logic. Placing the
words at the channels moved the long nets from the 468 read nets to the
1,440 word outputs: 4,924 long-wire buffers (3,193 in the current ring), a
cell count of 53,949 after the clock tree against 50,184 in run r13, and
the longer wire.

Next
====

The select of each macro's pixel (two words, three pixels) belongs beside
the words, so that ten bits a macro and stream travel to the readers instead
of sixty. The row masks need a registered decode ahead of the restart. The
sizing choice is then taken again on that flow, with both settings placed.

Not checked
===========

The release run and the project's checks after check-floorplan.
