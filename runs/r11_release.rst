R11 Release 1.0
===============

Release 1.0 is commit d8fa74d. This record is its clean build and sign-off:
a clone of that commit, with ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_ARGS=--release`` run end to end (eight layout
threads, ten sign-off jobs) from 07:49 UTC. The run ended after 59 minutes
18 seconds (349 CPU minutes) with exit status 0. The layout is run 16 of
the run table.

What the release changed against R10
------------------------------------

No RTL and no layout step changed. The release work added the hand-off set
and its checks: the shift-mode SDC beside the functional one, the text
views committed in ``views/`` with ``[[rebuilt]]`` entries, the hand-off
timing check and its must-fail targets, a sign-off fault on the hand-off
constraints, the LEF's obstructions cut to the L, GDS written without time
stamps, the floorplan picture, and the locked ``die_area_um2`` goal in place
of the project's own.

Flow
----

The placed, routed and final DEF, the final netlist and the SPEF equal
run 15's byte for byte (SHA-256 compared with the build of run 15 and with
a second clean build of commit b227ebd). The flow's figures are those of
run 15::

    4_cts slow setup wns 13.4 tns 0.0 hold wns 18.0 tns 0.0
    5_route slow setup wns 6.6 tns 0.0 hold wns 19.0 tns 0.0
    5_route fast setup wns 231.4 tns 0.0 hold wns 6.2 tns 0.0
    6_final slow setup wns 6.6 tns 0.0 hold wns 19.0 tns 0.0
    6_final fast setup wns 231.4 tns 0.0 hold wns 6.2 tns 0.0
    6_final_shift slow setup wns 385.9 tns 0.0 hold wns 19.0 tns 0.0
    6_final_shift fast setup wns 557.9 tns 0.0 hold wns 6.2 tns 0.0

Sign-off
--------

The release bars allow no open item and compare the figures with
``runs/signoff.csv``. Excerpt of the run's report::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
      views/ewt_tile.lef equals build/ewt_tile/views/ewt_tile.lef
      views/ewt_tile_fast.lib: 0 entries differ; views/ewt_tile_slow.lib: 0 entries differ
      views/ewt_tile.v, views/ewt_tile_func.sdc, views/ewt_tile_shift.sdc equal
    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.011608 ns, u_update.u_normal.u_add_s.s1_shift[3] to u_update.u_normal.u_add_s.total[23]
      hold/func/SS: 0.016749 ns, plane_out_tready to u_stream_out.pass_done
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk: 0.020134 ns (at most 0.0357), mean 0.2737
      slew/func/TT: 31.974 ps (at most 60)
    PASS  ir           2 of 2 items passed
      drop/VDD: 1.8889 % (at most 3), 13.2 mV; drop/VSS: 1.3823 % (at most 3), 9.68 mV
    PASS  drc          3 of 3 items passed
      note: the deck ran on 180 of the die's 900 windows; --seed draws others
      note: 180513 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  equiv        6 of 6 items passed
      note: not a full proof: 504 of 74033 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
      all 30 of 30 caught; control 19 of 20 caught, survivor 95 in u_stream_out.sr_req
    PASS  coverage     3 of 3 items passed
      lines 99.156 %, branches 99.172 %
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ewt_tile: 31 passed; not applicable: frozen, antenna, levels

The other passing checks are design, bench, size, structure, crossings,
placement, macros, grid, routing, power, lvs, gatesim, corners,
parasitics, electrical, sdc, constrained, exceptions, rtl and goals. The
hold slack of 0.003794 ns, the worst of all modes and corners, is at FF
(``hold_slack_func_FF_ns``), on the same path from ``plane_out_tready``.

Figures against the record
--------------------------

Every figure of ``runs/signoff.csv`` (written by R10) is equal in this run,
and so are the README's:

==================  ================  ===========  =====
figure              runs/signoff.csv  this run
==================  ================  ===========  =====
bench_cycles        39507             39507        equal
bench_rate_pct      124.18            124.18       equal
cell_area_um2       17008.3           17008.3      equal
core_area_um2       83775.5           83775.5      equal
die_area_um2        86294.9           86294.9      equal
excepted_endpoints  332               332          equal
exceptions          11                11           equal
hold_slack_ns       0.003794          0.003794     equal
max_delays_ns       0.714             0.714        equal
period_ns           0.714             0.714        equal
power_mw            159.15            159.15       equal
setup_slack_ns      0.011608          0.011608     equal
synth_cells         89094             89094        equal
timed_endpoints     102522            102522       equal
wire_length_um      1.17019e+06       1.17019e+06  equal
==================  ================  ===========  =====

