Elastic-wave stencil tile specification
=======================================

The tile advances one brick of a staggered-grid orthorhombic elastic model
by one leapfrog time step per pass. The brick streams in plane by plane on a
64-bit AXI4-Stream and the updated brick streams out on a second one. The
tile is one flat level, ``ewt_tile``, in ASAP7 at 1.40 GHz. The lane count
``LANES`` (1 to 3) sizes the design, and a cell's full time step takes
``18 / LANES`` cycles. Ports, beat formats and registers are given in the
Interface of the elastic-wave stencil tile.

Fields
------

Each cell holds nine binary16 fields, numbered in stream order.

======  ======  ======================  ==============
number  field   position in the cell    z stored at
======  ======  ======================  ==============
0       vx      (i + 1/2, j, k)         k
1       vy      (i, j + 1/2, k)         k
2       vz      (i, j, k + 1/2)         k
3       sxx     (i, j, k)               k
4       syy     (i, j, k)               k
5       szz     (i, j, k)               k
6       syz     (i, j + 1/2, k + 1/2)   k
7       sxz     (i + 1/2, j, k + 1/2)   k
8       sxy     (i + 1/2, j + 1/2, k)   k
======  ======  ======================  ==============

A field at a half offset along an axis is stored at the integer index below
it. Each cell has one material index, 0 to 63, which selects an entry of the
material table: the stiffness C11, C12, C13, C22, C23, C33, C44, C55, C66 and
the buoyancy bx, by, bz, all binary16. Every update of a cell uses the entry
of that cell's own index.

Arithmetic
----------

Fields, coefficients and material entries are IEEE 754 binary16, with
subnormals. Intermediate values are binary32. Each operation below rounds to
binary32 with round to nearest, ties to even, in exactly the order given,
and each result rounds once to binary16, also to nearest even.

* A binary16 times binary16 product is exact in binary32 and is not rounded.
* A binary16 operand of a binary32 operation is first widened, exactly.
* Subnormal binary16 inputs and results are kept, never flushed.
* A binary16 result beyond the largest finite value (65504) rounds to
  infinity as IEEE 754 prescribes.
* Infinities follow IEEE 754. Infinity minus infinity and zero times
  infinity give NaN.
* Any NaN, given or produced, gives the canonical NaN, 0x7FC00000 in binary32
  and 0x7E00 in binary16. Payloads and signs of NaNs are not kept.
* The sign of a zero follows IEEE 754 under round to nearest: an exact zero
  sum is +0 unless both addends are -0, and the sign of a product is the
  exclusive OR of the operands' signs.

Every finite binary16 input is a multiple of 2^-24 and below 2^16 in
magnitude. A derivative is then a multiple of 2^-48 and below 2^35, every
product with a coefficient is a multiple of 2^-72 and below 2^53, and so no
binary32 intermediate is subnormal or overflows. Binary32 subnormals and
binary32 overflow therefore never occur and the binary32 units need not
handle them. Only the final rounding to binary16 can underflow or overflow.

Stencil
-------

A derivative along axis a (x, y or z) takes eight taps of a field f and the
four coefficients of that axis, c1 to c4 (``COEF[4a]`` to ``COEF[4a+3]``),
which hold the grid spacing and time step. Let i be the output cell's index
along a. A forward derivative reads a field stored at integer positions for
a result at +1/2, and a backward one reads a field at +1/2 for a result at an
integer position.

=========  ====================  ======================
kind       plus tap, m = 0..3    minus tap, m = 0..3
=========  ====================  ======================
forward    ``f[i + 1 + m]``      ``f[i - m]``
backward   ``f[i + m]``          ``f[i - 1 - m]``
=========  ====================  ======================

A tap whose index lies outside the brick along any axis reads +0. The eight
products are ``p[2m] = c(m+1) * plus(m)`` and ``p[2m+1] = -c(m+1) * minus(m)``,
exact in binary32, and the derivative is the balanced sum
``D = ((p0 + p1) + (p2 + p3)) + ((p4 + p5) + (p6 + p7))``.

The velocity half-step reads the stresses of the previous step, and the
stress half-step reads the velocities just computed in the same pass.

======  ================================================  ===========================================
result  derivatives (field, axis, kind)                   update
======  ================================================  ===========================================
vx      Dx = (sxx, x, fwd), Dy = (sxy, y, bwd),           ``vx + bx * ((Dx + Dy) + Dz)``
        Dz = (sxz, z, bwd)
vy      Dx = (sxy, x, bwd), Dy = (syy, y, fwd),           ``vy + by * ((Dx + Dy) + Dz)``
        Dz = (syz, z, bwd)
