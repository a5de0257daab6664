set check_name clock_skew
source checks/load_corner.tcl
set clock_name $::env(SKEW_CLOCK)
set limit $::env(SKEW_LIMIT_PS)

# The spread is taken without the on-chip variation derates, which belong to
# the setup and hold checks, and on the rising edge that every sink uses.
proc spread {sinks early late} {
  set low {}
  set high {}
  set missing {}
  foreach pin $sinks {
    set first [get_property $pin $early]
    set last [get_property $pin $late]
    if {![string is double -strict $first] || ![string is double -strict $last] || abs($last) > 1e6} {
      lappend missing [get_full_name $pin]
      continue
    }
    if {$low eq "" || $first < [lindex $low 0]} {
      set low [list $first [get_full_name $pin]]
    }
    if {$high eq "" || $last > [lindex $high 0]} {
      set high [list $last [get_full_name $pin]]
    }
  }
  list $low $high $missing
}

set sinks [all_registers -clock [get_clocks $clock_name] -clock_pins]
set kinds {}
foreach pin $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  dict incr kinds [expr {$master in $macro_masters ? "macro" : "register"}]
}
if {![llength $sinks]} {
  puts "FAIL clock_skew: no register of clock $clock_name at $corner"
  exit 1
}

lassign [spread $sinks arrival_min_rise arrival_max_rise] derated_low derated_high
unset_timing_derate
lassign [spread $sinks arrival_max_rise arrival_max_rise] low high missing
if {[llength $missing]} {
  puts "FAIL clock_skew: [llength $missing] sinks of $clock_name have no arrival at $corner, first [lrange $missing 0 4]"
  exit 1
}

set skew [expr {[lindex $high 0] - [lindex $low 0]}]
set derated_skew [expr {[lindex $derated_high 0] - [lindex $derated_low 0]}]
puts "sinks of $clock_name: [dict get $kinds register] register and [expr {[dict exists $kinds macro] ? [dict get $kinds macro] : 0}] macro clock pins"
proc driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}
puts [format "earliest %8.1f ps  %s, driven by %s" {*}$low [driver [lindex $low 1]]]
puts [format "latest   %8.1f ps  %s, driven by %s" {*}$high [driver [lindex $high 1]]]
puts [format "with the 5%% derates, early to late: %.1f ps" $derated_skew]
set macro_pins [lmap pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} { set pin } else continue
}]
if {[llength $macro_pins]} {
  lassign [spread $macro_pins arrival_max_rise arrival_max_rise] macro_low macro_high
  puts [format "macro clock pins: %.1f to %.1f ps" [lindex $macro_low 0] [lindex $macro_high 0]]
}
set verdict [expr {$skew > $limit ? "FAIL" : "PASS"}]
puts [format "%s clock_skew: %s at %s, %.1f ps across %d sinks against at most %s ps" \
  $verdict $clock_name $corner $skew [llength $sinks] $limit]
if {$verdict eq "FAIL"} {
  exit 1
}
