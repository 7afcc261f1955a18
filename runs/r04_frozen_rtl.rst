==============================================
r04: routed block of the frozen RTL, and ECO
==============================================

Runs
====

The RTL of commit 0946162 (frozen) went through every stage in
``build/run3``: ``make route`` with the flow of commit 6b963cf, then the ECO
and finish scripts of commit 64b7249 called with ``FLOW_DIR=build/run3``, as
``make finish`` calls them. ``signoff run signoff/tms.toml -D flow=build/run3``
ran every check on the routed block before the ECO (``build/signoff/pass1``)
and after it (``build/signoff/pass2``, with ``--record``, which wrote
``runs/signoff.csv``). The project's own checks ran with ``make check-extras``
and ``make check-extras-bad`` on the same layout.

Before the ECO
==============

Global routing had no overflow (8.07% of the resources used, 612 mm) and
detailed routing left no marker. Sign-off found setup −42.3 ps at SS on three
endpoints, from the configuration gain into the weight recursion, hold
−6.3 ps at FF on six SI pins, 95 pins over the 320 ps slew limit behind gates
that setup repair had cloned, 12 ports whose buffer repair had removed, and
69 register clock pins over 60 ps at TT (worst 107.8 ps)::

    fail setup/func/SS: -0.042251 ns (at least 0), u_config.gain[0]$_SDFFE_PP0P_/QN to
         u_alias.state[16]$_DFF_P_/D; 3 of 18674 endpoints miss
    fail slew/func/TT: 107.81 ps (at most 60), u_sobel_cur.tag_q[45]$_DFF_P_/CLK; 69 of 9044 pins over

ECO
===

The ECO buffered 37 ports in all, upsized five clock leaf drivers, repaired
setup and hold with scan_en tied low and routed again with no marker. The
following table gives the figures of both sign-off runs.

==========================  ==============  ==============
Figure                      pass1           pass2 (ECO)
==========================  ==============  ==============
Setup WNS at SS             −42.3 ps        +5.0 ps
Setup WNS at TT             +245.8 ps       +227.1 ps
Hold WNS at FF              −6.3 ps         +18.9 ps
Ports without a buffer      12              0
Pins over the slew limit    95 to 118       422 to 496
Clock pins over 60 ps (TT)  69, 107.8 ps    48, 115.8 ps
Clock skew, latency (SS)    91 ps, 296 ps   93 ps, 290 ps
Port-register skew          29 ps           28 ps
Placed cells                54,272          57,473
Cell area                   8,154.8 µm²     8,483.5 µm²
Wire length                 514 mm          517 mm
Static IR drop              1.87%           1.87%
Power (workload, TT)        71.0 mW         71.2 mW
DRC, LVS, routing markers   0, pass, 0      0, pass, 0
==========================  ==============  ==============

Still failing
=============

- The slew misses grew: the ECO ran ``repair_design`` with scan_en held by
  case analysis, so the SE tree it had just loaded with repair cells stayed
  unrepaired (0.51 ns at ``u_config.address[8]`` SE), and the clones' input
  nets kept their slew.
- The clock slew at 48 register pins of the gradient gate's tree: the ECO
  judged leaf drivers at SS on its own extraction and missed this one.
- ``rtl``: 7,796 of 8,779 registers are reported unmatched or different
  between the RTL and the final netlist, while ``equiv`` proves the final
  netlist equal to the synthesized one and ``gatesim`` passes every bench
  run on both netlists. The cause is not found.
- The own clock-tree slew check fails on 235 tree pins at TT, worst
  149.6 ps at a leaf-buffer input of the compensation gate.

The own checks pass otherwise: scan shift through all 16 chains of 565 or
566 flops (4,124 bits), the four-state reset run, no SLVT cell in the
netlist or the GDS, and the floorplan check (48.1% of the L-shaped core).
Each of their failing cases fails.

Next
====

Run ``repair_design`` in the ECO with scan_en released, repair the clock
nets of every gate's tree against the slow-corner bar on the routed
parasitics, and find why ``rtl`` does not match the registers.