vz      Dx = (sxz, x, bwd), Dy = (syz, y, bwd),           ``vz + bz * ((Dx + Dy) + Dz)``
        Dz = (szz, z, fwd)
sxx     E1 = (vx, x, bwd), E2 = (vy, y, bwd),             ``sxx + ((C11 * E1 + C12 * E2) + C13 * E3)``
        E3 = (vz, z, bwd)
syy     E1, E2, E3 as for sxx                             ``syy + ((C12 * E1 + C22 * E2) + C23 * E3)``
szz     E1, E2, E3 as for sxx                             ``szz + ((C13 * E1 + C23 * E2) + C33 * E3)``
syz     Dp = (vz, y, fwd), Dq = (vy, z, fwd)              ``syz + C44 * (Dp + Dq)``
sxz     Dp = (vz, x, fwd), Dq = (vx, z, fwd)              ``sxz + C55 * (Dp + Dq)``
sxy     Dp = (vy, x, fwd), Dq = (vx, y, fwd)              ``sxy + C66 * (Dp + Dq)``
======  ================================================  ===========================================

Each ``+`` and ``*`` in the update column is one binary32 operation, taken
left to right as bracketed, and the result is rounded to binary16. The
velocities in the stress rows are the new ones. The nine velocity
derivatives and nine stress derivatives make 18 derivatives per cell.

Passes
------

A pass updates the ``nz`` planes of one brick and sends them out in order.
Passes can follow each other with no gap: a start written while a pass runs
is queued with the same size, coefficients and material table, and its
planes follow the running pass's last plane. The two passes are separate
bricks, so a z tap of one pass never reads a plane of the other.

Pass order and dependent passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output of a pass may be fed back as the input of the next one. The tile
therefore finishes every pass on its own input: once the running pass has
taken its last input plane, the tile runs steps without input (zero planes)
for as long as the queued pass has not offered its first beat, and goes on
with the queued pass's planes as soon as it has. Only the last pass of a run
then ends on a full flush of zero planes. A pass that completes before the
queued pass has offered its first beat leaves the tile idle, and the queued
pass starts from an empty window once the group slot then running has ended.

Plane window and banks
----------------------

The window holds 16 planes in 16 single-port SRAMs of 256 words by 128
bits. A word holds the eight cells of one group of one field, cell c in bits
``[16c+15:16c]``, at address ``field * 25 + group``. Steps of the pass
schedule are numbered t, and the plane taken in step t lives in ring slot
``t mod 16``, which is bank ``t mod 8`` and macro ``(t div 8) mod 2`` of that
bank. Any eight consecutive planes therefore lie in eight different banks,
and one cycle can read one word from each.

In step t the tile takes input plane t, computes velocity on plane t - 4
from the stresses of planes t - 8 to t, computes stress on plane t - 8 from
the velocities of planes t - 12 to t - 4, and sends plane t - 13. Stress
and the send also trail by the stress lag of D group slots (Group
schedule), which is more than a step when a plane has fewer than D groups.
The lag covers the velocity pipeline from read to write-back, so every
velocity word that stress reads has been written back before the read. A plane is final after its last use by stress, which is why plane
t - 13 is sent during step t. Input may run one plane ahead of the step
being computed.

Each ring slot records the pass and the z index of the plane that it holds,
or that it holds no plane (a step without input). A z tap that falls on a
slot of another pass, on a step without input, or outside 0 to ``nz - 1``
reads +0, and so do x and y taps outside the brick.

A ring slot, and a slot of the material index ring, is written only after
the last read of the plane that held it. A scoreboard for each slot holds
the write back until then, and an assertion checks it. Each macro serves at
most one access per cycle, which is also checked by an assertion.

Material index ring
~~~~~~~~~~~~~~~~~~~

The index SRAM (256 words by 64 bits) holds one word of eight 6-bit indices
for each group. Velocity on plane t - 4 and stress on plane t - 8 read it,
and stress can trail into later steps. For planes of at most 16 groups the
SRAM is addressed as 16 planes of 16 words, at ``(t mod 16) * 16 + group``.
For larger planes it is addressed as 10 planes of 25 words, at
``(t mod 10) * 25 + group``. The 16-plane form is needed because with very
small planes the stress lag spans more than one step, and a ten-plane ring
would then make the index write of plane t wait for stress on plane t - 10,
which itself waits for plane t.

Freeze
------

The freeze keeps the output legal under back-pressure without a deep
buffer. Let ``plane_out_tready`` be low before clock edge E1.

=====  ==============================================================================
edge   event
=====  ==============================================================================
E1     the port flop ``ready_q`` captures the low ready
E2     the ``freeze_*`` replicas capture ``run = ready_q | out_idle``, and the plane-in
       ready register loads the same value
