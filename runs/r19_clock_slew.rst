R19 Clock slew repair on the routed tree
========================================

This record covers run 35: run 34's routed layout taken again from the ECO
step, with a repair of the tree's slew on the routed parasitics and a hold
round under the repair's margin, and its sign-off at both grades with
recording. Run 35 is the layout of release 3.0 (R20).

Cause
-----

Run 34 missed the tree's 60 ps slew aim at SS at 17 pins, up to 71.3 ps
rising, all at the inputs of the ten buffers below lane 1's stage gate
(``clkbuf_3_*__f__0522_``), against 0 in release 2.0. The root buffer of
that branch, a BUFx16f beside the gate, drove those ten buffers over 105 um
of wire, 43 fF of wire against 20 fF of pins, and its own output already
stood at 59.2 ps. The tree builder had met its 55 ps limit on its own wire
estimate. In a timing session on run 34's extracted parasitics, a BUFx24
in its place left the loads at 63.9 ps, and a larger stage gate changed
nothing, since much of the slew is in the wire. Four more nets were within
2 ps of the aim: the root net below the north banks' stage gate (60.7 ps,
a BUFx16f over 103 um), a net of a clock gate of the alignment network
that synthesis left at ICGx1 (61.9 ps), and two buffer nets of the
alignment network's tree (61.1 and 65.3 ps, one of them a single load at
79 um).

Fix
---

The ECO step, before its clock balancing, now repairs the slew of the
routed tree (``flow/clock_split.tcl``), in rounds that are each routed and
extracted:

- Each clock net whose loads exceed 58 ps at SS (the aim less 2 ps) gets
  the smallest stronger driver of its family, buffers up to BUFx24 and
  clock gates up to ICGx8DC, that brings its loads and those of the net on
  the driver's clock input within that limit.
- Where the largest driver does not, a net of four loads or more is split:
  its driver gets a copy on the same input net, the loads are divided into
  two halves along the longer side of their spread, and each driver stands
  at the centre of its half.
- A round stays only where it leaves fewer nets over the limit and no new
  slew or capacitance miss; otherwise it is taken back, wiring and
  parasitics too.

A first version split nets of two loads and placed the copy of the north
banks' root buffer 18 um from its half's centre, the nearest free place:
it left four nets over the limit and was taken back by that test. The
version above grew five drivers in the first round and split lane 1's root
net; the second round split the north banks' root net, and no net was left
over 58 ps.

The split moved branches of lane 1's tree by a few ps, and scan paths
between neighbouring flops on them came to +2.0 ps of hold at FF (from
``s1_smaller[22]`` to ``s1_smaller[18]`` of ``u_quad_0``, 36 ps of skew
between the two). The repair loop of the ECO ran only on a negative
slack; a hold slack under the repair's 5 ps margin at any corner now
starts a round too. That round put in 673 hold buffers and brought the
worst hold to +7.9 ps.

``make clock-slew-aim`` now fails over the aim and is part of
``check-own``; the script's failure on a bad input stands in
``check-clock-slew-fail``.

Result
------

Flow figures at 0.625 ns, on the flow's own extraction:

=================================  ===================  ===================
figure                             run 34               run 35
=================================  ===================  ===================
worst clock pin slew at SS         71.3 ps, 17 over 60  57.7 ps, 0 over 60
clock nets over 80 um              2, longest 102.9 um  2, longest 83.1 um
setup WNS at SS                    +3.7 ps              +3.7 ps
hold WNS at FF                     +5.8 ps              +7.9 ps
cells                              111,354              112,029
SLVT share                         24.36%               24.60%
router markers                     0                    0
=================================  ===================  ===================

Sign-off
--------

What was run on run 35's build: ``signoff run signoff/ewt_tile.toml
--record`` and ``signoff run signoff/ewt_tile_1g60.toml --record``, three
jobs each, side by side; they wrote ``runs/signoff.csv``. Then
``signoff run --only power`` on the whole workload and on the idle window
of each grade (the grade's configuration with the ``[power]`` window
removed or set to the idle window of R16), and ``make check-own
check-floorplan scan-sim check-handoff`` and ``make equivalence`` on the
same build. Both configurations ended SIGNOFF PASS with recording:

::

    SIGNOFF PASS ewt_tile: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ewt_tile-1g60: 30 passed; not applicable: frozen, antenna, levels, record

