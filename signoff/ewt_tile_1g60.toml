include = ["signoff/ewt_tile.limits.toml", "signoff/ewt_tile_common.toml"]
name = "ewt_tile-1g60"

# The 1.60 GHz grade of the same layout, with the core clock at 625 ps. Its design file is made from
# design.json by scripts/grade_design.py (make grade-designs), so that power and drop are taken at
# this clock.
design = "designs/ewt_tile_1g60.json"

# streaming window, the first plane-out beat plus a period to the last minus a period (make stream-activity at 0.625 ns)
[power]
workload = "test=workload"
from_ns = 32765.779
to_ns = 57488.397

# the project's power target at 1.60 GHz, on the streaming window of the power table above
[[goal]]
figure = "power_mw"
max = 130.0

[[mode]]
name = "func"
sdc = ["constraints/ewt_tile.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/ewt_tile.sdc"]
vars = { SDC_MODE = "shift", CORE_PERIOD = "625" }

[[goal]]
figure = "period_ns"
max = 0.625

[[fault]]
name = "sourced_handoff_constraints_1g60"
build = '''sed -i '1a source constraints/ewt_tile.sdc' build/ewt_tile/views/ewt_tile_1g60_func.sdc'''
command = "make check-handoff"
says = "FAIL standalone: func constraints ewt_tile_1g60_func.sdc reach outside the hand-off set"
needs = ["build/ewt_tile/views/ewt_tile.v", "build/ewt_tile/views/ewt_tile.spef", "build/ewt_tile/views/ewt_tile_1g60_func.sdc",
         "build/ewt_tile/views/ewt_tile_1g60_shift.sdc", "build/ewt_tile/reports/6_final_1g60.rpt",
         "build/ewt_tile/reports/6_final_1g60_shift.rpt", "build/ewt_tile/views/ewt_tile_func.sdc",
         "build/ewt_tile/views/ewt_tile_shift.sdc", "build/ewt_tile/reports/6_final.rpt", "build/ewt_tile/reports/6_final_shift.rpt",
         "build/ewt_tile/views/ewt_tile_shift_slow.lib", "build/ewt_tile/views/ewt_tile_shift_fast.lib"]

# this grade's design file and constraints, by mode
[[rebuilt]]
committed = "designs/ewt_tile_1g60.json"
built = "build/designs/ewt_tile_1g60.json"

[[rebuilt]]
committed = "views/ewt_tile_1g60_func.sdc"
built = "build/ewt_tile/views/ewt_tile_1g60_func.sdc"

[[rebuilt]]
committed = "views/ewt_tile_1g60_shift.sdc"
built = "build/ewt_tile/views/ewt_tile_1g60_shift.sdc"
