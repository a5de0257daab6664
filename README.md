# Elastic-wave stencil tile

`ewt_tile` is the elastic-wave stencil tile of a seismic modeling
accelerator: a staggered-grid orthorhombic solver that advances one brick of
the model by one leapfrog time step per pass. Bricks stream in and out plane
by plane on two 64-bit AXI4-Stream ports, and a request and acknowledge
register port loads the stencil coefficients, the material table and the
brick size. The tile is one flat hard macro in ASAP7 at 1.40 GHz, with 18
SRAMs and two derivative lanes.

![floorplan](runs/layout.png)

The picture is the floorplan of the release layout, written by
`make picture` (`scripts/floorplan_picture.py`) from the final DEF of the
release build (commit d8fa74d, release record R11): the five south and
three north window banks with their channels, the material SRAMs on the
west edge, the standard cells coloured by unit, the pins by bus, and the
notch at the northeast left for the router. Wiring is left out.

## Release 1.0

Release 1.0 is commit d8fa74d. From a clean checkout of it, with `build/`
empty, `make signoff SIGNOFF_ARGS=--release` ran end to end and ended
**SIGNOFF PASS** with the release bars, the `rebuilt` check included, and
every own check passing, in 59 minutes on this machine: SIGNOFF PASS, 31
passed (lock and rebuilt among them), frozen, antenna and levels not
applicable, every figure equal to `runs/signoff.csv` (run record R11,
Release 1.0). Each own check's must-fail target failed on its bad input in
the same build. The layout is that of run 15, which the release build
repeats byte for byte. The commits after d8fa74d change only documents,
the run records and the picture. Integration takes the views in `views/`
and the GDS and SPEF from `make views` (sizes and SHA-256 sums in R11); the
Integration notes (`doc/`) give what the top level must provide, with
figures.

## Status

The table gives each target of the specification against the measurement
of the release. Every figure comes from the release build of commit d8fa74d
(release record R11), whose layout is that of run 15 (commit ebdd249 from
the tree step on) byte for byte: the sign-off figures from its `make
signoff` run, the own-check figures from the same run, and the clock slew
report from `make clock-slew-aim` on that layout. The sign-off figures equal
those of the earlier whole run R10 and of `runs/signoff.csv`.
`signoff/pending` is empty. The figures rest on typical-only SRAM views and
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS setup | 0.714 ns, 21 ps uncertainty, 5% OCV | +11.6 ps slack (sign-off) | run 15, R11 |
| hold at SS, TT and FF | 8 ps uncertainty | +3.8 ps worst slack (sign-off), at FF | run 15, R11 |
| shift mode at 100 MHz | met | +387.9 ps setup, +3.8 ps hold (sign-off) | run 15, R11 |
| freeze and broadcast timing report (acceptance) | positive slack at SS and FF | freeze: +191.2 ps setup, +179.2 ps hold at SS; +334.1 ps, +86.0 ps at FF. Broadcast: +88.3 ps, +27.0 ps at SS; +346.6 ps, +12.3 ps at FF | run 15, R11, own check |
| sustained rate (acceptance) | 98% of ideal scaled by ready duty, bit-exact | 124.18% of the scaled ideal (93.3% unscaled), bit-exact | bench workload, R11 |
| cells | about 83,000 | 89,094 synthesized at LANES = 2 (sign-off); 102,159 placed with taps, tree and repair | run 15, R11 |
| starting utilization | 62% | 62.2% of the L core, side 293.76 um | run 15, own check |
| outline | L, fixed at RTL freeze | 86,294.9 um2 bounding square, at most 86,295.0 (locked goal) | run 15, R11 |
| pin edges | plane-in on the notch's vertical edge, plane-out on its horizontal edge, register port and scan on the south edge | as specified, 0 ports off their edge | run 15, own check |
| layers | signals on M1 to M7, M8 and M9 for power | signal wire on M2 to M7 only (none on M1, M8, M9); supply rails and straps on M1, M2 and M5 to M9, with via stacks through M3 and M4 | run 15, R11, own check |
| bit-exact result | every beat | 12 bench runs pass | R11 |
| clock skew | 60 ps | 48.2 ps spread at SS, 36.4 ps at FF | run 15, own check |
| port register skew | 35.7 ps from the mean | 20.1 ps at SS (sign-off) | run 15, R11 |
| clock-path slew at SS | no limit in the SDC; the kit's 320 ps, the tree's aim 60 ps | 101.1 ps worst at SS, at a leaf buffer's input behind an alignment-network gate, 11 pins over the aim (`make clock-slew-aim`); 46.7 ps worst at the register and SRAM clock pins; sign-off's clock slew, taken at TT, 32.0 ps against 60 | run 15, R11, own report |
| SLVT share | at most 28% | 15.53% | run 15, own check |
| reset state | no unknown control output | passes, RTL and netlist | run 15, own check |
| router DRC | none | 0 markers on the whole die, and no global-route overflow | run 15 |
| DRC deck | no error class beyond a stock block's | passes on 180 of the die's 900 windows of 10 um, the sample that the sign-off command takes at this size; 180,513 markers in 14 rules that stock blocks break too, not judged; the SRAMs are black boxes | run 15, R11 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | R11 |
| coverage | 90% lines and branches | 99.2% and 99.2% | R11 |
| IR drop | 3% per rail | 1.89% VDD, 1.38% VSS (sign-off) | run 15, R11 |
| power | (reported) | 159.15 mW at TT on the workload | run 15, R11 |
| hand-off views | GDS, LEF, netlist, constraints, SS and FF models | all built by `make views`; the text views committed in `views/` and equal to the built ones (`rebuilt`); each mode's SDC stands alone, and the hand-off set alone times within 0.05 ps of the flow | run 15, R11, own check |

