=====================================
Harlech-TMS temporal moiré suppressor
=====================================

1. Design
=========

The temporal moiré suppressor (TMS) filters the luma of a camera image pipe
against the previous filtered frame. For every block of 8 x 4 pixels it finds
the best-matching block of the reference frame by a full search of the sum of
absolute differences (SAD). It then fetches each motion-compensated pixel with
its 3 x 3 neighborhood, estimates the risk of aliasing from the temporal
difference, both gradients and the block cost, and blends current and
compensated luma with a per-pixel weight. The result leaves on the output
stream and is written back to memory by the system as the next reference.

The block is one flat hardened level ``tms`` with top module ``tms``. It runs
on one clock at 850 MHz, takes one 10-bit pixel per cycle and handles lines of
up to 4,096 pixels. It is built on the ASAP7 kit with the SLVT cells removed,
so only RVT and LVT cells are used. The chip instantiates the block twice, once
per image pipe, and nothing in the block depends on its placement.

The horizontal search range is the parameter ``SEARCH_X``, which may be set
from 4 to 8. The search has (2 · ``SEARCH_X`` + 1) · 3 candidates. The built
design uses 4, with 27 candidates, because that setting came nearest the
planned 48,000 placed cells after placement, clock tree and hold repair on
the final flow: 46,633 cells at 4 and 50,659 at 5 (run r15). Release 1.1 used
4 as well. On the flow of run r13, before the stream words were placed at the
RAM pin channels and the clock-tree passes were reworked, setting 5 came
nearest (45,207 and 50,184 cells), and runs r13 and r14 were built at 5.

The outline of section 6 is fixed. The RTL of release 1.1 was frozen at commit
0946162. Release 2.0 changes the line rings (section 4.6) and the search
range. Every later RTL change needs a reason from a report, a review or a
failing test.

2. Function
===========

2.1 Frames
----------

A frame is W pixels wide and H lines high, with W a multiple of 8 from 64 to
4,096 and H a multiple of 4 from 8 to 4,092. Both are set by configuration
registers (see the interface specification, section 3). In the formulas below
``cur(x, y)`` is the current frame and ``ref(x, y)`` the reference frame.
Accesses outside the frame replicate the edge pixels::

    curE(x, y) = cur(clamp(x, 0, W-1), clamp(y, 0, H-1))
    refE(x, y) = ref(clamp(x, 0, W-1), clamp(y, 0, H-1))

All divisions are written as shifts. ``>>>`` is an arithmetic shift of a
signed value, which rounds towards minus infinity.

2.2 Search
----------

Block (bx, b) covers columns 8·bx to 8·bx + 7 and lines 4·b to 4·b + 3. Each
candidate (dx, dy) has dx from −``SEARCH_X`` to ``SEARCH_X`` and dy from −1
to 1. Its cost is the 15-bit sum over the 32 pixels of the block::

    SAD(dx, dy) = sum |cur(x, y) - refE(x + dx, y + dy)|

The rank of a candidate is its position, counted from 0, in the list of all
candidates sorted by ``|dx| + |dy|``, then by dy and then by dx, each ascending.
The candidate (0, 0) has rank 0. The winner is the candidate with the smallest
pair (SAD, rank) in lexicographic order. The winner gives the block vector
(dx, dy) and the block cost, which is its SAD.

2.3 Compensation and gradients
------------------------------

Output pixel (x, o) uses the vector (dx, dy) and the cost of block
(x >> 3, o >> 2). The compensated pixel and the two 3 x 3 neighborhoods are::

    comp    = refE(x + dx, o + dy)
    C[j][i] = refE(x + dx + i, o + dy + j)      i, j in -1, 0, 1
    P[j][i] = curE(x + i, o + j)

The Sobel magnitude of a neighborhood M is::

    gx  = (M[-1][1] + 2·M[0][1] + M[1][1]) - (M[-1][-1] + 2·M[0][-1] + M[1][-1])
    gy  = (M[1][-1] + 2·M[1][0] + M[1][1]) - (M[-1][-1] + 2·M[-1][0] + M[-1][1])
    mag = min(1023, |gx| + |gy|)

