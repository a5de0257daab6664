Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each fault below was shown with a
failing case. The plan was changed to the fix given, and no requirement was
eased. The second part of the table holds cases found by a later reading of
the plan and the requirements. Runs named ``test=...`` are runs of the
top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A freeze begins while a window macro has a read in flight. The
       capture register is gated, the macro clock is not, so the macro reads
       the next address and the first read is lost on resume.
     - serious
     - Every macro clock passes through a clock gate driven by the freeze
       replica of the stage that drives its inputs.
     - ``test=freeze``: ready drops of 1, 2, 3 and many cycles at every beat
       position of a group, bit-exact
   * - R2
     - The stream and register handshakes accept on frozen edges and on
       the first edge of a reset, and a second replica level would move the
       stop past the third edge.
     - serious
     - One replica level. ``plane_in_tready`` comes from an ungated register
       loaded from the port flop. Both stream handshakes and ``reg_ack``
       are low while their domain is in reset, which starts at the second
       edge after the reset falls, and a transfer on those first edges
       belongs to the traffic that the reset drops.
     - ``test=freeze`` and ``test=reset``, with beats counted at both
       streams and handshake assertions
   * - R3
     - At power-up with ``plane_out_tready`` low, every clock gate closes
       before the pipeline's synchronous resets act, so state stays unknown.
     - serious
     - Each gate's enable is run OR reset, and the replicas reset to run.
       The minimum reset length is specified.
     - ``test=reset`` with ready held low, and the four-state reset
       simulation
   * - R4
     - With plane-in valid withheld at random, a fixed write slot misses
       its deadline and velocity reads the old plane's word.
     - serious
     - A plane-in buffer of at least one group, stream writes in any free
       cycle of their macro, and a group issued only once its words of the
       input plane are written.
     - ``test=gaps``: long valid gaps at every group position, and the
       written-before-read assertion
   * - R5
     - A flush of 13 zero planes after every pass holds the rate under 98%
       unless nz exceeds 600.
     - serious
     - Back-to-back passes with a queued start, z taps across a pass
       boundary read as zero, and a flush only at the end of a run.
     - ``test=workload``, which prints ``FIGURE rate_pct``
   * - R6
     - With one or two groups per plane, stress on plane t - 8 still reads
       an index slot that stream in overwrites with plane t + 2.
     - serious
     - A scoreboard holds each ring and index write back until the old
       plane's last read, with an assertion.
     - ``test=gaps`` (smallest bricks with plane-in always valid)
   * - R7
     - At three lanes one broadcast window leaves lanes idle, 89% of ideal.
     - serious
     - The network broadcasts the current and the next derivative type's
       windows and each lane picks one. The update unit scales with LANES.
     - ``test=workload`` at the chosen LANES, and short runs at the other
       legal values
   * - R8
     - A configuration write lands on whichever core cycle its
       synchronizer resolves, so the model cannot say which cells used it.
     - moderate
     - Configuration writes during a pass are refused and flagged, and
       table entries go through a 192-bit staging register.
     - ``test=config``
   * - R9
     - Illegal brick sizes corrupt the ring (27 groups) or split a group
       across rows (nx = 12).
     - moderate
     - A start with an illegal size is refused and sets ``size_error``.
     - ``test=config``, each illegal size

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A receiver that raises ``plane_out_tready`` only after it sees valid
       freezes the pipeline before any beat is made, and both sides wait.
     - serious
     - The freeze is released while the skid buffer and the transmitter are
       empty (``run = ready_q | out_idle``).
     - ``test=handshake``, receiver that waits for valid
   * - S2
     - With a queued pass whose input is the running pass's output, the tile
       waits for the queued plane 0 before it finishes the running pass, and
       hangs.
     - serious
     - After the running pass's last input plane, steps without input run
       while the queued pass has not offered its first beat.
     - ``test=dependent``, output fed back as input with nz = 8
   * - S3
     - A material table write while the tile is idle and frozen is
       acknowledged but never reaches the macro, whose clock is gated.
     - serious
     - The table's clock gate and its input stage also open on a table
       write.
     - ``test=handshake``, table write with ready held low
   * - S4
     - A core reset shorter than a register clock period is missed by the
       register side, which keeps a stale request and starts an unrequested
       pass.
     - serious
     - Each side sees the other's reset through a synchronizer and aborts
       or repeats its handshake, and both resets are at least 40 ns long.
     - ``test=reset``, each reset alone at 40 ns in each phase of a
       register transfer
   * - S5
     - With one-group planes the stress lag exceeds a step, and a ten-plane
       index ring deadlocks at step 10.
     - serious
     - Planes of at most 16 groups use a 16-plane index ring of 16 words.
     - ``test=gaps``, nx = 8 and ny = 1 with at least 12 planes

