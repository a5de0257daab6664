R06 First whole sign-off run
============================

The sign-off command ran on the final layout of run 5 (routed 10:02, RTL of
commit 20ce5c6 with the constraints and flow settings of that hour), with
four jobs. It was stopped by its own one-hour time limit after the mutants
check, so drc, power, ir, goals, faults and record were not judged in this
run. It ran in a separate checkout so that the flow could go on, and that
checkout was not beside the locked limits, so lock was not compared.

=============  =======  =====================================================
check          result   figure or cause
=============  =======  =====================================================
slack          pass     func SS setup +2.8 ps, func FF hold +7.0 ps; shift
                        SS setup +314.8 ps, FF hold +7.0 ps
clocks         pass     16 of 16
sdc            pass     23 of 23
constrained    pass     19 of 19
exceptions     pass     3 of 3
routing        pass     6 of 6, no router marker
lvs            pass     metal and vias traced to the cells' pins
equiv, rtl     pass     rtl rests on random cycles for 514 of 74,033 points
coverage       pass     lines 99.2%, branches 99.2%
mutants        pass     28 of 30, control 19 of 20
macros, grid   pass
placement      fail     53 slew buffers placed outside their unit's region
electrical     fail     164 pins over the slew limit, all scan enable pins
                        (worst 417 ps against 320 ps)
crossings      fail     reset: the synthesized test-mode bypass kept an arc
                        from the raw reset into every synchronous reset
gatesim        fail     final netlist only: the bench required scan_out low
power, ir      error    the workload failed on the final netlist for the
                        same reason, so no activity was produced
=============  =======  =====================================================

The three functional failures had one cause each. The bench checked that
``scan_out`` stays low in functional mode, which holds for the RTL but not
for the stitched netlist, where each bit is the last flop of its chain; the
bench now requires only a known value. The reset bypass is now built from
kit cells, which have no arc from the raw reset when test mode is off. The
scan enable needs a buffer tree in the flow, and the slew buffers must join
their unit's region before legalisation.

Three mutants survive: the reset value of the register reset synchronizer's
second stage and the reset of the stream-out read request, both hidden by
any reset of legal length, and bit 14 of the index scoreboard, which never
holds a write back because stream in stays at most eleven planes ahead.
