R13 RTL and layout for 0.625 ns
===============================

This record follows R12, which found 1,859 endpoints failing at 0.625 ns
on the release layout, in seven classes. It covers runs 17 to 25, all
built with the core clock at 0.625 ns in synthesis and layout, and the
final timing written at both periods from run 20 on. Slack is in ps from
the flow's own timing, setup at SS and hold at FF.

Arithmetic
----------

Run 17 synthesized the release RTL unchanged for 0.625 ns. Placement read
-302.5 ps, most of it in the classes of the control and the stream ports,
and the arithmetic stages of R12's update unit and lane classes met the
period once synthesis and repair worked toward it: after the tree
+13.7 ps, after the ECO +2.0 ps with +6.7 ps of hold, at an SLVT share of
24.39%. The 16 to 22 stages in those paths were therefore left as they
were.

Run 18 added one register stage to every adder, multiplier and rounding
stage (lane latency 16, updates 18, 18 and 14) on the branch that was then
dropped. Its netlist grew to 96,250 cells and 64.5% starting utilization,
and it placed at -41.2 ps, so the deeper arithmetic bought nothing that
run 17 did not reach and cost the room that finding G2 of the review of
the faster grade warns about. It was reverted.

Control and stream ports
------------------------

The other classes of R12 were fixed in the RTL at their cause:

===========================  ==============================================================
R12 class (worst at 0.625)   change
===========================  ==============================================================
bank command and address     the group schedule is looked up a cycle ahead of its use, so
(-73.2)                      the table read and the access decode sit in separate stages
lane selects (-73.2)         each select is registered at the alignment network beside the
                             tap registers it drives, and the control sends it a cycle
                             early
sequencer (-37.7)            plane counters compared and incremented in one cycle are
                             replaced by registered leads (the next value and its
                             comparisons, taken an edge ahead)
stream-out read (-75.7)      the read request and the output buffer's room flags are
                             decided an edge ahead; the output beat select is one-hot
stream-in port (-29.5)       every stream input is taken by a register at its pin; the
                             ready threshold counts the beat in flight
                             (F + P + R at most 19 words)
===========================  ==============================================================

``plane_out_tready`` now reaches the port register and one gate, and
``plane_out_tvalid`` is gated by a copy of the core reset synchronizer's
last stage beside the pin (finding G1). The schedule generator derives the
stress lag D from the stage counts (1, 2 and 2 for one, two and three
lanes), replays the velocity write-backs ahead of stress's first read
(slot 120 against the first read at 116 with a lag of one, 188 with the
lag of two), and refuses ``--stress-lag 1`` (finding G6). Results stay
bit-exact against the model: the locked bench passes its twelve runs at
both periods, the core bench passes with one, two and three lanes, and
the unit and stream benches pass.

Layout
------

=====  ======================================  ======  ========  =======  ========  ========  ==========  =======
run    change                                  cells   placed    tree     global    routed    final       markers
                                                       WNS       WNS      route     625/714   625/714
=====  ======================================  ======  ========  =======  ========  ========  ==========  =======
17     release RTL at 0.625 ns                 87,536  -302.5    +13.7    -64.0     -10.6     +2.0 (ECO)  0
18     one more stage in the arithmetic        96,250  -41.2     .        .         .         .           .
19     control and stream RTL                  91,062  +19.1     +10.6    +4.2      +7.7      .           0
20     clean build, schedule regenerated       87,032  -7.2      .        -51.2     -4.7      +0.6/+89.6  0
21     lanes' cells padded by a site           87,032  +6.9      .        .         -7.3      +0.3/+89.3  0
22     update unit padded on both sides,       87,032  -39.6     +6.8     -44.3     stopped   .           38
       tree buffers every 80 um
23     update unit padded on its right only    87,032  -46.3     +8.7     -88.1     -9.5      +0.5/+89.5  0
24     as 22, alignment network two sites      87,032  -81.6     +2.0     -71.4     -28.2     .           0
       on its right
25     reset copy with its own first stage,    87,777  -3.9      +0.8     -78.3     -58.1     +0.2/+89.2  0
       ECO reroute at the markers
=====  ======================================  ======  ========  =======  ========  ========  ==========  =======

Run 19 built the control and stream RTL before the schedule was
regenerated for the release's arithmetic depths; run 20 is the clean
build after it. Run 20 closed at the flow's final timing, but the lanes
packed to 76.1% of their region's free area against the 73% budget of a
padded unit (finding G2), the clock arrival spread reached 56.4 ps, and 10
tree pins stayed over the 60 ps slew aim, worst 90 ps, on a long branch
behind the alignment network's clock gate (finding H2).

