R15 Release 2.0
===============

Release 2.0 is commit 060cf9a. This record is its clean build and sign-off:
a clone of that commit, with ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_ARGS=--release`` run end to end (eight layout
threads, ten sign-off jobs) from 19:24 UTC on 2026-12-25. The run ended
after 137 minutes 9 seconds (828 CPU minutes of user time) with exit status 0: the
flow through the views took 33 minutes, the sign-off of ``ewt_tile`` 36,
that of ``ewt_tile-1g60`` 40, and the own checks the rest. The layout is
run 26 of the run table.

What the release changed against R14
------------------------------------

Nothing that the build reads. Commit 060cf9a adds to the candidate of R14
(commit 7eea8da) only the specification's and the integration notes'
figures of run 25, the README and record R14.

Flow
----

The placed, routed, ECO and final DEF, the final netlist, the SPEF, the GDS,
the LEF and both Liberty models equal run 25's byte for byte (``cmp``
against the build of run 25). The flow's figures are those of run 25::

    4_cts slow setup wns 0.8 tns 0.0 hold wns 16.0 tns 0.0
    5_route slow setup wns 30.9 tns 0.0 hold wns 19.8 tns 0.0
    5_eco slow setup wns 0.1 tns 0.0 hold wns 20.2 tns 0.0
    5_eco fast setup wns 157.5 tns 0.0 hold wns 6.8 tns 0.0
    6_final slow setup wns 89.1 tns 0.0 hold wns 20.2 tns 0.0
    6_final_1g60 slow setup wns 0.1 tns 0.0 hold wns 20.2 tns 0.0
    6_final clk registers 23876 latency 312.0 to 362.0 spread 50.0, slew max 46.8, 0 pins over 60

Sign-off
--------

The release bars allow no open item and compare the figures with
``runs/signoff.csv``. Excerpt of the two reports::

    signoff 1.6d: ewt_tile (block, asap7)
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.09772 ns, u_update.u_normal.u_mul_1.s1_a_sig[2] to u_update.u_normal.u_mul_1.product_low[14]
      hold/func/FF: 0.006985 ns, reg_wdata[24] to u_reg_port.request_wdata[24]
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk: 0.013961 ns (at most 0.0357), mean 0.3092
    PASS  ir           2 of 2 items passed
      drop/VDD: 1.9083 % (at most 3); drop/VSS: 1.4579 % (at most 3)
    PASS  mutants      2 of 2 items passed
      all 29 of 30 caught; control 17 of 20 caught
    PASS  coverage     3 of 3 items passed
      lines 99.212 %, branches 99.194 %
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ewt_tile: 31 passed; not applicable: frozen, antenna, levels

    signoff 1.6d: ewt_tile-1g60 (block, asap7)
    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.00872 ns, u_update.u_normal.u_mul_1.s1_a_sig[2] to u_update.u_normal.u_mul_1.product_low[14]
      hold/func/FF: 0.006985 ns, reg_wdata[24] to u_reg_port.request_wdata[24]
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk: 0.013961 ns (at most 0.03125), mean 0.3092
    PASS  ir           2 of 2 items passed
      drop/VDD: 2.077 % (at most 3); drop/VSS: 1.629 % (at most 3)
    PASS  goals        3 of 3 items passed
      period_ns: 0.625 (at most 0.625)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ewt_tile-1g60: 31 passed; not applicable: frozen, antenna, levels

The other passing checks of both are design, bench, size, structure,
placement, grid, crossings, electrical, parasitics, corners, equiv, lvs,
macros, exceptions, constrained, sdc, power, gatesim, routing, rtl, drc and
faults. The four surviving mutants are those of R14 (2, 91, 96 and 105).

Figures against the record
--------------------------

Every figure of ``runs/signoff.csv`` is equal in this run, at both grades
(the ``record`` check, and a comparison of the reports):

==================  ===========  =============  ======
figure              ewt_tile     ewt_tile-1g60  record
==================  ===========  =============  ======
bench_cycles        39507        39496          equal
bench_rate_pct      124.18       124.21         equal
cell_area_um2       17252.1      17252.1        equal
core_area_um2       83775.5      83775.5        equal
die_area_um2        86294.9      86294.9        equal
excepted_endpoints  336          336            equal
exceptions          11           11             equal
hold_slack_ns       0.006985     0.006985       equal
max_delays_ns       0.714        0.625          equal
period_ns           0.714        0.625          equal
power_mw            162.653      178.462        equal
setup_slack_ns      0.09772      0.00872        equal
synth_cells         87759        87759          equal
timed_endpoints     103210       103210         equal
wire_length_um      1.16847e+06  1.16847e+06    equal
==================  ===========  =============  ======

