source flow/setup.tcl
load_stage 3_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform's clock wire estimate is an average of all layers, the tree runs on M5 and up
set_wire_rc -clock -layer $clock_wire_layer

# The placement regions guide each unit's logic to its place. Once it is placed they have done their work,
# and kept they would push the tree's new cells, which belong to no group, out to the regions' edges: cells
# stood up to 70 um from the registers that they clock, and the arrival spread reached 109 ps at SS.
set freed 0
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
  incr freed
}
puts "placement regions: $freed removed before the tree"

# Each SRAM has a clock gate of its own, whose output drives the macro's 25 fF clock pin alone, a net that the
# tree builder leaves unbuffered. A clock buffer beside the pin takes that load, and the gate stands beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return NULL
}
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pin [$inst findITerm clk]
  set driver [net_driver [$pin getNet]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "macro [$inst getName]: its clock pin has no gate of its own"
  }
  set gate [$driver getInst]
  set name [$inst getName]
  set box [$pin getBBox]
  set macro_box [$inst getBBox]
  set side [expr {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax] ? -1 : 1}]
  set x [expr {(($side < 0 ? [$macro_box xMin] : [$macro_box xMax]) / double($dbu)) + $side * ($macro_halo + 1.0)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {min(max($y, [$macro_box yMin] / double($dbu) + 1.0), [$macro_box yMax] / double($dbu) - 1.0)}]
  replace_cell [$gate getName] $macro_gate_cell
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name/clk] -location [list $x $y] \
    -buffer_name macro_clock -net_name macro_clock
  place_inst -name [$gate getName] -location [list [expr {$x + $side * 1.0}] $y]
  dict set macro_gates $name [$gate getName]
}
puts "macro clock gates: [dict size $macro_gates] with a buffer at the pin"
detailed_placement

# Small leaf clusters keep the slew at the register pins inside the kit's limit at the slow corner. A clock
# gate's registers can lie in two places far apart, and its branch between them then reached 90 ps at SS, so
# no wire of the tree runs further than the buffer distance without a buffer.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_sink_slew \
  -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
read_constraints 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The tree balances each macro gate's clock pin with the registers beside it, so the macro pin comes a gate and
# a buffer later. Each gate is moved up its branch, one clock cell at a time, while that brings the pin nearer
# the registers' median arrival, and never above its group's freeze gate.
proc clock_span {} {
  set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { set arrival } else continue
  }]]
  list [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end]
}
lassign [clock_span] earliest median latest
puts [format "macro clock gates: registers from %.1f to %.1f ps, median %.1f" $earliest $latest $median]
set moves 0
dict for {macro gate_name} $macro_gates {
  set pin [get_pins $macro/clk]
  set gate_clock [clock_input [$block findInst $gate_name]]
  set start [get_property $pin arrival_max_rise]
  while 1 {
    set error [expr {abs([get_property $pin arrival_max_rise] - $median)}]
    set net [$gate_clock getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set upper [[clock_input [$driver getInst]] getNet]
    $gate_clock disconnect
    $gate_clock connect $upper
    estimate_parasitics -placement
    # the gate's wire loads the upper net, so the move stays only if no register comes later or earlier
    lassign [clock_span] first - last
    if {abs([get_property $pin arrival_max_rise] - $median) >= $error || $last > $latest + 0.5 || $first < $earliest - 0.5} {
      $gate_clock disconnect
      $gate_clock connect $net
      estimate_parasitics -placement
      break
    }
    incr moves
  }
  puts [format "macro clock %s: %.1f ps, %.1f before, against the registers' median %.1f" $macro \
    [get_property $pin arrival_max_rise] $start $median]
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr removed
}
puts "macro clock gates: $moves moves up the tree, $removed clock buffers left without loads removed"
report_clock_figures 4_cts

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

report_stage 4_cts
save_stage 4_cts
