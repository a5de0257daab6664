Interface of the elastic-wave stencil tile
==========================================

The tile has two AXI4-Stream ports on the core clock, a request and
acknowledge register port on its own clock, and scan ports. Everything that
a user of the block can see at these ports is defined here. Arithmetic and
the order of operations are defined in the plan (Elastic-wave stencil tile
specification, sections Arithmetic and Stencil).

Ports
-----

=========================  =====  ==========  ===============================================
port                       dir    clock       function
=========================  =====  ==========  ===============================================
``clk``                    in     .           core clock, 1.40 GHz
``rst_n``                  in     async       core reset, active low
``plane_in_tdata[63:0]``   in     clk         plane-in beat
``plane_in_tvalid``        in     clk         plane-in beat valid
``plane_in_tready``        out    clk         plane-in beat accepted
``plane_in_tlast``         in     clk         last beat of a plane
``plane_out_tdata[63:0]``  out    clk         plane-out beat
``plane_out_tvalid``       out    clk         plane-out beat valid
``plane_out_tready``       in     clk         plane-out beat accepted
``plane_out_tlast``        out    clk         last beat of a plane
``reg_clk``                in     .           register port clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``              in     async       register port reset, active low
``reg_req``                in     reg_clk     request
``reg_we``                 in     reg_clk     write (1) or read (0)
``reg_addr[11:0]``         in     reg_clk     register word address
``reg_wdata[31:0]``        in     reg_clk     write data
``reg_ack``                out    reg_clk     acknowledge, one cycle
``reg_rdata[31:0]``        out    reg_clk     read data, valid while ``reg_ack`` is high
``scan_en``                in     .           scan shift enable
``test_mode``              in     .           test mode, bypasses the reset synchronizers
``scan_in[15:0]``          in     clk         scan chain inputs
``scan_out[15:0]``         out    clk         scan chain outputs
=========================  =====  ==========  ===============================================

``scan_en`` and ``test_mode`` must be low in functional operation. The RTL
drives ``scan_out`` low, and once the scan chains are stitched in the layout
each bit shows the last flop of its chain. In functional operation its value
has no meaning, but it is never unknown after reset.

Brick and stream order
----------------------

A brick has ``nx`` by ``ny`` by ``nz`` cells, with ``nx`` in {8, 16, 24},
``ny`` of at least 1, ``nz`` of at least 1, and at most 25 groups in a plane.
A group is eight cells of one row that are consecutive in x. A plane has
``G = nx * ny / 8`` groups, numbered ``g = y * (nx / 8) + x / 8``.

Planes are streamed in order of z, from 0 to ``nz - 1``, and the groups of a
plane in order of g. The fields of a group are streamed in the order vx, vy,
vz, sxx, syy, szz, syz, sxz, sxy (field numbers 0 to 8).

Plane-in beats
~~~~~~~~~~~~~~

A plane-in group is 19 beats. Beat ``2f`` carries cells 0 to 3 of field f
and beat ``2f + 1`` cells 4 to 7. Cell c of a beat is the binary16 value in
bits ``[16c+15:16c]`` (c = 0 to 3 within the beat). Beat 18 carries the
material index of the group's eight cells, cell c in bits ``[6c+5:6c]``.
Bits 63 to 48 of the index beat are ignored.

``plane_in_tlast`` is expected on the last beat of each plane. A beat whose
``tlast`` differs from that expectation sets ``STATUS.stream_error``, and the
tile continues by its own beat count.

Plane-out beats
~~~~~~~~~~~~~~~

A plane-out group is 18 beats, laid out as beats 0 to 17 of a plane-in
group. ``plane_out_tlast`` is high on the last beat of each plane. The tile
sends each started pass's ``nz`` planes in order.

Handshakes
~~~~~~~~~~

Both streams follow AXI4-Stream. A beat is transferred on a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high. The tile never
waits for ``plane_out_tready`` before it raises ``plane_out_tvalid``, and
once valid is high, it and the beat stay unchanged until the transfer. The
receiver may hold ``plane_out_tready`` low until it sees valid.

``plane_in_tready`` is high only while a started pass still expects beats
and the input buffer has room. It is low while the core is in reset (see
Resets) and while the pipeline is frozen (see Freeze). The tile decides
tready before it sees whether the beat offered at the current edge is
taken, and counts it as taken. When only one beat is still owed, or the
buffer has room for one beat only, tready is therefore high at every second
edge at most until the sender presents the beat.
The sender must present exactly ``nz * G * 19`` beats for each accepted
start. The beats of a queued pass may follow the last beat of the running
pass directly.

Register port
-------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds all four until a rising edge of ``reg_clk`` at which
``reg_ack`` is high. ``reg_ack`` is high for exactly one cycle for each
request. ``reg_rdata`` carries the read data in a read's acknowledge cycle
and is zero in every other cycle, a write's acknowledge included. In the
next cycle the requester may lower ``reg_req`` or present the next request.
The tile acknowledges a request within 16 ``reg_clk`` cycles once both
domains are out of reset.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses and the write-only
registers read as zero, and writes to unlisted addresses or read-only
registers are acknowledged without effect.

=========  ================  ======  ========  =================================================================
address    name              access  reset     contents
=========  ================  ======  ========  =================================================================
0x000      ``ID``            RO      .         ``0x455754`` in [31:8], LANES in [7:0]
0x001      ``CONTROL``       WO      .         [0] start, [1] clear the error bits of STATUS, [31:2] ignored
0x002      ``STATUS``        RO      0         see below
0x004      ``NX``            RW      8         [4:0] nx
0x005      ``NY``            RW      1         [4:0] ny
0x006      ``NZ``            RW      1         [15:0] nz
0x010+n    ``COEF[n]``       RW      0         [15:0] binary16 stencil coefficient, n = 0 to 11
0x020+k    ``MAT_STAGE[k]``  RW      0         staging word, k = 0 to 5
0x026      ``MAT_COMMIT``    WO      .         [5:0] material index to write from the staging words
=========  ================  ======  ========  =================================================================

