source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(SLVT_INPUT)
set limit $::env(SLVT_LIMIT_PCT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform/lef/$lef.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
if {![file readable $layout]} {
  puts "FAIL slvt_share: cannot read $layout"
  exit 1
}
if {[string match *.def $layout]} {
  read_def $layout
} else {
  read_verilog $layout
  link_design ewt_tile
}
set block [ord::get_db_block]

# logic cells only: fill, decap and tap cells carry no function
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set flavors {}
set macros 0
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in $physical_types} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  } else {
    dict incr unknown [$master getName]
  }
}

set cells 0
dict for {flavor count} $flavors {
  incr cells $count
}
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
puts "input $layout"
puts "macros $macros, fill, decap and tap cells $physical (not counted)"
foreach flavor {R L SL SRAM} {
  if {[dict exists $flavors $flavor]} {
    puts [format "%-5s %7d" $flavor [dict get $flavors $flavor]]
  }
}
if {[dict size $unknown]} {
  puts "FAIL slvt_share: masters of no known threshold flavor: [dict keys $unknown]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL slvt_share: no standard cells in $layout"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > $limit} {
  puts [format "FAIL slvt_share: %d of %d cells are SLVT, %.2f%% against at most %s%%" $slvt $cells $share $limit]
  exit 1
}
puts [format "PASS slvt_share: %d of %d cells are SLVT, %.2f%% against at most %s%%" $slvt $cells $share $limit]
