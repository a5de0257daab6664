# Clock slew repair on the routed tree, at the slow corner.
#
# The tree builder sizes its buffers on estimated wires. On the routed layout a net of the tree can still
# carry more wire than its driver takes within the tree's slew aim: in run 34 the root buffer under lane
# 1's stage gate drove ten leaf-level buffers over 105 um and 43 fF of wire, and their inputs reached
# 71.3 ps at SS against the 60 ps aim. Each net over the limit first gets the smallest stronger driver of
# its family that brings its loads, and the loads of the net on the driver's input, within the limit.
# Where the largest one does not (the largest buffer left that net at 63.9 ps, since much of the slew is
# in the wire), a net of four loads or more is split in two: its driver gets a copy of the same master on
# the same input net, the loads are divided into two halves along the longer side of their spread, and
# each driver stands at the centre of its half. The drivers of the nets that the split loads are sized
# again. The tree keeps its depth, so a branch's arrival moves by a few ps only, and the clock balancing
# that follows sees it as it stands.

# the next size of each clock cell, per family
set slew_stronger [dict create]
foreach chain $clock_slew_sizes {
  foreach weak [lrange $chain 0 end-1] strong [lrange $chain 1 end] { dict set slew_stronger $weak $strong }
}

# the pins of a net's loads with their slew at the worst corner, and its driving terminal
proc split_net_pins {net} {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  list $driver $loads
}

proc split_worst_slew {loads} {
  set worst 0.0
  foreach iterm $loads {
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# clock nets whose loads exceed the limit, with their worst slew
proc split_candidates {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    lassign [split_net_pins $net] driver loads
    if {$driver eq "NULL" || ![llength $loads]} continue
    set worst [split_worst_slew $loads]
    if {$worst > $limit} { lappend found [list [$net getName] $worst] }
  }
  return $found
}

# the worst slew at the loads of a clock cell's output net and of its clock input's net
proc split_driver_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {A CLK}} {
      lassign [split_net_pins $net] driver loads
      set worst [expr {max($worst, [split_worst_slew $loads])}]
    }
  }
  return $worst
}

# the smallest stronger driver that brings both nets within the limit, or else the size with the least
# worst slew; returns 1 where the net is then within the limit
proc upsize_clock_driver {name limit} {
  set block [ord::get_db_block]
  lassign [split_net_pins [$block findNet $name]] driver loads
  set inst [$driver getInst]
  set cell [$inst getName]
  set master [[$inst getMaster] getName]
  set best $master
  set best_slew [split_driver_slew $inst]
  set size $master
  while {$best_slew > $limit && [dict exists $::slew_stronger $size]} {
    set size [dict get $::slew_stronger $size]
    replace_cell $cell $size
    set slew [split_driver_slew $inst]
    if {$slew < $best_slew} {
      set best $size
      set best_slew $slew
    }
  }
  if {[[$inst getMaster] getName] ne $best} { replace_cell $cell $best }
  if {$best ne $master} {
    puts [format "clock slew: %s %s to %s, %.1f ps at the loads of its nets" $cell $master $best $best_slew]
  }
  expr {$best_slew <= $limit}
}

proc split_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $iterms]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# split one net; returns the new driver's name, or nothing where the driver is not a buffer or inverter
proc split_clock_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  lassign [split_net_pins $net] driver loads
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp $::buffer_masters [$master getName]]} {
    puts "clock slew: $name is driven by [$inst getName] ([$master getName]), not a buffer; left as it is"
    return {}
  }
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  # loads in order along the longer side of their spread, split at the half
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap iterm $loads {
    list $iterm [lindex [[$iterm getInst] getLocation] $axis]
  }]]
  set half [expr {[llength $order] / 2}]
  set kept [lmap pair [lrange $order 0 $half-1] { lindex $pair 0 }]
  set moved [lmap pair [lrange $order $half end] { lindex $pair 0 }]

  set copy_name [$inst getName]_split
  set copy [odb::dbInst_create $block $master $copy_name]
  set copy_net [odb::dbNet_create $block ${name}_split]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $copy_net
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [split_centre $kept] x y
  $inst setLocation $x $y
  lassign [split_centre $moved] x y
  $copy setLocation $x $y
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  puts [format "clock slew: %s (%d loads) split into %s and %s, %d loads each side at most" \
    $name [llength $loads] [$inst getName] $copy_name [llength $moved]]
  return $copy_name
}

# returns the names of the nets that were resized or split
proc split_clock_nets {limit} {
  set edited {}
  set still {}
  foreach entry [split_candidates $limit] {
    lassign $entry name worst
    puts [format "clock slew: %s reaches %.1f ps at its loads, over %.1f ps" $name $worst $limit]
    lappend edited $name
    if {![upsize_clock_driver $name $limit]} { lappend still $name }
  }
  set split 0
  foreach name $still {
    lassign [split_net_pins [[ord::get_db_block] findNet $name]] driver loads
    if {[llength $loads] < 4} continue
    if {[split_clock_net $name] ne ""} { incr split }
  }
  if {$split} {
    detailed_placement
    foreach entry [split_candidates $limit] {
      lassign $entry name worst
      puts [format "clock slew: %s reaches %.1f ps at its loads after the split, over %.1f ps" $name $worst $limit]
      upsize_clock_driver $name $limit
      lappend edited $name
    }
  }
  return [lsort -unique $edited]
}
