source flow/setup.tcl
load_stage 2_pdn
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# edges of the floorplan, found from the die and the window macros
set die [$block getDieArea]
set half [expr {[$die xMax] / 2.0 / $dbu}]
set edge [expr {$half - $core_margin}]
set channels [dict create]
set south_top 0.0
set north_bottom [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $window_master} continue
  regexp $window_pattern [string map {\\ {}} [$inst getName]] -> bank macro
  set box [$inst getBBox]
  set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  dict set channels $bank $macro $box
  if {[lindex $box 3] < $half} {
    set south_top [expr {max($south_top, [lindex $box 3])}]
  } else {
    set north_bottom [expr {min($north_bottom, [lindex $box 1])}]
  }
}

proc add_region {name type boxes prefixes} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} { $group addInst $inst; incr count; break }
    }
  }
  puts "placement region $name ($type): $count cells"
}

# each bank's mux, capture and write registers stay in its own channel, and nothing else goes there
dict for {bank pair} $channels {
  lassign [dict get $pair 0] - bottom west_end top
  set east_start [lindex [dict get $pair 1] 0]
  add_region "g_bank\[$bank\]" EXCLUSIVE \
    [list [list [expr {$west_end + $macro_halo}] $bottom [expr {$east_start - $macro_halo}] $top]] [list "g_bank\[$bank\]."]
}

# the channel mouths stay clear of cells, so that the read and write buses can fan out along the rows
set clearance $mouth_clearance
create_blockage -soft -region [list $core_margin $south_top [expr {$half * 2 - $core_margin}] [expr {$south_top + $clearance}]]
create_blockage -soft -region [list $core_margin [expr {$north_bottom - $clearance}] $edge $north_bottom]

# the write data copies of each bank row sit beyond the clearance, in the middle of their row's channel mouths
proc mouth_span {banks} {
  set centres {}
  foreach bank $banks {
    lappend centres [expr {([lindex [dict get $::channels $bank 0] 2] + [lindex [dict get $::channels $bank 1] 0]) / 2.0}]
  }
  list [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]
}
set depth $write_copy_depth
lassign [mouth_span $south_banks] west east
set middle [expr {($west + $east) / 2.0}]
add_region "g_row\[0\]" INCLUSIVE [list [list [expr {$middle - $write_copy_reach}] [expr {$south_top + $clearance}] \
  [expr {$middle + $write_copy_reach}] [expr {$south_top + $clearance + $depth}]]] [list "g_row\[0\]."]
lassign [mouth_span $north_banks] west east
set middle [expr {($west + $east) / 2.0}]
add_region "g_row\[1\]" INCLUSIVE [list [list [expr {$middle - $write_copy_reach}] [expr {$north_bottom - $clearance - $depth}] \
  [expr {$middle + $write_copy_reach}] [expr {$north_bottom - $clearance}]]] [list "g_row\[1\]."]

# Units are guided along the data flow, which runs from the alignment network at the east of the south arm
# through the lanes to the update unit in the west arm and the southwest corner, beside the material SRAMs.
# The sequencer takes the inner corner above the lanes, next to stream in.
foreach {name boxes prefixes} $unit_guides {
  add_region $name INCLUSIVE $boxes $prefixes
}

# The alignment network is a crossbar with more pins for its area than the rest, so its cells keep free sites
# beside them for pin access; packed like the rest it left thousands of router markers. The lanes and the
# update unit keep them too: synthesized for 0.625 ns, the lanes packed to 76% of their region's free area,
# and with the lanes padded the update unit to 75.2%, over their 73% and 75% budgets.
foreach {unit sites} $unit_padding {
  set_placement_padding -instances [get_cells $unit*] -left [lindex $sites 0] -right [lindex $sites 1]
}

# first pass places by wire length, so that scan can be stitched by location
global_placement -density $place_density
run_hook POST_GLOBAL_PLACE_TCL

# every port that switches gets a buffer of its own, scan outputs included once they are stitched
buffer_ports

# inputs held by case analysis in one mode are passed over by buffer_ports, so they get theirs here
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} continue
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp $buffer_masters [$first getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer
}

# Each input's buffer and port net are kept as they are. Hold repair would otherwise turn the buffer into
# a delay cell at the end of a long port net, which the timing models sample too coarsely: 10.4 ps off
# at plane_in_tdata[30] in shift mode at SS (run 30). The hold cells go behind the buffer.
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} continue
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
  $net setDoNotTouch 1
}

global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
join_fences
detailed_placement
repair_timing -setup -setup_margin $setup_margin
join_fences
detailed_placement
improve_placement
check_placement -verbose

report_stage 3_place
save_stage 3_place