E3     no gated clock has an edge; every pipeline stage and every SRAM holds its state
=====  ==============================================================================

``out_idle`` is high while the skid buffer and the transmitter hold no beat,
so a receiver that holds ready low until it sees valid does not stop the
pipeline that would produce the beat. The skid buffer and the transmitter
run on the free clock and take every word that was read up to E2. The
stream-out read stage issues a read only while the skid buffer has room for
every word in flight and two more. Resuming is the mirror image: ready high
before E1, ``ready_q`` high at E1, the replicas at E2, and the first gated
edge at E3.

Every SRAM's clock passes through the clock gate of the stage that drives
its inputs, whose enable is that stage's replica, and then through a gate
of its own, whose enable is the macro's chip enable (see Clock gating). A
frozen macro therefore sees no edge, and its read data stays on its
outputs until the capture register takes it. The material table's stage
gate also opens for a table write, which software can issue while the tile
is idle and frozen. Each stage gate's enable is the replica's ``run`` OR
the core reset, and the replicas reset to run, so a reset always reaches a
frozen pipeline.

Stream ports
------------

The stream budgets leave the tile 375 ps of a port path at 0.625 ns, so
every stream input ends at a register and every stream output leaves one,
with at most one gate between.

Stream in takes ``plane_in_tdata``, ``plane_in_tvalid`` and
``plane_in_tlast`` into pin registers on its gated clock at every edge,
together with a copy of ``plane_in_tready``. The pin registers hold a taken
beat when both copies are high. ``plane_in_tready`` is the ready register
masked by the core reset, and it is high only before an edge that the gated
clock keeps, because the ready register and the stream-in clock gate load
the same ``run`` at the edge before. The pin registers therefore see every
transfer, and frozen edges, at which tready is low, neither take nor lose a
beat. While the core is in reset, tready is low and its copy marks no beat
as taken.

A beat transferred at edge E is in the pin registers after E and enters the
input buffer at the next gated edge, E + 1 when the pipeline runs, one edge
later than a beat taken straight into the buffer. The ready register
decides at E for the transfer at E + 1 without seeing whether a beat is
taken at E, so it counts one whenever tready is high at E. With F the
buffer's count, P one when the pin registers hold a taken beat and R the
tready at E, tready is high at E + 1 only if

- ``run`` is high,
- F + P + R is at most 19, so that the buffer's 20 entries take the beats of
  E and E + 1, and
- the started passes still owe a beat after the F + P + R beats already
  taken or counted, which near a pass's end is read from the beat count
  within the last group of the last plane.

The buffer keeps its 20 entries, because the pin register holds the beat
that the buffer held before, and the rate in the workload run is unchanged.

Stream out drives ``plane_out_tdata``, ``plane_out_tlast`` and the valid
register from registers beside the pins. ``plane_out_tready`` feeds the
freeze port flop and a single gate, ``tready | !valid``, which is the load
enable of the output registers. All they load is computed before the edge:
the next beat is picked from the skid buffer by a one-hot select that
advances with the beat count. ``plane_out_tvalid`` is the valid register
gated by a second two-flop synchronizer of ``rst_n`` beside the pin. A
synchronizer's first stage may feed only its second, so the copy cannot
share the core's first stage, and the two chains can resolve a change of
``rst_n`` one edge apart. Either way round, the valid register is low or
the traffic is being dropped on that edge: at release the output buffer is
empty, and at assertion the beats of the edges around the fall belong to
the traffic that the reset drops. The read stage keeps its room flags one edge ahead, from the
read count and the beat count of the edge before, which can only understate
the room, and it carries each word's last-of-plane and last-of-pass tags
with the read data instead of writing them at the grant.

Clocks, resets and modes
------------------------

=============  ===========  ==============================  ================================
clock          port         period                          domain
=============  ===========  ==============================  ================================
core           ``clk``      0.714 ns (1.40 GHz)             everything but the register port
                            0.625 ns (1.60 GHz) grade
register port  ``reg_clk``  10 ns, asynchronous             register port handshake
=============  ===========  ==============================  ================================

The tile has two speed grades on one layout. The specification's grade
runs the core at 1.40 GHz, and the faster grade at 1.60 GHz, the HBM3
command clock at 6.4 Gb/s per pin. The layout is built and closed at
0.625 ns and signed off at both periods, each with its own constraints
(``CORE_PERIOD`` of 714 or 625 ps in the SDC). Both grades keep the
function, the lane count, the port budgets in ns (250 ps on the streams,
5.0 ns on the register port), the uncertainty, the OCV derates, the corners
and the modes, and scan shift stays at 100 MHz. The rate in cells per
cycle is the same at both, so the faster grade delivers 14% more cells per
second.

