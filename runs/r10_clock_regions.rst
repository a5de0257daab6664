R10 Clock tree without placement regions
========================================

This record follows R09, which left two clock items open on run 14: the
port register u_ctrl.ready_q clocked 40.4 ps after the mean of the port
registers at SS (the sign-off's port skew, at most 35.7 ps), and the clock
arrival spread over every register and SRAM clock pin, 109.3 ps at SS and
70.0 ps at FF against 60 ps (own check). Run 15 is the clean build of
commit ebdd249 from the tree step on; the stages before it did not change.
The trials K1 to K3 were made from run 14's placement at four to eight
threads and were not committed.

Cause
-----

The arrivals of run 14 at SS, routed and extracted, without derates: 1st
to 99th percentile 275.9 to 327.9 ps, six SRAM clock pins of the north
banks at 244.9 to 255.3 ps, and about 270 registers from 330 to 359.6 ps.
The late ones sat behind tree cells far from what they clocked:

- u_ctrl.ready_q at (134.4, 145.5) um was clocked by a leaf with that one
  load at (106.5, 145.0), under a leaf 140 um east at (246.5, 139.1):
  321.9 ps.
- twelve registers u_update.old_stress[572:583] hung under a gate whose
  two leaves stood at (180.6, 118.0) and (106.5, 122.0), the second with a
  single load: 359.6 ps.

Both lone leaves stand at x = 106.5 um, on the west edge of the corner
guide region. The placement regions (the bank channels, the write-copy
rows and the corner guide, 11 in all) bind only their own groups, and the
tree's new cells belong to none, so the tree step put them on the regions'
edges, away from the registers inside. The tree's wire came to 70,228 um,
and the largest register slew at placement estimates to 225 ps.

The layout tool's own tree repair command, run on run 14's tree at
placement estimates, gave 88.4 ps for 88.7 ps and broke hold by 4.7 ps, and
was taken back; run with a skew limit, it kept no change to the core clock.

Trials
------

=====  ==========================================  ===========  ============  ==============
trial  change, on run 14's placement               spread at    routed,       extracted
                                                   CTS (flow)   flow          setup (ps)
=====  ==========================================  ===========  ============  ==============
K1     all regions removed before the tree, gate   26.5         44.8          +0.9
       moves (commit ad316f1) kept
K2     the three guide regions removed, the bank   25.9         not routed    -66.4 at CTS
       channels kept
K3     all regions removed, no gate moves          22.6         50.5          +6.6
=====  ==========================================  ===========  ============  ==============

Spreads are in ps at SS from the flow's report, which includes the 5%
derates, over the registers and SRAM clock pins. K2 left 8 register pins
over the 60 ps slew aim of the tree (up to 163 ps) and 67,902 um of tree
wire, since the bank channels hold most of the registers of the banks. K1
and K3 built the tree with 45,600 and 45,400 um of wire and no pin over the
slew aim. The gate moves of K1 narrowed the routed spread by 5.7 ps but
cost 5.7 ps of setup. Commit ebdd249 is K3: the regions are removed at the
start of the tree step, and the gate moves and the joining of new buffers
to fences after the tree, which had nothing left to do, are taken out.

Run 15
------

=====================================  ==========  ==========
figure (flow's own timing)             run 14      run 15
=====================================  ==========  ==========
tree buffers of the core clock         1,978       1,445
tree wire (um)                         70,228      45,393
spread at CTS, flow (ps)               80.8        22.6
placed slow setup WNS (ps)             +24.6       +24.6
tree step slow setup WNS (ps)          .           +13.4
global-route slow setup WNS (ps)       +2.4        -34.2
extracted slow setup WNS (ps)          +11.0       +6.6
final slow setup WNS (ps)              +11.0       +6.6
final fast hold WNS (ps)               +6.3        +6.2
SLVT share                             24.15%      15.53%
router markers                         0           0
=====================================  ==========  ==========

The ECO's balancing found no sink outside its 55 ps window and changed
nothing, and no repair round ran, since the extracted layout had no slew,
capacitance or slack miss. The global-route estimates read setup 40.8 ps worse
than extraction on this layout.

The routing stage reported its timing on the global-route estimates; since
commit 7dd741a it extracts first, and on run 15's tree its report reads
+6.6 ps setup and +6.2 ps hold, with the routed DEF unchanged byte for byte.

Sign-off of run 15
------------------

The sign-off command ran on the layout of run 15 (commit a28ce02), every
check, with ten jobs and the recording option, beside the own checks (about
50 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk: 0.020134 ns (at most 0.0357), u_stream_out.popped[2] at 0.2938, mean 0.2737
      slew/func/TT: 31.974 ps (at most 60)
    PASS  ir           2 of 2 items passed
      drop/VDD: 1.8889 % (at most 3); drop/VSS: 1.3823 % (at most 3)
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.011608 hold_slack_ns=0.003794 power_mw=159.15
      synth_cells=89094 die_area_um2=86295 cell_area_um2=17008
    SIGNOFF PASS ewt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A second whole run on the same layout with the release bars (commit
02b7b02, ten jobs, about 35 minutes) allowed no open item and compared the
figures with those recorded::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS ewt_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The worst setup path runs inside the update unit's normal-stress adder, the
worst hold path from the input plane_out_tready at FF (+3.8 ps). The deck
ran on 180 of the die's 900 windows and found no rule broken beyond a stock
block's. The equivalence check rests 504 of 74,033 compare points on random
cycles, product registers of the lane multipliers.

Own checks on run 15 (``make check-own check-own-fail scan-sim``, then
``make check-floorplan check-floorplan-fail`` from commit 7b3e6f1):

=================  ======  ==================================================
check              result  figure
=================  ======  ==================================================
reset state        pass    RTL and netlist, four-state and four random starts
SLVT share         pass    15.53% of 102,159 cells against at most 28%
clock skew         pass    48.2 ps at SS, 36.4 ps at FF against 60 ps
clock-path slew    N/A     the SDC sets no clock-path transition limit
freeze, broadcast  pass    both corners
utilization        pass    62.2% of the L core at the start
scan shift         pass    16 chains, 23,790 scan flops, longest 1,487
=================  ======  ==================================================

Each own check failed as it must on its bad input: the
reset check on the frozen tile, the SLVT share on a netlist of four cells
(50.00%), the skew on a slowed leaf (130.6 ps), the clock slew on a 15 ps
limit, the timing groups on a tight budget, and the floorplan check on a
netlist of four cells (0.0% against 62%).
