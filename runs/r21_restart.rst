R21 Restart behind a running frame
==================================

This record covers run 37: the control unit's restart fix, the landing
checks of the saved ECO database, and the new layout with its sign-off at
both grades with recording.

Cause
-----

When a pass completed before the queued pass had offered a beat, the
sequencer went idle as soon as the last plane had been read out, while the
frame of the last zero-plane step was still running. A pending start then
restarted the sequencer on the next edge and set ``done_lead`` to -9. The
running frame ended after that, and ``done_next = frame_end & f_s_final``
counted it as a stress completion of the new pass. With one group a plane,
``f_s_final`` is set at every frame. ``done_lead`` was then one ahead for
the restarted pass and every pass queued directly behind it, so plane q
was offered to stream out once stress on plane q + 3 had finished, and its
ring slot went back to stream in while stress on plane q + 4 had still to
read it. Within a pass the read came first by a few cycles and only the
read-before-write assertion fired; at a pass boundary the new plane's
write could come first and the result was wrong.

None of the benches let a pass complete before the queued pass offered
its first beat: the core bench and the top-level bench send the next
pass's beats directly behind the last ones, or plane by plane behind the
output of a dependent pass.

Fix
---

A start that finds the sequencer idle now waits until the running frame
has ended (``restart = start_pending & !frame_active`` in the control
unit). The frame counter runs on while the sequencer is idle, and its
completion is not counted there, so the new pass starts from the reset
values of every lead. Nothing else that a restart sets is read by the
frame in flight: its descriptors were taken at its start, and the slot
and index tags that the restart clears belong to planes that have all been
read out. A pass that restarts this way starts at most one group slot
later; a queued pass whose beats are waiting never goes idle and is not
delayed.

Two cases of the core bench hold the second pass's input until the first
pass has completed (flag bit 1 of the case file): ``restart``, 8 x 1 x 17
with two dependent passes, and ``restart_three``, 8 x 1 x 38 with three
passes, run also at 70% input and 25% ready withholding, where the third
start is written once the first pass has completed. Before the fix both
fired the assertion "read of input word 50 in slot 0 before it is
written" at two and three lanes, about 15 group slots into the second
pass; after it they pass at one, two and three lanes, bit-exact. The core
bench's must-fail list gains a copy of the RTL with the old restart, on
which the assertion fires.

The landing checks now judge the database that is handed off. The ECO
reports the saved database for each grade on that grade's own constraints
(``5_eco_saved``, ``5_eco_saved_1g60``) and checks its whole wiring with
the router's rule check (``5_eco_drc.rpt``). ``checks/flow_report.sh``
fails on negative slack, a missing or unparsed slack line, or a router
marker in the routing stage's or the saved database's report that
``signoff/pending`` does not list. CI runs it for both grades, in place of
the routed layout's report and the ECO report written before the
threshold recovery, and ``make check-flow-report-fail`` shows it failing
on one marker added to a copy of the reports. The ECO's own reports of
each reroute are not judged, since a round that is taken back leaves its
markers only in its report; any marker that stands in the saved database
is in ``5_eco_drc.rpt``.

On the new layout the ECO's slew repair left stream out's clock gate
``clockgate$_46`` (ICGx3) with its two branch buffers at 60.4 ps against
the 60 ps aim: ICGx3 was in no family of the cells that the repair may
grow. ICGx3 now joins the SLVT family, an LVT family of clock gates is
added, and the repair runs up to three rounds. The third round grew the
gate to ICGx4 and left its loads at 47.6 ps.

Result
------

Flow figures at 0.625 ns, on the flow's own extraction:

=================================  ===================  ===================
figure                             run 35               run 37
=================================  ===================  ===================
placed setup WNS at SS             -116.3 ps            -117.1 ps
worst clock pin slew at SS         57.7 ps, 0 over 60   58.9 ps, 0 over 60
setup WNS at SS                    +3.7 ps              +1.6 ps
hold WNS at FF                     +7.9 ps              +5.2 ps
SLVT share                         24.60%               24.08%
router markers, saved database     not checked          0
=================================  ===================  ===================

Sign-off
--------

