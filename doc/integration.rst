=============================
Harlech-TMS integration notes
=============================

1. Block and views
==================

The block ``tms`` is the temporal moiré suppressor of one image pipe. It is a
flat hard macro on the ASAP7 kit without SLVT cells and holds fourteen RAMs.
The chip instantiates it twice, once per pipe. Its function is given in the
specification and its ports in the interface specification.

``make views`` writes the hand-off views from the final database into
``build/views`` and reads them back. OpenROAD reads the abstract, the netlist
and a SPEF together, OpenSTA and Yosys read each Liberty file, and KLayout
reads the GDS against the size in the abstract. The views of the run r22
layout, which are those of release 2.0, passed all eight readback steps, as
those of release 1.1 (run r11) had. The views are listed in the following
table. Bus ports are buses in each view (``s_axis_ref_tdata[29:0]``), as in
the RTL.

============================  ==================================================
View                          Use
============================  ==================================================
``tms.gds``                   Layout for the chip's GDS, DRC and LVS. The RAMs
                              are empty cells, because the kit has no layout
                              for them.
``tms.lef``                   Abstract for placement and routing (section 8)
``asap7_tech_overlap.lef``    The kit's technology LEF with an OVERLAP layer,
                              read in place of the kit's file with ``tms.lef``
``tms_slow.lib``              Timing model at SS (0.63 V, 100 °C)
``tms_typical.lib``           Timing model at TT (0.70 V, 25 °C)
``tms_fast.lib``              Timing model at FF (0.77 V, 0 °C)
``tms.v``                     Netlist of the logic cells, for simulation and
                              for timing the block flat
``tms_pg.v``                  Netlist of all cells with their supply pins,
                              taps and fill included, for LVS
``tms_*.spef``                Parasitics of the routed block for timing
                              ``tms.v``, under the names slow, typical and
                              fast (section 9)
``tms_func.sdc``              Constraints of the functional mode
``tms_shift.sdc``             Constraints of the scan shift mode
============================  ==================================================

The two SDC files carry the port budgets as numbers (section 4) and read no
other file. The Liberty files give VDD and VSS as supply pins.

2. Outline and pins
===================

The outline of run r04 is an L in a bounding box of 432.864 x 270.540 µm,
fixed at RTL freeze. The north-east notch of 144.288 x 90.180 µm is left for
the ISP statistics block, and its inner corner lies at (288.576, 180.360) µm
from the lower-left corner of the box. No row, cell, wire, via, supply strap,
pin or fill of the block lies in the notch.

The signal pins were read from the final database of run r04 and are listed in
the following table. Positions are pin centres along the edge, from the
lower-left corner of the box in R0. Within a group the pins follow their names
in dictionary order (``tdata[0]`` first), from south to north on the west and
east edges and from west to east on the south edge. Each pin is 0.024 µm wide
and reaches 0.384 µm into the block.

================================  ====  =====  =====  =====================
Group                             Bits  Side   Layer  Position (µm)
================================  ====  =====  =====  =====================
``s_axis_luma_*``                 15    West   M4     y 8.076 to 94.812
``scan_in``                       16    South  M5     x 12.492 to 86.940
``s_axis_ref_*``                  34    South  M5     x 105.900 to 204.924
``clk``, ``rst_n``, ``scan_en``   3     South  M5     x 214.428 to 218.412
``scan_out``                      16    South  M5     x 297.612 to 418.812
``m_axis_luma_*``                 14    East   M4     y 12.780 to 85.308
================================  ====  =====  =====  =====================

The north edge and the two edges of the notch hold no pin, and the output pins
lie well below the notch. The pins of the west and east edges are on M4, whose
tracks are horizontal, and those of the south edge on M5, whose tracks are
vertical. The supply pins are described in section 7.

3. Clock, reset and latency
===========================

The block has one clock pin, ``clk``, at the middle of the south edge, and no
asynchronous crossing. All ports are synchronous to ``clk``, so none needs a
synchronizer in the chip. The clock runs at 850 MHz (1.176 ns) in the
functional mode and at 100 MHz (10 ns) in the scan shift mode.

``rst_n`` is synchronous, active low, and must stay low for at least 16 cycles
of ``clk``. Let edge n be the first rising edge that samples it low and edge m
the first that samples it high again. Up to edge n + 2 an input beat may still be
transferred and is discarded, and an output beat may still be transferred and
is the next pixel of the stream. The ``tready`` outputs and
``m_axis_luma_tvalid`` are low from after edge n + 2 to after edge m + 2, and
edge m + 3 is the first at which a beat can be transferred. The configuration
registers return to their reset values, and both inputs drop beats until their
next start of frame (interface specification, section 5).

Without stalls, output pixel (x, y) leaves 3·L + D cycles after input pixel
(x, y) was taken, where L is the line period in cycles and D = 40. D is the
same in release 1.1 and release 2.0, and at every ``SEARCH_X`` from 4 to 8, so
the chroma delay line set for release 1.1 serves release 2.0 unchanged. The
testbench's workload run at one pixel per cycle measured 472 cycles at
L = 144 in the sign-off of run r04 and again in those of runs r14 and r15,
where the goal ``latency_d_cycles`` holds D at exactly 40. Release 2.0 keeps
the search range of release 1.1 (``SEARCH_X`` = 4, run r15). The chroma delay line beside
the block must be set to 3·L + 40 cycles. A gap inside a line, a late reference line or output
back-pressure adds to the latency cycle for cycle. The source must leave at
least 16 idle cycles between the last pixel of a line and the first of the
next.

