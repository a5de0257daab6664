source flow/setup.tcl
load_stage $::env(FINAL_FROM)
# reports and the hand-off constraints are those of functional mode
read_constraints 1 0

# parasitics from the routed metal, one rule set for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
foreach {suffix period} [speed_grades] {
  set ::env(CORE_PERIOD) $period
  read_constraints 1 0
  report_stage 6_final$suffix
  report_clock_min_period -include_port_paths >> $reports/6_final$suffix.rpt
  write_sdc -no_timestamp $results/6_final$suffix.sdc
}
report_clock_figures 6_final

check_placement -verbose
drt::check_drc -output_file $reports/6_final_drc.rpt
check_wiring

# supply drop with the stated macro power
foreach net {VDD VSS} { set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}] }
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $reports/6_final_ir_$net.rpt
}

save_stage 6_final
write_verilog -remove_cells $physical_only_cells $results/6_final.v
