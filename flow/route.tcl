source flow/setup.tcl
load_stage 4_cts
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Clock nets keep to the upper layers. On the lower ones that signals crowd, the leaf nets over the alignment
# network took M2 and M3 at twice the resistance, and its branch came 45 ps later at global route than the
# tree builder's estimate, against 6 ps for the update unit's.
keep_clock_nets_on $clock_route_layers

# Global routing works on the full track capacity with rounds enough to clear every overflow: with layer
# reserves it ended over the reduced capacity on up to 23,118 gcell edges while tracks stayed free.
global_route -congestion_iterations $route_iterations -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_clock_figures 5_global_route_tree
report_stage 5_global_route_tree
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
# the repairs moved and added cells, so every net is routed again
global_route -congestion_iterations $route_iterations -congestion_report_file $reports/5_route_congestion_final.rpt
estimate_parasitics -global_routing
report_stage 5_global_route

# fillers before detailed routing, so that decaps see no wires
filler_placement $filler_cells
global_connect
# a further call goes on from the standing wires where the first left markers
proc route_markers {} {
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 0
for {set call 1} {$call < $route_calls && [route_markers] > 0} {incr call} {
  detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 0
}
check_placement -verbose
check_routed_nets
check_macros

# The stage's timing is read on extracted parasitics: the global-route estimates read setup 30 to 40 ps
# worse on this layout, and the port budgets count from the mean clock arrival of the routed tree.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
set layout_period $::env(CORE_PERIOD)
foreach {suffix period} [speed_grades] {
  set ::env(CORE_PERIOD) $period
  read_constraints 1 0
  report_stage 5_route$suffix
}
set ::env(CORE_PERIOD) $layout_period
save_stage 5_route
