set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift}} {
  error "SDC_MODE is $mode, expected func or shift"
}

# clocks
# the core period of the speed grade in ps, 714 (1.40 GHz) unless CORE_PERIOD names another
set core_period 714
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
if {$mode eq "func"} {
  create_clock -name clk -period $core_period [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "func"} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # resets go through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
} else {
  # every scan flop shifts and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # the reset synchronizers are bypassed
  set_case_analysis 1 [get_ports test_mode]
  # the tester holds both resets inactive while it shifts
  set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
}

# drivers and loads
set stream_inputs [get_ports {plane_in_tdata[*] plane_in_tvalid plane_in_tlast plane_out_tready}]
set stream_outputs [get_ports {plane_in_tready plane_out_tdata[*] plane_out_tvalid plane_out_tlast}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
if {$mode eq "func"} {
  set_load 5 $stream_outputs
} else {
  set_load 10 $stream_outputs
}
set_load 10 $register_outputs
set_load 10 $scan_outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
if {$mode eq "func"} {
  set stream_budget 250
  set scan_budget 250
} else {
  set stream_budget 5000
  set scan_budget 5000
}
set register_budget 5000

# streams
set_input_delay {*}$core_clock -max $stream_budget $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_budget $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# register port
set_input_delay {*}$register_clock -max $register_budget $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan, chain 0 starts on the register port flops
set register_scan_input [get_ports {scan_in[0]}]
set core_scan_inputs {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$register_clock -max $scan_budget $register_scan_input
set_input_delay {*}$register_clock -min 0 $register_scan_input
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# clock crossings
# clk and reg_clk are asynchronous. The register port passes toggles through
# two-flop synchronizers and holds its words until the toggle is seen, so each
# crossing is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets
if {$mode eq "func"} {
  # both resets are asynchronous inputs, each taken by two flops of its own
  # domain, so they are bounded to one core period and have no hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}