The README's other sign-off figures in this run: shift mode +387.9 ps
setup and +3.8 ps hold, port skew 20.1 ps, IR drop 1.89% and 1.38%,
power split 97.29 mW internal, 17.29 mW switching, 2.57 mW leakage, 109.80
mW in the SRAMs, mean port arrivals 273.7 and 180.7 ps (``clk``, SS and
FF) and 85.1 and 51.4 ps (``reg_clk``), all as in R10. No figure differs.

Own checks
----------

``make signoff`` then ran the project's own checks on the same build:

=====================  ======  ==========================================================
check                  result  figure
=====================  ======  ==========================================================
reset state            pass    RTL and netlist, four-state and four random starts each
SLVT share             pass    15,869 of 102,159 cells, 15.53%, against at most 28%
clock skew             pass    48.2 ps at SS, 36.4 ps at FF, 23,721 sinks, against 60 ps
clock-path slew        N/A     the SDC of either mode sets no clock-path limit
freeze and broadcast   pass    see the table below
floorplan and scan     pass    62.2% starting utilization, 18 macros, 8 MY/R0 bank pairs,
                               0 ports off their edge, 16 chains of 1,486 to 1,487 flops,
                               signals on M2 to M7
scan shift             pass    every chain flushed in the routed netlist
hand-off timing        pass    8 of 8 slack figures within 0.05 ps of the flow's, both SDCs
                               stand alone, every loaded driver annotated
=====================  ======  ==========================================================

The freeze and broadcast timing report, worst slack of each group and path
class in ps, at SS then FF:

=========  ======================================  ======  ======  ======  ======
group      paths                                   SS      SS      FF      FF
                                                   setup   hold    setup   hold
=========  ======================================  ======  ======  ======  ======
freeze     port flop to replicas                   322.6   228.0   502.1   105.3
freeze     port flop to plane_in_tready register   346.9   232.3   526.3   104.5
freeze     replicas to clock gate enables          191.2   230.5   436.9   121.8
freeze     plane_in_tready register to port        225.8   179.2   334.1   86.0
broadcast  capture to tap buffers and broadcast    192.5   27.0    406.9   12.3
broadcast  tap buffers to broadcast                88.3    117.9   346.6   49.1
broadcast  coefficients to broadcast               304.8   96.0    518.3   32.3
broadcast  broadcast to lanes                      153.5   50.9    401.9   18.5
=========  ======================================  ======  ======  ======  ======

After ``make signoff``, the must-fail targets and the clock slew report ran
on the same build (``make -k check-own-fail check-floorplan-fail
check-handoff-fail scan-sim-fail clock-slew-aim``), exit status 0. Each
check failed on its bad input as it must: the reset check on the frozen
tile in both kinds of start, the SLVT share on a netlist of four cells,
the skew check behind a slowed leaf buffer, the clock slew check under a
15 ps limit, the timing groups under tightened constraints, the floorplan
check on a netlist of four cells, the hand-off check on the project's own
SDC (three lines that source a file or read the environment) and on a
clock period cut to 700 ps (setup -7.4 ps against the flow's +6.6 ps), and
the scan shift on a chain with one scan input tied low. The clock slew
report against the tree's 60 ps aim at SS: 101.1 ps worst at
``clkbuf_leaf_1_u_align__04452_/A``, 11 pins over on the rising edge and 7
on the falling.

Hand-off set
------------

The text views built by the release equal those committed in ``views/``
(sign-off's ``rebuilt``, and ``cmp``). The GDS and SPEF stay built:

=========================  ===========  ================================================================
file                       bytes        SHA-256
=========================  ===========  ================================================================
``ewt_tile.gds``           182,606,120  29a43254daf89362741522639dae358e01d147e1348a085be8bf5b38fcae3bef
``ewt_tile.spef``          179,896,812  b335610342c83d64be6f7dd13e8c52b2865b9b28f620a7239ac0c74a988e45f0
=========================  ===========  ================================================================

The GDS carries no write time, so a rebuild of the same layout gives the
same bytes; a second merge of run 15's DEF gave the same sum. The floorplan
picture of the README was written by ``scripts/floorplan_picture.py`` from
this build's final DEF, as ``make picture`` does.

Open after the release
----------------------

Nothing of the sign-off or of the own checks. The weaknesses are listed
in the README: among them the +3.8 ps hold margin on ``plane_out_tready``
at FF, the typical-only SRAM views, the sampled DRC deck, eleven clock tree
pins over the tree's slew aim at SS, and the 17 cells left with open
outputs by the scan stitch.
