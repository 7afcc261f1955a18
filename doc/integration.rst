==================================
Harlech-TMS integration notes
==================================

1. Views
========

``make views`` writes the hand-off views of the final database into
``build/views``. They are listed in the following table.

=================================  ===============================================================
File                               Contents
=================================  ===============================================================
``tms.lef``                        Abstract: bounding box, pins, obstructions over the L only
``tms_slow.lib``, ``_typical``,    Timing models at SS, TT and FF, one session per corner, written
``tms_fast.lib``                   from the func SDC without its driving cell
``tms_slow.spef`` and the others   Parasitics extracted with the kit's rules, one set per corner
``tms.v``, ``tms_pg.v``            Final netlist, without and with supply pins
``tms_func.sdc``, ``tms_shift.sdc`` The block's constraints of each mode
``tms.gds``                        The streamed layout
=================================  ===============================================================

The SDC files source ``/opt/signoff/sdc.tcl`` for the mean clock arrival that
the port budgets count from, so the integrating flow needs that file too.

2. Outline and the notch
========================

The block is an L-shape. The notch in the north-east is kept free for the ISP
statistics block. The abstract gives the bounding box as its size, which keeps
cells and macros out of the notch, and its obstructions cover only the L, so
the neighbour may route over the notch on every layer. No supply strap of the
block crosses the notch.

3. Supplies
===========

VDD and VSS are pins on M9 straps. The block's own static drop is judged by
sign-off from those pins. Because the drop of the chip grid adds to it, the
chip must leave the block its share of the 3% limit.

4. Clock, reset and test
========================

``clk`` enters at the middle of the south edge. The block has one clock
domain and no asynchronous input, so it needs no synchronizer at its ports.
``rst_n`` is synchronous and must be held low for at least 16 cycles. In the
``shift`` mode ``scan_en`` is high and the sixteen chains run from
``scan_in[i]`` to ``scan_out[i]``. Each chain inverts, because the scan flops
have only an inverted output, so a pattern leaves a chain inverted when the
chain holds an odd number of flops.

5. Latency and the chroma path
==============================

Output pixel (x, y) leaves 3·L + 40 cycles after input pixel (x, y), where L
is the line period, for a stream without stalls. The chroma delay line of the
neighbouring block must match that figure. Stalls inside a line, a late
reference line and output back-pressure add to it cycle for cycle.
