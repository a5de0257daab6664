R07 Router markers over the alignment network
=============================================

A clean build of commit b49e102 (run 6) placed with +6.8 ps of slow setup
slack, but global routing read -194.9 ps and detailed routing ended with
4,692 markers after three calls. Every marker lay in the east arm below
the notch, between x = 180 and 270 um and y = 90 and 150 um::

    [INFO GRT-9010] 25189 gcell edges exceed the adjusted capacity by 37521 tracks
    [WARNING DRT-9910] 4824 violations are left after 3 rounds; this layout does not close.

    markers by layer: M2 1506, M4 1348, M6 617, M3 494, M5 373, vias 348
    markers by kind: end-of-line keep-out 2400, end-of-line spacing 1040,
                     short 639, cut spacing 344, metal spacing 211

The placer had put the alignment network (13,222 cells) there at 75 to 80%
cell density. The rest of the logic sat at 73 to 75% and routed clean, but
the network is built of wide multiplexers (AO332, OA332) with more pins
for their area, and the end-of-line markers show pin access failing
between abutting cells. The top-level region has 69.5% utilization once
the bank channels, halos and mouth clearances are taken out, so the placer
raised its target density from 0.55 to 0.70 everywhere.

Two other remedies failed before routing. Routability-driven placement
(run 7) swelled the network's cells and pushed the lanes and the update
unit to 90% in the west arm, and global routing stopped with 3,734 nets
across the arm's boundary against 2,890 tracks (GRT-0116). A placement
blockage of 60% maximum density over the east arm (run 8) left the
legalizer 2,306 sites short (DPL-0036).

Run 9 keeps one free site on each side of every cell of the network. The
east arm fell to 62 to 73% cell density and the network spread toward the
inner corner.

======================================  ==========  ==========
figure                                  run 6       run 9
======================================  ==========  ==========
placed slow setup WNS (ps)              +6.8        +12.0
global-route slow setup WNS (ps)        -194.9      +2.2
global-route fast hold WNS (ps)         -8.6        +6.7
gcell edges over adjusted capacity      25,189      23,118
router markers after the first call     4,006       0
first detailed routing call (min)       12.1        2.6
======================================  ==========  ==========

Runs 6 to 9 were made from the synthesized netlist of commit b49e102
(89,112 cells). Runs 7 to 9 ran at six threads, so their figures are not
repeated exactly by the eight-thread flow. Run 9 also left scan_en and
test_mode free in the layout's constraints, so that the scan enable got a
buffer tree.
