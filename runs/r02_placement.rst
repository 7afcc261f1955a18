===================================
r02: first placements at SS
===================================

Runs
====

``make place`` (flow/synth.tcl to flow/place.tcl, 8 threads) was run on the
RTL of commits 93d253d, ffb87d2 and dcf00cc. Timing is at SS with the func SDC, ideal
clocks and parasitics estimated from placement, before the clock tree.

Findings
========

The first placement, at ``SEARCH_X`` = 6 with 58,970 synthesized cells,
ended at WNS −249 ps. Its worst path
took the reference write data from the input FIFO to the RAM pins through
1.34 ns of wire buffers along the RAM wall::

    u_ref_in.read_pointer -> ... wire18735 (BUFx16f) -> u_ref_ring.g_line[0].u_ram.u_macro/wd_in[4]
    1340.14 data arrival, 1091.00 required

Every line-RAM input is now registered beside its macro (commit ba61a79).
The next worst paths ran from the sequencer's line counter through the line
admission, about 30 gates, into the read-stream counters and the RAM address
registers (−160 ps at ffb87d2). Commit dcf00cc forms the line start from
flops only. The search accumulate, a 15-bit ripple behind the block restart,
was the other failing group (−41 ps) and is now carry-save (commit 06b3036).

The scan-enable net was unbuffered in the first runs, because repair_design
skips a net held by case analysis. place.tcl releases the case analysis only
around repair_design.

The figures of the runs are given in the following table.

=========  ========  ========  ===========  ===========  ==============
RTL        SEARCH_X  WNS (ps)  TNS (ps)     Hold (ps)    Placed cells
=========  ========  ========  ===========  ===========  ==============
93d253d    6         −249.1    −62,397      −6.7         not recorded
ffb87d2    4         −159.7    −29,405      −6.7         not recorded
dcf00cc    4         +27.75    0            −6.69        52,395
=========  ========  ========  ===========  ===========  ==============

At dcf00cc the placed block holds 52,395 standard cells (44,766 RVT and
7,629 LVT, 7,901.5 µm²), 5,221 taps and 14 RAMs. The outline is
432.864 x 270.540 µm with a notch of 144.288 x 90.180 µm, and utilization is
48.2% of the L-shaped core of 102,580 µm². The hold figure has ideal clocks
and no hold repair. Global placement left 5.5% of its tiles overflowed with
a weighted congestion of 1.03 to 1.05, because the logic clusters densely
in the south band and the east region.

Not checked
===========

No clock tree, hold repair or routing belongs to these runs.
