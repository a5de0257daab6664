# kit
set site asap7sc7p5t
set cell_lefs {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a}
set cell_libraries {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz}
set threshold_flavors {RVT LVT SLVT}
set corners {slow SS fast FF}
set window_master fakeram_256x128
set index_master fakeram_256x64
set table_master fakeram7_64x256
set macro_masters [list $window_master $index_master $table_master]
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* DLL* ICGx*DC*}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set filler_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend filler_cells ${cell}_ASAP7_75t_$flavor }
}
set physical_only_cells [concat $filler_cells $tap_master]

# floorplan
set die_side 293.76
set target_utilization 0.62
set core_margin 2.16
set macro_halo 1.08
set macro_spacing 0.1
set channel_width 12.0
set window_pattern {\[([0-7])\].*\[([01])\]}
set south_banks {0 1 2 3 4}
set north_banks {5 6 7}
set tap_distance 25

# pins
set pin_layer_across_vertical_edge M4
set pin_layer_across_horizontal_edge M5
set pin_length 0.24
set pin_corner_clearance 10.0

# the router takes the notch for an obstruction, so pins on its edges stand back by more than the end-of-line spacing
set pin_setback 0.1

# power grid
set rail_width 0.018
set strap_m5 {0.216 0.072 2.7 0.300}
set strap_m6 {0.288 0.096 5.4 0.513}
set mesh_width 1.6
set mesh_pitch 21.6
set strap_m7 {0.544 10.8 5.4}
set cut_pitch_m6_m7 0.08
set cut_pitch_m7_m8 0.08
set cut_pitch_m8_m9 0.114

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
# cell density of a unit's region in its free area, in percent, from what routed clean before
set density_budget 75
set density_budget_padded 73
# regions of less free area than this, in um2, are a bin or two at a unit's edge and are not judged
set density_least_region 400
set write_copy_reach 40
set write_copy_depth 12
set mouth_clearance 6.48
# free sites beside each cell of a unit, left and right
set unit_padding {u_align. {1 1} g_lane {1 1} u_update. {0 1}}
set buffer_masters {^(BUF|INV|HB|CKINV)}
set port_buffer BUFx4f_ASAP7_75t_R
# guides of the units, in um: the lanes between the alignment network and the update unit along the south
# arm, the update unit around the index SRAM and in the southwest corner, the sequencer at the inner corner.
# The strip along the notch's vertical edge stays open to stream in, whose pin registers and port buffers
# stood up to 40 um from their pins behind a sequencer guide that reached the edge (run 31).
set unit_guides {
  lanes {{60 92.64 180 144.72}} {g_lane}
  update {{20 92.64 60 144.72} {36.5 144.72 88 188.88} {2.16 10 62.7 86.16}} {u_update.}
  corner {{88 144.72 132 180}} {u_ctrl.}
}
set setup_margin 0
set hold_margin 5
# added hold margin of the stream inputs in ps, for at least 10 ps at sign-off
set stream_hold_margin 10

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40
# the tree's own slew limit stays under the 60 ps aim, since routing added up to 1 ps at leaf buffer inputs (run 33)
set clock_max_slew 55
set clock_sink_slew 50
set clock_cluster_size 12
set clock_cluster_diameter 25
set clock_buffer_distance 80
# each SRAM's own clock gate, and the buffer that drives the macro's clock pin
set macro_gate_cell ICGx2_ASAP7_75t_SL
set macro_clock_buffer BUFx4_ASAP7_75t_SL
# the clock cells of the tree, weakest first
set clock_balance_sizes {
  {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  {ICGx2_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_L}
  {ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L}
  {ICGx2_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
}

# routing
set clock_route_layers M5-M7
set route_iterations 100
set route_calls 3

# eco
# the tree's slew aim at SS, and the margin under it to which routed clock nets are split
set clock_slew_aim 60
set clock_split_margin 2
set clock_slew_rounds 3
# the clock cells that the slew repair may grow, weakest first
set clock_slew_sizes {
  {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}
# clock balance on the routed tree
set clock_balance_aim 55
set clock_balance_rounds 6
set clock_delay_cell BUFx4_ASAP7_75t_SL
set clock_delay_estimate 15
# rounds of timing and electrical repair, each routed and extracted
set repair_rounds 3
# threshold recovery: SLVT share to end at or under, least slack of a batch in ps, setup slack to keep in ps
set slvt_share_aim 0.25
set recovery_slacks {250 200 150 120 100 80}
set recovery_margin 5
# slew in ps at its pins up to which a cell may go to LVT, against the kit's 320 ps at SS
set recovery_slew 150
# cells of the smallest batch that is still tried in halves
set recovery_piece 50
set recovery_skip {^(FILLER|DECAP|TAPCELL)}
set recovery_keep {^(ICG|DFF|SDF|DHL|DLL)}

# views
set supply_voltage 0.63
set macro_power [dict create $window_master 0.0025 $index_master 0.001 $table_master 0.001]
