# Clock arrival balancing on the routed tree, at the slow corner.
#
# The tree builder bounds the skew between registers that exchange data; the specification bounds the
# spread of the clock arrival over every register and SRAM clock pin. This step narrows that spread on
# extracted parasitics: clock cells whose sinks come late grow to the next size, and sinks that come early
# get a delay buffer in front of them. The nets of the tree keep their wires, apart from the short net
# behind each delay buffer, so the parasitics in hand stay close for the next round; the ECO routes and
# extracts the edits before any timing repair. A round stays only where it narrows the spread, or leaves
# fewer sinks outside the window of the aim without widening it.

# the next size of each clock cell, per family
set balance_stronger [dict create]
foreach chain $clock_balance_sizes {
  foreach weak [lrange $chain 0 end-1] strong [lrange $chain 1 end] { dict set balance_stronger $weak $strong }
}

proc balance_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# the cell that drives a net and the net on its clock input, or nothing at a port
proc balance_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        return [list $inst [$input getNet]]
      }
    }
    return [list $inst NULL]
  }
  return {}
}

# arrival of each sink, its net, and for each clock cell above the sinks the earliest one below it
proc balance_measure {clock} {
  global balance_arrival balance_sink_net balance_low
  array unset balance_arrival
  array unset balance_sink_net
  array unset balance_low
  set parents [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set name [balance_pin_name $iterm]
    set balance_arrival($name) $arrival
    set net [$iterm getNet]
    set balance_sink_net($name) [$net getName]
    while {$net ne "NULL"} {
      set key [$net getName]
      if {![dict exists $parents $key]} { dict set parents $key [balance_parent $net] }
      set parent [dict get $parents $key]
      if {![llength $parent]} break
      lassign $parent inst net
      set cell [$inst getName]
      if {![info exists balance_low($cell)] || $arrival < $balance_low($cell)} { set balance_low($cell) $arrival }
    }
  }
  return [lsort -real [lmap {name value} [array get balance_arrival] { set value }]]
}

# spread of the arrivals, and the window of the aim's width that holds the most of them
proc balance_window {values aim} {
  set count [llength $values]
  set best 0
  set low [lindex $values 0]
  set j 0
  for {set i 0} {$i < $count} {incr i} {
    while {$j < $count && [lindex $values $j] <= [lindex $values $i] + $aim} { incr j }
    if {$j - $i > $best} {
      set best [expr {$j - $i}]
      set low [lindex $values $i]
    }
  }
  list [expr {[lindex $values end] - [lindex $values 0]}] $low [expr {$low + $aim}] [expr {$count - $best}]
}

# one round of edits against the window; returns the counts of grown cells and delay buffers
proc balance_round {low high delay_cell delay_estimate} {
  global balance_arrival balance_sink_net balance_low balance_stronger
  set block [ord::get_db_block]
  set grown 0
  set delayed 0

  # late sinks: the lowest clock cell above them that can grow, while no sink below it lies under the window
  set touched [dict create]
  foreach {pin arrival} [array get balance_arrival] {
    if {$arrival <= $high} continue
    set net [$block findNet $balance_sink_net($pin)]
    while {$net ne "NULL"} {
      set parent [balance_parent $net]
      if {![llength $parent]} break
      lassign $parent inst net
      set cell [$inst getName]
      if {[dict exists $touched $cell]} break
      set master [[$inst getMaster] getName]
      if {[dict exists $balance_stronger $master] && $balance_low($cell) >= $low} {
        dict set touched $cell 1
        replace_cell $cell [dict get $balance_stronger $master]
        incr grown
        break
      }
    }
  }

  # early sinks: a delay buffer in front of those of each leaf net that stay inside the window with it
  set early [dict create]
  foreach {pin arrival} [array get balance_arrival] {
    if {$arrival < $low && $arrival + $delay_estimate <= $high} { dict lappend early $balance_sink_net($pin) $pin }
  }
  dict for {name pins} $early {
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {[balance_pin_name $iterm] in $pins} { lappend loads [sta::db_to_sta_pin $iterm] }
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $loads -buffer_name clkbal -net_name clkbal
    incr delayed
  }
  list $grown $delayed
}

proc balance_clock {clock aim rounds delay_cell delay_estimate} {
  set grown 0
  set delayed 0
  set values [balance_measure $clock]
  lassign [balance_window $values $aim] spread low high outside
  puts [format "clock balance: %s spread %.1f ps over %d sinks, %d outside %.1f to %.1f" \
    $clock $spread [llength $values] $outside $low $high]
  for {set round 1} {$round <= $rounds && $spread > $aim} {incr round} {
    edit_round_begin
    lassign [balance_round $low $high $delay_cell $delay_estimate] round_grown round_delayed
    set next [balance_measure $clock]
    lassign [balance_window $next $aim] next_spread next_low next_high next_outside
    set better [expr {$next_spread < $spread - 1.0 || ($next_spread <= $spread + 1.0 && $next_outside < $outside)}]
    puts [format "clock balance round %d: %d cells grown, %d delay buffers, spread %.1f ps, %d outside%s" \
      $round $round_grown $round_delayed $next_spread $next_outside [expr {$better ? "" : ", taken back"}]]
    if {!$better || $round_grown + $round_delayed == 0} {
      edit_round_end 0
      balance_measure $clock
      break
    }
    edit_round_end 1
    incr grown $round_grown
    incr delayed $round_delayed
    lassign [list $next_spread $next_low $next_high $next_outside] spread low high outside
  }
  puts [format "clock balance: %d cells grown, %d delay buffers, %s spread %.1f ps, %d sinks outside %.1f to %.1f" \
    $grown $delayed $clock $spread $outside $low $high]
}
