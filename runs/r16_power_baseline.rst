R16 Power baseline of release 2.0 on the streaming window
=========================================================

This record measures release 2.0 (commit 060cf9a, the layout of run 25) as
the baseline of the power work: power and static drop on the streaming
window of the workload, on the whole workload and on an idle window, at both
grades, with the macro access rates and register load rates of the same
run. The sources are those of commit c81de60 with the changes of this
record (the probe, the ``[power]`` tables of both grades and
``scripts/power_units.py``), which change nothing that the layout or the
bench reads. The layout files are those of the release 2.0 build, which was
not rebuilt.

Streaming window
----------------

``tests/activity/stream_activity.sv`` is a second top module beside the
locked testbench. It follows the testbench's ports and, through
hierarchical names, the clock and chip-enable pins of the 18 macros and the
large register groups, and prints after the run the first and last
plane-out beat (``plane_out_tvalid`` and ``plane_out_tready`` high at a
rising edge of ``clk``), the window between them, the rates inside it and
the same for an idle window. ``make stream-activity`` builds it with the
RTL and the macro models in the simulator, with unknowns started as random
values of seed 1 as in the power check's run, and runs the workload at each grade's period
(``STREAM_PERIODS``, ``STREAM_TEST`` and ``STREAM_ACTIVITY_DIR`` override).
It fails unless the bench passes and the probe sees a plane-out beat.

===========================  ==============  ==============
figure (ns)                  0.714 ns grade  0.625 ns grade
===========================  ==============  ==============
clock period in the run      0.714           0.626
first plane-out beat         33,440.547      32,765.153
last plane-out beat          61,647.831      57,489.023
window from (first + 1)      33,441.261      32,765.779
window to (last - 1)         61,647.117      57,488.397
window cycles                39,505          39,494
idle from                    51.765          51.645
idle to                      27,966.309      27,966.237
idle cycles                  39,097          44,593
end of the run               61,777.422      57,608.902
===========================  ==============  ==============

The bench runs the core clock of the faster grade at 0.626 ns, since its
half period rounds to 313 ps, and the probe takes its period from the
clock. The idle window runs from the first edge of ``clk`` after the first
register request (the ID read after both resets) to one period before the
first plane-in beat, so it holds the whole configuration. The window's
cycle count is the bench's ``FIGURE cycles`` less its two end beats, and
the end of the run equals the power check's ``workload_ns`` for the whole
run, so the times found on RTL hold for the netlist run.

A run with no workload fails::

    $ make stream-activity STREAM_TEST=idle STREAM_PERIODS=0.625
    period_ns 0.626
    end_ns 192.808
    STREAM ACTIVITY FAIL: no plane-out beat
    ERROR at 130.279 ns, test idle: unknown test idle
    BENCH FAIL
    stream-activity: FAIL
    make: *** [tools/bench.mk:50: stream-activity] Error 1

Each grade's configuration now carries the window in a ``[power]`` table
(``workload = "test=workload"``, ``from_ns`` and ``to_ns`` as above),
beside the ``[power]`` tables of the limits file and of
``ewt_tile_common.toml``. Sign-off merges them key by key: the window runs
below passed the window to the activity run (``+so_from_ns``,
``+so_to_ns``), took ``power.sources`` from the common file and
``power.macro_mw`` from the limits file, and ``signoff validate`` refuses
a key that two files set.

Runs
----

Each run is ``signoff run CONFIG --only power,ir -j 4 --out FOLDER`` from
the project root, two at a time, with the out folder outside the build::

    signoff run signoff/ewt_tile.toml --only power,ir -j 4 --out .../base-714-window
    signoff run signoff/ewt_tile_1g60.toml --only power,ir -j 4 --out .../base-1g60-window

The whole-workload runs (``base-714-whole``, ``base-1g60-whole``) used the
configurations before the ``[power]`` table was added, which name the same
run (``test=workload``) with no window. The idle runs (``base-714-idle``,
``base-1g60-idle``) set ``from_ns`` and ``to_ns`` to the idle window for
their start and were put back after. Every run ended SIGNOFF PARTIAL with
power and ir passed, about 20 minutes each.

Results
-------

Power is at TT with the SRAMs' stated power added (2.5 mW per window SRAM,
1 mW per other macro, 42.0 mW in all). The drop is the static drop of each
rail at that power, against the specification's 3%.

