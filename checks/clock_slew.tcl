set check_name clock_slew

# clock-path transition limits, as the SDC sets them
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set edges {rise fall}
    set value {}
    set objects {}
    foreach word $args {
      switch -- $word {
        -clock_path {}
        -rise { set edges rise }
        -fall { set edges fall }
        default {
          if {$value eq ""} {
            set value $word
          } else {
            lappend objects {*}$word
          }
        }
      }
    }
    lappend ::clock_path_limits [list $value $edges $objects]
  }
  sdc_set_max_transition {*}$args
}

source checks/load_corner.tcl

if {![llength $clock_path_limits]} {
  puts "N/A clock_slew: the SDC of mode $mode sets no clock-path transition limit, so no pin is held to one"
  exit 0
}

# limit of each clock and edge, the tightest that applies
set limits {}
foreach entry $clock_path_limits {
  lassign $entry value edges objects
  set clocks {}
  if {![llength $objects]} {
    set clocks [all_clocks]
  }
  foreach object $objects {
    if {[catch {get_name $object} name]} {
      puts "FAIL clock_slew: cannot read the object of set_max_transition -clock_path $value"
      exit 1
    }
    if {[llength [get_clocks -quiet $name]]} {
      lappend clocks [get_clocks $name]
    } elseif {$name eq [get_name [current_design]]} {
      lappend clocks {*}[all_clocks]
    } else {
      puts "FAIL clock_slew: set_max_transition -clock_path on $name, which is neither a clock nor the design"
      exit 1
    }
  }
  foreach clock $clocks {
    foreach edge $edges {
      set key [list [get_name $clock] $edge]
      if {![dict exists $limits $key] || $value < [dict get $limits $key]} {
        dict set limits $key $value
      }
    }
  }
}

# The tree is traced through the netlist, not the timer's clock network,
# because in shift mode the timer passes no edge through an open clock gate.
set sink_pins {}
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
  dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
set data_pins {}
proc tree_pins {port} {
  set pins [dict create [get_full_name $port] port]
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL clock_slew: clock port [get_full_name $port] has no net"
    exit 1
  }
  set nets [get_nets [[$bterm getNet] getName]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $::registers $cell_name] || [get_property $cell ref_name] in $::macro_masters} {
        if {[dict exists $::sink_pins $name]} {
          dict set pins $name sink
        } else {
          dict set ::data_pins $name 1
        }
        continue
      }
      dict set pins $name cell
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict set pins [get_full_name $output] cell
        lappend nets {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $pins
}

set failed 0
dict for {key limit} $limits {
  lassign $key clock_name edge
  set worst {}
  set over {}
  set counts {}
  set source [get_property [get_clocks $clock_name] sources]
  dict for {name kind} [tree_pins $source] {
    dict incr counts $kind
    set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    set slew [get_property $object slew_max_$edge]
    if {![string is double -strict $slew]} {
      puts "FAIL clock_slew: no $edge slew at $name"
      exit 1
    }
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
    if {$slew > $limit} {
      lappend over [list $slew $name]
    }
  }
  set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
  puts [format "%s clock_slew: %s %s at %s, mode %s: %d cell pins and %d sink pins, worst %.1f ps at %s against %s ps, %d over" \
    $verdict $clock_name $edge $corner $mode [dict get $counts cell] [dict get $counts sink] {*}$worst $limit [llength $over]]
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "  %6.1f ps  %s" {*}$item]
  }
  if {[llength $over]} {
    set failed 1
  }
}
if {[dict size $data_pins]} {
  puts "FAIL clock_slew: a clock reaches [dict size $data_pins] data pins, first [lrange [dict keys $data_pins] 0 4]"
  set failed 1
}
exit $failed
