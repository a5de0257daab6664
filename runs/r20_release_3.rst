R20 Release 3.0
===============

Release 3.0 is commit b454ac2. This record is its clean build and sign-off:
a clone of that commit, with ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_ARGS=--release`` run end to end (eight layout
threads, ten sign-off jobs) from 11:48 UTC on 2026-12-26. The run ended after 130 minutes 7 seconds
(930 CPU minutes of user time) with exit status 0: the flow through the
views took 17 minutes, the sign-off of ``ewt_tile`` 42, that of
``ewt_tile-1g60`` 43, and the own checks the rest.
The layout is run 36 of the run table.

A first clone of the same commit, made outside the project's parent
folder, was stopped during the sign-off of ``ewt_tile``: there the
sign-off command found no locked limits to compare (``lock`` not
applicable), so the release was run again from a clone beside the
project. Its layout, up to the views, already equalled run 35's byte for
byte.

What the release changed against R19
------------------------------------

Nothing that the build reads. Commit b454ac2 is the commit of R19's
record: the ECO's clock slew repair and hold round (commit d02f3f9), the
views of run 35 and ``runs/signoff.csv``. The RTL is that of commit
5b106a7.

Flow
----

The placed, tree, routed, ECO and final DEF, the final netlist, the SPEF,
the GDS, the LEF and the four Liberty models equal run 35's byte for byte
(``cmp`` against the build of run 35). The flow's figures are those of
run 35::

    3_place slow setup wns -116.3 tns -12688.8 hold wns 6.3 tns 0.0
    4_cts slow setup wns -54.4 tns -60.6 hold wns 15.7 tns 0.0
    5_global_route slow setup wns -1.0 tns -1.0 hold wns 17.7 tns 0.0
    5_route_extracted slow setup wns 3.7 tns 0.0 hold wns 16.5 tns 0.0
    6_final_1g60 slow setup wns 3.7 tns 0.0 hold wns 22.0 tns 0.0
    6_final_1g60 fast setup wns 150.0 tns 0.0 hold wns 7.9 tns 0.0
    6_final slow setup wns 92.7 tns 0.0 hold wns 22.0 tns 0.0

Sign-off
--------

The release bars allow no open item, and the ``record`` check compares
the figures with ``runs/signoff.csv``. Excerpt of the two reports::

    signoff 1.6d: ewt_tile (block, asap7)
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.098927 ns, g_lane[0].u_lane.g_mul[3].u_mul.result[11] to g_lane[0].u_lane.g_pair[1].u_pair.s1_larger[23]
      hold/func/FF: 0.007732 ns, g_lane[1].u_lane.u_pair_0.total[0] to g_lane[1].u_lane.u_pair_0.total[27] (SI)
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk: 0.025135 ns (at most 0.0357), mean 0.3233
    PASS  power        4 of 4 items passed
      total: 107.4 mW on the run test=workload, mode func, corner TT (streaming window)
    PASS  ir           2 of 2 items passed
      drop/VDD: 1.7514 % (at most 3); drop/VSS: 1.1124 % (at most 3)
    PASS  mutants      2 of 2 items passed
      all 29 of 30 caught; control 17 of 20 caught
    PASS  coverage     3 of 3 items passed
      lines 99.22 %, branches 99.235 %
    PASS  goals        3 of 3 items passed
      bench_rate_pct 124.18 (at least 98); die_area_um2 86295 (at most 86295); power_mw 107.42 (at most 120)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ewt_tile: 31 passed; not applicable: frozen, antenna, levels

::

    signoff 1.6d: ewt_tile-1g60 (block, asap7)
    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.009927 ns, g_lane[0].u_lane.g_mul[3].u_mul.result[11] to g_lane[0].u_lane.g_pair[1].u_pair.s1_larger[23]
      hold/func/FF: 0.007732 ns, g_lane[1].u_lane.u_pair_0.total[0] to g_lane[1].u_lane.u_pair_0.total[27] (SI)
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk: 0.025135 ns (at most 0.03125), mean 0.3233
    PASS  power        4 of 4 items passed
      total: 116.2 mW on the run test=workload, mode func, corner TT (streaming window)
    PASS  ir           2 of 2 items passed
      drop/VDD: 1.9847 % (at most 3); drop/VSS: 1.2567 % (at most 3)
    PASS  goals        4 of 4 items passed
      bench_rate_pct 124.21 (at least 98); die_area_um2 86295 (at most 86295); power_mw 116.25 (at most 130); period_ns 0.625 (at most 0.625)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ewt_tile-1g60: 31 passed; not applicable: frozen, antenna, levels

The other passing checks of both are design, bench, size, structure,
placement, grid, crossings, electrical, parasitics, corners, equiv, lvs,
macros, exceptions, constrained, sdc, gatesim, routing, rtl, drc and
faults. The surviving mutants are 2 (``left_one`` stuck at 1 while idle),
92 (``taken_done`` inverted while idle), 99 (``sr_req`` without its reset)
and 109 (old-value reads tagged as y reads), the four that the README
describes; ``make mutant-proofs`` proved all four equivalent again on the
RTL of this release (commit 5b106a7), after the release.

