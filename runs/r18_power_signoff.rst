R18 Sign-off of the power work
==============================

This record gives the sign-off of run 34, the layout of the power work,
at both grades, its power on the streaming window of the workload, on the
whole workload and on the idle configuration window, against release 2.0
(run 25, R16) on the same windows, and the project's own checks on the same
build. Run 34 is built from the commits of the power work on top of
release 2.0 (R17 gives its steps).

What was run
------------

- ``signoff run signoff/ewt_tile.toml --record`` and
  ``signoff run signoff/ewt_tile_1g60.toml --record``, six jobs each, on
  run 34's build; they wrote ``runs/signoff.csv``.
- ``signoff run --only power`` on the whole workload and on the idle window
  of each grade (the grade's configuration with the ``[power]`` window
  removed or set to the idle window of R16).
- ``make check-own check-floorplan scan-sim check-handoff``,
  ``make clock-slew-aim`` and ``make equivalence`` on the same build.

The clean release build (``make signoff SIGNOFF_ARGS=--release`` from an
empty build folder) was not run on this layout.

Verdicts
--------

Both configurations ended SIGNOFF PASS with recording. At 0.714 ns:

::

    SIGNOFF PASS ewt_tile: 30 passed; not applicable: frozen, antenna, levels, record

The 0.625 ns configuration, run with recording after a first attempt was
stopped when the machine ran out of memory, also ended SIGNOFF PASS:

::

    SIGNOFF PASS ewt_tile-1g60: 30 passed; not applicable: frozen, antenna, levels, record

=============================  ======================  ======================
figure                         0.714 ns                0.625 ns
=============================  ======================  ======================
setup slack, SS                +98.9 ps                +9.9 ps
hold slack, worst corner       +5.9 ps at FF           +5.9 ps at FF
power on the streaming window  107.32 mW (goal 120)    116.13 mW (goal 130)
static drop, VDD / VSS         1.75% / 1.11%           1.98% / 1.24%
mutants                        29 of 30, 17 of 20      29 of 30, 17 of 20
coverage, lines / branches     99.2% / 99.2%           99.2% / 99.2%
DRC deck                       0 errors on 180 of      0 errors on 180 of
                               900 windows             900 windows
synthesized cells              93,555                  93,555
=============================  ======================  ======================

Against release 2.0 (R14): setup +97.7 and +8.7 ps, hold +7.0 ps, drop
1.91% / 1.46% and 2.08% / 1.63% on the whole workload.

Power
-----

Power at TT, in mW, with the SRAMs at their stated power (2.5 mW per
window SRAM, 1 mW per other macro, 42 mW in all). The streaming window runs
from the first plane-out beat plus a period to the last less a period
(R16); release 2.0 is run 25 on the same windows (R16).

====================  ===========  ===========  ===========  ===========
window                rel. 2.0     run 34       rel. 2.0     run 34
\                     1.40 GHz     1.40 GHz     1.60 GHz     1.60 GHz
====================  ===========  ===========  ===========  ===========
streaming             172.58       107.32       190.60       116.13
whole workload        162.65       90.07        178.46       95.15
idle configuration    151.51       71.26        166.52       not run
====================  ===========  ===========  ===========  ===========

Both targets are met on the streaming window: 107.32 mW against at most
120 mW at 1.40 GHz (-37.8%) and 116.13 mW against at most 130 mW at
1.60 GHz (-39.1%). They stand as goals in each grade's configuration, and
sign-off's power check passed them. The idle power at 1.60 GHz was not
measured on run 34: its run was stopped when the machine ran out of memory
and was not repeated in time. At 1.40 GHz the idle tile still draws
71.26 mW, of which 42 mW is the SRAMs' stated power and 14.44 mW the
clock tree and gates, since the stage gates stay open while no pass runs;
closing them is left open.

By unit on the streaming window (``scripts/power_units.py`` over the
power check's ``instances.tsv``, without the SRAMs' stated power):

