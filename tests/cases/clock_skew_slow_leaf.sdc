# one leaf buffer of the core clock tree replaced by a delay cell
foreach sink [all_registers -clock [get_clocks clk] -clock_pins] {
  set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[string match BUF* [get_property $cell ref_name]]} {
    replace_cell $cell HB4xp67_ASAP7_75t_R
    puts "slowed leaf buffer [get_full_name $cell]"
    break
  }
}
