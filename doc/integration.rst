Integration notes
=================

The tile is delivered as a hard macro, ``ewt_tile``, for the accelerator's
top level, where 64 copies stand each beside its own mesh router. This note
gives what the top level must provide and what it can rely on, with the
figures of the release. Ports, registers and their outcomes are given in
the Interface of the elastic-wave stencil tile, and the outline, clocks,
budgets and the physical plan in the Elastic-wave stencil tile
specification (section Floorplan, power grid and clock tree).

The tile has two speed grades on one layout: the specification's 1.40 GHz
(0.714 ns) and 1.60 GHz (0.625 ns). The layout is the same at both, so the
outline, pins, clock tree, hold figures and timing models are the same; the
late margins, power and drop differ. Every figure below is that of run 25,
the layout of release 2.0 signed off at both grades, from its sign-off runs
(R14) and the own checks on the same build; the release build (R15) gave
the same layout and figures. The SRAM macros have typical views only, so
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

``clk`` runs at 1.40 GHz or, in the faster grade, 1.60 GHz, and ``reg_clk``
at 100 MHz, asynchronous to it. The tile's own trees give these insertion
delays from the clock pin to the register and SRAM clock pins, with
extracted parasitics and without the derates (project's clock skew check,
run 25), the same at both grades:

===========  ======  ==============  ==============  ======================
clock        corner  earliest (ps)   latest (ps)     sinks
===========  ======  ==============  ==============  ======================
``clk``      SS      297.3           344.8           23,876 flops, 18 SRAMs
``clk``      FF      192.1           228.7           23,876 flops, 18 SRAMs
``reg_clk``  SS      69.0            71.6            87 flops, 1 latch
``reg_clk``  FF      41.2            42.6            87 flops, 1 latch
===========  ======  ==============  ==============  ======================

The core clock's insertion is about 35 ps longer than release 1.0's,
because the tree puts a buffer on every 80 um of its wire to meet its slew
aim. The port budgets count from the mean clock arrival at the port
registers, which sign-off gives as 309.2 ps at SS and 202.3 ps at FF for ``clk``
(R14). The top level balances its clock to the router and to the tile so
that the router's clock arrives with the tile's mean port arrival, since
each stream budget is 250 ps on either side of it at both grades. The
Liberty views give the tile's clock tree path as an arc of the clock pin:
at SS, ``clk`` 273 to 296 ps to the earliest sink and 335 to 358 ps to the
latest over the table's input slews, for a rising edge.

Port timing
-----------

The arcs below are read from the hand-off Liberty views at a clock slew of
20 ps, an input slew of 10 ps and an output load of 5 fF, and count from
the tile's clock pin (``scripts/port_arcs.py``, which prints these tables
with the means above and both core periods). Each margin sets the arc
against the budget as counted from the mean port arrival above, before the
clock uncertainty (21 ps setup, 8 ps hold) and without the top level's own
derates: for an input, setup margin = period - budget - mean arrival -
setup and hold margin = mean arrival - hold, since the minimum input delay
is 0; for an output, late margin = period - budget + mean arrival - latest
clock to output, and early margin = earliest clock to output - mean
arrival. The stream budget is 250 ps at both grades, in a period of 714 or
625 ps, and the register port's 5.0 ns in 10 ns. The late margins are
given at each core period; the arcs and early margins are the same at
both. The scan ports are timed here in functional mode with the stream
budget. The register port's means are 72.3 ps at SS and 42.7 ps at FF.

