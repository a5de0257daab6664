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

# small leaf clusters keep the slew at the register pins inside the kit's limit at the slow corner
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_sink_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
read_constraints 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_figures 4_cts

# The leaves behind a clock gate are driven by the gate itself, and a weak gate far from its leaves left
# their inputs at up to 101 ps at SS. Every gate and buffer of the tree whose loads see more than the
# repair slew grows to the next size of its family, until none does.
set stronger [dict create]
foreach chain $clock_balance_sizes {
  foreach weak [lrange $chain 0 end-1] strong [lrange $chain 1 end] { dict set stronger $weak $strong }
}
for {set round 0} {$round < 4} {incr round} {
  set resized 0
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$driver eq "" || $worst <= $clock_slew_repair} continue
    set master [[$driver getMaster] getName]
    if {[dict exists $stronger $master]} {
      replace_cell [$driver getName] [dict get $stronger $master]
      incr resized
    } else {
      lappend slow [format "%s %.1f" [$driver getName] $worst]
    }
  }
  estimate_parasitics -placement
  puts "clock slew repair round $round: $resized cells grown, [llength $slow] at their largest size over $clock_slew_repair ps [lrange $slow 0 4]"
  if {!$resized} break
}
report_clock_figures 4_cts_sized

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
