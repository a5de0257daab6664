set check_name timing_groups

# register names of the freeze and broadcast paths
set names [dict create \
  port_flop {u_ctrl.ready_q*} \
  replicas {u_ctrl.freeze_*} \
  ready_register {u_stream_in.ready_q*} \
  ready_port {plane_in_tready} \
  capture {g_bank*u_bank.capture*} \
  tap_buffers {u_align.velocity_x* u_align.velocity_y* u_align.stress_x* u_align.stress_y* u_align.depth*} \
  broadcast {u_align.taps* u_align.tap_coef* u_align.tap_valid* u_align.tap_tag*} \
  coefficients {u_ctrl.u_regs.coefficient*} \
  lanes {g_lane*u_lane.*}]
if {[info exists ::env(GROUP_NAMES)] && $::env(GROUP_NAMES) ne ""} {
  source $::env(GROUP_NAMES)
}

source checks/load_corner.tcl

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc cells {key} {
  set found {}
  foreach cell [get_cells -quiet [dict get $::names $key]] {
    if {[dict exists $::registers [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    puts "FAIL timing_groups: no register matches $key ([dict get $::names $key])"
    exit 1
  }
  return $found
}
# functional data inputs only: a scan input is timed in shift mode
proc data_pins {key} {
  set pins {}
  foreach pin [get_pins -of_objects [cells $key] -filter "direction == input"] {
    if {![regexp {/(CLK|clk|SI|SE)$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set gate_enables {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  lappend gate_enables [get_pins [get_full_name $gate]/ENA]
}
if {![llength $gate_enables]} {
  puts "FAIL timing_groups: no clock gate in the design"
  exit 1
}
set ready_port [get_ports [dict get $names ready_port]]

# segments of each group
set segments [list \
  freeze "port flop to replicas" [cells port_flop] [data_pins replicas] \
  freeze "port flop to plane_in_tready register" [cells port_flop] [data_pins ready_register] \
  freeze "replicas to clock gate enables" [cells replicas] $gate_enables \
  freeze "plane_in_tready register to port" [cells ready_register] $ready_port \
  broadcast "capture to tap buffers and broadcast" [cells capture] [concat [data_pins tap_buffers] [data_pins broadcast]] \
  broadcast "tap buffers to broadcast" [cells tap_buffers] [data_pins broadcast] \
  broadcast "coefficients to broadcast" [cells coefficients] [data_pins broadcast] \
  broadcast "broadcast to lanes" [cells broadcast] [data_pins lanes]]

set worst [dict create]
set failed 0
foreach {group label from to} $segments {
  foreach delay {max min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set slack {}
    set path_end {}
    foreach end $ends {
      set value [get_property $end slack]
      if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
        set slack $value
        set path_end $end
      }
    }
    if {$slack eq ""} {
      puts "FAIL timing_groups: $group, $label: no constrained $delay path at $corner"
      set failed 1
      continue
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set finish [get_full_name [get_property $path_end endpoint]]
    puts [format "%-9s %-38s %s %8.1f ps  %s -> %s" $group $label [expr {$delay eq "max" ? "setup" : "hold "}] $slack $start $finish]
    set key [list $group $delay]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}
if {$failed} {
  exit 1
}

puts ""
puts [format "%-10s %-6s %10s %10s" group corner "setup ps" "hold ps"]
foreach group {freeze broadcast} {
  set setup [dict get $worst [list $group max]]
  set hold [dict get $worst [list $group min]]
  puts [format "%-10s %-6s %10.1f %10.1f" $group $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    set failed 1
  }
}
puts [format "%s timing_groups: freeze and broadcast paths at %s, mode %s" [expr {$failed ? "FAIL" : "PASS"}] $corner $mode]
exit $failed
