# repairs go on past ends that stay missed, so that one unreachable path does not stop the rest
set_opt_config -close_reachable 1

# cell area is cheap in this core, so repairs may trade more of it for period
set_opt_config -area_per_period 10

# a round of the clock balancing is a trial that the layout tool keeps or takes back, wiring and parasitics too
proc edit_round_begin {} { begin_trial }
proc edit_round_end {keep} { end_trial [expr {$keep ? "-keep" : "-undo"}] }

# every clock net, and the nets of buffers put in later, keeps to these routing layers
proc keep_clock_nets_on {layers} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend names [$net getName] }
  }
  set_net_routing -layers $layers [get_nets $names]
  puts "clock nets: [llength $names] kept on $layers"
}
