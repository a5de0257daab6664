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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
# port budgets count from the mean clock arrival, so the constraints are read again on extracted parasitics
read_constraints 1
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

set clean 1
foreach corner [dict keys $corners] {
  if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} { set clean 0 }
}
if {$clean} {
  puts "eco: setup and hold met on extracted parasitics, nothing to repair"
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

  # nets whose pins changed or moved lose their wires and are routed again
  set after [net_pins]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr touched
    }
  }
  puts "eco: $touched nets rerouted"
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
  check_placement -verbose
  report_stage 5_eco
}
save_stage 5_eco
