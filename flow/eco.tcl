source flow/setup.tcl
load_stage 5_route
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The corner guide begins inside the south write-copy region, and a grouped cell where two regions overlap
# fails the legality check. Both are guides, so cells placed in an overlap leave their group.
set released 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  set others {}
  foreach other [$block getRegions] {
    if {$other ne $region} { lappend others {*}[$other getBoundaries] }
  }
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    foreach other $others {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        $group removeInst $inst
        incr released
        break
      }
    }
  }
}
puts "eco: $released cells in overlapping regions left their group"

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
  detailed_route -output_drc $::reports/${name}_drc.rpt -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] -verbose 0
}

# the spread of the clock arrival is narrowed on extracted parasitics; the edits are routed and extracted
# before any timing repair, so that the repair sees the tree as it stands
source flow/clock_balance.tcl
set before [net_pins]
remove_fillers
global_route -start_incremental
balance_clock clk $clock_balance_aim $clock_balance_rounds $clock_delay_cell $clock_delay_estimate
join_fences
detailed_placement
route_changes $before 5_eco_clock
extract
report_clock_figures 5_eco_clock
report_stage 5_eco_clock

set clean 1
foreach corner [dict keys $corners] {
  if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} { set clean 0 }
}
if {$clean} {
  puts "eco: setup and hold met on extracted parasitics, nothing to repair"
  check_placement -verbose
} else {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  repair_timing -setup -setup_margin $setup_margin
  join_fences
  detailed_placement
  route_changes $before 5_eco
  check_placement -verbose
  extract
  report_stage 5_eco
}

# Threshold recovery: the repairs since placement turn logic cells to SLVT wherever a path is short of
# slack, and the specification allows at most 28% of the cells in SLVT. Cells with the most slack to spare
# go back to LVT, whose cells have the same layout and pins, in batches by slack; a batch that takes setup
# slack under the margin, or under what it was if that is less, is taken back.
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
      set lvt [string range $name 0 end-2]L
      if {[$db findMaster $lvt] eq "NULL"} continue
      set slack 1e9
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { set slack -1e9; break }
        set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {[string is double -strict $pin_slack]} { set slack [expr {min($slack, $pin_slack)}] }
      }
      if {$slack >= $least && $slack < 1e9} { lappend batch [$inst getName] $lvt }
    }
    edit_round_begin
    foreach {name lvt} $batch { replace_cell $name $lvt }
    set setup [worst_slack -max]
    set kept [expr {$setup >= $floor}]
    edit_round_end $kept
    if {$kept} { lassign [slvt_share] slvt cells }
    puts [format "threshold recovery at %s ps of slack: %d cells to LVT, setup %.1f ps%s" $least \
      [expr {[llength $batch] / 2}] $setup [expr {$kept ? "" : ", taken back"}]]
  }
  puts [format "threshold recovery: %d of %d cells in SLVT (%.2f%%), setup %.1f ps, hold %.1f ps" $slvt $cells \
    [expr {100.0 * $slvt / $cells}] [worst_slack -max] [worst_slack -min]]
}
recover_threshold $slvt_share_aim $recovery_slacks $recovery_margin
report_stage 5_eco_threshold
save_stage 5_eco