The current gradient is ``gc = mag(P)`` and the compensated gradient is
``gm = mag(C)``.

2.4 Alias estimator
-------------------

The curve argument combines the absolute temporal difference, the block cost
per pixel and both gradients with three programmable shifts::

    td  = |cur - comp|
    bc  = cost >> 5
    arg = min(1023, (td >> SHIFT_T) + (bc >> SHIFT_C) + ((gc + gm) >> SHIFT_G))

The curve has eight segments of 128 argument steps between nine programmable
nodes, each from 0 to 256::

    seg = arg >> 7
    w   = NODE[seg] + (((NODE[seg+1] - NODE[seg]) · (arg & 127)) >>> 7)

The weight is smoothed along the output line by a first-order recursion with
gain 2^−k, where k = ``GAIN`` is from 0 to 7. The state s carries eight
fraction bits below the weight step of 1/256, so it is a 17-bit value from 0 to
65,536. With ``Wx = w(x) << 8``::

    x = 0:   s = W0
    x > 0:   s = s + ((Wx - s) >>> k)
    b = (s + 128) >> 8

The recursion restarts at the first pixel of every line. Eight fraction bits
are the fewest with which s settles within half a step of w at k = 7 from
below, so b equals w once the weight has been constant long enough. From above,
s reaches w exactly.

2.5 Blend
---------

The output pixel is the compensated pixel plus the weighted difference,
rounded half up and clamped::

    d   = cur - comp
    out = clamp(comp + ((b · d + 128) >>> 8), 0, 1023)

A weight of 256 gives the current pixel and a weight of 0 the compensated one.

2.6 Pass-through frames
-----------------------

A frame configured as pass-through reads no reference frame and gives
``out = cur``. The first frame after reset is pass-through unless a
configuration packet clears the bit before it, because the reference ring then
holds no valid lines.

The reference frame of a filtered frame is the output of the frame that
started before it, pass-through frames included, and so has that frame's
width and height. A frame configured as filtered whose width or height
differs from that of the frame before it is therefore output as a
pass-through frame, with the same timing as any other frame. Its reference
frame is still taken with the old size and discarded without being written to
the reference ring, and the frame does not wait for it. A filtered frame of
the new size that follows it is filtered against its output. A filtered first
frame after reset takes a reference frame of its own size.

3. Line schedule and latency
============================

3.1 Lines in flight
-------------------

While input line y arrives, output line y − 3 leaves, column for column in the
same cycles. The search for block row b runs while line 4·b + 3 arrives,
because it needs all four lines of the block. Its vectors serve output line
4·b at once and are stored for output lines 4·b + 1 to 4·b + 3, which leave
during input lines 4·b + 4 to 4·b + 6.

Output pixel (x, y) therefore leaves exactly 3·L + D cycles after input pixel
(x, y) was transferred, where L is the line period and D is a constant. D is
set by the first pixel of a block, whose vector is ready only after the last
column of the block has been searched. It must not exceed 48 cycles.

The parts of D are given in the following table. The testbench measures the
sum in its workload run, which gives a latency of 472 cycles at L = 144 and
so D = 40 (commit dcf00cc).

======================================================  ======
Step                                                    Cycles
======================================================  ======
Input register, buffer and line admission               5
Compensation stream behind its input pixel              18
Window alignment and the two select stages              3
Sobel magnitudes                                        3
Curve argument, segment, interpolation, recursion       8
Blend multiply, rounding and output register            3
D                                                       40
======================================================  ======

The compensation stream runs 18 cycles behind the input, because the vector
of block bx leaves the search (4 cycles) and the winner (3 cycles) 16 cycles
after column 8·bx arrives, and the reference window must be filled with
``SEARCH_X`` + 1 columns ahead of the first column. The same delay serves
every ``SEARCH_X`` up to 8. The winner compares groups of four with one
register a level, so its three stages hold up to 64 candidates (51 at
``SEARCH_X`` = 8).

D is an interface figure. The neighbouring block delays chroma by a fixed
amount that matches 3·L + 40, so D = 40 is kept at every ``SEARCH_X`` and in
every release. The goal ``latency_d_cycles`` of ``signoff/tms.toml`` pins the
measured latency beyond three lines to exactly 40 cycles. The workload run
gives 472 cycles at L = 144 for ``SEARCH_X`` = 4 to 8 (run r13).

