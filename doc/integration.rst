Integration notes
=================

The tile is delivered as a hard macro, ``ewt_tile``, for the accelerator's
top level, where 64 copies stand each beside its own mesh router. This note
gives what the top level must provide and what it can rely on. Ports,
registers and their outcomes are given in the Interface of the elastic-wave
stencil tile, and the outline, clocks and budgets in the Elastic-wave
stencil tile specification.

Outline and pins
----------------

The macro is a square of side S with its northeast quarter cut away. The
notch is left for the router, which abuts the tile on the notch's two inner
edges. S is fixed at RTL freeze and is given in the hand-off LEF.

=====================================  ==========================================  ======
pins                                   edge                                        layer
=====================================  ==========================================  ======
``plane_in_*``                         notch, inner vertical edge (x = S/2)        M4
``plane_out_*``                        notch, inner horizontal edge (y = S/2)      M5
``reg_*``, ``scan_*``, ``test_mode``   south edge, southwest corner                M5
``clk``, ``rst_n``                     south edge, southwest corner                M5
``VDD``, ``VSS``                       M9 mesh over the whole L                    M9
=====================================  ==========================================  ======

Within each stream bus, valid, ready and last sit in the middle of the data
bits, so that the router can reach all of them with straight wires. Signals
use M1 to M7 only. M8 and M9 carry the supply mesh, and the top level must
keep its own signals off M8 and M9 over the tile.

Power
-----

The supply mesh on M8 and M9 has straps 1.6 um wide at a pitch of 21.6 um
over the whole L, and the block pins are the M9 straps. The top level feeds
the mesh from its bumps or its own M9 grid. The static drop budget of the
tile assumes bumps of each rail about 43 um apart, fed on the M9 straps, and
the tile's share of the IR-drop limit is given in the specification.

Clocks and resets
-----------------

``clk`` runs at 1.40 GHz and ``reg_clk`` at 100 MHz, asynchronous to it.
Both resets are asynchronous, active low, and must be held for at least 40
ns with both clocks running. The stream ports are timed against the mean
clock arrival at the tile's port registers, with 250 ps outside the tile in
each direction, so the top level must balance its clock to the tile and to
the router to that arrival. The hand-off Liberty views give the tile's clock
latency and the arcs of every port.

Test
----

Scan has 16 chains from ``scan_in[k]`` to ``scan_out[k]``, shifted at 100 MHz
with ``scan_en`` and ``test_mode`` high. ``test_mode`` also bypasses the reset
synchronizers. In functional operation both must be low, and ``scan_in`` may
be left low.

Views
-----

``make views`` builds the hand-off set under ``build/ewt_tile/views``: the
GDS, the LEF abstract, the final netlist, the SPEF, the SDC of the
functional mode, and Liberty timing models at the slow (SS) and fast (FF)
corners. Each model is written in a session with only its own corner
loaded. The SRAMs have typical views only, so every figure that depends on
their timing is an estimate.
