R17 Macro clock gates, unit guides and the clock's layers
=========================================================

This record covers the first layout of the power work: the RTL with a clock
gate in front of each SRAM and enables on the capture registers and the
write data copies, the tree step that drives each macro clock pin through
a buffer, placement guides for the lanes and the update unit, and clock
nets held to M5 to M7. Runs 27 to 34 are in the run table; the layout is
run 34.

Cause
-----

Release 2.0 clocks each of the 18 SRAMs at every edge of a running
pipeline, and an SRAM draws its Liberty clock energy whether or not it is
enabled. On the streaming window of the workload the 16 window SRAMs took
65.6 mW of Liberty power at 1.60 GHz with a chip enable in 8.2% of cycles,
and the bank capture registers and write data copies loaded at every edge
while 21% and 4 to 6% of those loads were needed (R16).

In run 25 the placer put the lanes west of the sequencer, lane 1 in two
parts about 200 um apart, and the update unit in three parts. At global
routing, before repair, the paths from the alignment network to the update
unit read -181.1 ps at 0.625 ns, against -3.9 ps on the placement's
estimate. The clock arrival spread grew from 21.2 ps after the tree to
79.5 ps at global routing and 50.0 ps when extracted: the branch of the
alignment network came 45 ps later at global routing than the tree
builder's estimate and the update unit's only 6 ps, because the leaf nets
over the crowded network were routed on M2 and M3.

Fix
---

RTL (commit of the SRAM gates): each SRAM wrapper holds a clock gate whose
enable is the macro's chip enable, behind the stage gate that carries the
freeze and the reset. The capture register loads on a read or a zero tap,
delayed as the read is, and the copies load on a write grant to their row.
The core bench checks every macro clock edge against its chip enable and
stage gate, and fails on copies with the gate held open and with a bank
clocked past its freeze gate.

Tree step: each SRAM gate is sized to ICGx2 (SLVT) and followed by a BUFx4
beside the macro pin, since the tree builder does not buffer a net of one
sink. The gate's clock pin is then a sink of its stage branch. A tap one
level earlier is kept only where it brings the pin nearer the registers'
median without moving the earliest or latest register; the first layout
(run 28) took eleven taps without that test, and the wire of the moved
gates on the upper nets stretched the spread after the tree from 25.8 to
56.9 ps. With the test, run 29 kept no tap and run 30 one, which brought
the second macro of bank 1 from 357.8 to 343.7 ps against a median of
347.6 ps. The macro pins arrive inside the registers' span.

Placement: inclusive guides put the lanes between the alignment network and
the update unit in the south arm, the update unit around the index SRAM, in
the west arm and in the southwest corner, and the sequencer at the inner
corner above the lanes. Routing: every clock net is held to M5 to M7.

Guide trial
-----------

Run 27 placed the netlist of release 2.0 with the guides, built its tree,
and routed it globally, against run 25's placement routed globally the same
way. Timing at 0.625 ns, SS, before the routing step's repair:

==========================  ==============  ==============  ===============
stage                       run 25, free    run 27, guides  run 27, clock
                                                            on M5 to M7
==========================  ==============  ==============  ===============
placement                   -3.9 ps         -154.0 ps       .
after the tree              +0.8 ps         -35.8 ps        .
global route, WNS           -181.1 ps       -113.4 ps       -71.8 ps
global route, TNS           -48.3 ns        -6.6 ns         -4.5 ns
clock spread, global route  79.5 ps         52.3 ps         52.4 ps
overflow                    0               0               0
==========================  ==============  ==============  ===============

Run 25's placement with the clock on M5 to M7 read -188.1 ps and a spread
of 59.7 ps. The placement's estimate is worse with the guides, mostly on
the reset paths from ``rst_n`` across the die, but global routing, which
the layout keeps, is far better, so the guides were kept.

Runs 28 to 30
-------------

All three carry the new RTL, the tree step and the guides. Run 28 ended a
scan chain on ``u_reset.copy_stage1_n``, the first stage of the stream-out
valid's reset synchronizer, which sign-off's crossing check refused: the
scan stitch knew the core and register synchronizers but not that copy.
Run 29 adds it to the stitch's first stages and is otherwise the same. Run
30 adds the second RTL change of the power work, the update unit's
pipeline stages loading only behind a valid item, which synthesis gates
(2,956 bits behind 263 more gates), and is the layout that is signed off.

=============================  ============  ============  ============
figure at 0.625 ns             run 28        run 29        run 30
=============================  ============  ============  ============
synthesized cells              88,556        88,556        93,573
placement, WNS                 -113.3 ps     -77.4 ps      -105.8 ps
after the tree, WNS            +1.8 ps       +1.9 ps       -68.6 ps
clock spread after the tree    56.9 ps       28.2 ps       26.8 ps
global route before repair     -103.3 ps     -133.0 ps     -57.2 ps
global route after repair      -24.6 ps      +1.3 ps       +6.9 ps
routed, extracted, before ECO  -6.4 ps       +7.6 ps       +7.6 ps
final (flow)                   +2.8 ps       +7.6 ps       +7.6 ps
final hold at FF               +6.9 ps       +5.7 ps       +4.6 ps
clock spread, final            53.5 ps       49.2 ps       44.7 ps
router DRC                     0             0             0
=============================  ============  ============  ============

