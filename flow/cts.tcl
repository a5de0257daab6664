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
