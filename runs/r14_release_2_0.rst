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