Release review
--------------

Findings of the review of the hand-off set before release 1.0. Each names
the file or run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - finding
     - severity
     - fix
     - closed by
   * - F1
     - The specification gives no floorplan, power grid or clock tree,
       which the plan must hold.
     - moderate
     - A chapter on the outline, the macros' places and orientations, the
       units, the pins, the placement regions and when they are removed,
       the grid layer by layer and the clock tree with its aims and
       figures.
     - Elastic-wave stencil tile specification, section Floorplan, power
       grid and clock tree
   * - F2
     - The README shows the freeze and broadcast timing report, one of the
       two acceptance results, as "pass" without figures.
     - moderate
     - Its row gives the worst setup and hold slack of both groups at SS and
       FF, with rows for the layers, the pin edges and the clock-path slew.
     - README targets table; release record
   * - F3
     - The README gives the DRC deck's result without saying that the deck
       ran on a sample of the die's windows.
     - moderate
     - The row says that the deck ran on 180 of the die's 900 windows of
       10 um, beside the router's own check of the whole die.
     - README targets table
   * - F4
     - The shift-mode SDC is missing from the hand-off set, and nothing
       shows that the functional SDC stands alone.
     - serious
     - ``make views`` writes the SDC of each mode; ``make check-handoff``
       times the hand-off set alone in a fresh session per mode and corner,
       equal to the flow's final timing within 1 ps, and fails on the
       project's own SDC and on a cut period; a sign-off fault plants a
       ``source`` line in the built SDC.
     - ``views/``; ``make check-handoff``, ``make check-handoff-fail``;
       release record
   * - F5
     - The integration notes defer every figure to other files.
     - moderate
     - The notes give the outline, pins with coordinates, abutment edges,
       keep-out, insertion delays, port arcs against their budgets, power,
       supply and drop shares, resets, scan and the thin hold margin, each
       with its run.
     - Integration notes
   * - F6
     - The layout picture shows the routed wires so densely that neither
       the macros, the channels nor the units can be seen.
     - minor
     - A floorplan picture, written by ``make picture`` from the release
       layout: macros with names, cells coloured by unit, pins by bus, the
       notch, no wiring.
     - ``runs/layout.png``, ``scripts/floorplan_picture.py``
   * - F7
     - The hand-off LEF blocked every layer over the bounding square,
       notch included, so the top level could neither place the router in
       the notch nor route there.
     - serious
     - The views step cuts each obstruction over the bounding square to the
       two rectangles of the L.
     - ``views/ewt_tile.lef``, commit f7c95bd

Review of the 1.60 GHz grade
----------------------------