Beyond the record, all 94 figures of each report equal those of the runs of
R14 except the wall time of the RTL simulation. So the README's other
sign-off figures stand: shift mode +287.8 ps and +198.8 ps setup with
+7.0 ps hold, port skew 14.0 ps, mean clock arrival at the port registers
309.2 ps at SS and 202.3 ps at FF (``clk``) and 72.3 and 42.7 ps
(``reg_clk``), and the power split of 100.01 mW internal, 17.96 mW
switching, 2.68 mW leakage and 109.81 mW in the SRAMs at 1.40 GHz.

Own checks
----------

``make signoff`` then ran the project's own checks on the same build, all
passing, with every figure of R14: the reset state (RTL and netlist,
four-state with ready low and random, four random starts), SLVT share
24,487 of 104,968 cells (23.33%), clock skew 47.5 ps at SS and 36.6 ps at
FF over 23,894 sinks, the freeze and broadcast report at both grades, the
floorplan (62.1% starting utilization, 16 chains of 1,497 to 1,498 flops,
0 cells without a load, 19 regions within budget), the scan shift, and the
hand-off timing of both grades, modes and corners within 0.05 ps of the
flow's.

The freeze and broadcast timing report, worst slack in ps:

=============  =========  ======  ======  ======  ======
grade          group      SS      SS      FF      FF
                          setup   hold    setup   hold
=============  =========  ======  ======  ======  ======
0.714 ns       freeze     182.7   142.9   320.5   66.0
0.714 ns       broadcast  98.2    46.9    351.7   22.7
0.625 ns       freeze     93.7    142.9   231.5   66.0
0.625 ns       broadcast  9.2     46.9    262.7   22.7
=============  =========  ======  ======  ======  ======

After ``make signoff`` the must-fail targets and the clock slew report ran
on the same build (``make -k check-own-fail check-floorplan-fail
check-handoff-fail scan-sim-fail clock-slew-aim``). The reset, SLVT, skew,
clock slew, timing group, floorplan and scan shift checks each failed on
their bad input as they must, and the clock slew against the tree's 60 ps
aim at SS gave 58.1 ps rising and 54.0 ps falling, 0 pins over.

``check-handoff-fail`` ended in error on commit 060cf9a, though the check
did fail its bad inputs. The target's expected messages were stale. The
project's constraints now reach outside the hand-off set on five lines,
since the core period comes from the environment too (commit 6bf3b83), where
the target expected three. A period cut by 64 ps leaves +25.1 ps at
0.714 ns, a difference of 64.05 ps from the flow's +89.1 ps that the check
reports as a failure, where the target expected a negative slack. Commit
7b154d7 matches both messages, and the target then passed on this build:
the own constraints failed on five lines, and the cut periods failed by
64.05 ps at both grades. The target is not part of ``make signoff``, so
the release's verdicts are unchanged.

Hand-off set
------------

The text views built by the release equal those committed in ``views/``
(sign-off's ``rebuilt``, six entries for ``ewt_tile`` and three for the
faster grade). The GDS and SPEF stay built:

=========================  ===========  ================================================================
file                       bytes        SHA-256
=========================  ===========  ================================================================
``ewt_tile.gds``           193,730,934  a405aee42b4fb690b241afde7767afe03d2b0a33d9dc2b4d10ac2bee84c7e479
``ewt_tile.spef``          182,101,236  ca49d8fb2ab5e28495e60c10fce63cec6a6257018a730d3d9e91844dc0546802
=========================  ===========  ================================================================

Both sums equal those of run 25's build. The floorplan picture of the README
was redrawn by ``make picture`` from this build's final DEF.

Open after the release
----------------------

Nothing of the sign-off or of the own checks. The weaknesses are listed in
the README, among them the thin setup margin at 0.625 ns (+8.7 ps at
sign-off, +0.1 ps in the flow) and lane 1 placed in two parts. At the
release the equivalence of the surviving mutant 105 was not proved; the
later formal proofs (``make mutant-proofs``) cover all four mutants.
