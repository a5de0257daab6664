R04 The guide at the inner corner
=================================

The plan puts the alignment network and the lanes at the inner corner of
the L. They were first guided there by an inclusive region of about
10,000 um2 reaching down to the south channel mouths. At LANES = 1 with
clock gating (67,816 cells, side 289.44 um) that region was packed to the
target density, and global routing detoured the clock tree through it: one
clock net of 178 um half-perimeter was routed over 537 um.

Without the guide, the same netlist and tree, at global route:

===================================  ============  =============
figure                               with guide    without guide
===================================  ============  =============
gcell edges over adjusted capacity   11,084        141
clock latency spread (ps)            130           45
slow setup WNS (ps)                  -99           -135
fast hold violators                  233           1
===================================  ============  =============

The guide is off (``hub_units`` is empty in the settings); the placer puts
the network in the south arm next to the inner corner and the lane next to
the update unit. The write-data copies of each bank row keep a guide, at
the middle of their row's channel mouths, which shortened the copy-to-macro
path from 1,086 ps to the margin of the next run.