The plan of the faster grade and the release as built were reviewed in the
same way before the work on the grade began (G1 to G6), and the release
itself was read again for what it left open (H1 to H3).

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The stream budgets stay 250 ps, so at 0.625 ns the tile keeps 375 ps
       of a stream path, and ``plane_in_tvalid`` into the input buffer's
       count falls to -13.7 ps at SS.
     - serious
     - Every stream input ends at a pin register, and the ready threshold
       counts the beat in flight. ``plane_out_tready`` reaches the port
       flop and one gate. ``plane_out_tvalid`` is gated by a reset
       synchronizer of its own beside the pin.
     - port slack at both grades in sign-off; ``tests/streams``; bench runs
       ``test=handshake``, ``freeze``, ``reset``; R12, R13
   * - G2
     - About 3,000 added flops would raise the arms' cell density toward the
       75% to 80% at which the alignment network failed routing.
     - serious
     - No arithmetic stage is added, since run 17 shows the arithmetic
       meeting 0.625 ns once synthesized for it; a deeper build (one more
       stage in every unit) started at 64.5% and placed at -41 ps and was
       dropped. Each unit's region is held to a density budget.
     - floorplan check ``region_density``; R13
   * - G3
     - At 1.60 GHz the tile's drop rises, and with the top level's own
       drop the sum can pass 3%.
     - serious
     - The drop of both grades is measured on the one grid, and the
       integration notes give the share left to the top level at each.
     - ``ir`` in both sign-off configurations; integration notes, Supply
   * - G4
     - With one layout and one design file, the hand-off timing check and
       the power period serve only one grade.
     - serious
     - The flow writes its final timing and constraints at both periods;
       each grade has its own configuration, design file, hand-off
       constraints, ``[[rebuilt]]`` entries and hand-off comparison.
     - ``signoff/ewt_tile_1g60.toml``; ``make check-handoff``
   * - G5
     - Spare cells, or cells left without a load, serve no function.
     - serious
     - No spare cells. The scan stitch removes the drivers it leaves
       without a load.
     - floorplan check ``unloaded_cells``
   * - G6
     - The stress lag D was hand-set, and no check covered the velocity
       write-back ahead of stress's first read.
     - moderate
     - The schedule generator derives D from the stage counts by replaying
       the write-backs, writes it into the control, and refuses a lag that
       is one slot short.
     - ``scripts/group_schedule.py --self-test`` and ``--stress-lag 1``
   * - H1
     - The scan stitch left 16 port buffers and a tie cell with open
       outputs.
     - moderate
     - As G5.
     - floorplan check ``unloaded_cells``, which fails on the release
       layout and passes on run 25
   * - H2
     - Eleven pins of the clock tree were over its 60 ps slew aim at SS, up
       to 101.1 ps behind an alignment-network gate.
     - moderate
     - The tree builder puts a buffer on every 80 um of tree wire. Growing
       the gates after the tree met the aim too but widened the arrival
       spread to 67 ps (run 21).
     - ``make clock-slew-aim``; R13
   * - H3
     - Hold on ``plane_out_tready`` at FF was +3.8 ps at sign-off, and the
       top level was asked to find its own margin.
     - moderate
     - The stream inputs are hold-repaired to 10 ps more margin than the
       rest of the tile.
     - hold slack of the stream inputs at FF in sign-off; R14

Review of the power work
------------------------

