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

The picture is the floorplan of release 2.0 (run 26, equal to run 25),
the layout signed off at both grades, written by `make picture`
(`scripts/floorplan_picture.py`) from its final DEF (commit 060cf9a):
the five south and three north window banks with their channels, the
material SRAMs on the west edge, the standard cells coloured by unit, the
pins by bus, and the notch at the northeast left for the router. Wiring is
left out.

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
equal to run 25's byte for byte (run 26, record R15). The commits after it
add testbenches to the landing checks, formal proofs of surviving mutants,
a corrected must-fail target and records, and change nothing that the
layout or the sign-off reads.

## Status

The table gives each target of the specification against run 25 at each
grade. The sign-off figures come from the whole sign-off runs of R14 with
recording (`runs/signoff.csv`), the own-check figures from `make check-own
check-floorplan scan-sim check-handoff clock-slew-aim` on the same build.
The release build of R15 repeated every one of them.
`signoff/pending` is empty. The figures rest on typical-only SRAM views and
are estimates.

| target | specification | 1.40 GHz (0.714 ns) | 1.60 GHz (0.625 ns) | run |
|---|---|---|---|---|
| core clock, SS setup | 21 ps uncertainty, 5% OCV | +97.7 ps slack (sign-off) | +8.7 ps slack (sign-off), in the update unit's normal-stress multiplier | run 25, R14, R15 |
| hold at SS, TT and FF | 8 ps uncertainty | +7.0 ps worst, at FF (sign-off) | +7.0 ps worst, at FF, on reg_wdata (sign-off) | run 25, R14, R15 |
| stream input hold at FF | at least +10 ps (release 2.0 aim) | +33.4 ps worst (plane_in_tdata), plane_out_tready +55.6 ps, in the flow's final timing (`scripts/stream_hold.tcl`); +3.8 ps on plane_out_tready in release 1.0 | the same | run 25, R14, R15 |
| shift mode at 100 MHz | met | +287.8 ps setup, +7.0 ps hold (sign-off) | +198.8 ps setup, +7.0 ps hold (sign-off) | run 25, R14, R15 |
| freeze and broadcast timing report (acceptance) | positive slack at SS and FF | freeze +182.7 / +142.9 ps (setup / hold) at SS, +320.5 / +66.0 at FF; broadcast +98.2 / +46.9 at SS, +351.7 / +22.7 at FF | freeze +93.7 / +142.9 ps at SS, +231.5 / +66.0 at FF; broadcast +9.2 / +46.9 at SS, +262.7 / +22.7 at FF | run 25, own check |
| sustained rate (acceptance) | 98% of ideal scaled by ready duty, bit-exact | 124.18% of the scaled ideal, bit-exact, 39,507 cycles | 124.21% of the scaled ideal, bit-exact, 39,496 cycles | bench workload, R14, R15 |
| cells | about 83,000; up to about 110,000 signed off in one level | 87,759 synthesized at LANES = 2 (sign-off); 104,968 placed with taps, tree and repair | the same | run 25 |
| starting utilization | 62% | 62.1% of the L core, side 293.76 um | the same | run 25, own check |
| region density | alignment network and lanes at most 73%, the rest 75%, of each region's free area | at placement: alignment network 66.5%, lanes 64.9% and 56.7%, update unit 68.9% (padded, at most 73%); stream in 63.3%, stream out 70.8% (at most 75%) | the same | run 25, own check |
| cells without function | none | 0 cells drive nothing (17 in release 1.0) | the same | run 25, own check |
| outline | L, fixed at RTL freeze | 86,294.9 um2 bounding square, at most 86,295.0 (locked goal) | the same | run 25, R14, R15 |
| pin edges | plane-in on the notch's vertical edge, plane-out on its horizontal edge, register port and scan on the south edge | as specified, 0 ports off their edge | the same | run 25, own check |
| bit-exact result | every beat | 12 bench runs pass | 12 bench runs pass | R14, R15 |
| clock skew | 60 ps | 47.5 ps spread at SS, 36.6 ps at FF | the same | run 25, own check |
| port register skew | 35.7 ps from the mean | 14.0 ps at SS (sign-off) | 14.0 ps, against 31.25 ps at this grade (sign-off) | run 25, R14, R15 |
| clock-path slew at SS | the tree's aim 60 ps | 58.1 ps worst, at an alignment-network gate, 0 pins over the aim (`make clock-slew-aim`; 11 pins over, up to 101.1 ps, in release 1.0) | the same | run 25, own report |
| SLVT share | at most 28% | 23.33% | the same | run 25, own check |
| reset state | no unknown control output | passes, RTL and netlist | the same | run 25, own check |
| router DRC | none | 0 markers on the whole die | the same | run 25 |
| DRC deck | no error class beyond a stock block's | passes on 180 of the die's 900 windows of 10 um, the sample that the sign-off command takes at this size; 192,538 markers in 14 rules that stock blocks break too, not judged; the SRAMs are black boxes | the same | run 25, R14, R15 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | R14, R15 |
| coverage | 90% lines and branches | 99.2% and 99.2% | 99.2% and 99.2% | R14, R15 |
| IR drop | 3% per rail | 1.91% VDD, 1.46% VSS (sign-off) | 2.08% VDD, 1.63% VSS (sign-off) | run 25, R14, R15 |
| power | (reported) | 162.65 mW at TT on the workload (sign-off) | 178.46 mW at TT on the workload (sign-off) | run 25, R14, R15 |
| hand-off views | GDS, LEF, netlist, constraints, SS and FF models | all built by `make views`, with each grade's constraints of both modes; the text views committed in `views/` and equal to the built ones (`rebuilt`) | the same layout and models | run 25, R14, R15, own check |

