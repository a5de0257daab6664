R08 Second whole sign-off run
=============================

Run 11 is the clean build of commit fdbc507 through ECO, final reports,
GDS and hand-off views, at eight threads. It repeats run 9 exactly up to
routing (the layout does not depend on the thread count), and the ECO
released 23 cells from the overlap of the corner and write-copy guides and
repaired the hold of the stream inputs on extracted parasitics.

Run 10, the clean build of commit c2afbef, had moved the corner guide above
the write copies to keep the guides apart. That placement left 5,549 router
markers in the east arm and -145.0 ps at global route, and the shorts
stopped extraction, so the guide went back to its first floor and the
overlap is settled at the ECO instead.

=====================================  ==========  ==========
figure (flow's own timing)             run 9       run 11
=====================================  ==========  ==========
placed slow setup WNS (ps)             +12.0       +12.0
global-route slow setup WNS (ps)       +2.2        +2.2
extracted slow setup WNS (ps)          +5.3        +5.3
extracted fast hold WNS (ps)           +3.4        -6.3
final fast hold WNS (ps)               .           +6.8
router markers                         0           0
clock arrival spread at SS (ps)        92.7        92.8
=====================================  ==========  ==========

Run 9's ECO read the port budgets before the parasitics were extracted,
so its +3.4 ps missed the -6.3 ps that run 11 shows at the stream inputs.

The sign-off command then ran on the layout of run 11, every check, with
four jobs (1 h 33 min)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 5 items passed
      fail rule/M7.W.2: 24 of 'Max. horizontal width of M7 : 640nm' at (146.88, 116.07) ...
      fail rule/V6.S.1-2-3: 10240 of 'Min. spacing between V6 : 45nm' at (200.98, 116.03) ...
    ERROR record       0 of 1 items passed
    figures: setup_slack_ns=0.008956 hold_slack_ns=0.006463 power_mw=166.02
      synth_cells=89094 die_area_um2=86295 cell_area_um2=17534
    SIGNOFF FAIL ewt_tile (not signed off): 28 passed; failed: drc, record

Every functional, timing and electrical check passed, and the misses of
run 6 (slew repair buffers outside their guide, the scan enable's slew,
the raw reset arc, the final netlist's bench) are gone. The deck found
two rules broken. The V6 markers lie in the grid's via arrays between the
M6 straps and the M8 mesh, whose cut pitch of 0.078 um leaves the cuts
closer than 45 nm in one direction; a cut pitch of 0.34 by 0.08 um is the
next step. The M7 width markers stand on the notch's vertical edge. The
record check failed because the project had no recorded row yet, so the
run was made again with the recording option, which wrote the figures to
runs/signoff.csv (1 h 31 min)::

    OPEN  drc          3 of 5 items passed
    FAIL  record       0 of 1 items passed
      fail pending/*: nothing fails under the pending row ewt_tile:record:*: remove the row
      note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ewt_tile (not signed off): 28 passed; failed: record; open: drc

Every other check gave the same result and figures as the first run. The
only failure left was the pending row for the record itself, which the
list no longer carries, so the layout of run 11 stands open on the two deck
rules alone.

Own checks on run 11 (``make check-own``):

=================  ======  ==================================================
check              result  figure
=================  ======  ==================================================
reset state        pass    RTL and netlist, four-state and four random starts
SLVT share         pass    27.25% of 105,056 cells against at most 28%
clock skew         fail    94.6 ps at SS, 63.2 ps at FF against 60 ps
clock-path slew    N/A     the SDC sets no clock-path transition limit
freeze, broadcast  pass    worst +76.4 ps setup, +19.8 ps hold
=================  ======  ==================================================

The spread comes from a tail of about 0.1% of the registers, up to 388 ps
against 298 to 348 ps for the 1st to 99th percentile. The latest sinks lie
behind the alignment network's own clock gates, where one root buffer after
the unit gate drives eight gates along the 130 um strip of the east arm.
The tree builder counts only the skew between related registers and
reports the tree as within its 40 ps limit (CTS-0912, CTS-0928). Evening
the routed tree (one round) made it worse and was undone.