======================  ===============  ========  ================  =========
unit                    R2.0 1.40 GHz    run 34    R2.0 1.60 GHz     run 34   
======================  ===============  ========  ================  =========
u_align                            5.19      5.03              5.91       5.73
g_lane[0]                          8.15      8.08              9.29       9.21
g_lane[1]                          8.30      8.24              9.46       9.39
u_update                          10.23      7.15             11.66       8.15
g_bank[*]                          3.50      1.73              3.99       1.97
g_row[*]                           0.84      0.11              0.96       0.12
u_ctrl                             2.26      2.30              2.58       2.62
u_stream_in                        0.60      0.63              0.69       0.72
u_stream_out                       0.45      0.40              0.52       0.46
u_reg_port                         0.11      0.12              0.13       0.13
u_reset, u_reg_reset               0.01      0.01              0.01       0.01
clock gates                        1.40      2.39              1.59       2.72
clock tree buffers                16.60     13.15             18.93      15.00
macros fakeram7_64x256             3.68      0.96              4.18       1.07
macros fakeram_256x128            57.74      7.09             65.59       7.80
macros fakeram_256x64              3.61      0.26              4.10       0.28
top level                          7.90      7.68              9.01       8.75
sum                              130.58     65.32            148.60      74.13
======================  ===============  ========  ================  =========

The SRAMs' Liberty power falls from 73.9 to 9.2 mW at 1.60 GHz, to about
their access rate (R16), and the bank and write-row registers from 4.95 to
2.09 mW. The update unit falls from 11.66 to 8.15 mW with its pipelines
loading on valid. The clock tree buffers fall from 18.93 to 15.00 mW,
since the gated branches stop below their gates, although the tree has
more buffers; the clock gates rise from 1.59 to 2.72 mW with the 18 SRAM
gates and 263 more register gates. The lanes and the alignment network,
which carry an item in every cycle of a pass, are unchanged.


Clock tree
----------

Run 34's tree has 1,910 buffers against run 25's 1,468 and 66,471 um of
wire against 43,492 um, since each SRAM pin has a buffer of its own and
the tree was built to a 55 ps slew limit. Its longest driver-to-sink
distance on a clock net is 102.9 um, on the net from the stage gate of
the north banks to its first buffers, and two nets are longer than 80 um;
run 25's longest was 80.5 um. The arrival spread at the registers
and the 18 SRAM pins is 43.6 ps at SS and 26.9 ps at FF (project's skew check), and the SRAM pins arrive at
317.2 to 342.2 ps at SS and 208.3 to 221.8 ps at FF, inside the registers' span. The project's slew report finds 17 pins over the tree's
60 ps aim at SS, up to 71.3 ps rising at the inputs of ten buffers below
lane 1's stage gate (``clkbuf_3_*__f__0522_``), against 0 in run 25.
That aim is missed.

Own checks
----------

=====================================  =========================================================
check                                  run 34
=====================================  =========================================================
reset state, RTL and netlist           passes, four-state and four random starts each
SLVT share                             24.36%, at most 28%
clock skew                             43.6 ps at SS, 26.9 ps at FF, at most 60 ps
freeze and broadcast timing, 0.714 ns  freeze +184.7 / +134.7 ps (setup / hold) at SS,
                                       +342.4 / +56.6 at FF; broadcast +144.3 / +42.3 at
                                       SS, +383.8 / +20.3 at FF
freeze and broadcast timing, 0.625 ns  freeze +95.7 / +134.7 ps at SS, +253.4 / +56.6 at FF;
                                       broadcast +55.3 / +42.3 at SS, +294.8 / +20.3 at FF
floorplan, 12 items                    passes; region densities 57.7% to 72.5%, control 69.2%
scan shift                             passes, 16 chains of 1,498 and 1,499 flops
hand-off timing, both grades           passes, the shift models within 0.69 ps of the
                                       netlist at every port
equivalence of the final netlist       passes
clock slew against the tree's aim      missed: 17 pins over 60 ps at SS, up to 71.3 ps
=====================================  =========================================================

The broadcast's setup slack at SS at 0.625 ns, +9.2 ps in release 2.0
across the sequencer's region, is +55.3 ps with the lanes beside the
alignment network.
