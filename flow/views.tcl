source flow/setup.tcl
load_stage 6_final
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]

if {$corner ne ""} {
  # a timing model of functional mode, with this corner's libraries alone
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
  write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $results/6_final_$corner.lib
} elseif {$mode ne ""} {
  # the constraints of another mode, written with that mode's final timing
  set ::env(SDC_MODE) $mode
  read_spef $results/6_final.spef
  read_constraints 1 0
  report_stage 6_final_$mode
  write_sdc -no_timestamp $results/6_final_$mode.sdc
} else {
  write_abstract_lef -bloat_occupied_layers $results/6_final.lef
}
