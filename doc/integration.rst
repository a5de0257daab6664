Integration notes
=================

The tile is delivered as a hard macro, ``ewt_tile``, for the accelerator's
top level, where 64 copies stand each beside its own mesh router. This note
gives what the top level must provide and what it can rely on, with the
figures of the release. Ports, registers and their outcomes are given in
the Interface of the elastic-wave stencil tile, and the outline, clocks,
budgets and the physical plan in the Elastic-wave stencil tile
specification (section Floorplan, power grid and clock tree).

Every figure below is that of run 15, the layout of release 1.0, which the
release build repeats; sign-off figures are from its whole sign-off run
R10 and the release record. The SRAM macros have typical views only, so
every figure that depends on their timing or power is an estimate.

Outline and abutment
--------------------

The macro is a square of side S = 293.76 um with its northeast quarter,
146.88 um by 146.88 um, cut away. The router stands in the notch and abuts
the tile on the notch's two inner edges: the vertical edge x = 146.88 from
y = 146.88 to 293.76, and the horizontal edge y = 146.88 from x = 146.88 to
293.76. The LEF gives the bounding square as its SIZE, because the kit's
technology LEF defines no OVERLAP layer; the outline of the L is in the
obstructions, which cover every layer from the wells to M9 over the two
rectangles of the L (0 0 293.76 146.88 and 0 146.88 146.88 293.76) and
leave the notch free. The top level places the router in the notch against
those obstructions, not against the bounding square.

The top level routes none of its own signals over the tile: the tile uses
M1 to M7 for its signals (M2 to M7 routed) and M8 and M9 for its supply
mesh, and the obstructions block every layer over the L.

Pins
----

Pin positions are the centres of the pin shapes; pins across a vertical
edge are 0.24 um long in x and 0.024 um wide, on M4, and across a
horizontal edge the same turned, on M5. The stream pins stand 0.1 um back
from the notch edge.

.. list-table::
   :header-rows: 1
   :widths: 26 14 6 14 20 20

   * - bus
     - edge
     - layer
     - pitch (um)
     - first pin (x, y)
     - last pin (x, y)
   * - ``plane_in_tdata[63:0]``
     - notch, vertical
     - M4
     - 0.672 to 0.720
     - [0] 146.660, 157.212
     - [63] 146.660, 203.004
   * - ``plane_in_tvalid``, ``_tready``, ``_tlast``
     - notch, vertical
     - M4
     - 0.672 to 0.720
     - tvalid 146.660, 179.436
     - tlast 146.660, 180.828
   * - ``plane_out_tdata[63:0]``
     - notch, horizontal
     - M5
     - 1.968 to 2.016
     - [0] 157.884, 146.660
     - [63] 288.780, 146.660
   * - ``plane_out_tvalid``, ``_tready``, ``_tlast``
     - notch, horizontal
     - M5
     - 1.968 to 2.016
     - tvalid 221.340, 146.660
     - tlast 225.324, 146.660
   * - ``reg_ack``, ``reg_addr[11:0]``
     - south
     - M5
     - 0.480 to 0.528
     - reg_ack 2.268, 0.120
     - reg_addr[11] 8.412, 0.120
   * - ``reg_clk``
     - south
     - M5
     - .
     - 8.892, 0.120
     - .
   * - ``reg_rdata[31:0]``
     - south
     - M5
     - 0.480 to 0.528
     - [0] 9.420, 0.120
     - [31] 25.260, 0.120
   * - ``reg_req``, ``reg_rst_n``
     - south
     - M5
     - 0.480
     - reg_req 25.788, 0.120
     - reg_rst_n 26.268, 0.120
   * - ``reg_wdata[31:0]``
     - south
     - M5
     - 0.480 to 0.528
     - [0] 26.796, 0.120
     - [31] 42.636, 0.120
   * - ``reg_we``, ``scan_en``
     - south
     - M5
     - 0.528
     - reg_we 43.164, 0.120
     - scan_en 43.692, 0.120
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, in pairs
     - south
     - M5
     - 1.008 to 1.056 in each bus
     - scan_in[0] 44.172, 0.120
     - scan_out[15] 60.060, 0.120
   * - ``test_mode``, ``rst_n``, ``clk``
     - south
     - M5
     - 0.528
     - test_mode 60.540, 0.120
     - clk 61.596, 0.120
   * - ``VDD``, ``VSS``
     - M9 straps over the L
     - M9
     - 21.6 for each rail
     - VDD x = 18.36, VSS x = 7.56
     - VDD x = 277.56, VSS x = 287.56

