======================================
r01: trial synthesis and SEARCH_X
======================================

Run
===

``flow/synth.tcl`` (Yosys, SS Liberty of RVT and LVT, delay-driven ABC mapping
at 1,176 ps) was run on the full RTL at three settings of ``SEARCH_X``, with
the default of ``rtl/tms.sv`` changed in a copy of that file under build/.
The first pair of runs used commit 93d253d, the second commit ba61a79.

Findings
========

At commit 93d253d the reference ring mapped to 15,948 cells against a plan of
4,000. The row select rotated all eight macro words with a 480-bit indexed
part select, which Yosys builds as a general barrel shifter. Commit ba61a79
selects each row's slot with an 8:1 word mux and also registers every
line-RAM input beside its macro. The reference ring then mapped to 11,947
cells. It is still above the plan, because the read streams buffer three
words of every row and each wrapper holds 72 input and output flops.

The cells by unit of the mapped netlist (``1_synth_units.rpt``) are given in
the following table.

=================  ===========  ===========  ===========  ===========
Unit               93d253d, 4   93d253d, 8   ba61a79, 4   ba61a79, 6
=================  ===========  ===========  ===========  ===========
Search             13,483       25,170       13,483       19,181
Winner             2,407        4,485        2,407        3,417
Compensation       4,611        6,884        4,611        5,617
Reference ring     15,957       15,948       11,947       11,947
Current ring       5,730        5,724        6,084        6,084
Other units        9,152        9,136        9,151        9,134
Total              51,340       67,347       47,683       55,380
=================  ===========  ===========  ===========  ===========

Decision
========

Placement adds repair, clock and hold buffers to the synthesized count, so
the placed count lies above these figures. ``SEARCH_X`` = 4 comes nearest
the 48,000 placed cells of the plan and is the built setting from commit
ffb87d2 on. The accepted range is 4 to 8, and throughput is one pixel per
cycle at every setting. The test cases follow the setting of ``rtl/tms.sv``.

Not run
=======

No placement was made at 8, and none at 4 before this decision.