The system writes each output frame back to memory and sends it as the
reference frame of the next frame configured as filtered. A filtered frame
whose width or height differs from the frame before it is output as
pass-through, and its reference frame, the previous output at the old size,
must still be sent: the block takes and discards it, and the next frame
waits at its start until that reference frame has started (interface
specification, sections 4 and 6).

4. Port timing
==============

The specification gives each port a budget outside the block, counted from the
clock edge as it reaches the block's registers. The hand-off SDC files give
these budgets as delays from the clock edge at the ``clk`` pin. An input gets
the late register latency added for ``-max`` and the early latency for
``-min``, and an output has them subtracted. The figures hold at SS (0.63 V,
100 °C) with propagated clocks, 5% OCV and the extracted parasitics of the run
r22 layout (release 2.0). The register nearest the mean sees the clock
398.645 ps late and 341.783 ps early in the functional mode
(``u_search.g_dy[2].g_dx[3].column_carry[7]``), and 395.679 ps late and
344.590 ps early in shift (``u_config.shift_cost[2]``). Both files set the clock
propagated, because the figures hold only with the block's routed clock tree.

The budgets and the resolved delays are given in ps in the following table.
The minimum budget is 0 for all ports.

======================================  ======  ============  ============
Ports                                   Budget  SDC ``-max``  SDC ``-min``
======================================  ======  ============  ============
Luma inputs and ``m_axis_luma_tready``  470     868.645       341.783
Reference inputs                        640     1,038.645     341.783
``rst_n``, ``scan_en``, ``scan_in``     470     868.645       341.783
All outputs                             530     131.355       −341.783
All inputs, shift                       3,000   3,395.679     344.590
All outputs, shift                      3,000   2,604.321     −344.590
======================================  ======  ============  ============

Each input reaches a register through at most the select of its skid buffer,
and each output leaves a register directly.

5. Configuration
================

Configuration arrives in-band on ``s_axis_luma``, on beats with ``tuser[1]``
high. A packet is a run of such beats ended by ``tlast``. Its first beat holds
a register address, and each following beat writes the next register from that
address. The thirteen registers at 0x0 to 0xC hold the frame width and height,
the pass-through bit, the recursion gain, three shifts and the nine curve
nodes. Values out of range are clamped. Each data beat writes a shadow
register, and the shadow set applies at the next start of frame in the stream.
Packets are not forwarded to the output. After reset the registers describe a
pass-through frame of 3,840 x 2,160 pixels. The interface specification gives
the packet rules in section 2.2 and the register map in section 3.

6. Scan
=======

In the shift mode ``scan_en`` is high and ``clk`` runs at 100 MHz. The 8,685
flops of the run r22 layout (release 2.0) form 16 chains from ``scan_in[i]`` to
``scan_out[i]``, stitched by placement. The flops are of the SDFH family,
which has only the inverted output QN, so each flop inverts. The flop at
position k of a chain, counted from 1 at ``scan_in``, holds the bit shifted in
inverted k − 1 times. The chain lengths are given in the following table.

========  =====  ===================
Chains    Flops  Bit at ``scan_out``
========  =====  ===================
0 to 12   543    Inverted
13 to 15  542    As shifted in
========  =====  ===================

The budget of ``scan_en``, ``scan_in`` and ``scan_out`` in shift is 3.0 ns of
the 10 ns period (section 4). Both SDC files hold ``scan_en`` constant by case
analysis, so they time the shift paths but not the change of ``scan_en``
itself. The Liberty models leave ``scan_en`` free and carry its setup and hold
arcs.

7. Supplies
===========

In the abstract of run r04, VDD and VSS are pins on M9, 20 straps each,
1.6 µm wide at a pitch of 21.6 µm. The first VSS strap starts at x = 2.28 µm
and the first VDD strap at x = 4.28 µm. The straps run from y = 1.071 µm to
269.469 µm in the west two thirds and end at y = 179.360 µm under the notch,
so none crosses it.

The static IR drop of the block, measured by the sign-off of run r22 from the
M9 pins at TT (0.70 V) with the workload's 71.0 mW, is given in the following
table. The drop of the chip's grid up to those pins adds to it, so the chip's
grid may take at each instance only what is left of the 3% per rail.

====  ==================  ======================
Rail  Block (run r22)     Left for the chip grid
====  ==================  ======================
VDD   1.88% (13.2 mV)     1.12% (7.8 mV)
VSS   1.71% (12.0 mV)     1.29% (9.0 mV)
====  ==================  ======================

8. Placement in the chip
========================

8.1 The notch
-------------

