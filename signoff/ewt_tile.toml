include = ["signoff/ewt_tile.limits.toml", "signoff/ewt_tile_common.toml"]
design = "design.json"

# The specification's grade, 1.40 GHz. The faster grade times the same layout in ewt_tile_1g60.toml.

# streaming window, the first plane-out beat plus a period to the last minus a period (make stream-activity at 0.714 ns)
[power]
workload = "test=workload"
from_ns = 33441.261
to_ns = 61647.117

# the project's power target at 1.40 GHz, on the streaming window of the power table above
[[goal]]
figure = "power_mw"
max = 120.0

[[mode]]
name = "func"
sdc = ["constraints/ewt_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ewt_tile.sdc"]
vars = { SDC_MODE = "shift" }

[[fault]]
name = "turned_window_macro"
build = '''sed -i '0,/fakeram_256x128 .* FN ;/s/\(fakeram_256x128 .*\) FN ;/\1 N ;/' build/ewt_tile/results/3_place.def'''
command = "make check-floorplan"
says = "FAIL window_banks"
needs = ["build/ewt_tile/results/3_place.def", "build/ewt_tile/synth/synth.v"]

[[fault]]
name = "sourced_handoff_constraints"
build = '''sed -i '1a source constraints/ewt_tile.sdc' build/ewt_tile/views/ewt_tile_func.sdc'''
command = "make check-handoff"
says = "FAIL standalone: func constraints ewt_tile_func.sdc reach outside the hand-off set"
needs = ["build/ewt_tile/views/ewt_tile.v", "build/ewt_tile/views/ewt_tile.spef", "build/ewt_tile/views/ewt_tile_func.sdc",
         "build/ewt_tile/views/ewt_tile_shift.sdc", "build/ewt_tile/reports/6_final.rpt", "build/ewt_tile/reports/6_final_shift.rpt",
         "build/ewt_tile/views/ewt_tile_shift_slow.lib", "build/ewt_tile/views/ewt_tile_shift_fast.lib"]

[[fault]]
name = "open_scan_input"
build = '''sed -i '0,/[.]SI(/s/[.]SI([^)]*)/.SI()/' build/ewt_tile/results/6_final.v'''
command = "make scan-sim SCAN_SIM_DIR=build/scan_sim_fault"
says = "SCAN FAIL"
needs = ["build/ewt_tile/results/6_final.v"]

# the text views that integration reads, committed in views/ and built by make views
[[rebuilt]]
committed = "views/*.lef"
built = "build/ewt_tile/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/ewt_tile/views/*.lib"

[[rebuilt]]
committed = "views/*.v"
built = "build/ewt_tile/views/*.v"

# the constraints of this grade, by mode
[[rebuilt]]
committed = "views/ewt_tile_func.sdc"
built = "build/ewt_tile/views/ewt_tile_func.sdc"

[[rebuilt]]
committed = "views/ewt_tile_shift.sdc"
built = "build/ewt_tile/views/ewt_tile_shift.sdc"