Within each stream bus, valid, ready and last stand between data bits 31
and 32 (``plane_in_tdata[31]`` at y = 178.716, ``[32]`` at 181.500;
``plane_out_tdata[31]`` at x = 219.372, ``[32]`` at 227.292), so that the
router reaches every bit with straight wires. Scan pins alternate,
``scan_in[k]`` then ``scan_out[k]``, 0.528 um apart. The supply pins are
the M9 straps, 1.6 um wide and 21.6 um apart for each rail, VSS 10.8 um
from VDD (centres x = 18.36 + 21.6 k for VDD, 7.56 + 21.6 k for VSS); those
of the west arm run the full height, and those of the east arm end 1 um
below the notch.

Clocks
------

``clk`` runs at 1.40 GHz and ``reg_clk`` at 100 MHz, asynchronous to it.
The tile's own trees give these insertion delays from the clock pin to the
register and SRAM clock pins, with extracted parasitics and without the
derates (project's clock skew check, run 15):

===========  ======  ==============  ==============  ======================
clock        corner  earliest (ps)   latest (ps)     sinks
===========  ======  ==============  ==============  ======================
``clk``      SS      262.7           310.9           23,703 flops, 18 SRAMs
``clk``      FF      173.5           209.8           23,703 flops, 18 SRAMs
``reg_clk``  SS      80.5            86.1            87 flops, 1 latch
``reg_clk``  FF      48.9            52.0            87 flops, 1 latch
===========  ======  ==============  ==============  ======================

The port budgets count from the mean clock arrival at the port registers,
which sign-off gives as 273.7 ps at SS and 180.7 ps at FF for ``clk``, and
85.1 ps at SS and 51.4 ps at FF for ``reg_clk`` (R10). The top level
balances its clock to the router and to the tile so that the router's
clock arrives with the tile's mean port arrival, since each stream budget
is 250 ps on either side of it. The Liberty views give the tile's clock
tree path as an arc of the clock pin: at SS, ``clk`` 242 to 266 ps to the
earliest sink and 301 to 325 ps to the latest over the table's input
slews.

Port timing
-----------

The arcs below are read from the hand-off Liberty views at a clock slew of
20 ps, an input slew of 10 ps and an output load of 5 fF, and count from
the tile's clock pin (``scripts/port_arcs.py``, which prints these tables).
Each margin sets the arc against the budget as counted from the mean port
arrival above, before the clock uncertainty (21 ps setup, 8 ps hold) and
without the top level's own derates: for an input, setup margin = period -
budget - mean arrival - setup and hold margin = mean arrival - hold, since
the minimum input delay is 0; for an output, late margin = period - budget
+ mean arrival - latest clock to output, and early margin = earliest clock
to output - mean arrival. The stream budget is 250 ps in a period of
714 ps, and the register port's 5.0 ns in 10 ns. The scan ports are timed
here in functional mode with the stream budget.

================  =======  ===============  ==============  ===========  ============
port              clock    arc              SS (ps)         late margin  early margin
================  =======  ===============  ==============  ===========  ============
plane_in_tdata    clk      setup / hold     41.5 / 190.6    148.8        83.1
plane_in_tlast    clk      setup / hold     15.5 / 127.1    174.8        146.6
plane_in_tready   clk      clock to output  450.0 to 551.4  186.3        176.3
plane_in_tvalid   clk      setup / hold     61.4 / 203.4    128.9        70.3
plane_out_tdata   clk      clock to output  422.9 to 577.2  160.5        149.2
plane_out_tlast   clk      clock to output  505.3 to 543.5  194.2        231.6
plane_out_tready  clk      setup / hold     28.9 / 221.9    161.4        51.8
plane_out_tvalid  clk      clock to output  535.5 to 580.3  157.4        261.8
reg_ack           reg_clk  clock to output  256.0 to 277.5  4807.6       170.9
reg_addr          reg_clk  setup / hold     47.7 / 28.2     4867.2       56.9
reg_rdata         reg_clk  clock to output  241.8 to 312.3  4772.8       156.7
reg_req           reg_clk  setup / hold     184.1 / -51.6   4730.8       136.7
reg_rst_n         reg_clk  setup / hold     4.5 / none      4910.4       none
reg_wdata         reg_clk  setup / hold     62.4 / 26.4     4852.5       58.6
reg_we            reg_clk  setup / hold     27.2 / 21.4     4887.7       63.7
rst_n             clk      setup / hold     -199.5 / none   389.8        none
scan_in           clk      setup / hold     -45.2 / 181.4   235.5        92.3
scan_in           reg_clk  setup / hold     41.0 / 7.3      4873.9       77.8
scan_out          clk      clock to output  380.7 to 458.0  279.7        107.0
================  =======  ===============  ==============  ===========  ============

================  =======  ===============  ==============  ===========  ============
port              clock    arc              FF (ps)         late margin  early margin
================  =======  ===============  ==============  ===========  ============
plane_in_tdata    clk      setup / hold     -22.6 / 142.2   305.9        38.5
plane_in_tlast    clk      setup / hold     -46.0 / 115.6   329.3        65.1
plane_in_tready   clk      clock to output  269.2 to 347.0  297.7        88.5
plane_in_tvalid   clk      setup / hold     4.2 / 143.7     279.1        37.0
plane_out_tdata   clk      clock to output  250.7 to 339.3  305.4        70.0
plane_out_tlast   clk      clock to output  301.2 to 311.6  333.1        120.5
plane_out_tready  clk      setup / hold     -17.3 / 151.4   300.6        29.3
plane_out_tvalid  clk      clock to output  316.7 to 365.2  279.5        136.0
reg_ack           reg_clk  clock to output  134.6 to 141.6  4909.8       83.2
reg_addr          reg_clk  setup / hold     12.8 / 23.6     4935.8       27.8
reg_rdata         reg_clk  clock to output  125.8 to 156.8  4894.6       74.4
reg_req           reg_clk  setup / hold     73.5 / -13.5    4875.1       64.9
reg_rst_n         reg_clk  setup / hold     -6.4 / none     4955.0       none
reg_wdata         reg_clk  setup / hold     20.3 / 26.3     4928.3       25.1
reg_we            reg_clk  setup / hold     4.3 / 23.4      4944.2       28.0
rst_n             clk      setup / hold     -139.3 / none   422.6        none
scan_in           clk      setup / hold     -70.7 / 143.3   354.0        37.4
scan_in           reg_clk  setup / hold     10.0 / 19.3     4938.6       32.1
scan_out          clk      clock to output  234.9 to 265.0  379.7        54.2
================  =======  ===============  ==============  ===========  ============

What the models leave out:

- The SRAMs have typical views only. The constraints derate their cells by
  10% early and late, and the same views serve at SS and FF, so every arc
  through an SRAM is an estimate.
- The arcs hold no clock uncertainty. Sign-off and the hand-off constraints
  add 21 ps for setup and 8 ps for hold, and 5% early and late derates on
  cells and nets, the clock network included, so its margins are smaller
  than those above: the worst input hold at FF, ``plane_out_tready``, has
  29.3 ps above and +3.8 ps at sign-off (see below).
- The views model functional mode only. Shift mode is given by its
  constraints, ``views/ewt_tile_shift.sdc``, with the netlist and SPEF.
- The models were written from constraints without the driving cells, so
  that the top level's own drivers set the input slews.

Hold on ``plane_out_tready``
----------------------------

The thinnest hold margin of the tile is the input path from
``plane_out_tready`` at FF: +3.8 ps at sign-off (R10 and R11) and
+7.0 ps in the flow's final timing with the hand-off constraints. The input
enters through its port buffer and an AND5 into ``u_stream_out.pass_done``,
57.6 ps in all, whose clock arrives 204.3 ps after the clock pin; the
budget's minimum input delay of 0 counts from the port registers' mean
arrival, taken early, 166.5 ps after the clock pin. Together with the 8 ps
hold uncertainty that leaves the few ps above.

The router side must therefore hold ``plane_out_tready`` until at least
the tile's mean port arrival, at every corner: its launching clock must not
arrive earlier than the tile's mean port arrival, less the router's own
clock-to-output and wire delay. The top level should time this path flat,
with both blocks' parasitics, and keep its own margin of at least 5 ps
there, since flat timing can read a block's hold a few ps worse than the
block alone.

Power
-----

On the bench's workload at TT (sign-off power check, R10, with the
simulated activity, the SRAMs at their stated power), the tile draws
159.15 mW:

======================  ==========
group                   power (mW)
======================  ==========
SRAM macros             109.80
sequential              22.46
clock tree              16.46
combinational           10.42
total                   159.15
======================  ==========

By kind the sign-off gives 97.29 mW internal, 17.29 mW switching and
2.57 mW leakage; these three add to 117.15 mW, and the sign-off does not
split the rest of the total by kind. The workload lasts 61,777 ns and takes
9,832 nJ. Leakage of the hand-off netlist in the hand-off timing session
(``make check-handoff``, run 15): 3.925 mW at SS, of which 1.605 mW in the
standard cells, and 2.467 mW at FF, of which 0.147 mW in the standard
cells; the SRAMs' 2.320 mW is that of their typical view at both corners.

Supply
------

The supply mesh is on M8 and M9, 1.6 um straps at a pitch of 21.6 um for
each rail over the whole L, and the block pins are the M9 straps (see
Pins). Below it, M7 straps of 0.544 um at 10.8 um join M8 to the M6
straps, M5 and M6 straps run over the macros too, and M1 and M2 rails
follow the cell rows; the specification's Floorplan, power grid and clock
tree chapter gives each layer. The top level connects to the M9 straps,
with its bumps or its own M9 or upper grid, anywhere along them.

The tile's static drop was analysed with bumps of each rail 43.2 um apart
in both directions (VDD bumps at x = 18.36 + 43.2 i, VSS at 7.56 + 43.2 i),
each fed over the M9 strap under its 16 um pad at five points 4 um apart,
2.5 mW per window SRAM and 1 mW per other macro: 1.89% of VDD (13.2 mV)
and 1.38% on VSS at sign-off (R10). The drops of the levels add, so of the
3% per rail the top level's grid and bumps may take at most 1.11% on VDD
and 1.62% on VSS at the tile's supply pins. A sparser bump pitch than
43.2 um raises the tile's own share.

