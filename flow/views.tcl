source flow/setup.tcl
load_stage 6_final
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
} else {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
  write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
}