================  =======  ===============  ==============  ===========  ===========  ============
port              clock    arc              SS (ps)         late at 714  late at 625  early margin
================  =======  ===============  ==============  ===========  ===========  ============
plane_in_tdata    clk      setup / hold     -37.2 / 192.2   192.0        103.0        117.0
plane_in_tlast    clk      setup / hold     -77.0 / 178.3   231.8        142.8        130.9
plane_in_tready   clk      clock to output  473.0 to 514.9  258.3        169.3        163.8
plane_in_tvalid   clk      setup / hold     -58.8 / 164.6   213.6        124.6        144.6
plane_out_tdata   clk      clock to output  419.9 to 570.6  202.6        113.6        110.7
plane_out_tlast   clk      clock to output  501.7 to 533.2  240.0        151.0        192.5
plane_out_tready  clk      setup / hold     17.2 / 172.7    137.6        48.6         136.5
plane_out_tvalid  clk      clock to output  551.2 to 602.9  170.3        81.3         242.0
reg_ack           reg_clk  clock to output  256.9 to 275.9  4796.4       4796.4       184.6
reg_addr          reg_clk  setup / hold     109.2 / 16.1    4818.6       4818.6       56.2
reg_rdata         reg_clk  clock to output  237.0 to 298.5  4773.8       4773.8       164.7
reg_req           reg_clk  setup / hold     201.4 / -68.7   4726.3       4726.3       141.0
reg_rst_n         reg_clk  setup / hold     48.5 / none     4879.2       4879.2       none
reg_wdata         reg_clk  setup / hold     87.0 / 13.7     4840.7       4840.7       58.6
reg_we            reg_clk  setup / hold     40.7 / 6.7      4887.0       4887.0       65.6
rst_n             clk      setup / hold     -160.4 / none   315.2        226.2        none
scan_in           clk      setup / hold     -78.5 / 199.8   233.3        144.3        109.4
scan_in           reg_clk  setup / hold     52.2 / -5.2     4875.5       4875.5       77.5
scan_out          clk      clock to output  401.6 to 478.0  295.2        206.2        92.4
================  =======  ===============  ==============  ===========  ===========  ============

================  =======  ===============  ==============  ===========  ===========  ============
port              clock    arc              FF (ps)         late at 714  late at 625  early margin
================  =======  ===============  ==============  ===========  ===========  ============
plane_in_tdata    clk      setup / hold     -73.0 / 146.9   334.7        245.7        55.4
plane_in_tlast    clk      setup / hold     -89.7 / 140.9   351.4        262.4        61.4
plane_in_tready   clk      clock to output  279.2 to 317.9  348.4        259.4        76.9
plane_in_tvalid   clk      setup / hold     -78.8 / 133.0   340.5        251.5        69.3
plane_out_tdata   clk      clock to output  242.8 to 342.4  323.9        234.9        40.5
plane_out_tlast   clk      clock to output  308.5 to 321.6  344.7        255.7        106.2
plane_out_tready  clk      setup / hold     -19.0 / 126.9   280.7        191.7        75.4
plane_out_tvalid  clk      clock to output  339.8 to 360.6  305.7        216.7        137.5
reg_ack           reg_clk  clock to output  131.3 to 139.0  4903.7       4903.7       88.6
reg_addr          reg_clk  setup / hold     37.2 / 15.1     4920.1       4920.1       27.6
reg_rdata         reg_clk  clock to output  120.0 to 146.5  4896.2       4896.2       77.3
reg_req           reg_clk  setup / hold     84.3 / -24.1    4873.0       4873.0       66.8
reg_rst_n         reg_clk  setup / hold     14.3 / none     4942.9       4942.9       none
reg_wdata         reg_clk  setup / hold     28.8 / 17.2     4928.5       4928.5       25.5
reg_we            reg_clk  setup / hold     13.2 / 13.4     4944.1       4944.1       29.3
rst_n             clk      setup / hold     -119.3 / none   381.0        292.0        none
scan_in           clk      setup / hold     -88.2 / 154.2   349.9        260.9        48.1
scan_in           reg_clk  setup / hold     17.7 / 10.8     4939.6       4939.6       31.9
scan_out          clk      clock to output  248.0 to 289.1  377.2        288.2        45.7
================  =======  ===============  ==============  ===========  ===========  ============

What the models leave out:

- The SRAMs have typical views only. The constraints derate their cells by
  10% early and late, and the same views serve at SS and FF, so every arc
  through an SRAM is an estimate.
- The arcs hold no clock uncertainty. Sign-off and the hand-off constraints
  add 21 ps for setup and 8 ps for hold, and 5% early and late derates on
  cells and nets, the clock network included, so its margins are smaller
  than those above (see Hold on the stream inputs).
- The functional models are written at the 1.40 GHz grade's constraints,
  and the arcs do not depend on the period. In them ``rst_n`` has a setup
  arc to ``clk``, while the constraints bound it by a maximum delay of one
  core period, which a model cannot carry.
- The models were written from constraints without the driving cells, so
  that the top level's own drivers set the input slews.

Hold on the stream inputs
-------------------------