Resets
------

Both resets are asynchronous, active low, and must be held low for at least
40 ns with both clocks running. Each passes a two-flop synchronizer of its
own domain; the register side must see a core reset through its crossing,
which takes up to three ``reg_clk`` periods, before the core leaves reset.
No port accepts a transfer while the logic behind it is in reset.

Test
----

Scan has 16 chains from ``scan_in[k]`` to ``scan_out[k]``, 23,790 scan
flops in all: chains 0 to 13 of 1,487 flops and chains 14 and 15 of 1,486.
Chain 0 starts on the 87 ``reg_clk`` flops of the register port and passes
to the ``clk`` flops through the lockup latch ``scan_lockup_0``, which
holds the last ``reg_clk`` bit for half a cycle. The chains invert, since
the kit's scan flop has only an inverted output; the shift simulation
(``make scan-sim``) flushes every chain.

Shift mode: ``scan_en`` and ``test_mode`` high, both resets held high
(inactive), and both clocks at 100 MHz; ``scan_en`` also opens every clock
gate, and ``test_mode`` bypasses the reset synchronizers. The shift-mode constraints
hold those conditions by case analysis. In functional operation
``scan_en`` and ``test_mode`` must be low, and ``scan_in`` may be left low.

Views
-----

``make views`` builds the hand-off set in ``build/ewt_tile/views``: the
GDS, the LEF abstract, the final netlist, the SPEF, the SDC of each mode
(``ewt_tile_func.sdc``, ``ewt_tile_shift.sdc``), and Liberty timing models
at SS (``ewt_tile_slow.lib``) and FF (``ewt_tile_fast.lib``). Each model is
written in a session with only its own corner loaded. The text views (LEF,
Liberty, netlist, both SDCs) are also committed in ``views/``, each headed
by a line that names ``make views``, and sign-off compares them with the
ones just built. The release record gives the sizes and SHA-256 sums of
the GDS and SPEF, which stay built.

Each mode's SDC stands alone: it sources no file, reads no environment
variable, and names the driving cell without a library, so that it loads at
either corner. ``make check-handoff`` loads only the hand-off netlist,
SPEF and one mode's SDC with the kit's and the SRAMs' Liberty into a fresh
timing session per mode and corner, and finds the worst setup and hold
slack equal to the flow's final timing within 1 ps:

======  ======  ===============  ===============
mode    corner  setup WNS (ps)   hold WNS (ps)
======  ======  ===============  ===============
func    SS      +6.6             +19.0
func    FF      +231.4           +6.2
shift   SS      +385.9           +19.0
shift   FF      +557.9           +6.2
======  ======  ===============  ===============

These are the flow's figures, with the flow's extraction of the routed
metal for both corners. Sign-off extracts the routed metal itself, also
with one set of rules for both corners, and its own timer gives +11.6 ps
setup at SS and +3.8 ps hold at FF (R10, R11).
