source flow/setup.tcl
load_netlist $::env(NETLIST)
read_constraints
set block [ord::get_db_block]

# outline: a square with its northeast quarter left to the router
set side $die_side
set half [expr {$side / 2.0}]
set inner [expr {$side - $core_margin}]
set notch_x [expr {$half - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $side 0 $side $half $half $half $half $side 0 $side] \
  -core_area [list $core_margin $core_margin $inner $core_margin $inner $notch_x \
                $notch_x $notch_x $notch_x $inner $core_margin $inner]
source $platform/openRoad/make_tracks.tcl

# utilization of the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_side [expr {$side - 2 * $core_margin}]
set core_area [expr {$core_side * $core_side - $half * $half}]
puts [format "floorplan: side %.2f um, core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $side $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set needed [expr {($cell_area + $macro_area) / $target_utilization}]
set margin [expr {2 * $core_margin}]
set fitting [expr {($margin + sqrt($margin * $margin - 0.75 * ($margin * $margin - $needed))) / 0.75}]
puts [format "floorplan: side for %.0f%% utilization %.2f um" [expr {100 * $target_utilization}] $fitting]

# macro placement grid: sites across, rows and M4 tracks up
set grid_x 0.054
set grid_y 2.16
proc snap {value grid} { expr {round($value / $grid) * $grid} }

proc place_window {bank macro x y orientation} {
  set name [dict get $::windows $bank $macro]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# window banks by instance name; bank and macro index come from the hierarchy
set windows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $window_master} continue
  if {![regexp $window_pattern [string map {\\ {}} [$inst getName]] -> bank macro]} {
    error "floorplan: window macro [$inst getName] does not match the bank pattern"
  }
  dict set windows $bank $macro [$inst getName]
}
if {[dict size $windows] != 8} { error "floorplan: found [dict size $windows] window banks, expected 8" }

# each bank is two macros, MY then R0, pin edges facing a channel
set macro_width [expr {[[[$block findInst [dict get $windows 0 0]] getMaster] getWidth] / 1000.0}]
set macro_height [expr {[[[$block findInst [dict get $windows 0 0]] getMaster] getHeight] / 1000.0}]
set pair_offset [snap [expr {$macro_width + $channel_width}] $grid_x]
set bank_width [expr {$pair_offset + $macro_width}]

# south row, flush with the east edge, open to the north
set bank_pitch [expr {ceil(($bank_width + $macro_spacing) / $grid_x) * $grid_x}]
set row_width [expr {$bank_pitch * ([llength $south_banks] - 1) + $bank_width}]
set x0 [expr {floor(($inner - $row_width) / $grid_x) * $grid_x}]
if {$x0 - $core_margin < 14.0} { error "floorplan: no room for the southwest pin gap" }
set y $core_margin
foreach bank $south_banks {
  set x [snap [expr {$x0 + [lsearch $south_banks $bank] * $bank_pitch}] $grid_x]
  place_window $bank 0 $x $y MY
  place_window $bank 1 [expr {$x + $pair_offset}] $y R0
}

# north row of the west arm, spread over the arm, open to the south
set y [expr {floor(($inner - $macro_height) / $grid_y) * $grid_y}]
set count [llength $north_banks]
set step [expr {floor(($notch_x - $core_margin - $bank_width) / ($count - 1) / $grid_x) * $grid_x}]
set index 0
foreach bank $north_banks {
  set x [expr {$core_margin + $index * $step}]
  place_window $bank 0 $x $y MY
  place_window $bank 1 [expr {$x + $pair_offset}] $y R0
  incr index
}
set north_bottom $y
set south_top [expr {$core_margin + $macro_height}]

# material macros on the west edge between the rows, pins facing east
set material {}
foreach master [list $table_master $index_master] {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend material $inst }
  }
}
if {[llength $material] != 2} { error "floorplan: expected one table and one index macro" }
set stack 0.0
foreach inst $material { set stack [expr {$stack + [[$inst getMaster] getHeight] / 1000.0}] }
set y [snap [expr {($south_top + $north_bottom - $stack) / 2.0}] $grid_y]
foreach inst [lreverse $material] {
  place_macro -macro_name [$inst getName] -location [list $core_margin $y] -orientation MY -exact
  set y [snap [expr {$y + [[$inst getMaster] getHeight] / 1000.0 + $grid_y / 2}] $grid_y]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# pins
proc spread_pins {ports layer from to edge vertical} {
  set length $::pin_length
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    set across [expr {$edge > 0 ? $edge - $::pin_setback - $length / 2 : $edge + $length / 2}]
    if {$vertical} {
      place_pin -pin_name $port -layer $layer -pin_size [list 0.024 $length] -location [list $along $across]
    } else {
      place_pin -pin_name $port -layer $layer -pin_size [list $length 0.024] -location [list $across $along]
    }
    incr index
  }
}
proc port_names {pattern} {
  set names {}
  foreach term [$::block getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  lsort -dictionary $names
}

# stream ports on the notch edges, valid and ready in the middle of their data
set plane_in [concat [lrange [port_names plane_in_tdata*] 0 31] [port_names plane_in_tvalid] \
  [port_names plane_in_tready] [port_names plane_in_tlast] [lrange [port_names plane_in_tdata*] 32 end]]
spread_pins $plane_in $pin_layer_across_vertical_edge [expr {$half + $pin_corner_clearance}] [expr {$north_bottom - 4.0}] $half 0
set plane_out [concat [lrange [port_names plane_out_tdata*] 0 31] [port_names plane_out_tvalid] \
  [port_names plane_out_tready] [port_names plane_out_tlast] [lrange [port_names plane_out_tdata*] 32 end]]
spread_pins $plane_out $pin_layer_across_horizontal_edge [expr {$half + $pin_corner_clearance}] [expr {$side - 4.0}] $half 1

# register port, scan, clocks and resets in the southwest gap
set south_gap_end [expr {[[[$block findInst [dict get $windows [lindex $south_banks 0] 0]] getBBox] xMin] / 1000.0}]
set scan {}
foreach input [port_names scan_in*] output [port_names scan_out*] { lappend scan $input $output }
set south [concat [port_names reg_*] [port_names scan_en] $scan [port_names test_mode] [port_names rst_n] [port_names clk]]
spread_pins $south $pin_layer_across_horizontal_edge 2.0 [expr {$south_gap_end - 2.0}] 0 1
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a side: $unplaced" }

# taps, rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

run_hook POST_FLOORPLAN_TCL
save_stage 2_floorplan