==================  ========  ========  ==========  ==========  ==========  ==========
run                 mW        VDD %     VDD worst   VSS %       VSS worst   nJ
==================  ========  ========  ==========  ==========  ==========  ==========
0.625 ns, window    190.60    2.064     macro       1.836       clock buf   4,712
0.625 ns, whole     178.46    2.077     macro       1.629       clock buf   10,281
0.625 ns, idle      166.52    2.078     macro       1.520       macro       4,648
0.714 ns, window    172.58    1.897     macro       1.628       clock buf   4,868
0.714 ns, whole     162.65    1.908     macro       1.458       clock buf   10,048
0.714 ns, idle      151.51    1.909     macro       1.400       macro       4,229
==================  ========  ========  ==========  ==========  ==========  ==========

The worst VDD point is ``g_bank[7].u_bank.g_macro[1].u_sram.macro`` in every
run, the worst VSS point ``clkbuf_leaf_2__0520_`` while the tile streams and
``g_bank[4].u_bank.g_macro[1].u_sram.macro`` while it is idle. The whole
runs equal R14 (178.5 and 162.65 mW, 2.077% and 1.908%).

By kind and group (mW). Internal, switching and leakage are the cells' and
macros' Liberty power alone; the groups add up to the total, the macro
group with the stated power.

==================  ========  =========  =======  =====  ==========  =============  ======
run                 internal  switching  leakage  clock  sequential  combinational  macro
==================  ========  =========  =======  =====  ==========  =============  ======
0.625 ns, window    116.79    29.16      2.65     20.52  29.93       24.28          115.86
0.625 ns, whole     113.86    19.92      2.68     21.19  26.07       12.01          119.19
0.625 ns, idle      110.83    10.92      2.76     21.62  22.91       0.32           121.67
0.714 ns, window    102.37    25.56      2.65     18.00  26.25       21.30          107.03
0.714 ns, whole     100.01    17.96      2.68     18.56  23.06       11.21          109.81
0.714 ns, idle      97.17     9.58       2.76     18.96  20.09       0.32           112.14
==================  ========  =========  =======  =====  ==========  =============  ======

By unit, from each run's ``power/instances.tsv`` (``python3
scripts/power_units.py FOLDER ...``), in mW without the stated SRAM power.
Clock gates and clock tree buffers are taken out of their units, and the
top level holds the repair, hold and port buffers, which carry no unit in
their names.

======================  ======  ======  ======  ======  ======  ======
unit                    0.625   0.625   0.625   0.714   0.714   0.714
                        window  whole   idle    window  whole   idle
======================  ======  ======  ======  ======  ======  ======
u_align                 5.91    3.61    1.40    5.19    3.30    1.23
g_lane[0]               9.29    6.50    3.96    8.15    5.85    3.48
g_lane[1]               9.46    6.60    4.00    8.30    5.94    3.51
u_update                11.66   9.19    7.14    10.23   8.19    6.27
g_bank[*]               3.99    3.23    2.49    3.50    2.87    2.19
g_row[*]                0.96    0.97    1.02    0.84    0.85    0.89
u_ctrl                  2.58    2.38    2.22    2.26    2.10    1.95
u_stream_in             0.69    0.60    0.49    0.60    0.53    0.43
u_stream_out            0.52    0.38    0.27    0.45    0.34    0.23
u_reg_port              0.13    0.13    0.13    0.11    0.11    0.12
resets                  0.01    0.01    0.01    0.01    0.01    0.01
clock gates             1.59    1.43    1.24    1.40    1.27    1.09
clock tree buffers      18.93   19.76   20.37   16.60   17.29   17.87
fakeram_256x128 (16)    65.59   68.58   70.82   57.74   60.25   62.34
fakeram_256x64          4.10    4.28    4.43    3.61    3.76    3.90
fakeram7_64x256         4.18    4.33    4.43    3.68    3.80    3.90
top level               9.01    4.48    0.11    7.90    4.18    0.11
sum                     148.60  136.46  124.52  130.58  120.65  109.51
======================  ======  ======  ======  ======  ======  ======

Macro access
------------

In the window every macro clock pin rises at 92.25% of the core cycles at
0.625 ns (92.22% at 0.714 ns), the cycles in which its group clock is not
frozen. The chip enable is high at a rising edge of the macro's own clock
in far fewer (fraction of core cycles in the window, 0.625 ns; the 0.714 ns
figures differ by at most 0.0001):

=====  ========  ========  =====  ========  ========
bank   macro 0   macro 1   bank   macro 0   macro 1
=====  ========  ========  =====  ========  ========
0      0.0619    0.0874    4      0.0769    0.0926
1      0.0658    0.0920    5      0.0837    0.0881
2      0.0701    0.0938    6      0.0849    0.0833
3      0.0743    0.0944    7      0.0861    0.0802
=====  ========  ========  =====  ========  ========