Figures against the record
--------------------------

Every figure of ``runs/signoff.csv`` is equal in this run, at both grades
(the ``record`` check, and a comparison of the reports):

==================  ===========  =============  ======
figure              ewt_tile     ewt_tile-1g60  record
==================  ===========  =============  ======
bench_cycles        39507        39496          equal
bench_rate_pct      124.18       124.21         equal
cell_area_um2       18011.7      18011.7        equal
core_area_um2       83775.5      83775.5        equal
die_area_um2        86294.9      86294.9        equal
excepted_endpoints  336          336            equal
exceptions          11           11             equal
hold_slack_ns       0.007732     0.007732       equal
max_delays_ns       0.714        0.625          equal
period_ns           0.714        0.625          equal
power_mw            107.415      116.247        equal
setup_slack_ns      0.098927     0.009927       equal
synth_cells         93555        93555          equal
timed_endpoints     104084       104084         equal
wire_length_um      1.23806e+06  1.23806e+06    equal
==================  ===========  =============  ======

Beyond the record, all 94 figures of each report equal those of R19's runs
with recording except the wall time of the RTL simulation. So the other
sign-off figures of R19, the README and the integration notes stand:
drop 1.75% / 1.11% and 1.98% / 1.26%, port skew 25.1 ps, mean clock
arrival at the port registers 323.3 ps at SS and 211.8 ps at FF (``clk``),
clock slew 33.3 ps at TT, mutants 29 of 30 and 17 of 20, coverage 99.2%
of lines and branches.

Own checks
----------

``make signoff`` then ran the project's own checks on the same build
(``make -k check-own check-floorplan scan-sim check-handoff``), all
passing, with every figure of R19: the reset state (RTL and netlist,
four-state with ready low and random, four random starts), SLVT share
27,563 of 112,029 cells (24.60%), clock skew 43.6 ps at SS and 26.9 ps at
FF over 23,906 sinks with the 18 SRAM pins, the clock slew against the
tree's 60 ps aim at SS (57.7 ps rising, 50.5 ps falling, 0 pins over), the
freeze and broadcast report at both grades, the floorplan (62.9% starting
utilization, 16 chains of 1,498 and 1,499 flops, 0 cells without a load,
19 regions within budget), the scan shift, and the hand-off timing of both
grades, modes and corners within 0.04 ps of the flow's, with the shift
models within 0.69 ps of the netlist at every port.

The freeze and broadcast timing report, worst slack in ps:

=============  =========  ======  ======  ======  ======
grade          group      SS      SS      FF      FF
                          setup   hold    setup   hold
=============  =========  ======  ======  ======  ======
0.714 ns       freeze     184.7   134.7   343.1   56.6
0.714 ns       broadcast  144.3   43.2    383.8   20.7
0.625 ns       freeze     95.7    134.7   254.1   56.6
0.625 ns       broadcast  55.3    43.2    294.8   20.7
=============  =========  ======  ======  ======  ======

The must-fail targets (``make -k check-own-fail check-floorplan-fail
check-handoff-fail scan-sim-fail``) ran on run 35's build, which this
build equals: the reset, SLVT, skew, clock slew, timing group, floorplan,
hand-off (constraints that reach outside the set, a period cut at each
grade, a model of the wrong mode) and scan shift checks each failed on
their bad input as they must, exit status 0.

Hand-off set
------------

The text views built by the release equal those committed in ``views/``
(sign-off's ``rebuilt``, eight entries for ``ewt_tile`` and three for the
faster grade). The GDS and SPEF stay built:

=========================  ===========  ================================================================
file                       bytes        SHA-256
=========================  ===========  ================================================================
``ewt_tile.gds``           210,601,626  f8c3127a517c0b9ff10fa88aa00c6116c5dca18e95353ce136284e3ba19b95a2
``ewt_tile.spef``          198,502,800  282b46db4775f78e931a41cce4e8822fffe0fabf7c63bfc27396f70649fffd46
=========================  ===========  ================================================================

Both equal run 35's files. The floorplan picture of the README was drawn
by ``scripts/floorplan_picture.py`` (the command of ``make picture``) from
this build's final DEF.

Open after the release
----------------------

Nothing of the sign-off or of the own checks. The items of the power work
that the release leaves open are listed in the README's weaknesses: placed
timing is not within 5% of the period at 0.625 ns (-116.3 ps after the
placement's repair); the clock spread still grows from the tree (27.9 ps)
to the routed layout (45.8 ps, flow measure); the stage gates stay open
while the tile is idle (71.33 mW idle at 1.40 GHz, 14.50 mW of it in the
clock tree and gates); the coefficient and stage registers are not gated;
and the setup margin at 0.625 ns is thin (+9.9 ps at sign-off, +3.7 ps
in the flow).
