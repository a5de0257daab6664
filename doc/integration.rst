Integration notes
=================

The tile is delivered as a hard macro, ``ewt_tile``, for the accelerator's
top level, where 64 copies stand each beside its own mesh router. This note
gives what the top level must provide and what it can rely on, with the
figures of the layout. Ports, registers and their outcomes are given in
the Interface of the elastic-wave stencil tile, and the outline, clocks,
budgets and the physical plan in the Elastic-wave stencil tile
specification (section Floorplan, power grid and clock tree).

The tile has two speed grades on one layout: the specification's 1.40 GHz
(0.714 ns) and 1.60 GHz (0.625 ns). The layout is the same at both, so the
outline, pins, clock tree, hold figures and timing models are the same; the
late margins, power and drop differ. Every figure below is that of run 37,
the layout of the power work with the control unit's restart fix, which
was signed off at both grades in R21.
The figures come from its sign-off runs and from the project's own checks
on the same build. The SRAM macros have typical views only, so every
figure that depends on their timing or power is an estimate.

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
     - VDD x = 277.56, VSS x = 288.36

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
run 37). They are the same at both grades:

===========  ======  ==============  ==============  ======================
clock        corner  earliest (ps)   latest (ps)     sinks
===========  ======  ==============  ==============  ======================
``clk``      SS      307.6           358.5           23,888 flops, 18 SRAMs
``clk``      FF      197.6           236.3           23,888 flops, 18 SRAMs
``reg_clk``  SS      53.7            57.5            87 flops, 1 latch
``reg_clk``  FF      33.8            35.3            87 flops, 1 latch
===========  ======  ==============  ==============  ======================

Each SRAM's clock passes its own clock gate and one buffer beside the pin.
The 18 SRAM clock pins see 328.9 to 340.8 ps at SS and 212.5 to 222.9 ps
at FF, inside the registers' span. An SRAM's clock pin rises only at an
edge where its chip enable is high.

The tree puts a buffer on every 80 um of its wire, which lengthens the
insertion delay. The port budgets count from the mean clock arrival at the
port registers, which sign-off gives as 324.6 ps at SS and 212.5 ps at FF
for ``clk``, and 52.6 ps and 33.2 ps for ``reg_clk`` (R21).
The top level balances its clock to the router and to the tile so that
the router's clock arrives with the tile's mean port arrival, since each
stream budget is 250 ps on either side of it at both grades. The Liberty
views give the tile's clock tree path as an arc of the clock pin. At SS,
``clk`` takes 281 to 305 ps to the earliest sink and 347 to 371 ps to the
latest over the table's input slews, for a rising edge.

Port timing
-----------

The arcs below are read from the hand-off Liberty views at a clock slew of
20 ps, an input slew of 10 ps and an output load of 5 fF, and count from
the tile's clock pin (``scripts/port_arcs.py``, which prints these arcs
with each margin from the mean port arrivals and both core periods). Each
margin sets the arc against the budget as counted from the mean port
arrival, before the clock uncertainty (21 ps setup, 8 ps hold) and without
the top level's own derates. For an input, setup margin = period -
budget - mean arrival - setup, and hold margin = mean arrival - hold,
since the minimum input delay is 0. For an output, late margin = period -
budget + mean arrival - latest clock to output, and early margin =
earliest clock to output - mean arrival. The stream budget is 250 ps at both grades, in a
period of 714 or 625 ps, and the register port's 5.0 ns in 10 ns. The arcs
and early margins are the same at both grades. The scan ports are timed
here in functional mode with the stream budget.

