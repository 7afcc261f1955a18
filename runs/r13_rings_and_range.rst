==============================================
r13: line rings and the search range
==============================================

Run
===

Release 2.0 cuts the two line rings and then sets ``SEARCH_X`` by the sizing
rule: the two settings nearest 48,000 cells on the synthesized count plus
release 1.1's placement overhead (3,351) go through placement, clock tree and
hold repair, and the one whose count there comes nearest 48,000 is built.
``make trial-synth`` maps the RTL at ``SEARCH_X`` 4 to 8 into
``build/trial/x*``, and ``make cts FLOW_DIR=build/trial/xN/flow
TRIAL_SEARCH_X=N`` takes one setting through placement, scan stitching, clock
tree and hold repair. Cells are counted by unit with ``flow/flat_units.py``
in the flat netlists, with release 1.1's netlists of run r12 counted the same
way. The figures below are from the RTL of commit c63976d, except where a
ring arrangement is named.

Ring arrangements
=================

Four arrangements of the rings were placed before the last one was kept. All
pass the bench with a latency of 472 cycles at L = 144.

==  =====================================================  ==========  =================================
Id  Arrangement                                            Placed WNS  Cause of the worst paths
==  =====================================================  ==========  =================================
A   No registers beside the macros, two words a row,       −206.9 ps   Rows assembled from four or eight
    a landing select shared by both streams of a ring      (4)         macros before the word registers;
                                                           −170.0 ps   global placement put the selects
                                                           (5)         over the wall and legalisation
                                                                       moved one 160 µm, and the
                                                                       reference write data crossed from
                                                                       the south edge in one cycle
                                                                       (−69.2 ps)
B   Words held by macro beside the pin channels, a clock   −23.4 ps    Write port register shared by
    gate for each macro word, one write port register      (5)         eight macros; 1,590 hold buffers
C   B with one gate a word, write port registered once     −43.4 ps    Pop side: word and pixel select
    for each macro pair, requests free of the restart      (4)         from two counters feeding the
                                                                       row select; 1,886 hold buffers,
                                                                       most on scan inputs of the words
D   C with one-hot pop selects copied for each macro,      +2.8 ps     Weight recursion and the
    scan chains ordered by clock net (c63976d)             (5)         compensation row masks
==  =====================================================  ==========  =================================

The hold buffers of B and C sat on the scan inputs of the word registers. A
scan hop between two gated clocks has both gates and their buffers outside
the common clock path, and at FF the derate on that path took the slack of a
direct QN to SI connection below the 15 ps hold margin. ``flow/stitch.tcl``
now lets the flops of one clock net follow each other within each strip,
which brought the hold buffers at ``SEARCH_X`` = 5 from 1,886 to 508.

Trial synthesis
===============

The flat netlists of arrangement D at each setting, counted by unit, are
given in the following table with release 1.1 (r12) in the first column.
Counts are standard cells, without the 14 macros.

==========================  ==========  ========  ========  ========  ========  ========
Unit                        1.1, 4      2.0, 4    2.0, 5    2.0, 6    2.0, 7    2.0, 8
==========================  ==========  ========  ========  ========  ========  ========
u_search                    16,071      16,095    19,571    23,149    26,672    30,117
u_winner                    2,303       2,308     2,889     3,339     3,879     4,440
u_compensate                5,391       5,386     5,877     6,379     6,783     8,397
u_ref_ring                  11,271      4,335     4,345     4,329     4,356     4,328
u_cur_ring                  5,468       3,056     3,058     3,052     3,048     3,051
u_alias                     1,861       1,880     1,869     1,879     1,860     1,853
u_sequencer                 1,641       1,661     1,704     1,715     1,643     1,664
u_config                    1,217       1,198     1,158     1,205     1,221     1,214
u_vector_store              580         581       580       578       580       607
u_blend                     781         746       747       748       751       750
u_sobel_cur                 693         696       697       696       698       699
u_sobel_comp                511         529       524       515       515       508
u_ref_in                    671         670       663       683       648       668
u_luma_out                  388         379       388       388       388       388
u_luma_in                   298         295       295       298       310       311
other units, top, shared    294         284       285       293       326       305
total                       49,439      40,099    44,650    49,246    53,678    59,300
==========================  ==========  ========  ========  ========  ========  ========

The rings fall from 16,739 to 7,403 cells (−56%), the block from 49,439 to
40,099 at the same setting (−9,340). A step of ``SEARCH_X`` costs 4,400 to
5,600 cells. With release 1.1's overhead of 3,351 the settings give 43,450
(4), 48,001 (5) and 52,597 (6), so 5 and 4 are the two nearest 48,000, with 6
only 47 cells further than 4.

Placement, clock tree and hold repair
=====================================

Both settings went through ``make cts`` of commit c63976d. Setting 4 stopped
once in the legaliser after hold repair (DPL-0036, two repair buffers with no
site in reach) and was run again with the reach of the ECO (300 µm),
which c63976d carries; setting 5 ran with the default reach and needed no
more.

=======================================  ============  ============
Figure                                   Setting 4     Setting 5
=======================================  ============  ============
Synthesized cells                        40,099        44,650
Placed cells (``3_place``)               42,600        47,122
Cells after clock tree and hold repair   45,207        50,184
Distance from 48,000                     −2,793        +2,184
Overhead over synthesis                  5,108         5,534
Hold buffers                             674           508
Setup WNS at SS, placement               −1.7 ps       +2.8 ps
Setup WNS at SS, clock tree              +0.7 ps       +0.8 ps
Hold WNS at FF, clock tree               +14.6 ps      +15.0 ps
=======================================  ============  ============

``SEARCH_X`` = 5 comes nearest 48,000 and is built: 33 candidates, a search
range of ±5 pixels. The overhead is about 2,000 cells above release 1.1's,
mostly clock-tree cells for the eight gated word clocks (about 1,600 tree
cells against 1,000) and repair buffers on the RAM output nets, which now
reach two streams of two words each.

RAM inputs and outputs
======================

The registers that stay beside the macros are shown by the placed timing at
SS (setting 5, ``3_place``, ideal clocks), given in the following table.

==================================  ==============  ==============
Pins                                Reference ring  Current ring
==================================  ==============  ==============
``ce_in``                           +126.2 ps       +159.0 ps
``addr_in``                         +309.1 ps       +210.2 ps
``wd_in``                           +319.4 ps       +299.9 ps
``rd_out`` to the word registers    +493.3 ps       +82.9 ps
==================================  ==============  ==============

The utilization of the L-shaped core is 47.9% after placement
(``tests/check_floorplan.tcl``). ``flow/wall_density.tcl`` gives the cell
area over the row area in the 20 µm below the wall as 11.8% along the whole
wall, from 0.1 to 1.8% under the current ring to 41.6% under the east end of
the reference ring, against 14.1% over every row of the core.

Not checked
===========

The trial settings were not routed. ``SEARCH_X`` 6 to 8 were synthesized
and simulated (bench 11 of 11 at each, latency 472) but not placed. The
overhead of setting 4 at the clock tree is from a run at 8 threads after the
legaliser fix, and that of setting 5 from a run at 8 threads before it; the
fix moves no cell unless the default reach fails.
