=====================================
r03: first routed block and sign-off
=====================================

Run
===

The first pass of the back end (stitch, clock tree, routing and finish)
routed the placement made from the RTL of commit 7935468, before the line
admission was rebuilt. ``signoff run signoff/tms.toml -j 6`` then ran every
check on that layout (out folder ``build/signoff/pass0``, 29 minutes). By then
``build/flow/1_synth.v`` had been rewritten by a later synthesis, so equiv
and rtl compared the layout with other netlists and their failures say
nothing about the layout.

Results
=======

The checks ended as the following table gives.

============  =======  ==============================================================
Check         Result   Cause
============  =======  ==============================================================
lock, size,   pass     
design,
bench,
coverage,
mutants,
placement,
macros,
grid,
lvs, drc,
corners,
parasitics,
clocks, sdc,
constrained,
exceptions,
crossings,
goals
structure     fail     ``s_axis_ref_tlast`` unread and not listed
gatesim,      error    Synthesis split every bus port into escaped bits, which the
power, ir                RTL does not have
slack         fail     Setup −165 ps at SS (``u_sequencer.y`` to the read-stream
                       ``issue_word``, 444 endpoints); hold −17 ps at FF on RAM
                       write data (26 endpoints)
electrical    fail     Scan-enable slew up to 0.95 ns at 487 SE pins; 11 input ports
                       without a buffer
routing       fail     One M4 spacing marker between the two abutted vector RAMs
equiv, rtl    fail     Netlists of another synthesis, see above
record        error    No ``runs/signoff.csv`` row yet
============  =======  ==============================================================

The tool's own lines for the timing and routing failures were::

    fail setup/func/SS: -0.16505 ns (at least 0), u_sequencer.y[1]$_SDFF_PP0_/QN to
         u_cur_ring.u_search_stream.issue_word[10]$_SDFFE_PP0P_/D; 444 of 16432 endpoints miss
    fail hold/func/FF: -0.017036 ns (at least 0), u_cur_ring.g_line[2].u_ram.macro_write_data[19]
         $_DFF_P_/QN to u_cur_ring.g_line[2].u_ram.u_macro/wd_in[19]; 26 of 16432 endpoints miss
    fail rules/Metal_Spacing/M4: 1 ... inst:u_vector_store.g_bank[1].u_ram.u_macro and
         u_vector_store.g_bank[0].u_ram.macro_read[0] at 419.548 135.720 um

The own checks on that layout gave a pass of the scan shift through all 16
chains, no SLVT cell, and two failures: the four-state reset run found
``m_axis_luma_tuser`` and ``tlast`` unknown on idle cycles, and the clock slew
reached 157.7 ps at SS at the leaf-buffer inputs.

Fixes that followed
===================

- Bus ports kept whole in synthesis, ``s_axis_ref_tlast`` listed with its
  reason (e3098bb).
- The output register loads only with a pixel, and the read-stream address
  counters step on the registered request (0946162).
- Every port buffered at placement, and a hold margin of 25 ps (6b963cf).
- The vector RAMs 2.16 µm apart (49d04ff).
- One pipeline clock gate for each unit (9d0bb76): a tree built on the single
  gate had 429 ps of skew between its 7,000 registers and the ungated ones.

Figures
=======

Die 115,010 µm² (bounding box), standard-cell area 7,500 µm², wire length
492 mm, latency beyond three lines 40 cycles, 1.0 pixel a cycle.