3.2 Advance
-----------

The pipeline moves as a whole on a registered advance signal, which enables
the clock gates. Advance is low in a cycle only when a line is in progress and
its next pixel is not yet in the input buffer, or when the output buffer could
not take every pixel still in the pipeline. Between lines the pipeline keeps
moving, so the work of a line finishes in the gap that follows it. Every count
of cycles in this specification counts advanced cycles.

A gap inside a line, a late reference line or output back-pressure therefore
adds to the latency of the following pixels, cycle for cycle. The latency is
constant for a stream whose line period stays the same and that is not
stalled.

3.3 Line gap and admission
--------------------------

A line starts no earlier than 17 cycles after the last pixel of the previous
line was taken, so at least 16 idle cycles lie between them. A 4K60 line leaves about 2,450 idle cycles at 850 MHz. The
input register and a four-entry buffer hold up to five beats ahead of the
line start. A line of a
filtered frame at y ≥ 3 starts only when reference lines 0 to min(y + 1, H − 1)
of its reference frame are complete. The line then starts at most 4 advanced
cycles after the last beat of the last of those lines is taken, which passes
the two-entry reference buffer, the ring write and the registered readiness.
On the last line of a block row the search streams restart first and take
``SEARCH_X`` pops from ⌈(``SEARCH_X`` + 1)/3⌉ words read one every three
cycles, so that line starts at most 3·⌈(``SEARCH_X`` + 1)/3⌉ + 8 cycles after
the beat (14 at ``SEARCH_X`` = 4). When a line may not start, the block
holds it in its input buffer, and ``s_axis_luma_tready`` falls once that buffer
is full.

3.4 End of frame
----------------

The last three output lines of a frame are flushed on a timer. With L the
number of cycles from the start of line H − 2 to the start of line H − 1, the
flush lines start L, 2·L and 3·L cycles after the start of line H − 1 and give
output lines H − 3 to H − 1 with the timing that input lines H to H + 2 would
have given. Latency therefore stays constant to the last pixel.

A following frame of the same width overlaps the flush as the lines inside a
frame do. Its line k, for k from 0 to 2, starts no earlier than flush line k,
and its line 3 no earlier than 4·L after the start of the old line H − 1. The
current ring, the vector store and the output then never hold more than they
do inside a frame. A following frame of another width starts no earlier than
4·L after the start of the old line H − 1, when the flush has ended, and in
that cycle if its first pixel is waiting.

3.5 Configuration in flight
---------------------------

Configuration packets write shadow registers. The shadow set is copied to the
input side when the first pixel of a frame is taken, and that copy travels
with the frame. The output side (compensation, alias estimator, blend,
pass-through select and output framing) takes it when output line 0 of the
frame begins. The last three lines of the old frame, which leave during the
first lines of the new one, keep the old values.

4. Memories
===========

4.1 Macros
----------

The block holds fourteen single-port macros, listed in the following table.

==============  ====================  =====  ==========================================
Group           Macro                 Count  Contents
==============  ====================  =====  ==========================================
Current ring    ``fakeram7_2048x39``  4      Lines y − 1 to y − 4, three pixels a word
Reference ring  ``fakeram7_2048x39``  8      Seven complete reference lines and one being filled
Vector store    ``fakeram7_256x32``   2      Vector and cost of each block of one block row
==============  ====================  =====  ==========================================

A line word holds pixels 3·k to 3·k + 2 in bits 9:0, 19:10 and 29:20. Bits
38:30 are written as zero and not read. A line of 4,096 pixels uses 1,366
words. A vector word holds dx in bits 4:0 and dy in bits 6:5, both in two's
complement, and the cost in bits 21:7. Block bx lies in macro bx >> 8 at
address bx & 255.

4.2 Access phases
-----------------

Every access pattern keeps each macro within one access a cycle. A modulo-3
counter of advanced cycles, which only reset clears, gives each stream a fixed
phase, as the following table shows. Because no line or frame restarts the
counter, two streams that start at different column offsets never meet on one
macro.