Every stream input is taken by a register beside its pin, and the layout
keeps 10 ps more hold margin on those inputs than the rest of the tile. In
the flow's final timing at FF, with the constraints alone, the worst hold
slack of each stream input is ``plane_in_tdata`` +33.4 ps,
``plane_in_tlast`` +37.8 ps, ``plane_in_tvalid`` +46.5 ps and
``plane_out_tready`` +55.6 ps (``scripts/stream_hold.tcl``, run 25),
against +3.8 ps on ``plane_out_tready`` in release 1.0. The worst hold at
sign-off, +7.0 ps at FF, is on the register port's ``reg_wdata``. The
router side must still hold each stream input until the tile's mean port
arrival at every corner, and the top level should time these paths flat
with both blocks' parasitics, since flat timing can read a block's hold a
few ps worse than the block alone.

Power
-----

On the bench's workload at TT (sign-off power check, R14, with the
simulated activity, the SRAMs at their stated power), the tile draws:

======================  ===============  ===============
group                   1.40 GHz (mW)    1.60 GHz (mW)
======================  ===============  ===============
SRAM macros             109.81           119.19
sequential              23.06            26.07
clock tree and gates    18.56            21.19
combinational           11.21            12.01
total                   162.65           178.46
======================  ===============  ===============

At 1.60 GHz the sign-off gives 113.86 mW internal, 19.92 mW switching and
2.68 mW leakage in the standard cells and the macros' Liberty, and the
rest of the total is the SRAMs' stated power; the workload lasts
57,609 ns and takes 10,281 nJ. At 1.40 GHz the workload lasts
61,777 ns and takes 10,048 nJ. Leakage of the hand-off netlist in the hand-off
timing session (``make check-handoff``, run 25): 4.489 mW at SS, of which
2.168 mW in the standard cells, and 2.528 mW at FF, of which 0.207 mW in
the standard cells; the SRAMs' 2.320 mW is that of their typical view at
both corners. Leakage does not depend on the grade.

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
at the workload's power of each grade (R14):

=========  ================  ================  ======================
grade      VDD               VSS               share left to the top
=========  ================  ================  ======================
1.40 GHz   1.91% (13.4 mV)   1.46% (10.2 mV)   1.09% VDD, 1.54% VSS
1.60 GHz   2.08% (14.5 mV)   1.63% (11.4 mV)   0.92% VDD, 1.37% VSS
=========  ================  ================  ======================

The drops of the levels add, so of the 3% per rail the top level's grid and
bumps may take only the share in the last column at the tile's supply
pins. At 1.60 GHz the tile takes more of the budget than release 1.0's
1.89% and 1.38%, because the same grid carries more power. The worst VDD
drop is at a north window SRAM (``g_bank[7]``, at 136.3, 249.3 um) and the
worst VSS drop at a clock buffer in the southwest corner (28.4, 9.2 um).
The grid was not strengthened for the faster grade: the drop stays within
3% at both grades, and denser M7 straps would take signal tracks over the
alignment network, the region that limits routing, so the top level keeps
the smaller share. A sparser bump pitch than 43.2 um raises the tile's own
share.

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
of each mode at SS and FF:

======  ============================  ============================
mode    SS                            FF
======  ============================  ============================
func    ``ewt_tile_slow.lib``         ``ewt_tile_fast.lib``
shift   ``ewt_tile_shift_slow.lib``   ``ewt_tile_shift_fast.lib``
======  ============================  ============================

Each model's library has the name of its file, and its cell is
``ewt_tile``. Each is written in a session with only its own corner
loaded, from its mode's constraints without the driving cells. Shift mode
clocks both clocks at 10 ns at either grade, so the shift models serve
both grades; written from the 1.60 GHz grade's shift constraints they come
out the same. The text views (LEF, Liberty, netlist, both SDCs) are also
committed in ``views/``, each headed by a line that names ``make views``,
and sign-off compares them with the ones just built. The release record
gives the sizes and SHA-256 sums of the GDS and SPEF, which stay built.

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

In the same session the check counts each port delay from the clock pin,
with the reference register's clock arrival added in, since a model has
no inner pins. Each shift model, placed alone in a top under these
constraints of each grade, then gives every port the setup and hold slack
of the netlist within 1 ps (0.85 ps at most).
