# Elastic-wave stencil tile

`ewt_tile` is the elastic-wave stencil tile of a seismic modeling
accelerator: a staggered-grid orthorhombic solver that advances one brick of
the model by one leapfrog time step per pass. Bricks stream in and out plane
by plane on two 64-bit AXI4-Stream ports, and a request and acknowledge
register port loads the stencil coefficients, the material table and the
brick size. The tile is one flat hard macro in ASAP7 at 1.40 GHz, with 18
SRAMs and two derivative lanes.

![layout](runs/layout.png)

The picture is the routed layout of run 15 (commit ebdd249,
runs/r10_clock_regions.rst): the five south and three north window banks
with their channels, the material SRAMs on the west edge, and the notch at
the northeast left for the router.

## Status

The whole sign-off run of record R10, on the layout of run 15, ends
**SIGNOFF PASS**: 29 checks passed and five had nothing to judge (frozen,
antenna, rebuilt, levels, and record, which wrote the figures to
`runs/signoff.csv`). A later run with the release bars, which allow no open
item and compare the figures with `runs/signoff.csv`, also ends SIGNOFF
PASS (30 passed). The project's own checks pass on the same layout, and
`signoff/pending` is empty. The table gives each target of the
specification against the latest measurement. The figures rest on
typical-only SRAM views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS setup | 0.714 ns, 21 ps uncertainty, 5% OCV | +11.6 ps slack (sign-off) | run 15, R10 |
| hold at SS, TT and FF | 8 ps uncertainty | +3.8 ps worst slack (sign-off) | run 15, R10 |
| shift mode at 100 MHz | met | met (sign-off) | run 15, R10 |
| cells | about 83,000 | 89,112 synthesized at LANES = 2 | R01, run 15 |
| starting utilization | 62% | 62.2% of the L core, side 293.76 um | run 15, own check |
| sustained rate | 98% of ideal scaled by ready duty | 124.18% (93.3% of ideal unscaled) | bench workload, R10 |
| bit-exact result | every beat | 12 bench runs pass | R10 |
| clock skew | 60 ps | 48.2 ps spread at SS, 36.4 ps at FF | run 15, own check |
| port register skew | 35.7 ps from the mean | 20.1 ps at SS (sign-off) | run 15, R10 |
| SLVT share | at most 28% | 15.53% | run 15, own check |
| reset state | no unknown control output | passes, RTL and netlist | run 15, own check |
| router DRC | none | 0 markers, and no global-route overflow | run 15 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | R10 |
| coverage | 90% lines and branches | 99.2% and 99.2% | R10 |
| IR drop | 3% per rail | 1.89% VDD, 1.38% VSS (sign-off) | R10 |
| DRC deck | no error class beyond a stock block's | passes: no rule beyond a stock block's | R10 |
| power | (reported) | 159.15 mW at TT on the workload | R10 |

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
hold a few ps worse than the block alone. The sign-off's
equivalence check rests 504 of 74,033 compare points on random cycles; the
landing checks prove the routed netlist equal to the RTL with the
equivalence tool. LANES = 3 runs at about 90% of its ideal rate.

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
| `make views` | hand-off views: GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout, then the sign-off command and the project's own checks |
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
| `scripts/` | the generator of the group schedule tables |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names a particular tool |
| `runs/` | the run table, run records and the layout picture |
