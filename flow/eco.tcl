source flow/setup.tcl
load_stage 5_route
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# port budgets count from the mean clock arrival, so the constraints are read again on extracted parasitics
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/5_route.spef
  read_spef $::results/5_route.spef
  read_constraints 1
}
extract
report_stage 5_route_extracted

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# nets whose pins changed or moved since $before lose their wires and are routed again
proc route_changes {before name} {
  set touched 0
  dict for {net_name pins} [net_pins] {
    if {![dict exists $before $net_name] || [dict get $before $net_name] ne $pins} {
      set net [$::block findNet $net_name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr touched
    }
  }
  puts "eco: $touched nets rerouted"
  global_route -end_incremental
  filler_placement $::filler_cells
  global_connect
  # A further call goes on from the standing wires where the first left markers. The nets at the markers
  # lose their wires first: calls that kept them repeated the same three shorts.
  set report $::reports/${name}_drc.rpt
  for {set call 0} {$call < $::route_calls} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
      -top_routing_layer [lindex [split $::signal_layers -] 1] -verbose 0
    set file [open $report]
    set text [read $file]
    close $file
    if {[regexp -all {violation type} $text] == 0 || $call + 1 == $::route_calls} break
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      lappend names [string map {\\ ""} $name]
    }
    foreach name [lsort -unique $names] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: wires of [llength [lsort -unique $names]] nets at the markers removed"
  }
}

# the rerouted nets can break a slew or capacitance limit as well as slack
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# slew and capacitance misses, and a count for each corner with negative setup or hold slack
proc misses {} {
  set count [electrical_misses]
  foreach corner [dict keys $::corners] {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} { incr count }
  }
  return $count
}
# Clock nets whose loads exceed the tree's slew aim on extracted parasitics get stronger drivers, or are
# split, before the balancing, which then sees the branches as they stand. The edits are routed and
# extracted, and taken back, wiring and parasitics too, unless they leave fewer nets over the limit and no
# new slew or capacitance miss.
source flow/clock_split.tcl
set split_limit [expr {$clock_slew_aim - $clock_split_margin}]
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
  set over [split_candidates $split_limit]
  if {![llength $over]} {
    puts [format "eco: no clock net over %.1f ps at its loads" $split_limit]
    break
  }
  set misses_before [electrical_misses]
  set before [net_pins]
  edit_round_begin
  remove_fillers
  global_route -start_incremental
  set edited [split_clock_nets $split_limit]
  detailed_placement
  keep_clock_nets_on $clock_route_layers
  route_changes $before 5_eco_slew_$round
  extract
  set left [split_candidates $split_limit]
  set kept [expr {[llength $edited] > 0 && [llength $left] < [llength $over] && [electrical_misses] <= $misses_before}]
  puts [format "eco: clock slew round %d: %d clock nets over %.1f ps, %d edited, %d left over, %d slew and capacitance misses, setup %.1f ps, hold %.1f ps%s" \
    $round [llength $over] $split_limit [llength $edited] [llength $left] [electrical_misses] [worst_slack -max] [worst_slack -min] \
    [expr {$kept ? "" : "; the edits are taken back"}]]
  foreach entry $left { puts [format "eco: %s still reaches %.1f ps" {*}$entry] }
  edit_round_end $kept
  if {!$kept} {
    extract
    break
  }
}
report_clock_figures 5_eco_slew

# The spread of the clock arrival is narrowed on extracted parasitics; the edits are routed and extracted
# before any timing repair, so that the repair sees the tree as it stands. The rerouted nets can come out
# longer; where they break a limit or slack, the whole step is taken back, wiring and parasitics too, since
# a repair of those nets on the spot proved worse than the spread it bought.
source flow/clock_balance.tcl
set before [net_pins]
edit_round_begin
remove_fillers
global_route -start_incremental
balance_clock clk $clock_balance_aim $clock_balance_rounds $clock_delay_cell $clock_delay_estimate
detailed_placement
route_changes $before 5_eco_clock
extract
report_clock_figures 5_eco_clock
set balanced [expr {[misses] == 0}]
puts [format "eco: the balanced tree leaves %d slew and capacitance misses, setup %.1f ps, hold %.1f ps%s" \
  [electrical_misses] [worst_slack -max] [worst_slack -min] [expr {$balanced ? "" : "; the balancing is taken back"}]]
edit_round_end $balanced
if {!$balanced} {
  extract
  report_clock_figures 5_eco_clock_undone
}
report_stage 5_eco_clock

