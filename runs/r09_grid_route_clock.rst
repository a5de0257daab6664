R09 Power grid, global route capacity and clock arrival spread
==============================================================

This record follows R08, which left the deck open on the grid's via arrays
and the clock arrival spread over its 60 ps target. Runs 12 and 13 are
clean builds at eight threads (run 12 at six; the layout does not depend
on the thread count). Run 14 is commit f22a1f3 from the ECO on, on run
13's routed design, which a clean build repeats exactly since the earlier
stages did not change. The trials T1 to T10 were made from the databases of
runs 11 and 12 with one setting or script changed, at four threads, and
were not committed; the table gives what each showed.

Power grid
----------

M6 and M8 both run horizontally, so the grid of run 11 joined them by via
arrays along their whole overlap: bar cuts 34 nm apart, where V6 spacing
wants 45 nm, under M7 pads about 290 um wide, where M7 may be 640 nm wide
across. Commit 900073b adds M7 straps of 0.544 um that cross both, with
cut pitches of 0.08 um, so that every cut array sits at a crossing. On a
trial layout with straps at a 21.6 um pitch the deck drew no marker of
either rule in its 180 windows (25 minutes with six jobs)::

    FAIL  drc          3 of 4 items passed, 1530 s
            fail pending/*: nothing fails under the pending row ewt_tile:drc:*: remove the row

Run 12 (commit 53867d0) then failed the sign-off drop: 3.18% on VDD and
3.60% on VSS against at most 3%, with the M6 straps carrying the current up
to 10.8 um sideways to the next M7 strap. At a 10.8 um pitch (commit
c9d53d5) a trial layout read 2.19% and 2.38%::

    PASS  ir           2 of 2 items passed, 1176 s

Global route capacity
---------------------

The layer reserves of the earlier runs (M2 0.5, M3 0.3, M4 to M7 0.2) left
the global route over the reduced capacity on 15,618 gcell edges, and the
incremental update after the repairs kept that and added more (23,118 in
run 11), while tracks stayed free. Lower reserves of 0.3, 0.2 and 0.1
left 636 and 1,058 edges, and 0.1 and 0.05 on M2 and M3 alone 119 and 107,
all in the east arm between x = 210 and 230 um. Without reserves, with up
to 100 rounds and every net routed again after the repairs (commit
53867d0), both global routes of run 12 ended with no overflow, and the
router left 0 markers. Global-route slack there reads -59.5 ps on one
endpoint, on estimates of the second route; extraction gives +9.0 ps.

Clock arrival spread
--------------------

The own check takes the spread of the clock arrival over all 23,703
register and 18 SRAM clock pins, without derates. The tree builder
balances related registers only. The tails come from a few branches where
the tree runs back and forth: in run 12 the latest register (355 ps at SS,
against 260 to 312 ps for the 1st to 99th percentile) sat behind a
synthesized clock gate at (133, 99) um, whose subtree root the builder put
at (176, 120) and whose leaf back at (105, 121); the control unit's
registers came 40 ps late behind a buffer of 17 loads 70 um east of both
its gate and its leaves; and six SRAM clocks came 20 ps before any
register.

=====  =====================================================  ==========  =================
trial  change, on the database of                             at CTS      after routing
=====  =====================================================  ==========  =================
T1     gate copies allowed (-clone_clock_gates), run 11       54.5        not routed
T2     no BUFx4 in the tree, run 11                           59.1        not routed
T3     T1 and T2, run 11                                      53.7        82.7 (flow)
T4     a first balancing ECO, run 11's route                  .           81.7 (flow)
T5     gate moves with T1 and T2, run 12's placement          56.1        129 (two humps)
T6     gate moves and T4's ECO, run 12's placement            67.7        83.0 (flow)
T7     gate moves, ECO rounds kept or taken back              67.7        81.8 (flow)
T8     50 and 30 um between tree buffers, run 12's placement  82.6, 77.4  not routed
T9     ECO routed and extracted before repair, run 12         .           91.1 (own)
T10    tree buffers moved to the middle of their loads        105.3       not routed
T11    gate moves and T9's ECO, run 12's placement            67.7        77.7 (own)
=====  =====================================================  ==========  =================

Figures are spreads in ps at SS: "flow" marks the flow's report, which
includes the 5% derates, and "own" the own check. Gate copies moved the
arrivals at placement estimates but not after routing: in T5 the branches
behind the 614 copies came 50 ps after the rest. Longer latencies came with
a shorter buffer distance (T8: 396 to 479 ps and 494 to 571 ps). In T6
and T7 the repair after the balancing ran on parasitics that lacked the
edited nets, and final setup slack was -3.6 and -49.0 ps. Moving every tree
buffer (T10) broke the leaf slews (236 pins over 60 ps), and moving inner
buffers alone lengthened their input wires (118.7 ps). T9 brought the
SRAM clocks into the register range but left the late branches, whose
cells were already at their largest size.

The flow now moves each synthesized clock gate that clocks at most 64
registers and no gate to the middle of its registers before the tree
(commit ad316f1, 235 gates), and balances the routed tree in the ECO, routes
and extracts the edits, and only then repairs timing (commit a52c82b). As
T11 these gave 77.7 ps at SS and 67.0 ps at FF, with +10.0 ps setup and
+5.1 ps hold after the repair: the best of the trials, and still over the
target.

SLVT share and the ECO of run 14
--------------------------------

Run 13 (commit c9d53d5) routed with 0 markers and no overflow, +11.0 ps
setup and +6.3 ps hold on extracted parasitics, and its balancing ECO gave
85.9 ps at SS but 91.8 ps at FF. Its own checks found a new miss: 30.36% of
the cells in SLVT against at most 28%. The tree step's repair had swapped
25,888 cells to lower thresholds at once, to close a near miss after the
gate moves (16.70% in run 12, 27.25% in run 11). The ECO now ends with a
threshold recovery (commit ab9046b): SLVT logic cells with the most setup
slack go back to LVT, which has the same layout, one batch at a time.

Its first form cut the share to 24.31% with slack unchanged, but the
sign-off found 8 pins over the 320 ps slew limit at SS, up to 386 ps. They
came from the balancing's reroute, not from the recovery: 1,285 nets were
routed again around the grown clock cells, and some came out longer. Rounds
of repair on the spot bought the misses back at -20.8 ps and then -48.9 ps
of setup slack, on nets that the repair had priced without wires. The
balancing is now a trial that stays only with no slew, capacitance or slack
miss after its reroute and extraction (commit f22a1f3); on run 13's route it
was taken back. The recovery skips cells with a pin above 150 ps of slew
and retries a failing batch in halves, since its 150 ps batch had lifted six
pins of near-limit nets over the limit by 0.3 ps.

=====================================  ==========  ==========  ==========
figure (flow's own timing)             run 12      run 13      run 14
=====================================  ==========  ==========  ==========
placed slow setup WNS (ps)             +24.0       +24.6       +24.6
global-route slow setup WNS (ps)       -59.5       +2.4        +2.4
extracted slow setup WNS (ps)          +9.0        +11.0       +11.0
final slow setup WNS (ps)              +9.0        +10.8       +11.0
final fast hold WNS (ps)               +5.8        +5.7        +6.3
router markers                         0           0           0
global-route overflow (gcell edges)    0           0           0
=====================================  ==========  ==========  ==========

Run 13's ECO routed its balancing edits incrementally and left 95 gcell
edges over capacity there, with free tracks and 0 router markers; in run
14 that reroute was taken back.

Sign-off of run 14
------------------

The sign-off command ran on the layout of run 14, every check, with ten
jobs and the recording option, beside a landing run of the checks (48
minutes)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  clocks       13 of 16 items passed
      fail port_skew/func/SS/clk: 0.040367 ns (at most 0.0357), u_ctrl.ready_q$_SDFF_PP1_/CLK at 0.3105, mean 0.2702
      fail port_skew/func/TT/clk: 0.038503 ns (at most 0.0357) ...
      fail port_skew/func/FF/clk: 0.036805 ns (at most 0.0357) ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.017009 hold_slack_ns=0.005479 power_mw=168.35
      synth_cells=89094 die_area_um2=86295 cell_area_um2=17582
    SIGNOFF FAIL ewt_tile (not signed off): 28 passed; failed: clocks

The deck found no rule broken beyond a stock block's, and the drop was
2.16% on VDD and 2.37% on VSS. Run 12, with M7 straps every 21.6 um, had
passed clocks and failed only the drop (28 passed). The port register
u_ctrl.ready_q sits on the control unit's late branch, which the clock gate
moves of the tree step made later; the failure stands in the pending list
with its figures.

Own checks on run 14 (``make check-own scan-sim``):

=================  ======  ==================================================
check              result  figure
=================  ======  ==================================================
reset state        pass    RTL and netlist, four-state and four random starts
SLVT share         pass    24.15% of 105,036 cells against at most 28%
clock skew         fail    109.3 ps at SS, 70.0 ps at FF against 60 ps
clock-path slew    N/A     the SDC sets no clock-path transition limit
freeze, broadcast  pass    both corners
scan shift         pass    16 chains, 23,790 scan flops, longest 1,487
=================  ======  ==================================================