Runs 29 and 30 needed no ECO: the routed database met the period, and the
clock balancing made no edit, since the spread was within its 55 ps aim.
The J1 aims, the routed layout before the ECO within about 3% of the
period and the global route within about 5%, are met with room. The
spread still grows from the tree to routing, by 18 ps in run 30 against
29 ps in run 25, as the tree builder's wire estimate stays short on the
long nets of the east branches. The worst path of run 30 at 0.625 ns,
+7.6 ps in the flow, runs inside lane 0, from the sum to the result
register of its first quad adder.

Runs 31 and 32
--------------

The hand-off model check (``make check-handoff``) failed on run 30: in shift
mode at SS the timing model's setup slack at ``plane_in_tdata[30]`` was
10.35 ps below the netlist's and its hold slack 9.17 ps above. The port
drove a hold cell (HB2xp67) directly, at the end of a 15.75 fF port net, so
the port's slew of 51.7 ps fell between the model's table points of 40 and
80 ps on an arc through a delay cell. Hold repair had turned the port
buffer into that hold cell. Run 31 keeps each input's buffer and port net
from repair (and the threshold recovery passes over cells kept from
repair); the check then failed at ``plane_in_tdata[59]``, 14.77 ps, whose
port buffer stood 125 um from its pin behind a 27.68 fF net. The sequencer's
guide reached the notch's vertical edge, so the pin registers and port
buffers of the lower ``plane_in`` pins were placed beyond it. Run 32 ends
the guide 14.9 um short of the edge and narrows the update unit's west-arm
guide by 6 um to make room; the longest input port net is then 30.8 um
(``scan_in[0]``, and 25.3 um on ``plane_in``), and the model check passes
with at most 0.63 ps (0.69 ps on run 34).

Run 32's threshold recovery stopped at 28.44% SLVT after its last batch at
120 ps of slack, over the 28% limit, so the recovery goes on to batches at
100 and 80 ps; run 33 is run 32 from the ECO on with them, at 24.17%.

=============================  ============  ============  ============
figure at 0.625 ns             run 31        run 32        run 33
=============================  ============  ============  ============
placement, WNS                 -109.3 ps     -211.8 ps     (run 32)
after the tree, WNS            -37.9 ps      -28.7 ps      (run 32)
clock spread after the tree    27.1 ps       22.9 ps       (run 32)
global route before repair     -50.0 ps      -94.1 ps      (run 32)
global route after repair      -1.7 ps       +4.0 ps       (run 32)
routed, extracted, before ECO  +8.6 ps       +9.0 ps       +9.0 ps
final (flow)                   +8.6 ps       +9.0 ps       +8.9 ps
final hold at FF               +5.5 ps       +7.1 ps       +7.1 ps
clock spread, final            38.2 ps       61.4 ps       61.4 ps
SLVT share                     23.65%        28.44%        24.17%
longest input port net         125.1 um      30.8 um       30.8 um
shift models against netlist   14.77 ps      0.63 ps       0.63 ps
router DRC                     0             0             0
=============================  ============  ============  ============

Run 33 failed the floorplan check: the narrower sequencer guide packed
the sequencer to 75.4% of its region's free area, over its 75% budget, and
the project's clock slew report found two tree pins over the 60 ps aim at
SS (61.0 ps at a leaf buffer of stream out). Run 34 gives the sequencer
x = 88 to 132 and y up to 180 (the update unit's west-arm guide ends at
x = 88) and builds the tree to a 55 ps slew limit in place of 60.

=============================  ============  ============  ============
figure at 0.625 ns             run 32        run 33        run 34
=============================  ============  ============  ============
placement, WNS                 -211.8 ps     (run 32)      -116.3 ps
after the tree, WNS            -28.7 ps      (run 32)      -54.4 ps
clock spread after the tree    22.9 ps       (run 32)      27.9 ps
global route before repair     -94.1 ps      (run 32)      -78.4 ps
global route after repair      +4.0 ps       (run 32)      -1.0 ps
routed, extracted, before ECO  +9.0 ps       +9.0 ps       +3.7 ps
final (flow)                   +9.0 ps       +8.9 ps       +3.7 ps
final hold at FF               +7.1 ps       +7.1 ps       +5.8 ps
clock spread, final            61.4 ps       61.4 ps       45.8 ps
SLVT share                     28.44%        24.17%        24.36%
sequencer region density       .             75.4%         69.2%
tree pins over the 60 ps aim   .             2, 61.0 ps    17, 71.3 ps
router DRC                     0             0             0
=============================  ============  ============  ============

Run 34 is the layout that is signed off (R18). The 55 ps limit did not
help the slew aim: the tree builder met it in its own estimate, but on the
routed tree the inputs of ten buffers on the third level below lane 1's
stage gate read 65.6 to 71.3 ps rising at SS, 17 pins over the aim in all, so the aim is
missed in run 34, by more than in run 33. The ECO step's balancing made no
edit, since the spread of 45.8 ps was within its 55 ps aim. The spread
still grows from the tree to the routed layout, by 18 ps in run 34 and 38
ps in run 33, so the growth that J1 names is not cured by the clock layers
and the guides alone; what the tree builder's estimate misses on the long
branches remains to be found.
