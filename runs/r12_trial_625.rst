R12 Release layout timed at 0.625 ns
====================================

The first step toward the 1.60 GHz grade times the routed layout of
release 1.0 (run 16, commit d8fa74d, rebuilt from commit 6bf3b83, whose
extracted parasitics equal R11's by SHA-256) with the core clock at
0.625 ns. Nothing was re-placed or repaired. The functional constraints of
commit 6bf3b83 were read with ``CORE_PERIOD=625``, with the tree as built,
21 ps of setup uncertainty, 8 ps of hold uncertainty and 5% OCV, as in
sign-off. ``scripts/path_classes.tcl`` lists every endpoint under a
slack, and ``scripts/path_classes.py`` sorts them into the classes below
by the names of the start and end registers. With ``REL`` a build of
commit 6bf3b83::

    make path-classes LAYOUT_DEF=REL/results/6_final.def \
      LAYOUT_SPEF=REL/results/6_final.spef LAYOUT_SDC=REL/constraints/ewt_tile.sdc \
      CORE_PERIOD=625 PATH_CLASSES_SLACK_MAX=40

Result
------

At SS, 1,859 endpoints fail, worst -82.3 ps, total -51,892 ps. At FF no
endpoint fails hold, since the hold checks do not depend on the period.
The classes at SS, with every endpoint under +40 ps listed (levels is the
median count of cell stages on the worst path to each endpoint; wire and
fan-out are shares of the data path's delay, fan-out counting the stages
that drive more than 16 inputs):

========================  =======  ========  ========  ======  ======  =======  ======  ===========
class                     failing  worst ps  total ps  levels  wire %  fan-out  max fo  set by
========================  =======  ========  ========  ======  ======  =======  ======  ===========
update unit               620      -82.3     -19,578   16      2.3     8.8      59      logic depth
lanes                     940      -80.9     -26,828   16      1.1     9.0      60      logic depth
stream-out read           14       -75.7     -217      8       7.8     7.2      48      logic depth
lane selects              99       -73.2     -1,666    10      7.1     5.4      51      logic depth
bank command and address  37       -73.2     -1,786    21      1.8     0.0      16      logic depth
sequencer                 112      -37.7     -1,455    17      2.2     4.3      61      logic depth
stream-in port            37       -29.5     -363      9       4.5     12.8     35      logic depth
write-data copies         0        +14.7     0         5       5.6     48.3     40      fan-out
alignment network         0        +39.4     0         8       10.1    0.0      7       logic depth
others                    0        +8.2      0         12      10.0    15.1     56      logic depth
all                       1,859    -82.3     -51,892
========================  =======  ========  ========  ======  ======  =======  ======  ===========

The freeze and broadcast report (``make check-timing-groups`` at
``CORE_PERIOD=625``, SS) gives the broadcast's own segments. The tap
registers reach the lanes at +64.5 ps, the coefficients reach the tap
registers at +215.8 ps and the bank captures the tap buffers at
+103.5 ps, but the tap buffers reach the tap registers at -0.7 ps. Those
tap registers are listed under the lane selects above, whose paths to
them are worse. The freeze paths keep +102.2 ps. The others are the reset synchronizer to the unit clock gates'
enables (+8.2 ps), the register port's request synchronizer to its
address register (+24.8 ps) and the banks' read capture (+31.4 ps).

Cause by class
--------------

Update unit and lanes. Every failing path runs inside one arithmetic
stage: the multipliers' partial products (``s1_product``), the adders'
alignment shift to their sum (``s1_shift`` to ``total``), and the lane's
pair and quad adders. They are 16 to 22 cell stages deep, with wire and
fan-out under a tenth of the delay. The release was synthesized and
repaired for 0.714 ns, so repair stopped once those paths met it. The
first run at 0.625 ns of the unchanged arithmetic (run 17, R13) placed
these stages within the period, so the cause is the target that the
netlist was built for, not the stage count.

Lane selects. ``u_ctrl.lane_cell`` selects, through 9 to 10 stages, which
window word each tap register takes, and each select bit fans out to 16
tap registers across the alignment network (-73.2 ps). The select is
decoded in the control and travels to the far end of the alignment
network.

Bank command and address, sequencer. ``u_ctrl.frame_cycle`` indexes the
group schedule table, and the table's entry is decoded into the bank
access, zero and address registers in the same cycle, 21 to 25 stages
(-73.2 ps). The plane counters (``in_plane``, ``s_done_plane``) feed
comparisons and increments in one cycle (-37.7 ps).

Stream-out read. ``u_stream_out.issued`` to the read request
``sr_req`` (-75.7 ps) decides from the count of issued reads and the
room in the output buffer in one cycle. The output data registers are
loaded through a beat select of fan-out 33 (-6.5 ps).

Stream-in port. ``plane_in_tvalid`` reaches the input buffer's count
through 9 stages (-13.7 ps, finding G1 of the review of the faster grade):
the port keeps 250 ps of input delay, so the tile has 375 ps of the path
at 0.625 ns. The plane registers of the control reach the input buffer's
address and final-plane flags in 17 to 18 stages (-29.5 ps).

Fixes taken into the RTL
------------------------

The fixes of R13 follow the classes: the schedule table is looked up a
cycle ahead, the lane selects are registered at the alignment network
by the lanes they serve, the plane counters are replaced by registered
leads, every stream input is taken by a register at its pin with the
ready threshold counting the beat in flight, the read request and the
room flags are decided an edge ahead, and the output beat select is
one-hot. The arithmetic is left at its depth and synthesized for
0.625 ns.

Not checked here
----------------

Shift mode and the register clock were not timed at 0.625 ns, since
neither clock changes with the grade. Clock slew and skew were not
measured, since the tree does not change with the period.