# The routing stage's repair can rebuffer an input port's net and leave the port on logic, as it did on
# rst_n in run 25. Each such input gets a port buffer again, and its net is kept from later repair.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set bare_ports {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} continue
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp $buffer_masters [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lappend bare_ports [$net getName]
}
if {[llength $bare_ports]} {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  foreach name $bare_ports {
    insert_buffer -net $name -buffer_cell $port_buffer
    set_dont_touch [get_nets $name]
  }
  detailed_placement
  route_changes $before 5_eco_ports
  extract
  puts "eco: port buffers put back on [join $bare_ports {, }]"
}

# Each round of repair is routed and extracted before the next is judged, since the new wires can miss
# again where the repair took them for shorter. A hold slack under the repair's margin also starts a round:
# the clock slew repair moved branches of a lane's tree by a few ps, and scan paths between neighbours on
# them came to +2.0 ps at FF (run 35).
proc hold_short {} {
  foreach corner [dict keys $::corners] {
    if {[worst_slack -min -corner $corner] < $::hold_margin} { return 1 }
  }
  return 0
}
for {set round 1} {([misses] > 0 || [hold_short]) && $round <= $repair_rounds} {incr round} {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  route_changes $before 5_eco
  extract
  report_stage 5_eco_repair_$round
}
puts "eco: [electrical_misses] slew and capacitance misses left on extracted parasitics, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
check_placement -verbose
report_stage 5_eco

# Threshold recovery: the repairs since placement turn logic cells to SLVT wherever a path is short of
# slack, and the specification allows at most 28% of the cells in SLVT. Cells with the most slack to spare
# go back to LVT, whose cells have the same layout and pins, in batches by slack, where the slews at their
# pins leave room for a weaker driver and a slightly larger input. A batch that takes setup slack under
# the margin, or under what it was if that is less, or adds a slew or capacitance miss, is taken back and
# tried again in halves.
proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $::recovery_skip [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  list $slvt $cells
}

# a batch of {cell master} pairs that fails is tried again in halves, down to a small piece
proc recover_batch {batch floor} {
  set misses [electrical_misses]
  edit_round_begin
  foreach {name lvt} $batch { replace_cell $name $lvt }
  set kept [expr {[worst_slack -max] >= $floor && [electrical_misses] <= $misses}]
  edit_round_end $kept
  set count [expr {[llength $batch] / 2}]
  if {$kept} { return $count }
  if {$count <= $::recovery_piece} { return 0 }
  set half [expr {$count / 2 * 2}]
  expr {[recover_batch [lrange $batch 0 $half-1] $floor] + [recover_batch [lrange $batch $half end] $floor]}
}

proc recover_threshold {aim slacks margin} {
  set db [ord::get_db]
  lassign [slvt_share] slvt cells
  set floor [expr {min($margin, [worst_slack -max])}]
  puts [format "threshold recovery: %d of %d cells in SLVT (%.2f%%), setup %.1f ps" $slvt $cells \
    [expr {100.0 * $slvt / $cells}] [worst_slack -max]]
  foreach least $slacks {
    if {$slvt <= $aim * $cells} break
    set batch {}
    foreach inst [$::block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_SL $name] || [regexp $::recovery_skip $name] || [regexp $::recovery_keep $name]} continue
      if {[$inst isDoNotTouch]} continue
      set lvt [string range $name 0 end-2]L
      if {[$db findMaster $lvt] eq "NULL"} continue
      set slack 1e9
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} { set slack -1e9; break }
        set pin [sta::db_to_sta_pin $iterm]
        # an input net near its slew limit takes no more load than it has
        if {![$iterm isOutputSignal]} {
          set slew [get_property $pin slew_max]
          if {[string is double -strict $slew] && $slew > $::recovery_slew} { set slack -1e9; break }
          continue
        }
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} { set slack [expr {min($slack, $pin_slack)}] }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew > $::recovery_slew} { set slack -1e9; break }
      }
      if {$slack >= $least && $slack < 1e9} { lappend batch [$inst getName] $lvt }
    }
    set kept [recover_batch $batch $floor]
    lassign [slvt_share] slvt cells
    puts [format "threshold recovery at %s ps of slack: %d of %d cells to LVT, setup %.1f ps" $least $kept \
      [expr {[llength $batch] / 2}] [worst_slack -max]]
  }
  puts [format "threshold recovery: %d of %d cells in SLVT (%.2f%%), setup %.1f ps, hold %.1f ps" $slvt $cells \
    [expr {100.0 * $slvt / $cells}] [worst_slack -max] [worst_slack -min]]
}
recover_threshold $slvt_share_aim $recovery_slacks $recovery_margin
report_stage 5_eco_threshold

# the saved database for each grade on its own constraints, and its wiring whole for router markers
foreach {suffix period} [speed_grades] {
  set ::env(CORE_PERIOD) $period
  read_constraints 1 0
  report_stage 5_eco_saved$suffix
}
drt::check_drc -output_file $reports/5_eco_drc.rpt
save_stage 5_eco