What was run on run 37's build: ``signoff run signoff/ewt_tile.toml
--record`` and then ``signoff run signoff/ewt_tile_1g60.toml --record``,
ten jobs each; they wrote ``runs/signoff.csv``. A first start of the
``ewt_tile`` run was stopped after its ``rebuilt`` check failed on the
committed views of run 35; the views of run 37 were committed and the run
started again. Then ``signoff run --only power,ir`` on the whole workload
and on the idle window of each grade, with the grade's configuration
copied and its ``[power]`` window removed or set to the idle window of
R16, and ``make check-own check-own-fail check-floorplan
check-floorplan-fail scan-sim check-handoff`` on the same build. Both
configurations ended SIGNOFF PASS with recording:

::

    SIGNOFF PASS ewt_tile: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ewt_tile-1g60: 30 passed; not applicable: frozen, antenna, levels, record

=============================  ==================  ==================  ==================  ==================
figure                         run 35, 0.714 ns    run 37, 0.714 ns    run 35, 0.625 ns    run 37, 0.625 ns
=============================  ==================  ==================  ==================  ==================
setup slack, SS                +98.9 ps            +97.4 ps            +9.9 ps             +8.4 ps
hold slack, worst corner       +7.7 ps at FF       +5.5 ps at FF       +7.7 ps at FF       +5.5 ps at FF
power, streaming window        107.42 mW           106.92 mW           116.25 mW           115.69 mW
power, whole workload          90.16 mW            89.92 mW            95.25 mW            95.00 mW
power, idle window             71.33 mW            71.45 mW            75.05 mW            75.20 mW
static drop, VDD / VSS         1.75% / 1.11%       1.63% / 1.08%       1.98% / 1.26%       1.84% / 1.20%
synthesized cells              93,555              87,908              93,555              87,908
clock slew at TT (sign-off)    33.3 ps             33.8 ps             33.3 ps             33.8 ps
port register skew at SS       25.1 ps             24.5 ps             25.1 ps             24.5 ps
mutants                        29/30, 17/20        30/30, 18/20        29/30, 17/20        30/30, 18/20
coverage, lines / branches     99.2% / 99.2%       99.2% / 99.2%       99.2% / 99.2%       99.2% / 99.2%
bench workload                 124.18%, 39,507     124.18%, 39,507     124.21%, 39,496     124.21%, 39,496
=============================  ==================  ==================  ==================  ==================

The workload's cycle counts are those of release 3.0 at both grades: no
pass of the workload restarts from idle. The worst hold at sign-off is
now a register-port input at FF (``reg_addr[6]`` to its request
register). Synthesis mapped every unit anew, although only the control
unit changed: the update unit from 31,648 to 29,537 cells and each lane
from about 14,100 to 12,800, and the placed cells fell from 112,029 to
103,808. The mutation test drew a new set on the changed RTL, and two
mutants survive it: ``sr_req`` without its reset in stream out and the
old-value read kind in the control unit, both proved equivalent by
``make mutant-proofs``.

Own checks on run 37:

====================================  ==========================================
check                                 result
====================================  ==========================================
SLVT share                            24.08%, at most 28%
clock skew with the SRAM pins         51.0 ps at SS, 38.7 ps at FF, at most 60
clock slew aim                        58.9 ps worst at SS, 0 pins over 60
freeze and broadcast paths            positive at SS and FF at both grades
flow report of the saved database     passes at both grades, 0 router markers
floorplan, 12 items                   passes; starting utilization 62.2%
scan shift                            16 chains of 1,498 and 1,499 flops
hand-off timing                       within 0.04 ps of the flow's timing
shift models                          within 0.86 ps of the netlist
reset state                           passes, RTL and netlist
stream input hold at FF               +22.5 ps worst (``plane_in_tdata``)
====================================  ==========================================

Each must-fail target failed on its bad input.

Not run
-------

No release was built from an empty folder on these commits, and no
``--release`` run was made. ``make bench-lanes`` was not run. The sink slew
of the routed tree reaches 50.4 ps at SS in the flow's measure, 0.4 ps
over the 50 ps aim of the specification's tree table (49.2 ps on run 35);
the tree's 60 ps aim and the sign-off's clock slew are met. The worst
clock pin, 58.9 ps, is on stream out's net below a BUFx24 with too few
loads to split. ``make mutant-proofs`` ran beside the sign-off: four proofs
passed, and ``sr_req_reset`` reached the 300 s time-out, which counts as a
failure, in that run and in a second one beside the landing checks. Run
alone with a time-out of 900 s (``checks/formal/mutant_proof.py
sr_req_reset --timeout 900``), still beside the landing checks, it passed
in 388 s.