Four mutants of the sign-off's mutation test survive, and each is
equivalent in function under legal use, so that no test at the ports can
catch it: `sr_req` in stream out without its reset (a reset of the minimum
length clears it through the grant), `left_one` forced to 1 while the
sequencer is idle (it is read only while `left_zero` is low, and that is
high whenever the sequencer is idle), `taken_done` inverted while idle (it
is read only in a pass with `taken_lead` at 4, and a start sets
`taken_lead` to 3), and old-value reads tagged as y reads (their step is 0
and the extra row test fails only for a row at or beyond NY).
`make mutant-proofs` proves all four equivalent by induction: the control
unit, with the stream units for `sr_req` and the old-value reads, against a
copy that carries the mutant, every output and register compared in every
cycle outside reset. The proofs assume a reset in the first cycle, scan
off, and a reset of at least two cycles (the interface asks for 40 ns, 56
cycles). Inside a reset the `sr_req` mutant makes one extra read of a bank,
whose data is never used. The fourth miter rests on a lemma of the unit
alone (a velocity read of a pass stays below that pass's NY), proved by
one-step induction with helper assertions: a count of the passes in flight
that matches the registers' count, the order of the ring, stress and output
planes, and the edge at which the sequencer goes idle after the last beat.
It needs no further assumption, because the registers refuse a size write
while busy. `make mutant-proofs` takes about 10 minutes and is not part of
the landing checks, since its solver time-outs could be reached on a loaded
machine. `make mutant-proofs-fail` shows the `sr_req` proof failing with a
reset of one cycle, and the lemma left unproved without the helper on the
idle edge.

Known weaknesses: the `sr_req` proof also assumes that the update unit
raises no write-back request in the cycle after a reset cycle, a property of
that unit that is not proved. The core bench (`tests/core`) at LANES = 1, 2
and 3, the arithmetic, register-port and stream benches, and the must-fail
runs of the core bench's assertions and of the arithmetic vectors run in the
landing checks (`make unit-benches`). They were run by hand before, and the
register-port bench did not build from commit fdcd990 to commit 13c0445,
unseen for that reason. The bench's check of the index ring release depends
on pause lengths that suit the present sequencer timing. The 1.60 GHz
grade closes with +8.7 ps of setup slack at sign-off and +0.1 ps in the
flow's own timing, so a change anywhere in the RTL or the flow can break
it. Lane 1's cells are placed in two parts, one beside the material table
and one at the east end of the alignment network. The alignment network is the
routing-critical region: the update unit's padding pressed it to 80% in
places and left 38 markers (run 22), and the ECO's reroutes there leave
shorts that only removing the nets' wires clears (run 25). The routing
stage's repair took the port buffer off `rst_n` in run 25; the ECO puts it
back. The sign-off's equivalence check rests part of its compare points on
random cycles; the landing checks prove the final netlist equal to the RTL
with the equivalence tool. LANES = 3 runs at about 89% of its ideal rate.
The LEF's SIZE is the bounding square, since the kit's technology LEF has
no OVERLAP layer, so only the obstructions, cut to the L, tell a top-level
tool that the notch is free. The functional Liberty models give `rst_n` a
setup arc, not the constraints' maximum delay. The DRC deck judges a
sample of windows, not the whole die.

## RTL freeze

The RTL of the faster grade is frozen at commit b886f15, the last change
to `rtl/` and `sim/`, with LANES = 2. Release 1.0's RTL was frozen at
commit 1cab355. The outline is a square of side S = 293.76 um with its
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
| `make path-classes` | the endpoints under a slack, sorted by path class, for the run records |
| `make unit-benches` | the arithmetic, register-port, stream and core benches with their must-fail runs |
| `make mutant-proofs` | formal proofs that the four surviving mutants are equivalent |
| `.ci/run` | the landing checks: bench, coverage and mutants, the unit, core and stream benches with their must-fail runs (`make unit-benches`), the flow through the ECO with each grade's slack, early constraint checks of both grades, floorplan and scan targets, scan shift and equivalence |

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
