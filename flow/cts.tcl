source flow/setup.tcl
load_stage 3_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform's clock wire estimate is an average of all layers, the tree runs on M5 and up
set_wire_rc -clock -layer $clock_wire_layer

# A clock gate of the synthesis stands by the logic of its enable, often far from the registers that it
# clocks, and the tree then reaches them through two long wires. Each gate that clocks a few registers
# alone moves to their middle, and legalizing finds it a site there.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sx 0
  set sy 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match ICG* [[$load getMaster] getName]]} { set sinks 0; break }
    set box [$load getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {!$sinks || $sinks > $clock_gate_sinks} continue
  set box [$inst getBBox]
  set x [expr {$sx / $sinks - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {$sy / $sinks - ([$box yMax] - [$box yMin]) / 2}]
  lassign [$inst getLocation] gx gy
  if {abs($x - $gx) + abs($y - $gy) > $clock_gate_reach * [[ord::get_db_block] getDbUnitsPerMicron]} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "clock gates: $moved moved to the middle of their registers"
detailed_placement

# small leaf clusters keep the slew at the register pins inside the kit's limit at the slow corner
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_sink_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
read_constraints 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_figures 4_cts

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
join_fences
detailed_placement
check_placement -verbose

report_stage 4_cts
save_stage 4_cts