``COEF[4a + m]`` is the coefficient c(m+1) of axis a, with a = 0, 1, 2 for x,
y, z. Read back, NX and NY return bits [4:0], and NZ and ``COEF[n]`` bits
[15:0], with zeros above.

A material entry holds twelve binary16 coefficients, numbered 0 to 11: C11,
C12, C13, C22, C23, C33, C44, C55, C66, bx, by, bz. ``MAT_STAGE[k]`` holds
coefficient ``2k`` in [15:0] and ``2k + 1`` in [31:16]. A write to
``MAT_COMMIT`` copies the six staging words into the table entry that
``wdata[5:0]`` names. The table is not reset and cannot be read back, so
software must write every entry that a brick uses.

STATUS bits:

=====  =====================  ===================================================================================
bit    name                   meaning
=====  =====================  ===================================================================================
0      ``running``            a pass is started and its last plane-out beat has not left
1      ``queued``             a second start is waiting behind the running pass, cleared when the running pass completes
2      ``size_error``         a start was refused for an illegal brick size
3      ``write_refused``      a configuration write was refused during a pass
4      ``stream_error``       a plane-in ``tlast`` was not where expected
5      ``start_refused``      a start was refused because one was already queued
31:16  ``passes_done``        passes completed since reset, modulo 65536
=====  =====================  ===================================================================================

Bits 2 to 5 are sticky and are cleared by writing 1 to ``CONTROL[1]``. A
write with both ``CONTROL[0]`` and ``CONTROL[1]`` set clears first and then
starts. A pass is completed when its last plane-out beat is transferred,
and STATUS counts it from the next ``clk`` edge. A wrong ``tlast`` sets
``stream_error`` two ``clk`` edges after the beat's transfer, later by any
edges that a freeze stops.

Requests that meet a pass
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile is busy while ``running`` or ``queued`` is set. A request is
carried out at one ``clk`` edge between its presentation and its
acknowledge. A pass that completes in that window may complete before or
after it, and the outcome is that of the order taken.

==================================  =============================================================
request                             outcome
==================================  =============================================================
start, tile idle, legal size        the pass starts, ``running`` is set
start, tile idle, illegal size      refused, ``size_error`` is set, nothing else changes
start, running and not queued       queued with the running pass's size and coefficients, ``queued`` is set
start, already queued               refused, ``start_refused`` is set
write NX, NY, NZ, COEF, MAT_COMMIT  while busy: refused, ``write_refused`` is set, the value is kept
write MAT_STAGE                     always accepted, since no pass reads the staging words
read of any register                always served, with the value at the moment of the read
==================================  =============================================================

A size is legal when nx is 8, 16 or 24, ny is at least 1, nz is at least 1
and ``nx * ny / 8`` is at most 25. Because configuration can only change
while the tile is idle, every cell of a pass uses the configuration that was
current at its start. A queued start is checked against the same size, which
is already legal. A material table write while ``plane_out_tready`` is low
and the tile is idle takes effect as at any other time.

Freeze
------

When ``plane_out_tready`` is low and the output holds a beat that waits,
the whole pipeline stops within three ``clk`` cycles of the drop reaching
the port, and resumes within three cycles of ready rising again. While the
output buffer and transmitter are empty, a low ready does not stop the
pipeline, so a receiver that waits for valid before raising ready is served.
Neither stream loses, repeats or reorders a beat because of a freeze.

Resets
------

``rst_n`` and ``reg_rst_n`` may fall and rise at any time. Each passes a
two-stage synchronizer on its own clock, so a domain enters reset at the
second edge of its clock after the fall and leaves it at the second edge
after the rise. Each reset must be held low for at least four ``reg_clk``
periods (40 ns at 100 MHz), with both clocks running, so that each domain
sees the other's reset. They may be asserted alone or together, in any
order.

``rst_n`` clears the core: it returns every register of the map,
``MAT_STAGE`` included, to its reset value, drops every pass in progress
together with the beats already taken, and clears the frozen state.
``plane_in_tready`` and ``plane_out_tvalid`` are low from the second ``clk``
edge after ``rst_n`` falls until the second edge after it rises. A beat
transferred on the first two edges after the fall belongs to the traffic
that the reset drops. A register request that the core carried
out before ``rst_n`` fell can still be acknowledged while ``rst_n`` is
asserted, because the acknowledge takes up to four ``reg_clk`` cycles to
cross, and its effect is then cleared by the reset. A request that has not
been acknowledged when ``rst_n`` is released is carried out after the reset
and then acknowledged.

``reg_rst_n`` clears the register port and changes no register of the map,
STATUS included, and any pass runs on. ``reg_ack`` is a register behind the
synchronizer, so it can still be high at the first three ``reg_clk`` edges
after ``reg_rst_n`` falls, and such an acknowledge completes its transfer.
From the fourth edge it is low until two cycles after the port leaves
reset. A request that was in progress when ``reg_rst_n`` was asserted is
not acknowledged, and whether it took effect is not defined. This also
holds when both resets meet a request. A request may be presented in the
first ``reg_clk`` cycle after either reset is released. It is acknowledged
once both domains are out of reset.

After ``rst_n`` is released, the sender restarts plane-in at the first beat
of a new pass, after a new start.
