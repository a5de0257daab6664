Runs
====

Each row is one run of the layout flow at full size. Slack is in ps at the
slow corner (setup) and the fast corner (hold) on the flow's own timing:
global-route estimates up to routing, extracted parasitics from the ECO
step on, and from commit 7dd741a on in the routing stage's report too.
Overflow counts the global router's gcell edges over its capacity after
the repairs of the routing step: capacity reduced by layer reserves up to
run 11, the full track capacity from run 12 on. Area is the standard-cell
area of the synthesized netlist. All figures rest on the typical-only
macro models and are estimates.

===  =======  =========  =========  ======  =====  ========  =====  ======  ======  ==========
run  LANES    side (um)  reached    WNS     TNS    hold WNS  DRC    overfl  area    record
===  =======  =========  =========  ======  =====  ========  =====  ======  ======  ==========
1    2 (mux)  302.40     routing    -450.6  .      +5.9      .      fail    15,600  R03
2    1 (mux)  289.44     routing    -450.6  .      +5.9      0      12,076  12,600  R03
3    1        289.44     routing    -147.9  .      -36.3     0      .       10,730  R04, R05
4    1        289.44     extracted  +7.1    0      +6.5      0      2,906   10,730  R04, R05
5    2        293.76     final      -4.0    -4.0   +7.0      0      .       13,218  this table
6    2        293.76     routing    -194.9  -3196  -8.6      4,692  25,189  13,947  R07
7    2        293.76     glob. rt.  .       .      .         .      fail    13,947  R07
8    2        293.76     placement  .       .      .         .      .       13,947  R07
9    2        293.76     extracted  +5.3    0      +3.4      0      23,118  13,947  R07
10   2        293.76     routing    -145.0  -9465  -1.2      5,549  31,411  13,947  R08
11   2        293.76     final      +5.3    0      +6.8      0      23,118  13,947  R08
12   2        293.76     final      +9.0    0      +5.8      0      0       13,947  R09
13   2        293.76     final      +10.8   0      +5.7      0      0       13,947  R09
14   2        293.76     final      +11.0   0      +6.3      0      0       13,947  R09
15   2        293.76     final      +6.6    0      +6.2      0      0       13,947  R10
16   2        293.76     final      +6.6    0      +6.2      0      0       13,947  R11
17   2        293.76     ECO        +2.0    0      +6.7      0      .       .       R13
18   2        293.76     placement  -41.2   .      .         .      .       .       R13
19   2        293.76     routing    +7.7    0      +5.7      0      .       .       R13
20   2        293.76     final      +0.6    0      +8.5      0      .       13,818  R13
21   2        293.76     final      +0.3    0      +7.3      0      .       13,818  R13
22   2        293.76     routing    .       .      .         38     .       13,818  R13
23   2        293.76     final      +0.5    0      +7.5      0      .       13,818  R13
24   2        293.76     routing    -28.2   -189   +3.7      0      .       13,818  R13
25   2        293.76     final      +0.1    0      +6.8      0      .       13,886  R13, R14
26   2        293.76     final      +0.1    0      +6.8      0      .       13,886  R15
27   2        293.76     glob. rt.  -113.4  -6566  -6.2      .      0       13,886  R17
28   2        293.76     final      +2.8    0      +6.9      0      0       13,995  R17
29   2        293.76     final      +7.6    0      +5.7      0      0       13,995  R17
30   2        293.76     final      +7.6    0      +4.6      0      0       14,420  R17
31   2        293.76     final      +8.6    0      +5.5      0      0       14,420  R17
32   2        293.76     final      +9.0    0      +7.1      0      0       14,420  R17
33   2        293.76     final      +8.9    0      +7.1      0      0       14,420  R17
34   2        293.76     final      +3.7    0      +5.8      0      0       14,420  R17, R18
35   2        293.76     final      +3.7    0      +7.9      0      0       14,420  R19
36   2        293.76     final      +3.7    0      +7.9      0      0       14,420  R20
37   2        293.76     final      +1.6    0      +5.2      0      0       13,975  R21
===  =======  =========  =========  ======  =====  ========  =====  ======  ======  ==========

From run 17 on, the layout is built with the core clock at 0.625 ns and
the slack is that at 0.625 ns; the final stage reports the same layout at
0.714 ns too (R13). Run 18 is the deeper arithmetic, dropped at
placement, and run 22 stopped when extraction refused the shorts of the
router's 38 markers. Runs 23 and 24 ran side by side at eight threads
each. Overflow was not recorded from run 17 on. Run 26 is the clean build of
commit 060cf9a, release 2.0, from an empty build folder: every DEF from
placement on, the netlist, SPEF, GDS, LEF and Liberty models equal run
25's byte for byte.

Run 27 is run 25's netlist placed under the guides of the lanes and the
update unit, with its tree, routed globally and timed before the routing
step's repair; it was not routed in detail. Runs 28 to 33 carry the SRAM
clock gates and the enabled capture registers and write copies, runs 30 to
33 also the update unit's pipelines loading on valid. Run 31 keeps the
input port buffers from repair, run 32 moves the sequencer's guide off the
notch's edge, and run 33 is run 32 from the ECO on with two more batches
of threshold recovery. Run 34 widens the sequencer's guide again, which
run 33 had packed to 75.4% against its 75% budget, and builds the tree to
a 55 ps slew limit. Run 35 is run 34 from the ECO on, with the repair of
the tree's slew on the routed parasitics and a hold round under the
repair's margin (R19). Run 36 is the clean build of commit b454ac2,
release 3.0, from an empty build folder: every DEF from placement on, the
netlist, SPEF, GDS, LEF and Liberty models equal run 35's byte for byte.
Run 37 is the control unit's restart fix from synthesis on, with the ECO's
slew repair allowed to grow ICGx3 clock gates and to run a third round
(R21); synthesis mapped every unit anew, to 3% less cell area, although
only the control unit changed.
Overflow is again
recorded from run 27 on: a global route that ends over capacity stops the
flow, so a run that routed has none.

Run 8 stopped in legalization. Runs 7 to 9 and 12 ran at six threads.
Run 12 is the clean build of commit 53867d0, run 13 that of commit
c9d53d5; in run 13 the ECO's incremental route of the clock balancing
edits left 95 gcell edges over capacity, with free tracks, and the router 0
markers. Run 14 is commit f22a1f3 from the ECO on, on run 13's routed
design. Run 15 is commit ebdd249 from the tree step on, on run 14's
placement, which the clean build repeats. Run 16 is the clean build of
commit d8fa74d, release 1.0, from an empty build folder: its placed,
routed and final DEF, netlist and SPEF equal run 15's byte for byte. Run 10 is the clean
build of commit c2afbef, with the corner guide above the write copies; its
shorts stopped extraction.

Runs 1 and 2 carry the register-port reset path (-4.4 ns) that the RTL has
since removed, which stopped the setup repair early. "mux" marks netlists
synthesized before clock gates were inferred.