Setup uncertainty is 21 ps and hold uncertainty 8 ps. The modes are
``func`` and ``shift``, in which both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` high. Each domain has its own reset, which
passes a two-flop ``reset_sync`` on its own clock for both assertion and
release. No flop has an asynchronous reset, because no ASAP7 scan flop has
one, and so the raw reset reaches only the first flop of its synchronizer.
Every other flop has a synchronous reset or none. ``test_mode`` bypasses the
reset synchronizers so that scan controls the resets directly.

The register port crosses to the core with a toggle handshake through
two-stage synchronizers in each direction, and each side sees the other's
reset through a further synchronizer. The minimum reset length of four ``reg_clk`` periods
follows from that crossing: the register side must see a core reset, which
takes up to three ``reg_clk`` periods through its synchronizer, and abort its
handshake before the core leaves reset. The core's own needs (two cycles of
synchronizer, one of freeze replica, and the pipeline's synchronous resets)
are far shorter.

Clock gating
~~~~~~~~~~~~

The core clock reaches the registers and SRAMs through three levels of
clock gates, which between them stop every edge that does no work.

=================  =====================  ========================================================
level              count                  enable
=================  =====================  ========================================================
stage gate         11                     the stage's freeze replica ``run``, OR the core reset
SRAM gate          18, one in each SRAM   the chip enable that the macro samples at that edge
                   wrapper
register gate      1,560                  the load enable of a register group of eight flops or
                                          more, inferred by synthesis
=================  =====================  ========================================================

An SRAM draws its clock pin's energy at every edge, enabled or not, so
each macro has a gate of its own behind its stage gate (``u_macro_gate`` in
``sram_256x128``, ``sram_256x64`` and ``sram_64x256``). Its enable is the
macro's chip enable, which is already a register output set a cycle ahead
by the schedule (``ce_q`` in the bank, ``index_ce`` and ``table_ce`` in the
update unit), and its test enable is ``scan_en``. The stage gate carries
the freeze and the reset, so the SRAM gate takes the access term alone and
adds no load to the freeze replicas. An SRAM thus sees an edge exactly when
its chip enable is high and its stage is not frozen. In reset the chip
enables are low, and the macros see no edge. The read data of a macro is
used only in the cycle after its read, so nothing depends on the edges
that the gate removes. The core bench checks at every edge of the free
clock that each of the 18 clock pins rises exactly when its chip enable is
high and its stage gate is open.

Three register groups that loaded at every edge have an enable of their
own, chosen from the load rates of the workload's streaming window. The
capture register of each bank (128 flops) loads on the bank's command of
either kind, a macro read or a zero tap, delayed as the read is
(``load_qq``), so that a zero tap still loads zeros. The write data copies
of each bank row (two sets of 128 flops) load on a write grant to that row,
one edge before the macro takes the word. Each stage of the update unit's
adders, multipliers and rounders loads its data and tags only when the
stage before holds an item (``LOAD_ON_VALID``), 2,956 bits in all; the
lanes keep loading at every edge, since they carry an item in every cycle
of a pass. The coefficient and stage registers of the register block (384
flops on the free clock) are left ungated: synthesis gates no register with
a synchronous reset, and they draw about 0.75 mW at 1.60 GHz.

While the tile is idle the stage gates stay open, so the units' trees and
the registers without an enable keep their edges; only the SRAMs, whose
chip enables are low, and the enabled groups stop.

Group schedule
--------------

The sequencer issues group slots back to back. A slot pairs velocity on
one group of plane z with stress on plane z - 4, two slots behind in the
global group order, so that the newest velocities that stress reads are
written back before stress reads them. A slot lasts ``144 / LANES`` cycles
(144 at one lane) and starts in the cycle after the previous slot ends, as
soon as that group of the input plane, and its index word, are written. The
only bubbles are slots that wait for input.

The 18 derivative types of a slot are computed in a fixed order, in six
triples of velocity (V) and stress (S) types:

=======  ===========================================================
triple   types
=======  ===========================================================
1        V (sxx, x, fwd), V (sxy, y, bwd), V (sxz, z, bwd)
2        S (vx, x, bwd), S (vy, y, bwd), S (vz, z, bwd)
3        V (sxy, x, bwd), V (syy, y, fwd), V (syz, z, bwd)
4        S (vz, x, fwd), S (vx, y, fwd), S (vx, z, fwd)
5        V (sxz, x, bwd), V (syz, y, bwd), V (szz, z, fwd)
6        S (vy, x, fwd), S (vz, y, fwd), S (vy, z, fwd)
=======  ===========================================================

The x, y, z order within each triple keeps the uses of the single depth
buffer apart. A fixed table gives, for every cycle of the slot, the read of
the velocity plane's macro, the read of the stress plane's macro, and the
six depth reads, which take one word from every bank. Words outside the
brick and depth taps of another pass, of a step without input or outside
the brick are not read, and the bank's capture register loads zero.

=========================  ======================================================
macro                      accesses per group slot at two lanes (72 cycles)
=========================  ======================================================
stress plane (busiest)     39 reads, 5 depth reads, 6 write-backs: 50
velocity plane             36 reads, 5 depth reads, 3 write-backs: 44
input plane                1 depth read, 71 cycles free for 9 stream writes
output plane               66 cycles free for 9 stream reads
=========================  ======================================================

At one lane the slot is twice as long for the same accesses. Write-backs,
stream writes and stream reads take the cycles that the table leaves free,
in that order of priority. At three lanes a slot needs 54 cycles against
the ideal 48, because the schedule does not reuse x words between groups
and in a shorter slot the write-backs of a slot do not all land before the
slot's words are needed again, so three lanes run at about 89% of their
ideal rate.

A read reaches the tap buffers six cycles after its table cycle (command
register, bank input register, macro, capture register, read register at the
hub, tap buffer). A depth read skips the bank mux and its read register, so
it reaches the depth buffer after five. The selected taps pass a broadcast
register at each lane's input, and the results are gathered per cell and
drained one cell per cycle into the velocity, normal and shear update
pipelines, whose words are written back in free cycles of their macro.

Every pipeline depth is composed of the depths of the arithmetic units, and
the schedule generator takes those from the units' own sources and refuses a
pipeline whose stated latency differs from their sum.

================================  =======  ===========================================
unit                              cycles   composition
================================  =======  ===========================================
binary32 add                      3
binary16 product                  2        3 with the operand registers of a lane
binary16 by binary32 product      3
rounding to binary16              1
derivative lane                   12       product with operand registers, three adds
velocity update                   13       three adds, product, rounding
normal stress update              13       product, three adds, rounding
shear stress update               10       two adds, product, rounding
================================  =======  ===========================================

From these depths and the read latencies the generator searches, for each
lane count, the shortest slot whose reads, old words, coefficients and
write-backs fit, and writes it with the constants below into the control.
The consume delay is the table cycle of a slot's first tap selection, and the
material read is the cycle in which the slot's index words are read.

=====  ======  =============  =============  ==========
lanes  slot    consume delay  material read  stress lag
=====  ======  =============  =============  ==========
1      144     8              1              1
2      72      12             9              2
3      54      15             10             2
=====  ======  =============  =============  ==========

The stress lag D is the number of group slots by which stress trails
velocity. The generator replays the drains and the write-back port over
back-to-back slots and takes the smallest D for which the last velocity word
of a group is written before stress reads that group of plane z + 4 in its
depth reads. At two lanes that word is written in cycle 120 after its slot
starts, and stress reads it in cycle 116 with D = 1 and in cycle 188 with
D = 2. The generator also checks that every word of a slot is complete before
its slot's descriptor is reused four slots later.

Plane q is offered to stream out once stress on plane q + 4 has issued all
of its reads, and its ring slot is granted to stream in again once stream
out has read it.

Floorplan, power grid and clock tree
------------------------------------

This chapter gives the physical plan of the tile. Coordinates are in um
from the die's southwest corner. Every figure is that of run 15, the
layout of the release, unless another run is named; the run table and run
records hold the history of each choice.

Outline
~~~~~~~

The die is a square of side S = 293.76 um with its northeast quarter,
146.88 um by 146.88 um, cut away for the router. The core stands 2.16 um
inside every edge, the notch's included, so it is an L of 62,202 um2. The
starting utilization is the synthesized cell area (13,947 um2 at LANES = 2)
plus the macro area (24,730 um2) over the core's area. 62% asks for a side
of 294.18 um; S is the nearest multiple of the 2.16 um macro grid (eight
cell rows), 136 of them, and gives 62.2%. The outline was fixed at RTL
freeze, and the bounding square's area, 86,294.9 um2, is a locked limit.

Macros
~~~~~~

===================  ==============  =================================  ============
group                macro, count    place (lower left)                 orientation
===================  ==============  =================================  ============
south window banks   256x128, 10     banks 0 to 4, y = 2.16,            macro 0 MY,
                                     x = 63.828 + 45.576 k              macro 1 R0
north window banks   256x128, 6      banks 5 to 7, y = 207.36,          macro 0 MY,
                                     x = 2.16 + 48.546 k                macro 1 R0
material index       256x64, 1       (2.16, 101.52)                     MY
material table       64x256, 1       (2.16, 144.72)                     MY
===================  ==============  =================================  ============

The fakeram macros have all their signal pins on the left edge in M4. Each
bank is a pair, macro 0 mirrored (MY) and macro 1 unturned (R0), 28.728 um
apart, so that both pin edges face a channel of 12.0 um between them. The
channel holds the bank's input register, mux and capture register: the
read-cycle budget gives the bank mux and its wire to the capture register
60 ps, which a register beside both pin edges meets. Five banks stand on the
south edge, flush with the core's east edge at x = 291.6, with their
channels open to the north; the row ends 63.8 um from the west edge, and
that gap carries the south pins. The notch takes the northeast, so the
other three banks stand on the north edge of the west arm, spread over it,
with their channels open to the south. Every channel thus opens toward the
middle of the L, where the read buses meet the alignment network.

The material SRAMs stand on the west edge midway between the two rows,
mirrored so that their pins face east, toward the update unit that reads
them; the index macro is below the table, 1.2 um apart. Every macro is
placed on the 0.054 um site grid across and the 2.16 um row grid up, and
is fixed (FIRM) before placement. Rows are cut around the macros with a
halo of 1.08 um, and taps stand every 25 um.

Units
~~~~~

The placer puts the units by wire length and timing within the guides
below (see the floorplan picture of the README, run 15):

- the alignment network lies at the east end of the south arm, above the
  channel mouths of the south banks;
- the two derivative lanes lie west of it in the south arm, between the
  alignment network and the update unit, so that the broadcast runs
  straight from the network into the lanes;
- the update unit lies west of the lanes, around the index SRAM, in the
  west arm beside the material table and in the southwest corner above the
  south pins;
- the sequencer and registers (control) lie at the inner corner of the L,
  above the lanes, with stream in between them and the notch's edge;
- stream in lies along the notch's vertical edge, stream out at the east
  end of its horizontal edge;
- each bank's mux, capture and write registers stay in its channel.

The guides follow the data flow: the broadcast, the lanes, the update unit
and then the write rows. The alignment network is left to the placer, which
puts it in the east of the south arm, the arm that holds five of the eight
banks. Without guides for the lanes and the update unit (release 2.0, run
25) the placer put the lanes west of the sequencer, so that the broadcast
crossed the sequencer's region, and split lane 1 into two parts about
200 um apart and the update unit into three. On the netlist of release 2.0
the guides took the worst slack at global routing, before repair, from
-181.1 ps to -113.4 ps at 0.625 ns, and the total from -48.3 ns to
-6.6 ns, with no overflow either way, although the placement's own
estimate read them worse (run 27). Each lane now lies in one connected
area of the lanes' guide, side by side between the network and the update
unit (runs 34 and 35: lane 0 to the west, lane 1 to the east).

Pins
~~~~

=====================================  =========================================  ======  ===========
pins                                   edge, span                                 layer   pitch
=====================================  =========================================  ======  ===========
``plane_in_*`` (67)                    notch's inner vertical edge, x = 146.88,   M4      0.672 to
                                       y = 157.2 to 203.0                                 0.720
``plane_out_*`` (67)                   notch's inner horizontal edge,             M5      1.968 to
                                       y = 146.88, x = 157.9 to 288.8                     2.016
``reg_*``, ``scan_*``, ``test_mode``,  south edge, y = 0, x = 2.3 to 61.6         M5      0.480 to
``rst_n``, ``clk``                                                                        0.528
=====================================  =========================================  ======  ===========

Valid, ready and last of each stream sit between data bits 31 and 32, so
that the router reaches every bit of a bus with straight wires. The stream
pins stand 0.1 um back from the notch edge, since the router takes the notch
for an obstruction. Pins across a vertical edge are on M4 and across a
horizontal edge on M5, 0.024 um wide and 0.24 um long, on the tracks of
their layer. The integration notes give the first and last pin of each bus.

Every input has a buffer of its own at placement, and the buffer and its
port net are kept from repair. The hold repair of the stream inputs had
turned port buffers into delay cells at the end of long port nets, whose
arcs the timing models sample too coarsely (run 30); the hold cells now
stand behind the port buffer.

Placement regions and guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 12 48 24

   * - region
     - kind
     - area
     - cells
   * - ``g_bank[k]``
     - exclusive
     - each bank's channel between its two macros' halos, 9.85 um by 84 um
     - the bank's mux, capture and write registers
   * - channel mouths
     - soft blockage
     - 6.48 um along the south row's top (y = 86.16 to 92.64) and the north
       row's foot (y = 200.88 to 207.36)
     - none
   * - ``g_row[0]``
     - inclusive
     - 80 um by 12 um beyond the south mouths, centred on the middle of the
       row's channels (x = 137.7 to 217.7, y = 92.64 to 104.64)
     - the south row's write data copies
   * - ``g_row[1]``
     - inclusive
     - 80 um by 12 um beyond the north mouths (x = 33.4 to 113.4,
       y = 188.88 to 200.88)
     - the north row's write data copies
   * - ``lanes``
     - inclusive
     - the south arm between the update unit and the alignment network,
       x = 60 to 180, y = 92.64 to 144.72
     - both derivative lanes
   * - ``update``
     - inclusive
     - x = 20 to 60 in the south arm beside the index SRAM, x = 36.5 to 88
       from the notch's height up to y = 188.88 beside the table, and the
       southwest corner, x = 2.16 to 62.7, y = 10 to 86.16
     - the update unit
   * - ``corner``
     - inclusive
     - the inner corner above the lanes, x = 88 to 132,
       y = 144.72 to 180, clear of the strip along the notch's vertical
       edge
     - control
   * - alignment network, lanes, update unit
     - padding
     - one site beside each cell (the update unit on its right only), for
       pin access
     - those units

The regions hold their units through placement and repair. They are removed
at the start of the tree step, together with their groups: the tree's new
cells belong to no group, and with the regions kept the legalizer pushed
them to the regions' edges, up to 70 um from the registers that they clock,
and the arrival spread reached 109 ps at SS (run 14). With the regions
removed it is 48.2 ps (run 15). The soft blockages and the padding stay.
The layout tool closes a region that holds cells to every other cell, so
the guides leave the east of the south arm to the alignment network and
stream out, the strip along the notch's vertical edge and the west arm
above the corner to stream in, and the strip along the south edge below
the southwest corner to the register port and the resets. With the
sequencer's guide reaching the notch's edge, the pin registers and port
buffers of the lower ``plane_in`` pins stood up to 40 um from their pins,
behind port nets of up to 28 fF (run 31).

Power grid
~~~~~~~~~~

=====  ===========================  ========  ==========  ======================================
layer  shape                        width     pitch       connects to
=====  ===========================  ========  ==========  ======================================
M1     rails along the cell rows    0.018     row         M2
M2     rails along the cell rows    0.018     row         M5
M5     strap pairs (VDD, VSS),      0.216     2.7         M6, and the macros' M4 supply pins
       spacing 0.072, offset 0.3
M6     strap pairs, spacing 0.096,  0.288     5.4         M7 (cut pitch 0.08)
       offset 0.513
M7     straps, offset 5.4           0.544     10.8        M6 and M8 (cut pitch 0.08)
M8     mesh, offset 5.4, to the     1.6       21.6        M9 (cut pitch 0.114)
       die edge
M9     mesh, offset 5.4, to the     1.6       21.6        the block's supply pins
       die edge
=====  ===========================  ========  ==========  ======================================

Widths and pitches are in um; each pitch holds one strap of each rail. M6
and M8 run the same way, so the M7 straps cross both and carry the current
between them; the cut pitches keep the cuts above M6 at the deck's 45 nm
spacing. M5 and M6 straps run over the macros too, and each macro's M4
supply pins meet the M5 straps within a halo of 1.08 um. The M8 and M9
mesh covers the whole L, and the M9 straps are the block's supply pins.

The static drop assumes bumps of each rail 43.2 um apart, each fed over the
M9 strap under its 16 um pad (five points 4 um apart), 2.5 mW per window
SRAM and 1 mW per other macro: 1.89% on VDD and 1.38% on VSS at sign-off
on release 1.0 (run 15, R10), and on run 25 1.91% and 1.46% at 1.40 GHz and 2.08% and 1.63% at 1.60 GHz (R14), against 3% per rail. A grid with M7 straps at
21.6 um dropped 3.18% and 3.60% (run 12).

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge at x = 61.6 and drives a root buffer
(BUFx16f) and a tree of BUFx4, BUFx8 and BUFx12f buffers, all SLVT, routed
on M5 to M7 and estimated on M5. Below the root stand eleven stage clock
gates (ICGx2), one for each freeze domain: the window banks (three gates),
the alignment network, each lane, the update unit, the material table,
stream in, stream out and the control unit. Each gate's enable comes from
the freeze replica of its stage (``u_ctrl.freeze_*``), a flop loaded from
the port flop ``ready_q`` as the freeze section says, OR the core reset.
Below the stage gates stand the enable clock gates that synthesis infers
from register enables (1,560), the 18 SRAM gates, and the registers and
macros.

Each SRAM gate (ICGx2, SLVT) drives one 25 fF macro clock pin, a net of a
single sink that the tree builder does not buffer. An ICGx2 alone would
give that pin about 188 ps of slew and 111 ps of delay at SS, so before the
tree is built the flow puts one BUFx4 beside the pin, on the channel side,
and moves the gate next to it. The gate's clock pin is then a sink of its
stage's branch like a register's, and the pin sees the gate and the buffer
on top, about 10 ps more than the median register. The flow then tries to
tap each gate one tree level earlier, and keeps a tap only where it brings
the macro pin nearer the registers' median arrival without moving the
earliest or the latest register. On runs 34 and 35 one tap passed that test, and
the 18 macro pins arrived at 346.8 to 363.8 ps at SS after the tree,
inside the registers' 336.3 to 364.2 ps. The macro inputs' 50 ps hold at
FF is repaired with the gate in, by the same hold repair as every other
input.

Clock nets are routed on M5 to M7 only. Left to the signal layers, the
leaf nets over the alignment network took M2 and M3, at about twice the
resistance of M5, and that branch read 45 ps later at global routing than
the tree builder's estimate, against 6 ps for the update unit's (run 27);
the arrival spread at global routing fell from 79.5 to 59.7 ps on the same
tree with the clock nets held to M5 to M7. ``reg_clk`` enters on the south edge at x = 8.9 and
clocks the 87 flops of the register port and the scan lockup latch through
its own small tree and seven enable gates.

===============================  ============  =====================  =====================
figure                           aim           run 25 (release 2.0)   run 37
===============================  ============  =====================  =====================
arrival spread at the core's     60 ps         47.5 ps at SS,         51.0 ps at SS,
registers and SRAMs                            36.6 ps at FF          38.7 ps at FF
SRAM clock pins                  none          not measured           328.9 to 340.8 ps SS
                                                                      212.5 to 222.9 ps FF
port registers from their mean   35.7 ps       14.0 ps at SS          24.5 ps at SS
tree slew at SS                  60 ps         58.1 ps worst,         58.9 ps worst,
                                               0 pins over            0 pins over
sink slew                        50 ps         46.8 ps at SS          50.4 ps at SS
clock slew at sign-off (TT)      60 ps         36.2 ps                33.8 ps
insertion delay of clk           none          297.3 to 344.8 ps SS   307.6 to 358.5 ps SS
                                               192.1 to 228.7 ps FF   197.6 to 236.3 ps FF
insertion delay of reg_clk       none          69.0 to 71.6 ps SS     53.7 to 57.5 ps SS
                                               41.2 to 42.6 ps FF     33.8 to 35.3 ps FF
===============================  ============  =====================  =====================

The tree is built after placement with the placement regions removed, with
sinks clustered in groups of at most 12 within 25 um, a buffer on every
80 um of tree wire, so that no pin of the tree waits behind a long branch,
and a slew limit of 55 ps in the tree builder's own estimate.
Without that buffer distance, release 1.0 left eleven pins, buffer inputs
and gate outputs behind the alignment network's gates, at 60.2 to
101.1 ps; growing those gates after the tree met the aim too but widened
the arrival spread to 67 ps (run 21). The buffers add about 35 ps of
insertion. The kit's limit is 320 ps, and the constraints set no
clock-path limit. The replica-to-enable paths keep positive setup slack at
both grades (the project's timing report of the freeze and broadcast
paths).
After routing, the ECO step first holds the routed tree to its slew aim.
On extracted parasitics at SS, each clock net whose loads exceed 58 ps
(the 60 ps aim less 2 ps) gets the smallest stronger driver of its family
(buffers up to BUFx24, clock gates up to ICGx8DC, in SLVT or LVT) that brings its loads,
and the loads of the net on the driver's clock input, within that limit.
Where the largest driver does not, a net of four loads or more is split:
its driver gets a copy on the same input net, the loads are divided in two
halves along the longer side of their spread, and each driver stands at
the centre of its half. The tree keeps its depth. The edits are routed and
extracted, in up to three rounds, and a round is kept only where it leaves
fewer nets over the limit and no new slew or capacitance miss. Run 34,
built without this step, missed the aim at 17 pins, up to 71.3 ps at the
inputs of the ten buffers below lane 1's stage gate, whose root buffer
drove 43 fF of wire over 105 um; the largest buffer alone left them at
63.9 ps. On run 37 the step grew eleven buffers and one clock gate in
three rounds, split no net, and left the worst clock pin at 58.9 ps.
The ECO then balances the routed tree toward an aim of 55 ps in the
flow's own measure, and keeps its edits only if their reroute stays free
of slew, capacitance and slack misses; on run 37 it grew two cells and
took the flow's spread from 58.1 to 53.5 ps. A hold slack under the
repair's 5 ps margin at any corner starts a round of timing repair; on
run 37 the worst hold stood at +5.2 ps and no round ran.
