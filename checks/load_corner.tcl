source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)
set mode $::env(SDC_MODE)
if {![dict exists $corners [string tolower $corner]] && $corner ni [dict values $corners]} {
  puts "FAIL $check_name: corner $corner is not one of [dict values $corners]"
  exit 1
}
foreach input {TIMING_DEF TIMING_SPEF TIMING_SDC} {
  if {![file readable $::env($input)]} {
    puts "FAIL $check_name: cannot read $input $::env($input)"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform/lef/$lef.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
source checks/corner_liberty.tcl
read_corner_liberty $platform $corner
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# the routed tree is timed as built
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(TIMING_EXTRA_SDC)] && $::env(TIMING_EXTRA_SDC) ne ""} {
  read_sdc $::env(TIMING_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
suppress_message STA 1010
puts "$check_name: [file tail $::env(TIMING_DEF)] at $corner, mode $mode"
