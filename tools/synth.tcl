set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)
set_build_cache $::env(SYNTH_CACHE)

# libraries, slow corner; macros last since the first file sets the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)

# registers keep their source names, the scan swap and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register enables of eight bits or more become clock gates of the kind the RTL instantiates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8

# the leakiest flavour counts as larger by this share, which holds the SLVT share down
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# units keep their borders, so that the layout can find their cells by name
if {$::env(SYNTH_KEEP_MODULES) ne ""} { set_keep_hierarchy -in_place $::env(SYNTH_KEEP_MODULES) }
set_flatten_separator .

set files {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $name=$value }
read_rtl -top $top {*}$parameters {*}$files
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results
report_estimate -path_count 20 > $out/synth_estimate.rpt
report_cell_usage > $out/synth_cells.rpt
report_design_area
write_register_record $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
