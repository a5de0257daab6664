#!/usr/bin/env python3
"""Write the design file of a speed grade: design.json with the core clock at the grade's period in ps."""

import json
import sys

source, period_ps, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
period_ns = period_ps / 1000

with open(source) as handle:
    design = json.load(handle)

core = design["clocks"][0]
if core["port"] != "clk":
    raise SystemExit("grade_design: the first clock of %s is %s, not clk" % (source, core["port"]))
core["period_ns"] = period_ns
core["target_ns"] = period_ns

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
