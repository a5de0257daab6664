# hold slack of each stream input at one corner, for the run records and the integration notes
set check_name stream_hold
source checks/load_corner.tcl

set worst ""
foreach port [get_ports -quiet {plane_in_tdata* plane_in_tvalid plane_in_tlast plane_out_tready}] {
  set ends [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    puts "FAIL stream_hold: no hold path from [get_full_name $port]"
    exit 1
  }
  set slack [get_property [lindex $ends 0] slack]
  set name [regsub {\[[0-9]+\]} [get_full_name $port] {}]
  if {![info exists by_bus($name)] || $slack < $by_bus($name)} {
    set by_bus($name) $slack
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
foreach name [lsort [array names by_bus]] {
  puts [format "  %-18s %8.1f ps" $name $by_bus($name)]
}
puts [format "PASS stream_hold: worst stream input hold slack %.1f ps at %s, mode %s" $worst $corner $mode]
