lassign $argv snapshot_file replica_patterns
set outputs {plane_in_tready plane_out_tvalid plane_out_tlast reg_ack scan_out}

proc fail {message} {
  puts "FAIL reset_x_snapshot: $message"
  exit 1
}

if {$snapshot_file eq "" || $replica_patterns eq ""} {
  fail "usage: reset_x_snapshot.tcl SNAPSHOT.vcd {REPLICA_PATTERN ...}"
}
if {![file readable $snapshot_file]} {
  fail "no snapshot $snapshot_file"
}

# declarations: identifier code of every variable, by scope
set scope {}
set declarations {}
set scope_vars [dict create]
set values [dict create]
set section header
set input [open $snapshot_file]
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} {
    continue
  }
  set first [lindex $words 0]
  if {$section eq "header"} {
    switch -- $first {
      {$scope} {
        lappend scope [lindex $words 2]
      }
      {$upscope} {
        set scope [lrange $scope 0 end-1]
      }
      {$var} {
        set code [lindex $words 3]
        set name [lindex $words 4]
        lappend declarations [list $scope $name $code]
        dict lappend scope_vars [join $scope /] $name $code
      }
      {$enddefinitions} {
        set section body
      }
    }
    continue
  }
  if {$first eq {$dumpvars}} {
    set section values
    set words [lrange $words 1 end]
  }
  if {$section ne "values"} {
    continue
  }
  foreach word $words {
    if {$word eq {$end}} {
      set section done
      break
    }
  }
  if {$section eq "done"} {
    break
  }
  if {[regexp {^([bBrR])(\S+)\s+(\S+)} $line -> kind value code]} {
    dict set values $code [string tolower $value]
  } elseif {[regexp {^([01xXzZ])(\S+)$} $first -> value code]} {
    dict set values $code [string tolower $value]
  }
}
close $input
if {$section ne "done"} {
  fail "$snapshot_file has no complete value dump (section $section)"
}

proc value_of {code} {
  if {![dict exists $::values $code]} {
    fail "no value for identifier $code"
  }
  dict get $::values $code
}
set unknown {}
proc judge {kind path code} {
  set value [value_of $code]
  dict incr ::checked $kind
  if {[regexp {[xz]} $value]} {
    lappend ::unknown "$kind $path = $value"
  }
}
set checked [dict create]

# control outputs at the design's top
set top_scope {}
dict for {path vars} $scope_vars {
  if {[lindex [split $path /] end] eq "dut" && [llength [split $path /]] <= 2} {
    set top_scope $path
  }
}
if {$top_scope eq ""} {
  fail "no scope dut in $snapshot_file"
}
set top_vars [dict get $scope_vars $top_scope]
foreach output $outputs {
  set index [lsearch -exact $top_vars $output]
  if {$index < 0 || $index % 2} {
    fail "output $output is not in the snapshot"
  }
  judge output $top_scope/$output [lindex $top_vars [expr {$index + 1}]]
}

# clock gate enables: every instance with the pins of an integrated clock gate
dict for {path vars} $scope_vars {
  set names [dict keys $vars]
  if {"CLK" in $names && "ENA" in $names && "GCLK" in $names} {
    judge clock_gate_enable $path/ENA [dict get $vars ENA]
  }
}

# freeze replicas: variables of that name, or the outputs of flops of that name
foreach declaration $declarations {
  lassign $declaration path name code
  set parent [lindex $path end]
  foreach pattern $replica_patterns {
    if {[string match $pattern $name] || ([string match $pattern $parent] && $name in {Q QN})} {
      judge freeze_replica [join $path /]/$name $code
      break
    }
  }
}

foreach kind {output clock_gate_enable freeze_replica} {
  set count [expr {[dict exists $checked $kind] ? [dict get $checked $kind] : 0}]
  puts [format "%-18s %6d checked" $kind $count]
  if {$count == 0} {
    lappend unknown "$kind none found"
  }
}
if {[llength $unknown]} {
  foreach item [lrange $unknown 0 29] {
    puts "  $item"
  }
  fail "[llength $unknown] unknown or missing after reset"
}
puts "PASS reset_x_snapshot: every control output, freeze replica and clock gate enable is known"
