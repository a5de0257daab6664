# Timing of the hand-off set alone, in a fresh timing session with one corner loaded: the hand-off
# netlist, its parasitics and one mode's constraints, with the kit's and the macros' Liberty and
# nothing else. The worst setup and hold slack must equal the flow's final timing of that mode and
# corner within the tolerance, and the constraints must stand alone (no file sourced, no environment
# variable read).
source checks/handoff_setup.tcl
set check_name handoff_timing
require_environment $check_name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER FLOW_REPORT FLOW_HOME}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tolerance [expr {[info exists ::env(HANDOFF_TOLERANCE_PS)] ? $::env(HANDOFF_TOLERANCE_PS) : 1.0}]
set platform $::env(FLOW_HOME)/platforms/asap7
if {![dict exists $corners $corner]} {
  puts "FAIL $check_name: corner $corner is not one of [dict keys $corners]"
  exit 1
}
foreach input {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC FLOW_REPORT} {
  if {![file readable $::env($input)]} {
    puts "FAIL $check_name: cannot read $input $::env($input)"
    exit 1
  }
}

# the constraints stand alone: every command is one of the constraint language's, and none sources a
# file, reads the environment or runs a program
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
set outside {}
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {(^|[\s\[;])(source|exec|open|load|package|glob|cd)\s} $line] || [regexp {env\(|getenv|\$::env|\$env} $line]} {
    lappend outside "line $number: [string range [string trim $line] 0 79]"
  }
}
if {[llength $outside]} {
  puts "FAIL standalone: $mode constraints [file tail $::env(HANDOFF_SDC)] reach outside the hand-off set on [llength $outside] lines"
  foreach line [lrange $outside 0 9] { puts "  $line" }
  exit 1
}
puts "PASS standalone: $mode constraints [file tail $::env(HANDOFF_SDC)] source no file and read no environment variable"

# the flow's final timing of this mode and corner
set handle [open $::env(FLOW_REPORT)]
set reference {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\S+ (\S+) setup wns (-?[0-9.]+) tns \S+ hold wns (-?[0-9.]+) tns \S+$} $line -> name setup hold] && $name eq $corner} {
    set reference [list $setup $hold]
  }
}
close $handle
if {![llength $reference]} {
  puts "FAIL $check_name: [file tail $::env(FLOW_REPORT)] has no slack line for corner $corner"
  exit 1
}

# a fresh session: the kit's and the macros' Liberty of this corner only
source checks/corner_liberty.tcl
read_corner_liberty $platform [dict get $corners $corner]
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# every driver with a load carries parasitics from the hand-off set; an output left open has no wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set loaded {}
set open_outputs 0
set listed 0
set partial 0
set sections 0
foreach line $annotation {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count kind]} {
    incr sections
    if {$kind eq ""} { incr listed $count } else { incr partial $count }
    continue
  }
  if {!$sections} {
    puts "FAIL $check_name: unparsed line ahead of the annotation counts: $name"
    exit 1
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts "FAIL $check_name: unannotated driver $name is not a pin of the netlist"
    exit 1
  }
  # an unconnected output pin has no net, which the timer gives as NULL
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {{} NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                         [llength [get_ports -quiet -of_objects $net]])} {
    lappend loaded $name
  } else {
    incr open_outputs
  }
}
if {$sections != 2 || $open_outputs + [llength $loaded] != $listed + $partial} {
  puts "FAIL $check_name: annotation report not understood ($sections count lines, $listed + $partial counted, [expr {$open_outputs + [llength $loaded]}] listed)"
  exit 1
}
if {[llength $loaded]} {
  puts "FAIL parasitics: [llength $loaded] drivers with loads have no parasitics in [file tail $::env(HANDOFF_SPEF)], first [lrange $loaded 0 4]"
  exit 1
}
puts "PASS parasitics: every driver with a load is annotated ($open_outputs open outputs carry no wire)"

set setup [worst_slack -max]
set hold [worst_slack -min]
set failed 0
foreach {check value flow} [list setup $setup [lindex $reference 0] hold $hold [lindex $reference 1]] {
  set difference [expr {abs($value - $flow)}]
  set verdict [expr {$difference <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s handoff_%s: %s %s worst slack %.1f ps, flow's final timing %.1f ps, difference %.2f ps (at most %.1f)" \
    $verdict $check $mode $corner $value $flow $difference $tolerance]
}

# leakage of the hand-off netlist at this corner; the macros have a typical view at every corner
sta::redirect_string_begin
report_power -digits 6
set power [split [sta::redirect_string_end] "\n"]
set leakage {}
foreach line $power {
  if {[regexp {^(Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leak total]} {
    dict set leakage $group [expr {$leak * 1e3}]
  }
}
if {[dict size $leakage] != 2} {
  puts "FAIL $check_name: no leakage of the macros and the total in the power report"
  exit 1
}
puts [format "  leakage at %s: %.3f mW, standard cells %.3f mW, macros %.3f mW" $corner [dict get $leakage Total] \
  [expr {[dict get $leakage Total] - [dict get $leakage Macro]}] [dict get $leakage Macro]]

# context of the model check. A timing model has no inner pins, so each port delay is counted from
# the clock pin with the reference register's clock arrival added in, and loses the common path credit.
if {[info exists ::env(HANDOFF_CONTEXT)] && $::env(HANDOFF_CONTEXT) ne ""} {
  set context {}
  set delays {}
  foreach line [split $text "\n"] {
    if {[regexp {^current_design } $line]} continue
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> command value options name rest]} {
      set pin [get_pins $name]
      set early [regexp {(^| )-min( |$)} $options]
      # an input launches on the reference clock, an output captures on it
      if {$command eq "set_input_delay"} {
        set value [expr {$value + [get_property $pin [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]]}]
      } else {
        set value [expr {$value - [get_property $pin [expr {$early ? "arrival_max_rise" : "arrival_min_rise"}]]}]
      }
      set line [format "%s %.4f %s %s" $command $value $options $rest]
    }
    if {[regexp {^set_(input|output)_delay } $line]} { lappend delays $line }
    lappend context $line
  }
  set handle [open $::env(HANDOFF_CONTEXT).sdc w]
  puts $handle [join $context "\n"]
  close $handle

  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  foreach line $delays { eval $line }
  set clock_ports [concat {*}[lmap clock [all_clocks] { lmap source [get_property $clock sources] { get_full_name $source } }]]
  set handle [open $::env(HANDOFF_CONTEXT).ports w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      puts $handle [list $name [get_property $port direction] clock clock]
    } else {
      puts $handle [list $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  close $handle
  puts "  model context: [llength $delays] port delays from the clock pins, [file tail $::env(HANDOFF_CONTEXT)].sdc and .ports"
}
exit $failed
