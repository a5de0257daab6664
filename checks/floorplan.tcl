source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)
set netlist_file $::env(CHECK_NETLIST)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform/lef/$lef.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}
proc um {value} {
  expr {double($value) / $::dbu}
}
proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

# outline: a square of side die_side with its northeast quarter cut away
set side $die_side
set half [expr {$side / 2.0}]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [list [um [[$points get $index] getX]] [um [[$points get $index] getY]]]
  if {$point ni $outline} {
    lappend outline $point
  }
}
set expected [list [list 0 0] [list $side 0] [list $side $half] [list $half $half] [list $half $side] [list 0 $side]]
set matched 0
foreach corner $expected {
  foreach point $outline {
    if {[near [lindex $point 0] [lindex $corner 0] 0.001] && [near [lindex $point 1] [lindex $corner 1] 0.001]} {
      incr matched
      break
    }
  }
}
verdict outline [expr {$matched == 6 && [llength $outline] == 6}] "die $outline, expected an L of side $side um"

# utilization of the L at the start: synthesized cells and macros over the core
set core_side [expr {$side - 2 * $core_margin}]
set core_area [expr {$core_side * $core_side - $half * $half}]
set cell_area 0.0
set macro_area 0.0
set unknown {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> name]} {
    continue
  }
  if {$name in {module input output wire inout assign}} {
    continue
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    dict incr unknown $name
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $netlist
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict start_utilization [expr {[dict size $unknown] == 0 && abs($start_utilization - 62.0) <= 1.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 62%% within 1 point%s" \
     $start_utilization $cell_area $macro_area $core_area \
     [expr {[dict size $unknown] ? ", cells without a LEF: [dict keys $unknown]" : ""}]]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "note placed_utilization: %.1f%% with taps, repair and scan cells" [expr {100.0 * $placed_area / $core_area}]]

# macros inside the core, apart, and kept clear of standard cells by the halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc box {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}
set inner [expr {$side - $core_margin}]
set notch [expr {$half - $core_margin}]
set outside {}
set clashes {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set in_core [expr {$x0 >= $core_margin - 1e-6 && $y0 >= $core_margin - 1e-6 && $x1 <= $inner + 1e-6 && $y1 <= $inner + 1e-6}]
  if {!$in_core || ($x1 > $notch + 1e-6 && $y1 > $notch + 1e-6)} {
    lappend outside [$inst getName]
  }
  if {![$inst isFixed]} {
    lappend clashes "[$inst getName] not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [box $inst] [box $other]]} {
      lappend clashes "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macro_placement [expr {[llength $macros] == 18 && ![llength $outside] && ![llength $clashes]}] \
  "[llength $macros] macros, expected 18; outside the core: [llength $outside] $outside; [lrange $clashes 0 5]"

set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [box $inst]
  foreach macro $macros {
    lassign [box $macro] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    if {[overlap $cell $keepout]} {
      lappend intruders "[$inst getName] ([$master getName]) by [$macro getName]"
      break
    }
  }
}
verdict macro_keepout [expr {![llength $intruders]}] \
  "[llength $intruders] standard cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# window banks: MY then R0, pins facing the channel between them
proc pin_side {inst} {
  lassign [box $inst] x0 y0 x1 y1
  set center [expr {($x0 + $x1) / 2}]
  set sum 0.0
  set count 0
  foreach term [$inst getITerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$term getBBox]
    set sum [expr {$sum + [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
    incr count
  }
  expr {$sum / $count > $center ? "east" : "west"}
}
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $window_master} {
    continue
  }
  if {[regexp $window_pattern [string map {\\ {}} [$inst getName]] -> bank macro]} {
    dict set banks $bank $macro $inst
  }
}
set faults {}
foreach bank [lsort [dict keys $banks]] {
  if {[dict size [dict get $banks $bank]] != 2} {
    lappend faults "bank $bank has [dict size [dict get $banks $bank]] macros"
    continue
  }
  set left [dict get $banks $bank 0]
  set right [dict get $banks $bank 1]
  lassign [box $left] lx0 ly0 lx1 ly1
  lassign [box $right] rx0 ry0 rx1 ry1
  set channel [expr {$rx0 - $lx1}]
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    lappend faults "bank $bank is [$left getOrient]/[$right getOrient]"
  }
  if {[pin_side $left] ne "east" || [pin_side $right] ne "west" || $channel < $channel_width - 0.06 || ![near $ly0 $ry0 0.001]} {
    lappend faults [format "bank %s pins %s/%s, channel %.2f um" $bank [pin_side $left] [pin_side $right] $channel]
  }
}
verdict window_banks [expr {[dict size $banks] == 8 && ![llength $faults]}] \
  "[dict size $banks] banks, expected 8 MY/R0 pairs facing a channel of at least $channel_width um; $faults"

set faults {}
set count 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ni [list $index_master $table_master]} {
    continue
  }
  incr count
  lassign [box $inst] x0 y0 x1 y1
  if {[pin_side $inst] ne "east" || ![near $x0 $core_margin 0.06]} {
    lappend faults [format "%s pins %s at x %.2f um" [$inst getName] [pin_side $inst] $x0]
  }
}
verdict material_macros [expr {$count == 2 && ![llength $faults]}] \
  "$count macros on the west edge with their pins east, expected 2; $faults"

# pin sides, the notch pins standing back from its edges by the flow's setback
set setback [expr {[info exists pin_setback] ? $pin_setback : 0.0}]
set faults {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend faults "$name unplaced"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set x0 [um [$pin_box xMin]]
  set y0 [um [$pin_box yMin]]
  set x1 [um [$pin_box xMax]]
  set y1 [um [$pin_box yMax]]
  if {[string match plane_in_* $name]} {
    set ok [expr {$x1 <= $half + 0.001 && $x1 >= $half - $setback - 0.001 && $y0 >= $half && $y1 <= $side}]
    set edge "the notch's vertical edge"
  } elseif {[string match plane_out_* $name]} {
    set ok [expr {$y1 <= $half + 0.001 && $y1 >= $half - $setback - 0.001 && $x0 >= $half && $x1 <= $side}]
    set edge "the notch's horizontal edge"
  } else {
    set ok [expr {[near $y0 0 0.001]}]
    set edge "the south edge"
  }
  if {!$ok} {
    lappend faults [format "%s at (%.3f %.3f) is off %s" $name $x0 $y0 $edge]
  }
}
verdict pin_sides [expr {![llength $faults]}] "[llength $faults] ports off their edge [lrange $faults 0 5]"

# scan chains from scan_in to scan_out through the scan input pins
source scan/first_stages.tcl
proc first_stage {name} {
  foreach pattern $::scan_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc chain_next {net} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list port [$port getName]]
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach next [chain_next $output] {
          lappend found $next
        }
      }
    }
  }
  return $found
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set faults {}
set visited {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend faults "chain $chain forks or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] scan loads)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $item"
      }
      if {$last ne "" && [first_stage [$last getName]]} {
        lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
      }
      break
    }
    if {$kind eq "latch"} {
      if {$last ne "" && [first_stage [$last getName]]} {
        lappend faults "chain $chain leaves reg_clk on the synchronizer stage [$last getName]"
      }
      set net [[$item findITerm Q] getNet]
      continue
    }
    if {[dict exists $visited $item]} {
      lappend faults "chain $chain meets [$item getName] twice"
      break
    }
    dict set visited $item $chain
    incr length
    set last $item
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $length
}
set longest [expr {$chains ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {$chains ? [tcl::mathfunc::min {*}$lengths] : 0}]
verdict scan_chains [expr {$chains == 16 && ![llength $faults] && [dict size $visited] == $scan_flops && $scan_flops > 0}] \
  "$chains chains, expected 16; [dict size $visited] of $scan_flops scan flops on a chain; [lrange $faults 0 5]"
verdict scan_balance [expr {$chains > 0 && $longest - $shortest <= 1}] "lengths $shortest to $longest"

# every logic cell drives a load
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_only_cells} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set loaded 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set loaded 1
      }
    }
  }
  if {$outputs && !$loaded} {
    lappend unloaded [$inst getName]
  }
}
verdict unloaded_cells [expr {![llength $unloaded]}] "[llength $unloaded] cells drive nothing [lrange $unloaded 0 5]"

