R05 Clock tree leaves and the order of repairs
==============================================

The first full-size tree had leaf clusters of up to 64 registers, and the
gated trees of the alignment network drove 245 ps edges at the slow
corner, far above the kit's 60 ps clock pin limit. Leaf clusters of 12 and
25 um with a sink slew aim of 50 ps brought the worst register pin to
74 ps and the count over 60 ps from 3,518 to 28 (test on the LANES = 2
placement of the first run).

After the tree, the repair order decided the result. Setup repair followed
by hold repair and a slew repair left the slow corner 156 ps short, because
1,241 hold buffers at the macro inputs and the slew repair lengthened the
write-copy paths. Repairing slew first, then setup, hold and setup again:

=====================================  ==============  ==============
figure after the tree (LANES = 1)      old order       new order
=====================================  ==============  ==============
slow setup WNS (ps)                    -156.3          +8.6
fast hold WNS (ps)                     -2.3            +5.1
hold buffers                           1,404           1,661
=====================================  ==============  ==============

The same order is used after global routing and in the ECO step. That
netlist then routed with +2.9 ps slow setup and +7.0 ps fast hold at global
route, 0 router markers, and +7.1 / +6.5 ps on extracted parasitics.
The macros' clock pins get their clock with the registers (latency 298 to
315 ps against 295 to 320 ps at the registers), so every macro input needs
hold delay at the fast corner (the macros' 50 ps hold).