==================  ==========================  =====================================
Ring                Stream                      Phase
==================  ==========================  =====================================
Current             Write of the incoming line  0
Current             Search read                 1
Current             Gradient read (3 x 3)       2
Reference           Search read                 1
Reference           Compensation read           2
Reference           Write of the arriving line  Any cycle, to the slot being filled only
==================  ==========================  =====================================

Each read stream buffers its words, fetches ahead of use and is filled before
its line starts. The phase offset of zero to two cycles is absorbed by those
buffers and is counted in D.

A read is issued in the stream's phase and drives the macro directly, without
a register beside it. The macro's output is valid only in the cycle after the
read, and the stream takes it in that cycle into a word register beside the
pin channel. The landing runs on the ungated clock, so a stall in that cycle
does not lose the word. A word is therefore usable two cycles after its read
(U = 2). A stream restarts only once the reads of its line are all issued, so
no read falls in a restart cycle, and the first read of a line reads the slots
of that line (in the reference ring a superset of them in the cycle after the
restart, as below).

Each stream holds two words of every macro of its ring, in registers beside
the macro's pin channel, and each row then selects its macro. The count of
two follows from the pops. Pops take one pixel a cycle and three pixels a word,
so the next word is needed three cycles after a word starts. A word is
released in the cycle of its last pop, and a read may issue in that cycle. It
then waits up to two cycles for its phase. With S words the read of word k + 1
can issue once word k + 1 − S is done and issues no later than
t − 3·(S − 2) + 1, where t is the first pop of word k. It must be usable at
t + 3, so S = 2 needs U ≤ 2 and S = 3 needs U ≤ 5. A stream is primed, and a
line may start on it, when two words are landed, or one is landed and the
next is in flight, or the rest of the line is landed.

The pixel of each macro is selected beside its words, by one-hot selects
copied for each macro. In the current ring that pixel is registered there on
the pipeline clock, together with a copy of the row masks, and the row's macro
is chosen behind those registers. These registers take the place of the
column registers, so the long wires to the search and the compensation start
at a register (the column path from the words placed at −47.7 ps at global
route in run r14).

In the reference ring the row masks are decoded in the cycle after the
restart, from registers that the restart loads with the line, the base slot
and the last line. The decode then runs from the ring's own registers and not
behind the sequencer's restart logic, where it placed at −59.7 ps at global
route in run r14. The first pop of a line comes two cycles after its restart
at the earliest (a read, its landing, then the pop), when the masks are
loaded. A read in the cycle after the restart enables all eight macros: the
extra words land in slots that no row selects, and a write into a free slot
in that cycle keeps the macro's address by priority, so it costs only the
power of a read. The ring's assertions check the macros that each line uses,
in that cycle too.

4.3 Current ring
----------------

Line y of a frame is stored in macro y mod 4, which continues across frames
because H is a multiple of 4. The incoming line overwrites line y − 4 after the
gradient stream of output line y − 3 has read each word of it, through a
write-behind delay of 20 pixels. The delay depends on D. It is the
compensation offset of 18 cycles plus two, and it follows that offset if D
changes. The search of line y reads lines y − 1 to y − 3 from the ring and
takes line y from the input.

4.4 Reference ring
------------------

The reference ring has eight slots written in order. While input line y
arrives, it holds reference lines y − 5 to y + 1 and fills line y + 2, so the
reference stream runs one to two lines ahead of the luma. The search reads
reference lines y − 4 to y + 1 on the last line of each block row, and the
compensation reads lines y − 5 to y − 1 on every line. After output line o,
for o ≥ 2, reference line o − 2 is released. After output line H − 1, lines
H − 2 and H − 1 are released too. A line is written only into a released slot.

The arriving words are registered once at the ring's write port, because
they travel from the south edge to every macro of the wall. A line therefore
counts as complete one cycle before its last word is written. No stream reads
it before the admission register and a restart have followed.

4.5 Vector store
----------------

Vectors are written on the search line of each block row and read once per
block on the three lines that follow. The next search line writes the next
row only after the last of those reads, so one word per block is enough.