The plan of the power work was reviewed before it began (P1 to P4),
release 2.0 was read again for what it left to that work (J1 to J3), and
the first signed-off layout of the power work, run 34, for what its own
checks left (J4).

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A gate in front of one SRAM drives its 25 fF clock pin alone, a net
       that the tree builder does not buffer: an ICGx2 gives about 188 ps
       of slew and 111 ps of delay at SS, against 12.5 ps of skew headroom,
       and adds 26 to 48 ps to the macro inputs' hold at FF.
     - serious
     - The gate is followed by one BUFx4 beside the pin, and its clock pin
       is a sink of its stage branch. A tap one tree level earlier is kept
       only where no register moves. The macro inputs' hold is repaired
       with the gate in.
     - clock skew check at SS and FF with the 18 macro pins among the
       sinks; ``make clock-slew-aim`` (missed on run 34, met on run 35,
       J4); hold at FF in sign-off; R17, R19
   * - P2
     - Half of the workload is configuration, in which every SRAM is
       clocked and idle, so the power targets on the whole-workload
       average are met by the SRAM gates alone.
     - serious
     - Power is taken on the streaming window, from the first plane-out
       beat plus a period to the last less a period, set by time in each
       grade's power table; release 2.0 is measured on the same window.
     - ``make stream-activity``; R16 and R18
   * - P3
     - The drop, and the share left to the top level, come from the
       workload's average power, which idle configuration dilutes.
     - serious
     - The drop is taken at the streaming window's power, and the
       integration notes give the share from it.
     - ``ir`` of both grades with the window set; R16 and R18
   * - P4
     - A capture register gated on macro reads keeps its last word on a
       zero tap, which the depth buffer then takes as a z tap.
     - serious
     - The capture register's enable is the bank's command of either kind,
       a read or a zero tap, delayed as the read is.
     - ``test=workload``, ``test=gaps`` and the random runs, bit-exact;
       the mutants
   * - J1
     - In run 25 the clock spread grew from 21.2 ps after the tree to
       50.0 ps when extracted, the routed layout was at -58.1 ps at
       0.625 ns before the ECO and the global route at -78.3 ps.
     - moderate
     - Clock nets are routed on M5 to M7, off the signal layers over the
       alignment network, and the units are guided along the data flow.
     - R17: the routed layout before the ECO at +3.7 ps and the global
       route at -1.0 ps after its repair (run 34)
   * - J2
     - The lanes and the update unit had no guides: the broadcast crossed
       the sequencer's region, lane 1 lay in two parts 200 um apart and the
       update unit in three.
     - moderate
     - Inclusive guides for the lanes, the update unit and the sequencer
       along the data flow.
     - R17, run 27 against run 25; the floorplan picture
   * - J3
     - The Liberty models were of functional mode only, so the top level
       had no model of the tile in scan shift.
     - moderate
     - ``make views`` writes shift-mode models at SS and FF, which sign-off
       compares with the committed ones.
     - ``make check-handoff``: each shift model against the netlist's
       port slack; ``check-handoff-fail``
   * - J4
     - Run 34's routed tree missed the 60 ps slew aim at SS at 17 pins, up
       to 71.3 ps at the ten buffers below lane 1's stage gate, whose root
       buffer drove 43 fF of wire over 105 um; the tree builder had met its
       own 55 ps limit in its estimate.
     - moderate
     - The ECO grows the driver of each clock net over 58 ps on extracted
       parasitics, or splits a net of four loads or more where the largest
       driver cannot reach it, and keeps a round only where fewer nets stay
       over. A hold slack under the repair margin starts a repair round.
     - ``make clock-slew-aim``, now judged and part of ``check-own``
       (57.7 ps worst on run 35); R19
   * - J5
     - A pass that completes before the queued pass offers its first beat
       leaves the sequencer idle while the last zero-plane frame still
       runs. The restart counted that frame as a stress completion of the
       new pass, so with one group a plane each plane was offered and its
       ring slot handed back one stress plane early: the read-before-write
       assertion fired, and at a pass boundary results were wrong.
     - serious
     - A start that finds the sequencer idle waits until the running frame
       has ended.
     - core bench cases ``restart`` and ``restart_three`` at one, two and
       three lanes, which hold the second pass's input until the first
       pass has completed; ``bench-core-fail`` (the old restart); R21
   * - J6
     - The landing checks judged the routing stage's router report and the
       ECO's report from before its threshold recovery, so a router marker
       left by the ECO's reroutes or a miss on the saved database would
       have passed.
     - moderate
     - The ECO reports the saved database for each grade and checks its
       whole wiring for router markers, and the landing checks judge those
       reports.
     - ``checks/flow_report.sh`` in ``.ci/run`` and ``check-own``;
       ``check-flow-report-fail``; R21
