source checks/handoff_setup.tcl
set check_name handoff_model
require_environment $check_name {HANDOFF_MODEL HANDOFF_LIBRARY HANDOFF_CONTEXT HANDOFF_MODE HANDOFF_CORNER DESIGN_NAME FLOW_HOME}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)
set tolerance [expr {[info exists ::env(HANDOFF_TOLERANCE_PS)] ? $::env(HANDOFF_TOLERANCE_PS) : 1.0}]
if {![dict exists $corners $corner]} {
  puts "FAIL $check_name: corner $corner is not one of [dict keys $corners]"
  exit 1
}
foreach path [list $model $::env(HANDOFF_CONTEXT).sdc $::env(HANDOFF_CONTEXT).ports] {
  if {![file readable $path]} {
    puts "FAIL $check_name: cannot read $path"
    exit 1
  }
}

# library and cell names
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library] || $library ne $::env(HANDOFF_LIBRARY)} {
  puts "FAIL library: [file tail $model] names its library [expr {[info exists library] ? $library : "nothing"}], expected $::env(HANDOFF_LIBRARY)"
  exit 1
}
if {![regexp {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell] || $cell ne $::env(DESIGN_NAME)} {
  puts "FAIL library: [file tail $model] has no cell $::env(DESIGN_NAME)"
  exit 1
}
puts "PASS library: [file tail $model] is library $library with cell $cell"

# the netlist's ports and their slack
set handle [open $::env(HANDOFF_CONTEXT).ports]
set reference {}
foreach line [split [read -nonewline $handle] "\n"] {
  lassign $line name direction setup hold
  dict set reference $name [list $direction $setup $hold]
}
close $handle

# a top with one instance of the model
set buses {}
set widths {}
dict for {name entry} $reference {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend widths $bus $bit
    dict set buses $bus [lindex $entry 0]
  } else {
    dict set buses $name [lindex $entry 0]
  }
}
set declarations {}
set connections {}
dict for {name direction} $buses {
  set range ""
  if {[dict exists $widths $name]} {
    set bits [lsort -integer [dict get $widths $name]]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set top $::env(HANDOFF_CONTEXT)_top.v
set handle [open $top w]
puts $handle "module handoff_model_top ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $::env(DESIGN_NAME) model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

source checks/corner_liberty.tcl
read_corner_liberty $::env(FLOW_HOME)/platforms/asap7 [dict get $corners $corner]
read_liberty $model
read_verilog $top
link_design handoff_model_top
read_sdc $::env(HANDOFF_CONTEXT).sdc

# Each port's worst slack in the model's top against the hand-off netlist under the same
# constraints, which the hand-off timing session of this mode and corner wrote.
set failed 0
set worst {}
foreach check {setup hold} property {slack_max slack_min} index {1 2} {
  set largest -1
  set where ""
  set lost {}
  set timed 0
  dict for {name entry} $reference {
    set netlist [lindex $entry $index]
    if {$netlist eq "clock"} continue
    set value [get_property [get_ports $name] $property]
    if {$netlist eq "INF" && $value eq "INF"} continue
    if {$netlist eq "INF" || $value eq "INF"} {
      lappend lost "$name (netlist $netlist, model $value)"
      continue
    }
    incr timed
    set difference [expr {abs($value - $netlist)}]
    if {$difference > $largest} {
      set largest $difference
      set where [format "%s, model %.1f ps, netlist %.1f ps" $name $value $netlist]
    }
    if {![dict exists $worst $check] || $value < [dict get $worst $check]} { dict set worst $check $value }
  }
  if {!$timed} {
    puts "FAIL handoff_model_$check: $mode $corner no port is timed in the model's top"
    set failed 1
    continue
  }
  if {[llength $lost]} {
    puts "FAIL handoff_model_$check: $mode $corner [llength $lost] ports timed in only one of model and netlist, first [lrange $lost 0 2]"
    set failed 1
    continue
  }
  set verdict [expr {$largest <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s handoff_model_%s: %s %s %d ports, largest difference %.2f ps at %s (at most %.1f)" \
    $verdict $check $mode $corner $timed $largest $where $tolerance]
}
if {[dict size $worst] == 2} {
  puts [format "  worst port slack of the model: setup %.1f ps, hold %.1f ps" [dict get $worst setup] [dict get $worst hold]]
}
exit $failed
