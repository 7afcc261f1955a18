===========
Run table
===========

Each run that decided something is listed in the following table with the
stage it reached and its figures. Timing is at SS in the func mode. A dash
means that the stage did not give the figure.

====  =============  =========  ========  ========  ==========  ========  =====  ==========  ====================
Run   RTL, SEARCH_X  Stage      WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC    Area (µm²)  Record
====  =============  =========  ========  ========  ==========  ========  =====  ==========  ====================
r01   93d253d, 4     synthesis  −         −         −           −         −      6,671.7     r01_trial_synthesis
r01   93d253d, 8     synthesis  −         −         −           −         −      8,846.5     r01_trial_synthesis
r01   ba61a79, 4     synthesis  −         −         −           −         −      6,327.0     r01_trial_synthesis
r01   ba61a79, 6     synthesis  −         −         −           −         −      7,387.5     r01_trial_synthesis
r02   93d253d, 6     placement  −249.1    −62,397   −6.7        −         −      −           r02_placement
r02   ffb87d2, 4     placement  −159.7    −29,405   −6.7        −         −      −           r02_placement
r02   dcf00cc, 4     placement  +27.75    0         −6.69       −         −      7,901.5     r02_placement
r03   7935468, 4     signoff    −165      −37,330   −17 (FF)    0         1      7,500.1     r03_first_signoff
r04   0946162, 4     signoff    −42.3     −76.5     −6.3 (FF)   0         0      8,154.8     r04_frozen_rtl
r04   0946162, 4     ECO        +5.0      0         +18.9       0         0      8,483.5     r04_frozen_rtl
r05   0946162, 4     views      −         −         −           0         −      −           r05_notch_trial
r06   0946162, 4     tree       −         −         −           0         −      −           r06_clock_tree
r07   0946162, 4     route      −41.3     −110.2    +19.0       0         −      −           r07_clock_tree_run
r08   0946162, 4     signoff    +5.9      0         +1.2        0         0      −           r08_clean_run
r10   0946162, 4     signoff    +1.8      0         +4.2        0         0      8,113.3     r10_release_run
r11   0946162, 4     signoff    +10.3     0         +9.9        0         0      8,098.8     r11_balanced_tree
r12   0946162, 4     signoff    +10.3     0         +9.9        0         0      8,098.8     r12_clean_run
r12   0946162, 4     route      −48.1     −427.8    +7.2 (FF)   0         −      −           r12_clean_run (r10 netlist)
r13   5464386, 4     placement  −206.9    −2,032.4  +20.2       −         −      −           r13_rings_and_range (A)
r13   5464386, 5     placement  −170.0    −4,012.8  +20.5       −         −      −           r13_rings_and_range (A)
r13   B, 5           tree       −13.5     −25.4     +14.8       −         −      −           r13_rings_and_range (B)
r13   f51e934, 4     tree       −50.6     −172.1    +15.0       −         −      −           r13_rings_and_range (C)
r13   f51e934, 5     tree       −0.1      −0.1      +15.0       −         −      −           r13_rings_and_range (C)
r13   c63976d, 4     tree       +0.7      0         +14.6       −         −      −           r13_rings_and_range (D)
r13   c63976d, 5     tree       +0.8      0         +15.0       −         −      −           r13_rings_and_range (D)
r14   c63976d, 5     route      −120.0    −3,291.0  +31.8       0         −      −           r14_release_2_0 (first run)
r14   438cb94, 5     route      −59.7     −5,503.9  +24.9       0         −      −           r14_release_2_0
r14   438cb94, 5     ECO        −60.4     −2,440.9  +19.2       0         0      −           r14_release_2_0 (routed)
r15   50bb770, 5     placement  +4.7      0         +20.2       −         −      −           r15_release_2_0 (trial)
r15   06f3812, 4     placement  +2.6      0         +20.9       −         −      −           r15_release_2_0
r15   06f3812, 4     tree       +0.5      0         +15.0       −         −      −           r15_release_2_0
r15   06f3812, 4     route      −45.2     −452.0    −5.7 (FF)   0         −      −           r15_release_2_0
r15   06f3812, 4     ECO        −29.0     −116.2    −5.4 (FF)   0         0      −           r15_release_2_0 (routed)
r15   06f3812, 4     signoff    +18.2     0         +7.6        0         0      7,461.9     r15_release_2_0
r16   9763e55, 4     tree       +3.6      0         +15.0       −         −      −           r16_release_2_0
r16   9763e55, 4     route      −39.3     −517.3    −3.3 (FF)   0         −      −           r16_release_2_0
r16   9763e55, 4     ECO        −34.0     −151.9    −8.8 (FF)   0         0      −           r16_release_2_0 (routed)
r16   9763e55, 4     ECO        +10.9     0         +10.0 (FF)  −         4      −           r16_release_2_0 (repaired)
r16   7a03b2b, 4     signoff    −33.4     −300.2    −39.6 (FF)  0         0      7,538.1     r16_release_2_0 (resumed)
r17   b82f2e5, 4     tree       +1.1      0         +15.0       −         −      −           r17_release_2_0
r17   b82f2e5, 4     route      −39.4     −355.3    −0.8 (FF)   0         −      −           r17_release_2_0
r17   b82f2e5, 4     ECO        −20.8     −89.6     −13.4 (FF)  0         0      −           r17_release_2_0 (routed)
r17   b82f2e5, 4     ECO        +10.2     0         +10.3 (FF)  −         0      −           r17_release_2_0 (repaired)
r17   b82f2e5, 4     signoff    +12.0     0         +6.4 (FF)   0         0      7,576.7     r17_release_2_0
r18   1cf74c5, 4     route      −39.4     −355.3    −0.8 (FF)   0         −      −           r18_release_2_0 (r17 again)
r18   cf52046, 4     placement  +2.65     0         +20.3       −         −      −           r18_release_2_0
r18   cf52046, 4     tree       −0.4      −0.4      +15.0       −         −      −           r18_release_2_0
r18   cf52046, 4     route      −230.4    −9,306    +4.6 (FF)   0         −      −           r18_release_2_0
r18   cf52046, 4     ECO        −234.2    −11,690   −3.2 (FF)   0         0      −           r18_release_2_0 (routed)
r18   cf52046, 4     ECO        +10.1     0         +10.1 (FF)  −         0      −           r18_release_2_0 (repaired)
r18   cf52046, 4     signoff    −54.5     −773.0    +1.6 (FF)   0         0      7,554.4     r18_release_2_0
r19   fd56c10, 4     route      −230.4    −9,306    +4.6 (FF)   0         −      −           r19_release_2_0 (global route)
r19   fd56c10, 4     route      +30.1     0         +3.8 (FF)   0         −      −           r19_release_2_0 (repaired)
r19   fd56c10, 4     ECO        −1.1      −1.1      −3.2 (FF)   0         0      −           r19_release_2_0 (routed)
r19   fd56c10, 4     ECO        +20.2     0         +15.0 (FF)  −         0      −           r19_release_2_0 (repaired)
r19   fd56c10, 4     signoff    −16.6     −72.9     +0.9 (FF)   0         0      7,555.7     r19_release_2_0
r20   5c7d00b, 4     ECO        +50.1     0         +18.4 (FF)  −         0      −           r19_release_2_0 (repaired)
r20   5c7d00b, 4     signoff    −5.8      −17.4     +5.2 (FF)   0         0      7,594.1     r19_release_2_0
r21   9beae6b, 4     touch-up   +25.9     0         +8.3 (FF)   −         −      −           r21_release_2_0 (repaired)
r21   9beae6b, 4     touch-up   +27.3     0         +7.7 (FF)   −         0      −           r21_release_2_0 (routed)
r21   bedc6ef, 4     signoff    +27.3     0         +4.2 (FF)   0         0      7,596.7     r21_release_2_0
r22   1df9638, 4     touch-up   +15.7     0         +8.3 (FF)   −         −      −           r22_release_2_0 (repaired)
r22   1df9638, 4     touch-up   +18.0     0         +7.5 (FF)   −         0      −           r22_release_2_0 (routed)
r22   1df9638, 4     signoff    +18.0     0         +3.5 (FF)   0         0      7,595.0     r22_release_2_0
====  =============  =========  ========  ========  ==========  ========  =====  ==========  ====================

