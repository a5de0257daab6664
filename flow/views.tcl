source flow/setup.tcl
load_stage 6_final

# The rectangles of the die's outline, in um: horizontal slabs between the outline's corners, each cut
# where the outline's vertical edges cross it, and slabs of equal extent joined.
proc die_rectangles {} {
  set points [lmap point [[[ord::get_db_block] getDieAreaPolygon] getPoints] { lmap value $point { expr {$value / 1000.0} } }]
  set count [llength $points]
  set edges {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $y0 != $y1} { lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
  }
  set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
  set rectangles {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings [lsort -real [lmap edge $edges {
      lassign $edge x low high
      if {$low < $middle && $middle < $high} { set x } else continue
    }]]
    foreach {west east} $crossings {
      set last [lindex $rectangles end]
      if {[llength $last] && [lindex $last 0] == $west && [lindex $last 2] == $east && [lindex $last 3] == $bottom} {
        lset rectangles end 3 $top
      } else {
        lappend rectangles [list $west $bottom $east $top]
      }
    }
  }
  return $rectangles
}

# The abstract blocks each layer in use over the die's bounding square. The die is an L whose notch
# belongs to the router, so each such obstruction is cut to the rectangles of the L.
proc cut_obstructions_to_die {path} {
  set box [[ord::get_db_block] getDieArea]
  set square [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }]
  set rectangles [die_rectangles]
  set handle [open $path]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set cut 0
  set out {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1] &&
        [string is double $x0] && [string is double $y0] && [string is double $x1] && [string is double $y1] &&
        abs($x0 - [lindex $square 0]) < 1e-6 && abs($y0 - [lindex $square 1]) < 1e-6 &&
        abs($x1 - [lindex $square 2]) < 1e-6 && abs($y1 - [lindex $square 3]) < 1e-6} {
      foreach rectangle $rectangles { lappend out "${indent}RECT  [join [lmap value $rectangle { format %g $value }] { }] ;" }
      incr cut
    } else {
      lappend out $line
    }
  }
  if {!$cut} { error "views: no obstruction over the die's bounding square in $path" }
  set handle [open $path w]
  puts $handle [join $out "\n"]
  close $handle
  puts "views: $cut obstructions cut to the [llength $rectangles] rectangles of the die"
}
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]

if {$corner ne ""} {
  # a timing model of one mode, functional unless named, with this corner's libraries alone
  set view [join [concat $mode $corner] _]
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
  write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$view $results/6_final_$view.lib
} elseif {$mode ne ""} {
  # the constraints of another mode for each speed grade, written with that mode's final timing
  set ::env(SDC_MODE) $mode
  read_spef $results/6_final.spef
  foreach {suffix period} [speed_grades] {
    set ::env(CORE_PERIOD) $period
    read_constraints 1 0
    report_stage 6_final${suffix}_$mode
    write_sdc -no_timestamp $results/6_final${suffix}_$mode.sdc
  }
} else {
  write_abstract_lef -bloat_occupied_layers $results/6_final.lef
  cut_obstructions_to_die $results/6_final.lef
}