The abstract gives the bounding box as its SIZE and the L as an obstruction on
a layer of type OVERLAP, which defines the outline of a macro in LEF 5.8. Its
other obstructions cover only the L, so the chip may route over the notch on
every layer. No supply strap of the block crosses the notch.

The kit's technology LEF has no OVERLAP layer. The views therefore include
``asap7_tech_overlap.lef``, the kit's technology file with that layer added,
and the chip must read it in place of the kit's file. With the kit's file,
OpenROAD drops every obstruction of the block (warning ODB-0176).

In OpenROAD 26Q2, detailed placement and ``check_placement`` honour the
outline for standard cells, so chip cells may be placed in the notch.
``check_placement`` does not report a block over another block, and
``place_macro`` compares bounding boxes and refuses a block in the notch
(MPL-0041). The statistics block is therefore placed with ``place_inst`` or as
a fixed DEF component, and the chip must compare the outlines of its blocks
itself.

``make notch-trial`` places the block in R0, MY, MX and R180 with a stand-in
or chip buffers in each notch, compares the outlines, checks the placement and
routes into the notch without overflow. In run r05 all 68 nets of the trial
were routed with no global routing overflow. Only global routing was run on
the mirrored placements, so the pin positions of a mirrored block against the
chip's tracks were not checked.

8.2 Orientations
----------------

Each of the two instances may take any of the orientations in the following
table, and run r05 placed the block in all four. In each of them the notch
stays at a corner of the box, the notch edges stay free of pins, and the M4
pins stay on vertical edges and the M5 pins on horizontal ones, so that
routing reaches each pin along its layer's direction. R90 and R270 would put
the M4 pins on horizontal edges and the M5 pins on vertical ones. They are not
used and were not tried.

===========  ==========  =======  ======================  ======================
Orientation  Notch       Luma in  Reference, clock, scan  Output
===========  ==========  =======  ======================  ======================
R0           North-east  West     South                   East, below the notch
MY           North-west  East     South                   West, below the notch
MX           South-east  West     North                   East, above the notch
R180         South-west  East     North                   West, above the notch
===========  ==========  =======  ======================  ======================

Two instances side by side in R0 (west) and MY (east) have their outputs
facing each other and their notches next to each other. In the reverse order
the luma inputs face each other and the notches lie at the outer corners.

Mirroring moves the pins against a grid counted from the lower-left corner of
the placed instance. In R0 the pin centres lie at 0.012 µm plus a multiple of
0.048 µm from that corner. The pins of the south edge move to 0.036 µm plus a
multiple of 0.048 µm in MY and R180, and the pins of the west and east edges
to a multiple of 0.048 µm in MX and R180. The chip must place each instance so
that these positions fall on its M5 and M4 tracks.

9. Timing models against the block
==================================

``make views`` compares the slow model with the block at SS. The block was
timed by OpenROAD on the run r22 database with its extracted parasitics,
propagated clocks and 5% OCV, once with the flow's constraints and once with
``tms_func.sdc``, which gave the same figures. The model was timed by OpenSTA
with ``tms_func.sdc`` in a separate top level. The following table gives the
worst port of each group, as slack or arrival in ps, and the model's figure
less the block's.

===========================  ========================  ======  ======  ==========
Arc                          Port                      Block   Model   Difference
===========================  ========================  ======  ======  ==========
Luma input setup slack       ``s_axis_luma_tvalid``    186.75  224.69  +37.94
Reference input setup slack  ``s_axis_ref_tvalid``     109.24  142.02  +32.78
Luma output setup slack      ``m_axis_luma_tdata[3]``  354.38  360.22  +5.84
Luma output clock to output  ``m_axis_luma_tdata[3]``  655.26  649.42  −5.84
===========================  ========================  ======  ======  ==========

The model's input setup checks are 33 to 38 ps optimistic (32 to 33 ps on
the run r11 layout of release 1.1), because
OpenSTA's ``write_timing_model`` sets the derates aside while it builds the
model. On the run r04 layout, with the derates removed, the block gave 253.23
and 124.80 ps against the model's 255.09 and 126.62 ps, within 1.9 ps. Clock to
output stays within 6 ps. A chip that times the block through the model
should count its input setup slack at SS about 38 ps lower, or time ``tms.v``
with its SPEF instead.

The three SPEF files come from one extraction, because the kit's extraction
rules hold one RC corner. Only the cells differ between the corners. The RAMs
have a typical view only, so any figure that rests on a path through a RAM is
an estimate. No path in the table passes a RAM.

10. Not checked
===============

The following was not run or not checked.

- Detailed routing of the chip around the mirrored placements of run r05. The
  pin positions of a mirrored block against the chip's tracks were not
  checked, and no detailed router was seen to read the OVERLAP layer.
- Global placement of chip cells around the blocks in run r05.
- The connection of the block's supply pins to a chip grid in run r05.
- ``tms_pg.v``, which no tool of ``make views`` reads.
- Hold at the ports in the model against the block. The comparison has setup
  and clock-to-output rows only.
- The SYMMETRY of the abstract. It has no SYMMETRY statement, which by LEF
  allows R0 only, and OpenROAD 26Q2 placed MY, MX and R180 without complaint
  in run r05. Other tools did not read the abstract.