The clock arrival spread, open since R08, closed once the placement regions
were removed before the tree: they had pushed the tree's new cells out to
their edges, away from the registers inside (R10).

Known weaknesses: the stream-out read request keeps no reset of its own in a
mutant that no test catches, because a reset of the specified minimum length
clears it through the grant. The bench's check of the index ring release
depends on pause lengths that suit the present sequencer timing. The layout
is close to the routing limit over the alignment network (R07), and the
ECO's reroutes there can come out longer than their estimate (R09). The
repairs before the ECO can swap many cells to SLVT at once; the ECO's
threshold recovery brings the share back under its aim only as far as
slack and slew limits allow. Hold slack at sign-off is +3.8 ps at FF on top
of the 8 ps uncertainty, on the input path from plane_out_tready, which
rests on the port budget; flat timing at a top level can read a block's
hold a few ps worse than the block alone (integration notes, Hold on
plane_out_tready). The sign-off's equivalence check rests 504 of 74,033
compare points on random cycles; the landing checks prove the routed
netlist equal to the RTL with the equivalence tool. LANES = 3 runs at about
90% of its ideal rate.

Found by the release work: the LEF's SIZE is the bounding square, since
the kit's technology LEF has no OVERLAP layer, so only the obstructions,
cut to the L, tell a top-level tool that the notch is free. The Liberty
models are of functional mode only. The hand-off timing check compares the
hand-off set with the flow's own extraction and timer; sign-off extracts
and times the layout itself and reads the worst hold at FF as +3.8 ps
against the flow's +6.2 ps, so the hand-off set's timing is not sign-off's.
The DRC deck judges a sample of windows, not the whole die. The scan stitch left the 16 buffers and the tie cell that held
the scan outputs low before stitching with open outputs: 17 cells with no
function, which cost area and leakage only. Eleven pins of the core
clock's tree exceed the tree builder's slew aim of 60 ps at SS, up to
101.1 ps at a leaf buffer's input behind an alignment-network gate; no
limit of the constraints or the kit is broken, but the tree is not as
even as its aim.

## RTL freeze

The RTL is frozen at commit 1cab355, the last change to `rtl/` and `sim/`,
with LANES = 2. The outline is a square of side S = 293.76 um with its
northeast quarter cut, from 62% starting utilization (cell area plus macro
area over the L core), and the bounding square's area S x S = 86,294.9 um2
is a goal of the locked limits (`die_area_um2`, at most 86,295.0 um2). A later change to
the RTL needs a reason from a report, a review finding or a failing test.

## Building

The tools are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator and Python 3 with NumPy. The ASAP7 platform is
taken from `$FLOW_HOME/platforms/asap7`.

| command | result |
|---|---|
| `make synth` ... `make route` | each layout stage, saved as a database and DEF under `build/ewt_tile/results` |
| `make final` | merged GDS |
| `make views` | hand-off views in `build/ewt_tile/views`: GDS, LEF, Liberty SS and FF, netlist, SPEF, and the SDC of each mode |
| `make update-views` | copies the built text views into `views/` |
| `make check-handoff` | times the hand-off set alone, each mode and corner in a fresh session, against the flow's final timing |
| `make picture` | the floorplan picture `runs/layout.png` from the final DEF |
| `make signoff` | everything from a clean checkout, then the sign-off command and the project's own checks; `SIGNOFF_ARGS=--release` applies the release bars |
| `.ci/run` | the landing checks: bench, coverage and mutants, flow through detailed routing, early constraint checks, floorplan and scan targets, scan shift and equivalence |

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names a particular tool |
| `views/` | the hand-off text views, generated by `make views` |
| `runs/` | the run table, run records, the sign-off figures of record and the floorplan picture |