4.6 Ring budget
---------------

The registers of each ring follow from its access schedule at D = 40, as the
following table gives. Flop counts are those of the synthesized netlist of
run r15 at ``SEARCH_X`` = 4, with release 1.1 counted the same way. Each
stream holds two words (section 4.2) of every macro of its ring, so a stream
of the reference ring holds 2 · 8 · 30 = 480 bits and one of the current ring
240. The words of a macro sit beside its pin channel. When the rows were
assembled before the words instead (three words a row and a shared landing
select), the read path placed at −207 ps at SS (run r13). The write port of
the reference ring is registered once for each macro pair, because the write
data otherwise placed at −69 ps. The write-behind and the column registers
(in the current ring, the pixel registers by macro) are pipeline delays that
depend on D only. The reference ring's row masks take the restart values in
registers of their own (section 4.2).

===================================  ==========  ==========  ==========  ==========
Registers                            Reference   Current     Reference   Current
                                     2.0         2.0         1.1         1.1
===================================  ==========  ==========  ==========  ==========
Stream words                         960         480         990         540
Pixel selects, one-hot by macro      96          48          0           0
Stream counters and flags            117         117         127         127
Row masks, selects, restart values   162         56          20          12
Column registers, or pixel by macro  110         80          110         60
Write port, one per macro pair       180         0           0           0
RAM wrapper registers                0           0           592         296
Write-behind delay, 20 pixels        0           300         0           300
Word assembly and write queue        0           123         0           123
Total flops                          1,625       1,204       1,839       1,458
Clock gates                          4           4           0           0
===================================  ==========  ==========  ==========  ==========

The word registers load on a clock gate each instead of an enable, and each
row takes its macro through a one-hot mask, so the rings shrink far more in
cells than in flops. The cells of each ring in the flat netlists, counted by
``flow/flat_units.py`` by instance path, are given in the following table
against the 6,500 that the plan set for both rings.

==============================  =========  =========  ==========  =========
Netlist                         Reference  Current    Both rings  Block
==============================  =========  =========  ==========  =========
Release 1.1, synthesized (r12)  11,271     5,468      16,739      49,439
Release 1.1, clock tree (r12)   12,236     6,070      18,306      52,701
Release 2.0, synthesized (r13)  4,345      3,058      7,403       44,650
Release 2.0, clock tree (r13)   5,698      4,501      10,199      50,184
Release 1.1, placed (r12)       11,670     5,693      17,363      50,556
Release 1.1, final (r12)        12,262     6,074      18,336      52,790
Release 2.0, synthesized (r15)  4,649      2,939      7,588       40,282
Release 2.0, placed (r15)       6,643      3,561      10,204      43,636
Release 2.0, clock tree (r15)   6,958      3,745      10,703      45,986
Release 2.0, final (r15)        7,236      3,749      10,985      46,336
==============================  =========  =========  ==========  =========

The r13 rows are at ``SEARCH_X`` = 5 and the r15 rows at 4, the built
setting; the rings do not depend on it. In run r15 the rings are 54.7%
smaller in the synthesized netlist, 41.2% in the placed one, 41.5% after the
clock tree and 40.1% in the final netlist. They stay above the plan because
each stream keeps the words of all eight or four macros beside their
channels, each landing is gated, and the words' outputs take long-wire
buffers from the RAM mouths to the readers.

5. Clocks, reset and test
=========================

5.1 Modes
---------

The block has one clock port and no asynchronous crossing. Its two modes are
listed in the following table.

=========  =============  ======  ==========  ===========
Mode       SDC clock      Source  Period      ``scan_en``
=========  =============  ======  ==========  ===========
``func``   ``core_clk``   clk     1.176 ns    0
``shift``  ``shift_clk``  clk     10.0 ns     1
=========  =============  ======  ==========  ===========

5.2 Reset
---------

The reset is synchronous and active low. It is registered at the port and
distributed through two stages of replicated flops. The handshake registers of
every port take the first stage, one cycle ahead of the logic behind them, so
no port accepts a transfer while that logic is in reset. Every clock gate is
forced open while the second stage is asserted, because a synchronous reset
acts only on a clock edge. The minimum reset length is 16 cycles, which covers
the distribution, the clock-gate latches and the pipeline. RAM contents are
not reset. The exact cycles at the ports are given in the interface
specification, section 5.

