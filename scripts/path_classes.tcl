# endpoints of one corner under a slack, one line each, for scripts/path_classes.py
set check_name path_classes
source checks/load_corner.tcl

set delay [expr {$corner eq "FF" ? "min" : "max"}]
set limit 50000
# endpoints up to this slack are listed, so that the classes that pass show their margin
set slack_max [expr {[info exists ::env(PATH_CLASSES_SLACK_MAX)] ? $::env(PATH_CLASSES_SLACK_MAX) : 0}]
set ends [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max]
if {[llength $ends] >= $limit} {
  puts "FAIL path_classes: $limit or more endpoints under $slack_max ps, raise the limit"
  exit 1
}

# fan-out of a driver pin: the input pins on its net
proc sinks {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

set out [open $::env(PATH_CLASSES_OUT) w]
puts $out [join {slack start end levels data_ps wire_ps fanout_ps max_fanout} "\t"]
foreach end $ends {
  set points [get_property $end points]
  set levels 0
  set wire 0.0
  set fanout_delay 0.0
  set max_fanout 0
  set previous ""
  set previous_arrival 0.0
  set first_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first_arrival eq ""} {
      set first_arrival $arrival
    }
    set direction [get_property $pin direction]
    # the step into an output port is wire
    if {[string first / [get_full_name $pin]] < 0} {
      set direction input
    }
    set step [expr {$previous eq "" ? 0.0 : $arrival - $previous_arrival}]
    if {$direction eq "input"} {
      set wire [expr {$wire + $step}]
    } elseif {$direction eq "output"} {
      incr levels
      set loads [sinks $pin]
      if {$loads > $max_fanout} {
        set max_fanout $loads
      }
      # a stage that drives more than 16 inputs counts as fan-out delay
      if {$loads > 16} {
        set fanout_delay [expr {$fanout_delay + $step}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set data [expr {$previous_arrival - $first_arrival}]
  puts $out [join [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    $levels [format %.1f $data] [format %.1f $wire] [format %.1f $fanout_delay] $max_fanout] "\t"]
}
close $out
puts "PASS path_classes: [llength $ends] endpoints under $slack_max ps at $corner, mode $mode, in $::env(PATH_CLASSES_OUT)"