Run 21 padded the lanes' cells by a site on each side, as the alignment
network's, and the lanes fell under budget, but the update unit packed to
75.2% against its 75%. Its tree step grew gates and buffers until their
loads saw at most 50 ps, which widened the spread to 67.2 ps.

Run 22 padded the update unit's cells on both sides and, in place of
growing gates after the tree, put a buffer on every 80 um of tree wire.
The tree met the slew aim (0 pins over 60 ps, 40.5 ps worst) at a spread
of 23.5 ps. The update unit fell to 61.9%, but the placer pressed the
alignment network against it: bins of 10.8 um in its southeast reached 80%
and 81%, full of the repair buffers of the lane selects, and detailed
routing left 38 markers there, at (225 to 245, 115 to 135) um on M2 to
M6, which no further round cleared. Extraction refused the shorts.

Runs 23 and 24 each relieved that spot from the same placement inputs,
side by side. Run 23 padded the update unit on its right only; run 24 kept
run 22's padding and gave the alignment network a second free site on its
right. Both routed without a marker. Run 23 was 18.7 ps better before the
ECO, and the ECO brought it to +0.5 ps at 0.625 ns and +7.5 ps of hold.

Run 23 was not signed off. The sign-off's crossing check, run on it,
failed the core reset's synchronizer: its first stage fed both the second
stage and the copy that gates ``plane_out_tvalid``, where a synchronizer's
first stage may feed only its second. The copy now takes ``rst_n`` through
a first stage of its own (commit b886f15), and run 25 is the clean build
of that RTL with run 23's settings. The new netlist came out 745 cells
larger, since synthesis maps the whole top level again.

Run 25 routed without a marker, but at -58.1 ps at 0.625 ns: the worst
path runs from a lane select register, ``u_align.g_lane[0].cell_index``,
clocked at 357.3 ps through the east branch of the alignment network's
gate, to a tap register clocked at 292.7 ps on the west branch, through
an INVx1 that drives 21 fF. The ECO's first repair round rerouted 1,113
nets and left three shorts in the alignment network, which two further
router calls on the standing wires did not clear, so extraction refused
the layout. The ECO now removes the wires of the nets at the markers
before each further call (commit 103e36f). With that, the round routed
clean, and the ECO ended at +0.2 ps at 0.625 ns with +6.8 ps of hold and
no slew or capacitance miss. Run 25 is the layout that is signed off at
both grades (R14).

Runs 23 and 25
--------------

Region densities at placement (floorplan check ``region_density``, bins
of 10.8 um):

=============  ========  ========  ========  ========  ========
region         budget    run 21    run 22    run 23    run 25
=============  ========  ========  ========  ========  ========
alignment      73%       .         70.0%     66.7%     66.5%
lane 0         73%       .         69.8%     60.5%     64.9%
lane 1         73%       .         59.7%     66.0%     56.7%
update unit    73%       75.2%     61.9%     66.0%     68.9%
stream in      75%       .         66.6%     61.5%     63.3%
stream out     75%       .         71.6%     73.3%     70.8%
=============  ========  ========  ========  ========  ========

Run 21's figures other than the update unit's are not on record. The
update unit's budget is the padded units' 73% from run 22 on.

Flow figures of run 23 (run 25's follow in R14)::

    3_place slow setup wns -46.3 tns -46.9 hold wns 16.3 tns 0.0
    4_cts clk registers 23875 latency 312.6 to 339.8 spread 27.2, slew max 40.9, 0 pins over 60
    5_route_1g60 slow setup wns -9.5 tns -44.5 hold wns 16.2 tns 0.0
    eco: 3 slew and capacitance misses left on extracted parasitics, setup 0.53 ps, hold 7.51 ps
    6_final_1g60 slow setup wns 0.5 tns 0.0 hold wns 18.6 tns 0.0
    6_final slow setup wns 89.5 tns 0.0 hold wns 18.6 tns 0.0
    6_final clk registers 23875 latency 300.7 to 356.4 spread 55.7, slew max 46.5, 0 pins over 60

The ECO's clock balancing left 56 slew and capacitance misses and was
taken back; three repair rounds then rerouted 931, 101 and 14 nets. The
router left no marker after the ECO.

Not done
--------

Run 21's and run 22's layouts were not signed off. Two trials on run 21's
placement, one without the gate growing and one with tree buffers every
80 um, were stopped by a restart of the machine before routing and are
not numbered.
