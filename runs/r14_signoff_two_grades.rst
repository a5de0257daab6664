R14 Sign-off of run 25 at both speed grades
============================================

Run 25 (R13) is the clean build of commit b886f15's RTL with the flow of
commit 6f646a4, built at 0.625 ns. This record is its sign-off at both
grades, each configuration with every check and recording its figures
(``signoff run signoff/NAME.toml -j 7 --record``, the two side by side,
from 16:36 UTC), and the own checks on the same build.

Sign-off
--------

``ewt_tile-1g60`` at 0.625 ns (out folder outside the build, 72 minutes
with the other run and the own checks beside it)::

    PASS  crossings    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.00872 ns, u_update.u_normal.u_mul_1.s1_a_sig[2] to product_low[14]
      hold/func/FF: 0.006985 ns, reg_wdata[24] to u_reg_port.request_wdata[24]
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk: 0.013961 ns (at most 0.03125), mean 0.3092
      slew/func/TT: 36.161 ps (at most 60)
    PASS  power        4 of 4 items passed
      total: 178.5 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed
      drop/VDD: 2.077 % (at most 3); drop/VSS: 1.629 % (at most 3)
    PASS  drc          3 of 3 items passed
      the deck ran on 180 of the die's 900 windows; 192538 markers in 14 stock rules
    PASS  mutants      2 of 2 items passed
      all: 29 of 30 caught; control: 17 of 20 caught
    PASS  goals        3 of 3 items passed
      bench_rate_pct 124.21 (at least 98); die_area_um2 86295 (at most 86295);
      period_ns 0.625 (at most 0.625)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ewt_tile-1g60: 30 passed; not applicable: frozen, antenna, levels, record

Every other check passed as well: lock, rebuilt, placement, design, size,
structure, grid, coverage (99.21% lines, 99.19% branches), equiv, bench
(the twelve runs at 0.625 ns, 124.21% of the scaled ideal rate), parasitics,
corners, lvs, macros, exceptions, constrained, sdc, rtl, routing, gatesim
and faults. The equivalence check rests 499 of 74,552 compare points on
random cycles, product registers of the lane multipliers.

``ewt_tile`` at 0.714 ns (a first run beside it was stopped by the
machine's memory limit and run again from 17:06 at five jobs)::

    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.09772 ns, the same multiplier path
      hold/func/FF: 0.006985 ns, reg_wdata[24] to u_reg_port.request_wdata[24]
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk: 0.013961 ns (at most 0.0357), mean 0.3092
    PASS  power        4 of 4 items passed
      total: 162.65 mW on the workload at TT
    PASS  ir           2 of 2 items passed
      drop/VDD: 1.9083 % (at most 3); drop/VSS: 1.4579 % (at most 3)
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ewt_tile: 30 passed; not applicable: frozen, antenna, levels, record

Every other check passed, the twelve bench runs at 0.714 ns among them
(124.18% of the scaled ideal rate). The figures of both runs are in
``runs/signoff.csv``, recorded at commit 7eea8da.

The four surviving mutants are those of the README's known weaknesses:
each was found equivalent under legal use by reading the RTL and by
comparing full traces of the core bench with and without the mutant, at
one, two and three lanes.

Own checks
----------

Every own check passed (``make check-own check-floorplan scan-sim
check-handoff clock-slew-aim``, then the must-fail targets):

=======================  ======  =============================================================
check                    result  figure
=======================  ======  =============================================================
reset state              pass    RTL and netlist, four-state with ready low and random, four
                                 random starts
SLVT share               pass    24,487 of 104,968 cells, 23.33%, against at most 28%
clock skew               pass    47.5 ps at SS, 36.6 ps at FF, 23,894 sinks, against 60 ps
clock slew against aim   pass    worst 58.1 ps rising, at an alignment-network gate, 54.0 ps
                                 falling, 0 of 29,184 pins over 60 ps at SS
freeze and broadcast     pass    0.714 ns: freeze +182.7 / +142.9 ps (setup / hold) at SS,
                                 +320.5 / +66.0 at FF; broadcast +98.2 / +46.9 at SS,
                                 +351.7 / +22.7 at FF. 0.625 ns: freeze +93.7 / +142.9 at
                                 SS, +231.5 / +66.0 at FF; broadcast +9.2 / +46.9 at SS,
                                 +262.7 / +22.7 at FF
floorplan                pass    outline, 62.1% starting utilization, macros, banks, pin
                                 sides, 16 scan chains of 1,497 to 1,498 flops, 0 cells
                                 without a load, region densities under budget (densest
                                 bin 85.5%)
scan shift               pass    every chain flushed, longest 1,498
hand-off timing          pass    both grades, both modes, SS and FF, each within 0.05 ps of
                                 the flow's final timing
=======================  ======  =============================================================

Leakage of the hand-off netlist (hand-off timing session): 4.489 mW at SS,
of which 2.168 mW in the standard cells, and 2.528 mW at FF, of which
0.207 mW in the standard cells; the SRAMs' 2.320 mW is that of their
typical view.

Flow figures of run 25::

    3_place slow setup wns -3.9 tns -4.0 hold wns 16.1 tns 0.0
    4_cts clk registers 23876 latency 326.4 to 347.7 spread 21.2, slew max 40.5, 0 pins over 60
    5_route_1g60 slow setup wns -58.1 tns -458.7 hold wns 19.8 tns 0.0
    eco: port buffers put back on rst_n
    eco: 0 slew and capacitance misses left on extracted parasitics, setup 0.05 ps, hold 6.80 ps
    6_final_1g60 slow setup wns 0.1 tns 0.0 hold wns 20.2 tns 0.0
    6_final slow setup wns 89.1 tns 0.0 hold wns 20.2 tns 0.0
    6_final clk registers 23876 latency 312.0 to 362.0 spread 50.0, slew max 46.8, 0 pins over 60

Not done
--------

The clean release build (``make signoff SIGNOFF_ARGS=--release`` from an
empty build folder) was not run on this commit, so the rebuild of run 25
byte for byte and the release bars' verdicts are not shown here. The
must-fail targets of the own checks ran on this build as listed above.