# Cell density by region: the core in bins of the strap pitch, each bin's free area without macros and
# their halos, and a unit's region the bins where its cells hold the largest share of the cell area.
set bin [lindex $strap_m7 1]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set columns [expr {int(ceil(([um [$core xMax]] - $core_x0) / $bin))}]
set rows [expr {int(ceil(([um [$core yMax]] - $core_y0) / $bin))}]
set free [dict create]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {$core_x0 + $column * $bin}]
    set y0 [expr {$core_y0 + $row * $bin}]
    set x1 [expr {min($x0 + $bin, [um [$core xMax]])}]
    set y1 [expr {min($y0 + $bin, [um [$core yMax]])}]
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set notch [expr {[um [$core xMax]] - $half}]
    if {$x1 > $notch && $y1 > $notch} {
      set area [expr {$area - (min($x1 - $notch, $x1 - $x0)) * (min($y1 - $notch, $y1 - $y0))}]
    }
    foreach macro $macros {
      set macro_box [box $macro]
      set covered_x [expr {min($x1, [lindex $macro_box 2] + $macro_halo) - max($x0, [lindex $macro_box 0] - $macro_halo)}]
      set covered_y [expr {min($y1, [lindex $macro_box 3] + $macro_halo) - max($y0, [lindex $macro_box 1] - $macro_halo)}]
      if {$covered_x > 0 && $covered_y > 0} {
        set area [expr {$area - $covered_x * $covered_y}]
      }
    }
    if {$area > 0.25 * $bin * $bin} {
      dict set free "$column $row" $area
    }
  }
}
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_only_cells} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(g_[a-z_]+\\?\[[0-9]+\\?\]|u_[a-z_]+)[./]} $name -> unit]} {
    set unit [string map {\\ {}} $unit]
  } else {
    set unit top
  }
  set center [box $inst]
  set column [expr {int(((([lindex $center 0] + [lindex $center 2]) / 2.0) - $core_x0) / $bin)}]
  set row [expr {int(((([lindex $center 1] + [lindex $center 3]) / 2.0) - $core_y0) / $bin)}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $unit_area "$column $row" $unit]} {
    set area [expr {$area + [dict get $unit_area "$column $row" $unit]}]
  }
  dict set unit_area "$column $row" $unit $area
}
set region_cells [dict create]
set region_free [dict create]
set densest 0.0
dict for {key units} $unit_area {
  if {![dict exists $free $key]} {
    continue
  }
  set total [tcl::mathop::+ {*}[dict values $units]]
  set owner [lindex [lsort -real -decreasing -stride 2 -index 1 $units] 0]
  dict set region_cells $owner [expr {[dict exists $region_cells $owner] ? [dict get $region_cells $owner] + $total : $total}]
  dict set region_free $owner [expr {[dict exists $region_free $owner] ? [dict get $region_free $owner] + [dict get $free $key] : [dict get $free $key]}]
  set densest [expr {max($densest, $total / [dict get $free $key])}]
}
set over {}
foreach unit [lsort [dict keys $region_cells]] {
  set density [expr {100.0 * [dict get $region_cells $unit] / [dict get $region_free $unit]}]
  set budget $density_budget
  foreach padded [dict keys $unit_padding] {
    if {[string first $padded "$unit."] == 0} {
      set budget $density_budget_padded
    }
  }
  set judged [expr {[dict get $region_free $unit] >= $density_least_region}]
  puts [format "note region_density: %-14s %5.1f%% of %6.0f um2 free, budget %.0f%%%s" $unit $density \
    [dict get $region_free $unit] $budget [expr {$judged ? "" : ", too small to judge"}]]
  if {$judged && $density > $budget} {
    lappend over [format "%s %.1f%%" $unit $density]
  }
}
verdict region_density [expr {[dict size $region_cells] > 0 && ![llength $over]}] \
  [format "%d regions, %d over their budget, densest bin %.1f%%; %s" [dict size $region_cells] [llength $over] \
    [expr {100.0 * $densest}] $over]

# routing layers: signals M1 to M7, supply mesh on M8 and M9
proc top_layer {range} {
  lindex [split $range -] end
}
set layer_faults {}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set top [top_layer $range]
  if {![regexp {^M([1-7])$} $top]} {
    lappend layer_faults "$name $range"
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [$net getName] [[$shape getTechLayer] getName] 1
      }
    }
  }
}
foreach supply {VDD VSS} {
  foreach layer {M8 M9} {
    if {![dict exists $supply_layers $supply $layer]} {
      lappend layer_faults "$supply has no $layer mesh"
    }
  }
}
verdict routing_layers [expr {![llength $layer_faults]}] \
  "signals $signal_layers, clocks $clock_layers, supplies [dict map {net layers} $supply_layers { lsort [dict keys $layers] }]; [lrange $layer_faults 0 5]"

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
