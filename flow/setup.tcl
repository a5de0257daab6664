source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $results $reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs { read_lef $platform/lef/$lef.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }

# a timing view is written with its own corner alone, else the other corner's libraries leak into it
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corners [dict create $::env(VIEW_CORNER) [dict get $corners $::env(VIEW_CORNER)]]
}

# macros have a typical view only, the SDC derates them
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach flavor $threshold_flavors {
    foreach family $cell_libraries {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_$tag] $family]
    }
  }
  foreach macro $macro_masters { read_liberty -corner $corner $platform/lib/NLDM/$macro.lib }
}

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
}

# once the tree is built the SDC counts port delays from the mean clock arrival
proc read_constraints {{tree_built 0} {test_free 1}} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} { set_propagated_clock [all_clocks] }
  # The layout works in functional mode with the test controls left free, so that the scan enable gets a
  # buffer tree and the shift paths get hold repair. Sign-off holds them in each mode.
  if {$test_free} { unset_case_analysis [get_ports {scan_en test_mode}] }
  # Hold on the stream inputs is repaired to a margin of its own, so that the abutting router finds it at
  # sign-off. Reports and the hand-off constraints read the SDC alone.
  if {$test_free && $tree_built} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::stream_hold_margin}] \
      [get_ports {plane_in_tdata[*] plane_in_tvalid plane_in_tlast plane_out_tready}]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
  run_hook TOOL_SETTINGS_TCL
}

# Speed grades as pairs of report suffix and core period in ps. The layout is built at its own period,
# and its final reports and constraints are written for each grade in turn.
proc speed_grades {} {
  if {![info exists ::env(GRADES)]} {
    return [list {} $::env(CORE_PERIOD)]
  }
  set grades {}
  foreach grade $::env(GRADES) {
    lassign [split $grade :] name period
    lappend grades [string range $name [string length $::env(DESIGN_NAME)] end] $period
  }
  return $grades
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog -remove_cells $::physical_only_cells $::env(RESULTS_DIR)/$name.v
}

# every signal net of two pins or more carries wire, and no macro leaves the core or overlaps another
proc check_routed_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  if {[llength $open]} { error "[llength $open] nets are not routed, such as [lrange $open 0 4]" }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { error "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] leaves the core"
    }
    foreach {name other} $boxes {
      if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
        error "macros [$inst getName] and $name overlap"
      }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc run_hook {variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    puts "hook $variable: $::env($variable)"
    source $::env($variable)
  }
}

proc report_stage {name} {
  set file $::env(REPORTS_DIR)/$name.rpt
  set lines {}
  foreach corner [dict keys $::corners] {
    lappend lines [format "%s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $name $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -format slack_only > $file.groups
      set groups [open $file.groups]
      foreach line [split [read $groups] "\n"] {
        if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} {
          lappend lines [format "%s %s %s %s wns %.1f" $name $corner [expr {$delay eq "max" ? "setup" : "hold"}] $group $slack]
        }
      }
      close $groups
      file delete $file.groups
    }
  }
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
  report_design_area >> $file
  foreach corner [dict keys $::corners] {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1 >> $file
  }
  puts [join $lines "\n"]
}

# Buffers that repair and the clock tree add belong to no group, so a legalizer would push those of a fence
# outside it. A new buffer or inverter joins a fence when everything that it drives, through further new
# buffers, lies in that fence.
proc fence_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [expr {[[$group getRegion] getRegionType] eq "EXCLUSIVE" ? [$group getName] : "outside"}]
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach group [[ord::get_db_block] getGroups] {
    if {[[$group getRegion] getRegionType] eq "EXCLUSIVE" && [string first "[$group getName]." $name] == 0} {
      return [$group getName]
    }
  }
  return outside
}

proc driven_fences {inst} {
  global fence_memo
  set name [$inst getName]
  if {[info exists fence_memo($name)]} { return $fence_memo($name) }
  set fence_memo($name) outside
  set fences {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { lappend fences outside }
    foreach other [$net getITerms] {
      if {[$other getIoType] ne "INPUT"} continue
      set load [$other getInst]
      if {[$load getGroup] eq "NULL" && ![$load isFixed] && [regexp $::buffer_masters [[$load getMaster] getName]]} {
        lappend fences {*}[driven_fences $load]
      } else {
        lappend fences [fence_of $load]
      }
    }
  }
  set fence_memo($name) [lsort -unique $fences]
  return $fence_memo($name)
}

proc join_fences {} {
  global fence_memo
  array unset fence_memo
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    if {![regexp $::buffer_masters [[$inst getMaster] getName]]} continue
    set fences [driven_fences $inst]
    if {[llength $fences] == 1 && [lindex $fences 0] ne "outside"} {
      [$block findGroup [lindex $fences 0]] addInst $inst
      incr joined
    }
  }
  puts "fences: $joined new cells joined their fence"
}

# latency spread and slew at the clock pins of the registers and macros, per clock
proc report_clock_figures {name} {
  set out [open $::env(REPORTS_DIR)/${name}_clock.rpt w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set flops {}
    set slews {}
    foreach pin [get_pins -hierarchical */CLK] {
      if {![get_property $pin is_register_clock]} continue
      if {$clock_name ni [lmap each [get_property $pin clocks] { get_name $each }]} continue
      lappend flops [get_property $pin arrival_max_rise]
      lappend slews [get_property $pin slew_max_rise]
    }
    set macros {}
    foreach pin [get_pins -hierarchical */clk] {
      if {![string match fakeram* [get_property [get_property $pin instance] ref_name]]} continue
      if {$clock_name ni [lmap each [get_property $pin clocks] { get_name $each }]} continue
      lappend macros [get_property $pin arrival_max_rise]
      lappend slews [get_property $pin slew_max_rise]
    }
    if {![llength $flops]} continue
    set flops [lsort -real $flops]
    set slews [lsort -real $slews]
    set over [llength [lmap slew $slews { if {$slew > $::clock_max_slew} { set slew } else continue }]]
    set line [format "%s %s registers %d latency %.1f to %.1f spread %.1f, slew max %.1f, %d pins over %.0f" $name \
      $clock_name [llength $flops] [lindex $flops 0] [lindex $flops end] [expr {[lindex $flops end] - [lindex $flops 0]}] \
      [lindex $slews end] $over $::clock_max_slew]
    if {[llength $macros]} {
      set macros [lsort -real $macros]
      append line [format ", macros %.1f to %.1f" [lindex $macros 0] [lindex $macros end]]
    }
    puts $line
    puts $out $line
  }
  close $out
  report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/${name}_clock.rpt
}
