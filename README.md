# Elastic-wave stencil tile

`ewt_tile` is the elastic-wave stencil tile of a seismic modeling
accelerator: a staggered-grid orthorhombic solver that advances one brick of
the model by one leapfrog time step per pass. Bricks stream in and out plane
by plane on two 64-bit AXI4-Stream ports, and a request and acknowledge
register port loads the stencil coefficients, the material table and the
brick size. The tile is one flat hard macro in ASAP7 with 18 SRAMs and two
derivative lanes, with two speed grades on one layout: the specification's
1.40 GHz (0.714 ns) and a faster 1.60 GHz (0.625 ns).

![floorplan](runs/layout.png)

The picture is the floorplan of run 37 (R21), drawn by
`scripts/floorplan_picture.py` (the command of `make picture`) from the
final DEF of that run at commit a75fc24: the
five south and three north window banks with their channels, the material
SRAMs on the west edge, the standard cells coloured by unit, the pins by
bus, and the notch at the northeast left for the router. The alignment
network, the lanes and the update unit stand along the data flow in the
south arm, the sequencer at the inner corner. Wiring is left out.

## Releases

Release 1.0 is commit d8fa74d, the 1.40 GHz grade alone: a clean
`make signoff SIGNOFF_ARGS=--release` of it ended SIGNOFF PASS (run record
R11). Its layout is run 15.

Release 2.0 is commit 060cf9a. It adds the 1.60 GHz grade on the same
outline, macros, pins, function and lane count: the RTL of commit b886f15
and the layout of run 25. A clean `make signoff SIGNOFF_ARGS=--release` of
it from an empty build folder ended SIGNOFF PASS at both grades, `ewt_tile`
at 0.714 ns and `ewt_tile-1g60` at 0.625 ns (31 passed each), with every
figure equal to `runs/signoff.csv`, every own check passing and the layout
equal to run 25's byte for byte (run 26, record R15). The commits after it, up
to commit c81de60, add testbenches to the landing checks, formal proofs of surviving mutants,
a corrected must-fail target and records, and change nothing that the
layout or the sign-off reads.

Release 3.0 is commit b454ac2, the power work: the same outline, macros,
pins, supply pins, function, lane count and grades as release 2.0, with
the RTL of commit 5b106a7 (SRAM clock gates and enabled registers) and the
layout of run 35 (R16 to R19). It cuts the tile's power on the streaming
window of the workload from 172.58 to 107.42 mW at 1.40 GHz and from
190.60 to 116.25 mW at 1.60 GHz, under the project's targets of 120 and
130 mW. A clean `make signoff SIGNOFF_ARGS=--release` of it from an empty
build folder ended SIGNOFF PASS at both grades (31 passed each) in
130 minutes, with every figure equal to the record of its commit, every own
check passing and the layout equal to run 35's byte for byte (run 36,
record R20). The items of the power work that it leaves open are listed
under Known weaknesses: placed timing, the growth of the clock spread
after the tree, idle gating, the ungated coefficient and stage registers,
and the thin setup margin at 1.60 GHz.

Release 3.0 hands ring slots back one step early when a pass completes
before the queued pass offers its first beat, which gives wrong results
on planes of one group (R21). The commits after it mend the control unit,
judge the saved ECO database in the landing checks, and lay the block out
again as run 37, signed off at both grades with recording. No release
has been named on them.

## Status

The table gives each target of the specification, and the project's power
targets, against run 37 at each grade (R21). The sign-off figures come from
the whole sign-off runs of R21 with recording (`runs/signoff.csv`), the
own-check figures from `make check-own check-floorplan scan-sim
check-handoff` on the same build. `signoff/pending` is empty. The figures
rest on typical-only SRAM views and are estimates.