5.3 Clock gates and scan
------------------------

Clock gates are ``ICGx1`` cells behind the wrapper ``tms_clock_gate``, with
their test enable on ``scan_en``. They gate the pipeline on the advance signal
and the search lanes on every line but the search line.

Scan is full. Every flop becomes a scan flop of the ``SDFH`` family, which has
only an inverted output, so the chains invert. The flops are stitched into 16
chains from ``scan_in[i]`` to ``scan_out[i]``, balanced to within one flop and
ordered by placement.

6. Floorplan
============

The outline is an L-shape in a bounding box of aspect ratio 1.6:1. The
north-east third of its width and height is notched out for the ISP statistics
block, and no row, cell, wire, via, supply strap, pin or fill lies in the
notch. The outline is sized from the measured cell and macro area at 48%
utilization of the L-shaped core, and it was fixed at RTL freeze.

The derivation is given in the following table, from the scan netlist of
the frozen RTL (flow/floorplan.tcl, run r04). The core is inset by 1.08 µm
from every edge of the L, the height is rounded up to three rows (0.81 µm)
and the width to three sites (0.162 µm), so that the notch corner lands on
the row and site grid. The RAM wall needs (6 · 46.66 + 4) · 1.5 / 1.6 =
266.2 µm of height, which the area exceeds.

=========================================  ===================
Quantity                                   Value
=========================================  ===================
Standard-cell area after scan swap         7,637.5 µm²
Macro area (12 line RAMs, 2 vector RAMs)   41,346.0 µm²
L-shaped core needed at 48%                102,048.9 µm²
Height from that area                      269.84 µm
Bounding box, width x height               432.864 x 270.540 µm
Bounding box area, aspect ratio            117,107 µm², 1.600:1
Notch, width x height                      144.288 x 90.180 µm
L-shaped core area                         102,580.4 µm²
Utilization of the L-shaped core           47.8%
=========================================  ===================

The outline never grows from here on. ``make`` pins it through the variable
``OUTLINE`` of the Makefile.

The twelve line RAMs, each 20.33 x 166.6 µm with every pin on one long edge,
stand upright in one row along the north edge of the west two thirds. They form
six face-to-face pairs, oriented R180 and MX, with a pin channel of about 6 µm
inside each pair and the pairs abutting back to back. These orientations put
the clock, address and control pins within about 27 µm of the channel mouth at
the south and the read data at the far end. The four current-ring RAMs are at
the west end and the eight reference-ring RAMs east of them. The channels and
the strip between the wall and the notch hold no rows.

Each stream word register of the rings (section 4.6) takes its RAM's output
straight from the pin, so the 1,440 of them are placed at the mouth of their
RAM's pin channel, and the 468 RAM read nets run unbuffered down the channel,
which has no rows. Global placement otherwise pulled the current-ring words
toward their readers and kept repair buffers on the read nets that
legalization moved up to 130 µm away (runs r13 and r14).