================  =======  ===============  ==============  ==============
port              clock    arc              SS (ps)         FF (ps)
================  =======  ===============  ==============  ==============
plane_in_tdata    clk      setup / hold     -68.5 / 243.2   -86.4 / 165.3
plane_in_tlast    clk      setup / hold     -89.5 / 185.7   -91.4 / 146.0
plane_in_tready   clk      clock to output  528.6 to 577.9  333.9 to 362.4
plane_in_tvalid   clk      setup / hold     -99.6 / 195.1   -96.3 / 146.2
plane_out_tdata   clk      clock to output  408.0 to 541.1  236.6 to 316.8
plane_out_tlast   clk      clock to output  472.4 to 498.1  286.6 to 297.4
plane_out_tready  clk      setup / hold     -53.1 / 236.9   -60.1 / 160.6
plane_out_tvalid  clk      clock to output  533.0 to 578.0  334.0 to 364.4
reg_ack           reg_clk  clock to output  194.0 to 208.3  101.2 to 106.8
reg_addr          reg_clk  setup / hold     62.0 / 16.7     24.8 / 15.8
reg_rdata         reg_clk  clock to output  179.5 to 210.0  95.1 to 106.9
reg_req           reg_clk  setup / hold     168.5 / -39.8   70.9 / -12.9
reg_rst_n         reg_clk  setup / hold     11.6 / none     0.0 / none
reg_wdata         reg_clk  setup / hold     64.5 / 18.2     25.8 / 16.7
reg_we            reg_clk  setup / hold     48.7 / -1.9     19.6 / 10.0
rst_n             clk      setup / hold     -233.5 / none   -161.2 / none
scan_in           clk      setup / hold     -96.7 / 240.4   -82.3 / 172.6
scan_in           reg_clk  setup / hold     36.8 / 12.3     12.1 / 15.1
scan_out          clk      clock to output  432.8 to 583.1  268.9 to 367.0
================  =======  ===============  ==============  ==============

What the models leave out:

- The SRAMs have typical views only. The constraints derate their cells by
  10% early and late, and the same views serve at SS and FF, so every arc
  through an SRAM is an estimate.
- The arcs hold no clock uncertainty. Sign-off and the hand-off constraints
  add 21 ps for setup and 8 ps for hold, and 5% early and late derates on
  cells and nets, the clock network included, so its margins are smaller
  than those that the arcs give (see Hold on the stream inputs).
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
slack of each stream input is ``plane_in_tdata`` +22.5 ps,
``plane_in_tlast`` +40.6 ps, ``plane_in_tvalid`` +41.1 ps and
``plane_out_tready`` +25.2 ps (``scripts/stream_hold.tcl``, run 37),
against +3.8 ps on ``plane_out_tready`` in release 1.0. The worst hold at
sign-off, +5.5 ps at FF, is on the register port's input ``reg_addr[6]``
to its request register. The router side must still hold each
stream input until the tile's mean port arrival at every corner, and the
top level should time these paths flat with both blocks' parasitics,
since flat timing can read a block's hold a few ps worse than the block
alone.

Power
-----

Power is that of the sign-off power check at TT, with the activity that
the bench's workload simulates on the final netlist and the SRAMs at their
stated power (2.5 mW for each window SRAM and 1 mW for each other macro,
42.0 mW in all). It is given on three windows of the workload. The
streaming window runs from the first plane-out beat plus one period to the
last beat less one period, from 33,441.261 to 61,647.117 ns at 1.40 GHz and
from 32,765.779 to 57,488.397 ns at 1.60 GHz. The idle window holds the
configuration, from the first clock edge after the first register request
to one period before the first plane-in beat (51.765 to 27,966.309 ns at
1.40 GHz, 51.645 to 27,966.237 ns at 1.60 GHz). Release 2.0's figures on
the same windows (R16) are given beside this layout's:

=================  ============  ============  ============  ============
window             1.40 GHz      1.40 GHz      1.60 GHz      1.60 GHz
                   (mW)          release 2.0   (mW)          release 2.0
=================  ============  ============  ============  ============
streaming          106.92        172.58        115.69        190.60
whole workload     89.92         162.65        95.00         178.46
idle               71.45         151.51        75.20         166.52
=================  ============  ============  ============  ============

Both project targets on the streaming window are met, at most 120 mW at
1.40 GHz and 130 mW at 1.60 GHz. The idle tile still draws 71.45 and
75.20 mW, of which 42.0 mW is the SRAMs' stated power and 14.59 and
16.63 mW the clock tree and gates, since the stage gates stay open while no
pass runs. By group on the whole workload, the SRAM macros with their
stated power:

======================  ============  ============  ============  ============
group                   1.40 GHz      1.40 GHz      1.60 GHz      1.60 GHz
                        (mW)          release 2.0   (mW)          release 2.0
