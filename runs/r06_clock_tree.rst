=================================================
r06: clock tree below the gates, slew and skew
=================================================

Runs
====

Every run started from the scan-stitched placement of r04
(``build/run3/3_scan.odb``, frozen RTL 0946162) and built the clock tree
alone, without timing repair. The first runs measured the tree with
placement estimates at SS (clock wire on M5), the later ones with
``tests/clock_tree_report.tcl`` for skew and with a global route for slew.
The baseline is the routed block of r04, measured with the same report on
its extracted parasitics.

Cause
=====

In r04, 235 pin edges of the tree were over 60 ps at TT (worst 149.6 ps at
the input of ``clkbuf_leaf_2_clock_pipe[3]``), and every one lay below a
clock gate. Placement spreads a unit's registers wide (the compensation
gate's 1,006 sinks over 274 x 29 µm, the gradient gate's 263 over
190 x 15 µm), and the tree builder joined sinks far apart on one net despite
its cluster diameter of 40 µm::

    209.1 um  clknet_leaf_7_clock_pipe[3]   20 loads  BUFx8
    187.8 um  clknet_leaf_4_clock_pipe[4]   20 loads  BUFx8
    161.1 um  clknet_2_0__leaf_clock_pipe[3] 11 loads BUFx12f  149.6 ps at TT

The nets that feed the leaf clusters of the ungated tree were the second
group, 100 to 155 µm long with 7 to 22 loads and 60 to 84 ps at TT.

Trials
======

The following table gives each trial and what it showed. Figures are
placement estimates at SS unless the column says otherwise.

=====  ======================================================  ==========================================
Run    Change                                                  Result
=====  ======================================================  ==========================================
p1     Clusters of 12 within 25 µm                             still 218 µm leaf nets, 27 nets over 80 µm
p2     Gates cloned by sink cluster (parts of at most 100 µm)  no gated net over 80 µm
p3     Gates as macro sinks clustered within 50 µm             no change on the ungated tree
p4     Buffers every 50 µm in the tree                         29 nets over 80 µm, worst 112.8 ps
p5     Two levels of sink clustering                           identical to p3
p6     Every long net split between clones of its driver       cascaded to the root (193 µm net)
p9     ``configure_cts_characterization -max_slew 60``         identical to p4
pa     Drivers over 50 ps upsized, three rounds                worst 110 ps became 125 ps above them
pd     r04's settings, skew report                             199 ps over all registers
pe     Gates cloned, skew report                               110 ps over all registers
pb     Gates cloned, global route with clock on M4-M7          114 ps at TT, 283 pin edges over 60 ps
pb     Same tree, global route with clock on M6-M7             79 ps at TT, 117 pin edges over 60 ps
pf     pb on M6-M7 with twin buffers and port buffers          72.8 ps at TT, 2 pin edges over 60 ps
=====  ======================================================  ==========================================

The tree builder's cluster diameter, its buffer distance and its slew
characterization did not shorten the long nets, so the fix is made around it
in ``flow/cts.tcl``:

- Each clock gate is cloned for every part of its sinks, halved at the middle
  of the longer side until a part spans at most 100 µm, and each clone stands
  at the middle of its part. The seven gates became 29.
- The tree is estimated and routed on M6 and M7, whose resistance per µm is
  about 40% below that of M4 and M5.
- A buffer whose loads exceed 50 ps at SS gets a twin on the same input, and
  each takes the half of the loads on its side. The level keeps its depth, so
  the branches keep their delay. Larger drivers (pa) made the nets above them
  slower and were left out.
- A gate whose loads exceed 50 ps takes the next size.
- The clock port gets a buffer at the pin and a second one by the roots,
  because the roots stood up to 140 µm from the pin.

Skew could not be judged on placement estimates: the ungated tree read 86 to
116 ps of skew in every trial, where r04's routed tree gave 42 ps for the
same registers. The routed figures of the next full run decide it.

Before the change
=================

The following table gives the r04 tree by gate on its extracted parasitics
(``tests/clock_tree_report.tcl``, rising arrival in ps).

=====================  =====  ======  ======  =======  =======
Gate                   Sinks  SS min  SS max  SS skew  FF skew
=====================  =====  ======  ======  =======  =======
(no gate)              3,832  276.7   318.5   41.8     35.4
g_gate_pipe[0]         389    297.4   322.5   25.1     17.1
g_gate_pipe[1]         110    297.5   308.2   10.6     8.9
g_gate_pipe[2]         226    229.9   310.3   80.4     59.9
g_gate_pipe[3]         1,006  258.5   318.7   60.2     57.0
g_gate_pipe[4]         263    281.7   314.3   32.6     32.0
g_gate_pipe[5]         460    284.0   304.0   20.0     22.1
u_gate_search          2,758  268.9   286.8   17.8     14.2
All registers          9,044  229.9   322.5   92.6     75.7
=====================  =====  ======  ======  =======  =======

Not checked
===========

The trials built the tree without the timing repair that follows it, and
their slews come from placement estimates or a global route, not from
extraction. The hold-buffer count of each tree was not measured.