The word registers' outputs then run 60 to 70 µm to the selects, further than
the output stage of a scan register drives within the 320 ps pin limit once
the nets are routed among the mouths (221 pins over the limit at SS on run
r15's routed block, nearly all of them word outputs). After the clock tree,
every register output with a load farther than 40 µm therefore gets a buffer
beside the register for its loads beyond 20 µm, and the scan neighbour stays
on the register.

The logic occupies the connected L-shaped region below the wall. Luma enters
the band at the west, the search sits in the band under the reference RAMs,
and compensation, alias estimation, blend and the vector RAMs sit in the east
region next to the output pins. The pins are placed as the following table
gives.

===================================  ==============================
Ports                                Edge
===================================  ==============================
``s_axis_luma_*``                    West
``s_axis_ref_*``                     South, under the reference RAMs
``m_axis_luma_*``                    East, below the notch
``clk``, ``rst_n``, ``scan_en``      South, middle
``scan_in``                          South, west part
``scan_out``                         South, east part
===================================  ==============================

The power grid has M1 and M2 rails, M5 and M6 straps over logic and macros,
M7 straps of 0.544 µm every 21.6 µm, and M8 and M9 straps, with the supply
pins of the block on M9. The M7 straps are needed because the grid generator
cannot join M6 to M8 through a layer that carries no strap. Signals are
routed on M1 to M7 only. The clock enters at the middle of the south edge.

7. Timing budgets
=================

Setup is closed at the SS corner (0.63 V, 100 °C) with 5% on-chip variation on
cells and nets and 10% on the RAMs, which have only a typical view. Hold is
closed at SS and FF. The budgets are given in the following table.

==========================================  ===================  ================================
Path                                        Budget               Left in the block at 1,176 ps
==========================================  ===================  ================================
Register to register                        35 ps uncertainty    1,141 ps
Luma inputs and ``m_axis_luma_tready``      470 ps input delay   671 ps
Reference inputs                            640 ps input delay   501 ps
Every output                                530 ps output delay  611 ps
Scan shift ports                            3.0 ns at 10 ns      6.965 ns
==========================================  ===================  ================================

Every input reaches a register through at most the select of its skid buffer,
and every output leaves a register with no logic behind it. The winner select
and the vector fanout into the 3 x 3 select are pipelined inside the latency
budget. The weight recursion stays one cycle and is built as a short subtract,
shift and add. The block is one flat level, so no timing across a hierarchy
has to be added to its own.

7.1 Clock tree
--------------

The clock tree is held to the following targets. Skew is the spread of the
rising arrival over every register clock pin, and each RAM clock pin is held
against the mean of the registers.

====================================  ===========  ===========
Figure                                SS           FF
====================================  ===========  ===========
Register skew, whole block            60 ps        45 ps
Register skew under one clock gate    40 ps        30 ps
RAM clock pin from the register mean  ±50 ps       ±40 ps
Slew at every pin of the tree         see below    see below
====================================  ===========  ===========

The skew target is 5% of the period, the bound that sign-off puts on the
registers at the ports against the mean arrival (±58.8 ps), applied to every
register. Skew within one gate is smaller because its registers lie within
100 µm of each other, and the fast corner scales with the insertion delay,
which is about 60% of the slow one. Skew beyond these targets is paid for in
hold buffers at the fast corner (3,912 in the first routed block, run r04,
with 93 ps at SS) and in setup margin of the one-cycle weight recursion.

The SDC sets no transition limit on clock paths. Such a limit holds at every
corner, and the slow corner reads about 30% above the typical one on buffer
outputs, so it would bind the tree well below the sign-off bar of 60 ps at the
typical corner. The flow instead builds every net of the tree to 50 ps at SS
on placement estimates, which leaves room for what routing adds, and
``tests/check_clock_slew.tcl`` reads every pin of the tree (buffers, gates, RAM
and register clock pins) at the typical corner in both modes against 60 ps and
reports the other corners. ``tests/clock_tree_report.tcl`` gives skew and
insertion delay by gate at SS and FF.

The tree builder is asked for four static levels: with the stream words on
gated clocks fewer registers hang on the free tree, and at three levels its
last nets reached 35 loads over 230 µm (run r14). The tree stage then repeats
its slew passes over the whole tree, up to eight times, until no net is over
50 ps at SS. A slow net with a buffer driver gets a twin that takes half its
loads, unless the driver's own input is slow, in which case the net above is
treated first (twins had climbed the tree pass by pass to the root in run
r14, 303 nets over after six passes). A leaf net with a register farther than
40 µm from its driver counts as slow, because leaf nets route on the signal
layers, where the estimate does not see their detours (108.8 ps at TT after
routing on a 65 µm leaf in run r14). A wire-bound net of up to three tree
loads over more than 100 µm takes a repeater halfway to its farthest load,
and a driver left far from its loads moves halfway toward them from the
driver above. A driver that already stands halfway takes its clock instead
from the nearest net below the same clock gate that arrives no later than
its old input and stands at most half as far from its loads, and moves amid
its loads; the balance then meets the earlier arrival with delay buffers
beside them. The tree builder had hung the sequencer's registers, 30 µm from
the root, on a branch that runs 150 µm out to the corner and back, and in
run r16 that branch's last driver was moved to the same halfway point in
every pass and left at 74.9 ps at SS. Each pass,
and each step of the balance, reads the constraints again before it measures,
because slews read after the passes' edits to the database without that read
stayed below what the same netlist gave afterwards (worst 90.4 against
159.5 ps at SS on run r15's placement, and 153 ps once routed).

The stage then balances the register and RAM clock pins at SS on the same
estimate and repeats up to three slew passes after the balance. The target is
the latest register arrival. A pin of the tree whose sinks all arrive at least
one buffer's delay before it gets delay buffers in front of it, as high in the
tree as the needs allow. With the 98th percentile as the target (up to run
r15), the sequencer, behind a branch of long-wire buffers, stayed 20 to 50 ps
later than the registers that it feeds at the RAM mouths, and those paths were
the worst at global route. The balance is judged on the placement estimate
because it ranked the leaves of a routed tree as the routed block did (run
r10: correlation 0.98 over 552 leaf nets), but the skew that counts is the
routed one.

The ECO stage measures every clock net again on extracted parasitics, and a
net over 52 ps at SS takes the next size of its driver. On wire-bound nets the
slow corner reads about 4 ps above the typical one (run r15), so the bar
leaves a few picoseconds for the ECO's own routing below the sign-off limit
of 60 ps at TT. A leaf net under the RAM mouths needed this in run r15, where
17 registers within 39 µm of their driver took 85 µm of M2 and M3 and read
71.4 ps at TT against 47.5 ps estimated at SS. The ECO of run r16 split such
nets between the driver and a twin on the same input instead: that passed
``clocks``, but each twin loaded the net above it and moved the driver, the
net above two splits read 214.9 ps at TT, and the sequencer's registers below
them lost setup and hold, because the ECO judged its repair before the new
nets were routed. A larger driver only sharpens its own output, so the ECO
splits a net over the bar only where the wire adds more than 30 ps between
the driver's output and the slowest load. The loads in the half of the net
away from the driver then take a twin of the driver, on the driver's input
and amid those loads, and the driver stays where it is. In run r17 a leaf
net had detoured 21 µm around a crowded band, with 104 µm of wire for loads
48 µm apart, and read 29.2 ps at its driver and 89.2 ps at its far registers
at SS. Upsizing its driver left it at 84.8 ps at TT at sign-off. Every other
clock net over the bar in that run had at most 24.4 ps from its wire, and its
upsized driver met the limit.

The ECO routes every signal net again, clock nets among them, so its
measurement holds for the block as first routed only. The touch-up stage
after it (``flow/touchup.tcl``) measures the tree again on the ECO's own
extracted parasitics. A clock net whose loads read over 60 ps at SS takes a
repeater halfway between its driver and those loads, and those loads move to
it: such a net is wire-bound, and a larger driver does not mend it. While the
spread of register clock arrival at SS exceeds 56 ps on the flow's timer,
the stage then resizes clock buffers and clock gates one at a time. Each step
tries the cells up to three levels above the six latest and the six earliest
registers that lie outside a 56 ps window, each at its six nearest other
sizes, and keeps the change that leaves the least excess (the sum of how far
registers lie outside the window) without widening the spread or taking a
pin on the cell's clock nets over the 52 ps bar. The sizes are tried, not
ranked: a BUFx6f in place of a BUFx8 made its registers earlier, not later.
The flow's timer reads register clock arrival about 27 ps above sign-off's
latency figures, and its spread about 8% wider than sign-off's register skew
(run r21: 67.0 ps against 61.9 ps, with the same registers at both ends),
mostly from the SDC's late derate of 5%; the target of 56 ps therefore aims
at about 52 ps at sign-off, below its 60 ps with room for the route. In run
r22 the spread read 56.1 ps on the stage's estimate, 60.8 ps on the same
timer after the route and 55.1 ps at sign-off. The stage
then repairs setup and hold on the same parasitics, with the changed nets on
global routes, and routes every net again: the changed nets take new global
routes, and every other net keeps the global route along which the ECO
routed it.