=============================  ==================  ==================  ==================  ==================
figure                         run 34, 0.714 ns    run 35, 0.714 ns    run 34, 0.625 ns    run 35, 0.625 ns
=============================  ==================  ==================  ==================  ==================
setup slack, SS                +98.9 ps            +98.9 ps            +9.9 ps             +9.9 ps
hold slack, worst corner       +5.9 ps at FF       +7.7 ps at FF       +5.9 ps at FF       +7.7 ps at FF
power, streaming window        107.32 mW           107.42 mW           116.13 mW           116.25 mW
power, whole workload          90.07 mW            90.16 mW            95.15 mW            95.25 mW
power, idle window             71.26 mW            71.33 mW            not run             75.05 mW
static drop, VDD / VSS         1.75% / 1.11%       1.75% / 1.11%       1.98% / 1.24%       1.98% / 1.26%
clock slew at TT (sign-off)    33.3 ps             33.3 ps             33.3 ps             33.3 ps
port register skew at SS       26.4 ps             25.1 ps             26.4 ps             25.1 ps
mutants                        29/30, 17/20        29/30, 17/20        29/30, 17/20        29/30, 17/20
coverage, lines / branches     99.2% / 99.2%       99.2% / 99.2%       99.2% / 99.2%       99.2% / 99.2%
=============================  ==================  ==================  ==================  ==================

The repair costs 0.10 and 0.12 mW on the streaming window: the grown and
split clock buffers 0.05 and 0.05 mW, the hold buffers, which count at the
top level, 0.04 mW. Both power goals stay met, 107.42 mW against at most
120 mW and 116.25 mW against at most 130 mW. The worst VSS drop moves to
the larger root buffer below lane 1's gate (119.6, 117.2 um), at the same
1.11% and 1.26%. The DRC deck passes on the 180 windows it samples, with
202,797 markers in the 15 rules that stock blocks break too, which it
does not judge.

Own checks on run 35
--------------------

All passed on run 35's build, as did ``make equivalence``:

=====================================  =========================================================
check                                  run 35
=====================================  =========================================================
reset state, RTL and netlist           passes, four-state and four random starts each
SLVT share                             24.60%, at most 28%
clock skew                             43.6 ps at SS, 26.9 ps at FF, at most 60 ps; SRAM
                                       pins 325.4 to 351.0 ps at SS, 211.5 to 225.9 ps at FF
clock slew against the tree's aim      57.7 ps rising and 50.5 ps falling at SS, 0 pins over
                                       60 ps (71.3 ps and 17 pins on run 34)
freeze and broadcast timing, 0.714 ns  freeze +184.7 / +134.7 ps (setup / hold) at SS,
                                       +343.1 / +56.6 at FF; broadcast +144.3 / +43.2 at
                                       SS, +383.8 / +20.7 at FF
freeze and broadcast timing, 0.625 ns  freeze +95.7 / +134.7 ps at SS, +254.1 / +56.6 at FF;
                                       broadcast +55.3 / +43.2 at SS, +294.8 / +20.7 at FF
floorplan, 12 items                    passes; 62.9% starting utilization, 19 regions within
                                       budget, 0 cells without a load
scan shift                             passes, 16 chains of 1,498 and 1,499 flops
hand-off timing, both grades           passes, each mode and corner within 0.04 ps of the
                                       flow's final timing, the shift models within 0.69 ps
                                       of the netlist at every port
equivalence of the final netlist       passes
=====================================  =========================================================

The stream inputs' hold at FF in the flow's final timing is +30.0 ps at
``plane_in_tdata`` and +35.9 ps at ``plane_out_tready``
(``scripts/stream_hold.tcl``), against +20.6 and +30.9 ps on run 34.

Weaknesses
----------

- The slew repair works on the flow's extraction at SS and aims 2 ps
  under the aim; the worst pin, 57.7 ps, stands 2.3 ps under it. A larger
  change of the routed tree can need a third round, which the flow does
  not run.
- After a split, the nets that it changed are timed on placement
  estimates until they are routed, and those read far too slow (96.7 ps
  for a net that routed at under 58 ps). The sizing that follows a split
  takes those estimates; on run 35 it changed nothing, since the drivers
  were already the largest.
- The stage gates of the window banks are ICGx3, outside the sizing
  families, so the repair cannot grow them; on run 35 none needed it.
- The hold round added 673 buffers to reach the 5 ps margin everywhere,
  605 of them in front of scan inputs, where a chain ordered by clock
  arrival as well as by place would need fewer.