The hold figures of the r13 rows are those of the FF corner after the clock
tree and its hold repair. The letters name the ring arrangements of the r13
record; arrangement B was placed and not kept, so it has no commit.
The r14 rows give the global route of each clean run and the extracted
layout of 438cb94 before the ECO's repair; that run was stopped in the ECO's
detailed route.
The r15 rows give the flow's own figures for each stage of the clean run
of 06f3812 (``SEARCH_X`` = 4) and the sign-off figures of its final block,
whose verdict was SIGNOFF FAIL on clock-pin slew and three pins over the
slew limit; the trial row is the placement at ``SEARCH_X`` = 5 before the
setting was chosen again.
The r16 rows give the clean run of 9763e55 with the clock-tree, register-output
and ECO changes of 865a677. The repaired ECO row is the ECO's own estimate, with
the changed nets on global routes and four detailed-route violations at clock
drivers that it had locked off the sites; the finish stage stopped there, so
the run has no sign-off row.
The resumed r16 row is the sign-off of the same build after the ECO and later
stages ran again at 7a03b2b.
The r17 rows give the clean run of b82f2e5 with the clock-tree and ECO changes
of e3d2a3b. The repaired ECO row is the ECO's own estimate before its detailed
route, with the changed nets on global routes. Its sign-off verdict was SIGNOFF
FAIL on one clock net alone (``clocks``, 84.8 ps at TT).
The r18 row of 1cf74c5 is a rebuild of r17's flow and RTL (1cf74c5) up to detailed
route, which gave r17's figures again. The r18 rows give the clean run of
cf52046, with the port mends in the RTL and the ECO's twin for wire-bound
clock nets. Its sign-off verdict was SIGNOFF FAIL on setup alone (``slack``,
−54.5 ps at SS on 37 endpoints).
The r19 rows give the clean run of fd56c10, which repairs setup on global
routes before detailed route and times the ECO's repair on global routes.
Its first route row is global route before that repair, its second after it.
The r20 rows give r19's build with the ECO and every later stage run again
at 5c7d00b (ECO margins 50 ps setup and 20 ps hold); its stages before the
ECO are r19's.
The r21 rows give r20's build with the touch-up stage of 9beae6b and every
later stage run; its stages up to the ECO are r19's and r20's. The repaired
touch-up row is its estimate with the changed nets on global routes and the
others on the ECO's extraction, the routed row its own extraction after its
detailed route, and the sign-off row the judgement of the same build at
bedc6ef, which changes only the pending list.
The r22 rows give r21's build with the touch-up of 1df9638, which sizes
clock cells by the excess outside the skew window, and every later stage
run; its stages up to the ECO are r19's and r20's. The touch-up rows are
read as r21's.
