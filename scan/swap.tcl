set block [ord::get_db_block]
set db [ord::get_db]

# scan twins of the plain flops, in every threshold flavor
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size flavor]} {
      set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
      if {$twin eq "NULL"} {
        error "scan swap: no scan twin SDFHx${size}_ASAP7_75t_$flavor"
      }
      set scan_master([$master getName]) $twin
    }
  }
}

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the block has no port scan_en"
}
set scan_enable_net [$scan_enable getNet]

# swap by hand, since the scan flop has more pins than its plain twin
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set plain [$master getName]
  if {![info exists scan_master($plain)]} {
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
      dict incr left $plain
    }
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach term {CLK D QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL"} {
      error "scan swap: $name has no net on $term"
    }
    dict set nets $term $net
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master($plain) $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  dict for {term net} $nets {
    [$flop findITerm $term] connect $net
  }
  [$flop findITerm SE] connect $scan_enable_net
  incr swapped
}

# clock gates that synthesis inferred have their test enable tied off
proc tie_driven {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} {
      return 0
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && ![string match TIE* [[[$term getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable_net} {
    continue
  }
  if {$net ne "NULL"} {
    if {![tie_driven $net]} {
      error "scan swap: clock gate [$inst getName] has its test enable on [$net getName]"
    }
    $test_enable disconnect
    set loads [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
    if {![llength $loads] && ![llength [$net getBTerms]]} {
      foreach term [$net getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $scan_enable_net
  incr gates
}

puts "scan swap: $swapped flops swapped to their scan twins"
puts "scan swap: $gates clock gates given scan_en as test enable"
dict for {master count} $left {
  error "scan swap: $count flops of $master have no scan twin"
}
if {$swapped == 0} {
  error "scan swap: no flop to swap"
}