The window macros average 0.0822, so a window macro is enabled at 8.9% of
its clock edges. The index SRAM (``u_update.u_index``) is enabled at
0.0355 of the cycles and the material table (``u_update.u_table``) at
0.2050. In the idle window all 18 clock pins rise at every cycle, and only
the table is enabled (0.0014, the material writes).

Register load rates
-------------------

Fractions of the core cycles in the window at 0.625 ns (0.714 ns within
0.0003). Clocked is a rising edge of the group's clock, changed is a load
that changes the value, needed is a load that the next stage uses. The
groups are those of 64 flops or more in the synthesized register list that
load without an enable, and the two enabled register-file groups on the
free clock that no gate covers. Flops are counted in the synthesized
netlist, and power is that of the same flops in the window run at
0.625 ns, with the copies that repair added.

===============================  =====  =======  ============  ============  =====
group                            flops  clocked  changed       needed        mW
===============================  =====  =======  ============  ============  =====
bank capture (8 x 128)           1,024  0.9225   0.275-0.294   0.207-0.213   2.40
write copies (4 x 128)           512    0.9225   0.105-0.179   0.035-0.063   0.96
alignment taps (2 x 128)         256    0.9225   0.832         0.9225        0.81
alignment coefficients (2 x 64)  128    0.9225   0.231         0.9225        0.26
update tag pipes (8 groups)      1,032  0.9225   0.320-0.354   0.3075        2.06
stream-in beat data              64     0.9225   0.188         0.188         0.12
lane stage registers (2 lanes)   3,778  0.9225   0.832         0.9225        10.57
coefficient and stage registers  384    1.0      0             0             0.75
===============================  =====  =======  ============  ============  =====

Needed is taken as follows. A capture register needs a read of either
macro or a zero tap issued two edges earlier, that is a chip enable
without write enable at the macro's previous edge or ``zero_qq``. A write
copy needs a write of its kind (core or stream) to a macro of its row at
the next edge, from the bank commands at its edge (row 0 serves banks 0 to
4, row 1 banks 5 to 7). The core copies need 0.063 and 0.042 (rows 0 and
1), the stream copies 0.055 and 0.035. The
alignment registers need the lane's ``tap_valid`` after the edge. A tag
pipe stage needs its ``valid_pipe`` bit after the edge, and the lane's
stage registers its twelve valid stages; both are averaged over the
stages, and the tag pipes' changes too. The lanes' changes are those of
their four result levels. The beat register needs a plane-in transfer.
The capture's changes exceed its need because the macro model gives an
unknown read word after an edge without a chip enable, which the run
draws as a fixed value that the capture then loads.

What the figures say
--------------------

On the window the tile draws 190.6 mW at 1.60 GHz and 172.6 mW at
1.40 GHz, 12.1 and 9.9 mW above the whole-workload average. The
configuration half of the run is not quiet: idle draws 166.5 and
151.5 mW, since every macro and register clock runs.

The macros' Liberty power is their clock pin's. A window macro takes
4.10 mW at 0.625 ns with its clock at 92.25% of the cycles, 2.69 pJ per
clocked cycle besides 0.13 mW of leakage, and idle, with its clock at every
cycle, slightly more. With each macro clock gated to its chip enable, and
that energy spent only at enabled edges, the window macros fall by about
57.9 mW and the index and table by 3.8 and 3.2 mW at 1.60 GHz, about
64.8 mW in all (56.8 mW at 1.40 GHz). That puts the window near 126 and
116 mW before the gates' own power, under the power work's targets of
130 and 120 mW, as an estimate on the typical-only SRAM view.

Among the registers, the captures (needed at 0.21 of the cycles and
clocked at 0.92), the write copies (needed at 0.035 to 0.063), the tag
pipes (a third of their stage loads needed) and the coefficient and stage
registers, which no gate covers and which load nothing while the tile
streams, load without need. Gated to their need they would save about
4.6 mW at 1.60 GHz (1.7, 0.9, 1.3 and 0.75 mW of their internal power).
The alignment registers and the lanes are needed at every clocked edge and
give nothing. The clock tree buffers take 18.9 mW on the window.

The VDD drop is set at a window macro and follows the macro clock power,
so it is a little lower on the window (2.064%) than on the whole workload
(2.077%) or idle (2.078%). The VSS drop is set at a clock buffer and rises with the
streaming activity, from 1.629% on the whole workload to 1.836% on the
window at 1.60 GHz.

Not run
-------

Only the power and ir checks were run; the rest of sign-off was not, and
the release build's other figures stand as in R15. The saving estimates
above are arithmetic on these figures and were not simulated. Glitch power
is left out by the power check. The SRAM figures rest on the typical-only
views and are estimates.