| target | specification | 1.40 GHz (0.714 ns) | 1.60 GHz (0.625 ns) | run |
|---|---|---|---|---|
| core clock, SS setup | 21 ps uncertainty, 5% OCV | +97.4 ps slack (sign-off) | +8.4 ps slack (sign-off); +1.6 ps in the flow | run 37, R21 |
| hold at SS, TT and FF | 8 ps uncertainty | +5.5 ps worst, at FF (sign-off) | +5.5 ps worst, at FF (sign-off) | run 37, R21 |
| stream input hold at FF | at least +10 ps (release 2.0 aim) | +22.5 ps worst (plane_in_tdata), plane_out_tready +25.2 ps, in the flow's final timing (`scripts/stream_hold.tcl`) | the same | run 37 |
| shift mode at 100 MHz | met | met (sign-off, both modes timed) | met | run 37, R21 |
| freeze and broadcast timing report (acceptance) | positive slack at SS and FF | freeze +165.6 / +182.2 ps (setup / hold) at SS, +287.3 / +87.1 at FF; broadcast +121.1 / +51.8 at SS, +377.3 / +17.3 at FF | freeze +76.6 / +182.2 ps at SS, +198.3 / +87.1 at FF; broadcast +32.1 / +51.8 at SS, +288.3 / +17.3 at FF | run 37, own check |
| sustained rate (acceptance) | 98% of ideal scaled by ready duty, measured from the first to the last plane-out beat of the workload, bit-exact | 124.18% of the scaled ideal, bit-exact, 39,507 cycles | 124.21% of the scaled ideal, bit-exact, 39,496 cycles | bench workload, R21 |
| power on the streaming window | at most 120 mW at 1.40 GHz, 130 mW at 1.60 GHz (the project's targets, goals of each grade) | 106.92 mW at TT, goal met; 172.58 mW in release 2.0 on the same window | 115.69 mW at TT, under the 130 mW goal; 190.60 mW in release 2.0 on the same window | run 37, R16, R21 |
| power on the whole workload | (reported) | 89.92 mW at TT, against 162.65 mW in release 2.0 | 95.00 mW at TT, against 178.46 mW | run 37, R21 |
| power on the idle configuration window | (reported) | 71.45 mW at TT, 14.59 mW of it in the clock tree and gates; 151.51 mW in release 2.0 | 75.20 mW, 16.63 mW in the clock tree and gates; 166.52 mW | run 37, R21 |
| cells | about 83,000; up to about 110,000 signed off in one level | 87,908 synthesized at LANES = 2 (sign-off); 103,808 placed with taps, tree and repair | the same | run 37 |
| starting utilization | 62% | 62.2% of the L core, side 293.76 um | the same | run 37, own check |
| region density | alignment network and lanes at most 73%, the rest 75%, of each region's free area | at placement: alignment network 59.7%, lanes 56.6% and 59.4%, update unit 60.9% (padded, at most 73%); control 66.3%, stream in 47.3%, stream out 62.3% (at most 75%) | the same | run 37, own check |
| cells without function | none | 0 cells drive nothing | the same | run 37, own check |
| outline | L, fixed at RTL freeze | 86,294.9 um2 bounding square, at most 86,295.0 (locked goal) | the same | run 37, R21 |
| pin edges | plane-in on the notch's vertical edge, plane-out on its horizontal edge, register port and scan on the south edge | as specified, 0 ports off their edge | the same | run 37, own check |
| bit-exact result | every beat | 12 bench runs pass | 12 bench runs pass | R21 |
| clock skew | 60 ps | 51.0 ps spread at SS, 38.7 ps at FF, the 18 SRAM clock pins among the sinks | the same | run 37, own check |
| port register skew | 35.7 ps from the mean | 24.5 ps at SS (sign-off) | 24.5 ps, against 31.25 ps at this grade (sign-off) | run 37, R21 |
| clock-path slew at SS | the tree's aim 60 ps | 58.9 ps worst, 0 pins over (`make clock-slew-aim`, part of `check-own`) | the same | run 37, own check |
| SLVT share | at most 28% | 24.08% | the same | run 37, own check |
| reset state | no unknown control output | passes, RTL and netlist | the same | run 37, own check |
| router DRC | none | 0 markers in the routing stage's report and in the rule check of the whole saved ECO database (`checks/flow_report.sh`, part of `check-own` and the landing checks) | the same | run 37 |
| DRC deck | no error class beyond a stock block's | passes on 180 of the die's 900 windows of 10 um, the sample that the sign-off command takes at this size; 203,774 markers in 13 rules that stock blocks break too, not judged; the SRAMs are black boxes | the same | run 37, R21 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | R21 |
| coverage | 90% lines and branches | 99.2% and 99.2% | 99.2% and 99.2% | R21 |
| IR drop at the streaming window's power | 3% per rail | 1.63% VDD, 1.08% VSS (sign-off) | 1.84% VDD, 1.20% VSS (sign-off) | run 37, R21 |
| hand-off views | GDS, LEF, netlist, constraints, SS and FF models of both modes | all built by `make views`; the text views committed in `views/` and equal to the built ones (`rebuilt`); the shift models within 0.86 ps of the netlist at every port | the same layout and models | run 37, R21, own check |

Two mutants of the sign-off's mutation test survive, and each is
equivalent in function under legal use, so that no test at the ports can
catch it: `sr_req` in stream out without its reset (a reset of the minimum
length clears it through the grant), and old-value reads tagged as y reads
(their step is 0 and the extra row test fails only for a row at or beyond
NY). Two more survived the draw on release 3.0's RTL and are proved too:
`left_one` forced to 1 while the sequencer is idle (it is read only while
`left_zero` is low, and that is high whenever the sequencer is idle), and
`taken_done` inverted while idle (it is read only in a pass with
`taken_lead` at 4, and a start sets `taken_lead` to 3).
`make mutant-proofs` proves all four equivalent by induction: the control
unit, with the stream units for `sr_req` and the old-value reads, against a
copy that carries the mutant, every output and register compared in every
cycle outside reset. The proofs assume a reset in the first cycle, scan
off, and a reset of at least two cycles (the interface asks for four `reg_clk` periods, 56
cycles). Inside a reset the `sr_req` mutant makes one extra read of a bank,
whose data is never used. The fourth miter rests on a lemma of the unit
alone (a velocity read of a pass stays below that pass's NY), proved by
one-step induction with helper assertions: a count of the passes in flight
that matches the registers' count, the order of the ring, stress and output
planes, and the edge at which the sequencer goes idle after the last beat.
It needs no further assumption, because the registers refuse a size write
while busy. `make mutant-proofs` takes about 10 minutes and is not part of
the landing checks, since its solver time-outs could be reached on a loaded
machine: beside the landing checks, the `sr_req` proof took 388 s against
its 300 s time-out and passed with `FORMAL_TIMEOUT=900` (R21). `make mutant-proofs-fail` shows the `sr_req` proof failing with a
reset of one cycle, and the lemma left unproved without the helper on the
idle edge.

Known weaknesses: the `sr_req` proof also assumes that the update unit
raises no write-back request in the cycle after a reset cycle, a property of
that unit that is not proved. The bench's check of the index ring release
depends on pause lengths that suit the present sequencer timing.
`make bench-lanes` fails at LANES = 1 in `test=gaps`: the testbench starts
one-plane passes 1,611 cycles apart, a one-lane tile takes about 4,014
cycles for such a pass, and so it refuses the third start as the interface
specifies while the testbench waits for it; the earlier parts of the test
and the other runs pass at one lane, and nothing fails at two or three.
The 1.60 GHz grade closes with a few ps of setup slack (+1.6 ps in the
flow, +8.4 ps at sign-off), so a change anywhere in the RTL or the flow can
break it. Hold at FF is +5.2 ps in the flow and +5.5 ps at sign-off, just
over the ECO's 5 ps repair margin, so no hold round ran on run 37.
Synthesis maps every unit anew on any change of the RTL: the restart fix,
in the control unit alone, gave 87,908 cells against 93,555 and moved the
placed and routed figures of every unit (R21). The ECO's clock slew repair
aims 2 ps under the tree's 60 ps aim and runs at most three rounds, and the
worst clock pin stands 1.1 ps under the aim, on a net whose driver is
already the largest buffer and that has too few loads to split. The
routed tree's sink slew reaches 50.4 ps at SS in the flow's measure, 0.4 ps
over the 50 ps aim of the specification's tree table (49.2 ps on run 35),
while the tree's 60 ps aim and the sign-off's clock slew are met. The clock
arrival spread still grows from the tree to the routed layout, from
21.6 ps after the tree to 58.1 ps routed in the flow's measure; the ECO's
balancing brought it to 53.5 ps, and is taken back when its reroute leaves
a slew or capacitance miss. Placed timing is not within
5% of the period: after the placement's own repair it reads -117.1 ps at SS
at 0.625 ns, against -41.8 ps at global routing after its repair and
+1.6 ps routed. The worst placed paths run through long nets that the
placement times with the kit's average signal RC: the alignment network's
lane selects to its tap registers (-117.1 ps) and `plane_out_tvalid` to its
pin on the notch's edge (-46.6 ps). While the tile is
idle its stage gates stay open: the SRAMs and the enabled groups stop, but
the units' trees and unenabled registers keep their edges. The coefficient
and stage registers (384 flops on the free clock) are not gated, since
synthesis gates no register with a synchronous reset. The sign-off's
equivalence check rests part of its compare points on random cycles; the
landing checks prove the final netlist equal to the RTL with the
equivalence tool. LANES = 3 runs at about 89% of its ideal rate. The LEF's
SIZE is the bounding square, since the kit's technology LEF has no OVERLAP
layer, so only the obstructions, cut to the L, tell a top-level tool that
the notch is free. The functional Liberty models give `rst_n` a setup arc,
not the constraints' maximum delay, and the hand-off model check covers the
shift models only. The DRC deck judges a sample of windows, not the whole
die.

## RTL freeze

The RTL is frozen at commit 90b5d63, the last change to `rtl/` and
`sim/`, with LANES = 2. It is the power work's RTL of commit 5b106a7 with
the control unit's restart fix, which the failing restart cases of the
core bench called for (R21). Commit e89037e adds the SRAM clock gates and
the enables of the capture registers and write copies, and commit 5b106a7
the update unit's pipeline stages loading on valid, each for the reason
that the power records give (R16, R17). Release 3.0's RTL is that of
commit 5b106a7, release 2.0's was frozen
at commit b886f15 and release 1.0's at commit 1cab355. The outline is a square of side S = 293.76 um with its
northeast quarter cut, from 62% starting utilization (cell area plus macro
area over the L core), and the bounding square's area S x S = 86,294.9 um2
is a goal of the locked limits (`die_area_um2`, at most 86,295.0 um2). A
later change to the RTL needs a reason from a report, a review finding or
a failing test.

## Building

The tools are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator, Python 3 with NumPy, and for the mutant proofs
Yosys, SymbiYosys and Z3. The ASAP7 platform is
taken from `$FLOW_HOME/platforms/asap7`.

| command | result |
|---|---|
| `make synth` ... `make eco` | each layout stage, saved as a database and DEF under `build/ewt_tile/results`; the layout is built at 0.625 ns |
| `make final` | merged GDS |
| `make views` | hand-off views in `build/ewt_tile/views`: GDS, LEF, Liberty SS and FF of each mode, netlist, SPEF, and the SDC of each grade and mode |
| `make update-views` | copies the built text views into `views/` |
| `make check-handoff` | times the hand-off set alone, each mode and corner in a fresh session, against the flow's final timing, and each shift model against the netlist's port slack |
| `make picture` | the floorplan picture `runs/layout.png` from the final DEF |
| `make signoff` | everything from a clean checkout, then the sign-off command for both grades (`signoff/ewt_tile.toml`, `signoff/ewt_tile_1g60.toml`) and the project's own checks; `SIGNOFF_ARGS=--release` applies the release bars |
| `make stream-activity` | each grade's streaming window of the workload, with the SRAM access rates and register load rates in it, from the activity probe `tests/activity/stream_activity.sv` beside the testbench |
| `make path-classes` | the endpoints under a slack, sorted by path class, for the run records |
| `make unit-benches` | the arithmetic, register-port, stream and core benches with their must-fail runs |
| `make mutant-proofs` | formal proofs that the four surviving mutants are equivalent |
| `.ci/run` | the landing checks: bench, coverage and mutants, the unit, core and stream benches with their must-fail runs (`make unit-benches`), the flow through the ECO with each grade's slack and the router's markers on the saved database (`checks/flow_report.sh`, with its must-fail run), early constraint checks of both grades, floorplan and scan targets, scan shift and equivalence |

`build/` may be a link to a cache folder. Stages are redone when the
content of their inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, integration notes and the design review |
| `rtl/` | the synthesizable RTL, one module per file |
| `sim/` | behavioural models of the three SRAM macros and of the clock-gate cell, for simulation |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | test cases and the unit benches |
| `constraints/` | the SDC of both modes |
| `flow/` | the layout scripts and their settings |
| `scan/` | scan flop swap, chain stitching and the shift simulation bench |
| `checks/` | the project's own checks of targets that the sign-off command does not measure |
| `scripts/` | the generator of the group schedule tables, the floorplan picture and the port arc tables of the integration notes |
| `signoff/` | the sign-off configuration of each grade, their shared part, the locked limits and the pending list |
| `designs/` | the faster grade's design description, generated by `make grade-designs` |
| `tools/` | everything that names a particular tool |
| `views/` | the hand-off text views, generated by `make views` |
| `runs/` | the run table, run records, the sign-off figures of record and the floorplan picture |
