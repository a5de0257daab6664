set block [ord::get_db_block]
set db [ord::get_db]

source scan/first_stages.tcl

# ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chains\]"] eq "NULL"} {
    error "scan stitch: scan_in\[$chains\] has no scan_out\[$chains\]"
  }
  incr chains
}
if {$chains == 0} {
  error "scan stitch: the block has no scan_in ports"
}
set scan_enable_net [[$block findBTerm scan_en] getNet]

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# clock source of a register pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan stitch: [[$iterm getInst] getName] has an unconnected clock"
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* [$master getName]]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "scan stitch: clock of [[$iterm getInst] getName] passes through [$cell getName] ([$master getName])"
    }
  }
  error "scan stitch: clock of [[$iterm getInst] getName] is too deep"
}

proc first_stage {name} {
  foreach pattern $::scan_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# path through a group of flops, north along the west half and back south
# along the east half, in bands a few rows high that alternate direction
proc u_path {flops} {
  set band [expr {8 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set north {}
  foreach flop [lrange $by_x 0 [expr {$half - 1}]] {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend north [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  set south {}
  foreach flop [lrange $by_x $half end] {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend south [list $inst [expr {$row % 2 ? $x : -$x}] $row]
  }
  set north [lsort -integer -index 1 $north]
  set north [lsort -integer -index 2 $north]
  set south [lsort -integer -index 1 $south]
  set south [lsort -integer -decreasing -index 2 $south]
  concat [lmap flop $north { lindex $flop 0 }] [lmap flop $south { lindex $flop 0 }]
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  if {[net_name [$inst findITerm SI]] ne ""} {
    error "scan stitch: [$inst getName] is already stitched"
  }
  if {[net_name [$inst findITerm SE]] ne [$scan_enable_net getName]} {
    error "scan stitch: [$inst getName] has its scan enable off scan_en"
  }
  lassign [center $inst] x y
  dict lappend domains [clock_source [$inst findITerm CLK]] [list $inst $x $y]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    if {[net_name [$inst findITerm SE]] ne [$scan_enable_net getName]} {
      error "scan stitch: clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}
foreach domain [dict keys $domains] {
  if {$domain ni {clk reg_clk}} {
    error "scan stitch: flops clocked from $domain"
  }
}

# chain lengths within one flop of each other
set register_flops [expr {[dict exists $domains reg_clk] ? [dict get $domains reg_clk] : {}}]
set core_flops [dict get $domains clk]
set total [expr {[llength $register_flops] + [llength $core_flops]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}

# each chain begins and ends on a flop next to its own scan ports, so that the
# port paths stay short and the long hops run between flops, which have the
# whole period; chain 0 begins on the register port flops
proc port_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc take_nearest {pool_name port {no_first_stage 0}} {
  upvar $pool_name pool
  lassign [port_center $port] px py
  set best -1
  set distance 0
  set index 0
  foreach flop $pool {
    lassign $flop inst x y
    set length [expr {abs($x - $px) + abs($y - $py)}]
    if {($best < 0 || $length < $distance) && !($no_first_stage && [first_stage [$inst getName]])} {
      set best $index
      set distance $length
    }
    incr index
  }
  if {$best < 0} {
    error "scan stitch: no flop left for $port"
  }
  set flop [lindex [lindex $pool $best] 0]
  set pool [lreplace $pool $best $best]
  return $flop
}
if {[llength $register_flops] > [lindex $lengths 0] - 1} {
  error "scan stitch: [llength $register_flops] reg_clk flops do not fit on chain 0"
}
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain > 0 || ![llength $register_flops]} {
    lappend heads [take_nearest core_flops "scan_in\[$chain\]"]
  } else {
    lappend heads {}
  }
  lappend tails [take_nearest core_flops "scan_out\[$chain\]" 1]
}

# between its ends each chain is a strip of core flops, taken from west to east
set order [u_path $register_flops]
set core_flops [lsort -integer -index 1 $core_flops]
set taken 0
set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [lindex $heads $chain]
  set need [expr {[lindex $lengths $chain] - [llength $head] - 1}]
  set register_part [lrange $order 0 [expr {$need - 1}]]
  set order [lrange $order $need end]
  set count [expr {$need - [llength $register_part]}]
  set strip [lrange $core_flops $taken [expr {$taken + $count - 1}]]
  incr taken $count
  lappend members [concat $head $register_part [u_path $strip] [list [lindex $tails $chain]]]
}
if {[llength $order] || $taken != [llength $core_flops]} {
  error "scan stitch: flops left over after cutting the chains"
}

# no chain or clock segment ends on a synchronizer's first stage
proc segment_end {chain end} {
  upvar members members
  set flops [lindex $members $chain]
  if {![first_stage [[lindex $flops $end] getName]]} {
    return
  }
  for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $flops $index]
    if {![first_stage [$candidate getName]]} {
      set flops [lreplace $flops $index $index]
      set flops [linsert $flops $end $candidate]
      lset members $chain $flops
      return
    }
  }
  error "scan stitch: chain $chain holds only synchronizer first stages"
}

set register_clock_flops {}
foreach flop $register_flops {
  dict set register_clock_flops [lindex $flop 0] 1
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $members $chain]
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    if {[dict exists $register_clock_flops [lindex $flops $index]] &&
        ![dict exists $register_clock_flops [lindex $flops $index+1]]} {
      segment_end $chain $index
    }
  }
  segment_end $chain [expr {[llength $flops] - 1}]
}

# The scan outputs were tied low through port buffers until now. Once a port moves to its chain, the
# buffers and the tie cell behind it drive nothing and are removed, back to the first net with a load.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} return
      set driver [$term getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      if {![regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} {
        error "scan stitch: [$driver getName] drives nothing once the scan output moves"
      }
      foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set next [$term getNet] }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# stitch
set latches 0
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $members $chain]
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach flop $flops {
    if {$previous ne "" && [dict exists $register_clock_flops $previous] &&
        ![dict exists $register_clock_flops $flop]} {
      # lockup latch on reg_clk, open while it is low, so that the first core
      # flop takes the last register port bit half a period late
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_$latches\_q"]
      [$latch findITerm Q] connect $previous_net
      incr latches
    }
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    set previous $flop
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port connect $previous_net
  remove_unloaded $old_net
}

puts "scan stitch: $chains chains, [llength $register_flops] reg_clk flops, [llength [dict get $domains clk]] clk flops, $latches lockup latches"
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $members $chain]
  puts "scan stitch: chain $chain length [llength $flops] from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
