# Elastic-wave stencil tile

`ewt_tile` is the elastic-wave stencil tile of a seismic modeling
accelerator: a staggered-grid orthorhombic solver that advances one brick of
the model by one leapfrog time step per pass. Bricks stream in and out plane
by plane on two 64-bit AXI4-Stream ports, and a request and acknowledge
register port loads the stencil coefficients, the material table and the
brick size. The tile is one flat hard macro in ASAP7 at 1.40 GHz, with 18
SRAMs and two derivative lanes.

![layout](runs/layout.png)

The picture is the routed layout of run 5 (RTL of commit 20ce5c6, runs/r06_first_signoff.rst): the five
south and three north window banks with their channels, the material SRAMs
on the west edge, and the notch at the northeast left for the router.

## Status

The design is **not signed off**. The table gives each target of the
specification against the latest measurement. Every open item stands in
`signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS setup | 0.714 ns, 21 ps uncertainty, 5% OCV | +2.8 ps slack (sign-off) | run 5, R06 |
| hold at SS and FF | 8 ps uncertainty | +7.0 ps at FF, +21.3 ps at SS (sign-off) | run 5, R06 |
| shift mode at 100 MHz | met | +314.8 ps setup, +7.0 ps hold | run 5, R06 |
| cells | about 83,000 | 86,004 synthesized at LANES = 2 | R01, run 5 |
| starting utilization | 62% | 61.7% of the L core, side 293.76 um | run 5 |
| sustained rate | 98% of ideal scaled by ready duty | 124.18% (93.3% of ideal unscaled) | bench workload, commit fc56f03 |
| bit-exact result | every beat | 12 bench runs pass | commit fc56f03 |
| clock skew | 60 ps | 63.6 ps spread at SS (open) | run 5 |
| SLVT share | at most 28% | 6.8% | 07:40 layout |
| router DRC | none | 0 markers | run 5 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | R06 |
| coverage | 90% lines and branches | 99.2% and 99.2% | R06 |
| IR drop | 3% per rail | not judged yet (open) | . |
| DRC deck | no error class beyond a stock block's | not judged yet (open) | . |

Open items, each in `signoff/pending`: the scan enable buffer tree (slew),
slew buffers outside their regions, the reset crossing on a new layout,
gate-level simulation, power and IR on a new layout, the DRC deck and the
clock skew. The figures rest on typical-only SRAM views and are estimates.
LANES = 3 runs at about 90% of its ideal rate.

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
| `.ci/run` | the landing checks: bench, flow through detailed routing, early constraint checks, floorplan and scan targets, scan shift and equivalence |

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