======================  ============  ============  ============  ============
SRAM macros             47.43         109.81        47.66         119.19
sequential              16.91         23.06         18.95         26.07
clock tree and gates    14.95         18.56         17.02         21.19
combinational           10.63         11.21         11.38         12.01
total                   89.92         162.65        95.00         178.46
======================  ============  ============  ============  ============

The SRAM macros fall most, because each macro's clock now rises only at
an edge where its chip enable is high. On the whole workload at 1.60 GHz
the power check gives 32.43 mW internal, 17.87 mW switching and 2.70 mW
leakage in the standard cells and the macros' Liberty, and the rest of the
total is the SRAMs' stated power. The workload lasts 61,777.4 ns at
1.40 GHz and 57,608.9 ns at 1.60 GHz, and takes 5,555 and 5,473 nJ,
against 10,048 and 10,281 nJ in release 2.0. The hand-off timing session
(``make check-handoff``) prints the leakage of the hand-off netlist at SS
and FF. The SRAMs' part of it, 2.320 mW, is that of their typical view at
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
at the power of the streaming window (R21):

=========  ================  ================  ======================
grade      VDD               VSS               share left to the top
=========  ================  ================  ======================
1.40 GHz   1.63% (11.4 mV)   1.08% (7.5 mV)    1.37% VDD, 1.92% VSS
1.60 GHz   1.84% (12.9 mV)   1.20% (8.4 mV)    1.16% VDD, 1.80% VSS
=========  ================  ================  ======================

The drops of the levels add, so of the 3% per rail the top level's grid and
bumps may take only the share in the last column at the tile's supply
pins. At both grades the worst VDD drop is at a clock buffer in the south
arm, just below the notch (163.6, 143.4 um), and the worst VSS drop at a
leaf buffer of the clock tree in the update unit's area at the southwest
corner (34.0, 15.1 um). Release 2.0 took 1.90% and 1.63% at
1.40 GHz and 2.06% and 1.84% at 1.60 GHz on the same window (R16), its worst VDD drop at a window SRAM, whose clock power the clock
gates now remove at every edge without an access. The grid is that of
release 2.0. Denser M7 straps would take signal tracks over the alignment
network, the region that limits routing. A sparser bump pitch than
43.2 um raises the tile's own share.

Resets
------

Both resets are asynchronous and active low, and their minimum length is
given in the Interface of the elastic-wave stencil tile (section Resets).
Each passes a two-flop synchronizer of its own domain; the register side
must see a core reset through its crossing, which takes up to three
``reg_clk`` periods, before the core leaves reset.
No port accepts a transfer while the logic behind it is in reset.

Test
----

Scan has 16 chains from ``scan_in[k]`` to ``scan_out[k]``, 23,975 scan
flops in all: chains 0 to 6 of 1,499 flops and chains 7 to 15 of 1,498.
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

Each mode's SDC stands alone. It sources no file, reads no environment
variable, and names the driving cell without a library, so that it loads
at either corner. ``make check-handoff`` loads only the hand-off netlist,
SPEF and one mode's SDC with the kit's and the SRAMs' Liberty into a fresh
timing session per mode and corner, and requires the worst setup and hold
slack to equal the flow's final timing within 1 ps. The flow's final
timing of run 37 is:

======  ======  ================  ================  ===============
mode    corner  setup WNS at 714  setup WNS at 625  hold WNS (ps)
                (ps)              (ps)
======  ======  ================  ================  ===============
func    SS      +90.6             +1.6              +16.3
func    FF      +249.9            +160.9            +5.2
shift   SS      +493.0            +404.0            +16.3
shift   FF      +608.8            +519.8            +5.2
======  ======  ================  ================  ===============

The shift mode's setup differs between the grades because its paths between
the clocks are bounded by a maximum delay of one core period.

These are the flow's figures, with the flow's extraction of the routed
metal for both corners. Sign-off extracts the routed metal itself, also
with one set of rules for both corners, and its own timer gives +97.4 ps
setup at SS at 0.714 ns and +5.5 ps hold at FF (R21).

In the same session the check counts each port delay from the clock pin,
with the reference register's clock arrival added in, since a model has
no inner pins. Each shift model, placed alone in a top under these
constraints of each grade, must then give every port's setup and hold
slack within 1 ps of the netlist's.
