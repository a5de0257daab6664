"""Port timing of the hand-off Liberty views, against the port budgets.

usage: port_arcs.py SLOW.lib FAST.lib MEAN_CLK_SS MEAN_CLK_FF MEAN_REG_SS MEAN_REG_FF [CLK_PERIOD ...]

Each arc is read at a clock transition of 20 ps, an input transition of 10 ps
and an output load of 5 fF (the functional constraints' stream load), by
linear interpolation in the model's tables. The arcs count from the tile's
clock pin; the budgets count from the mean clock arrival at the port
registers (MEAN_*, in ps), and the late margins are given at each core
period (CLK_PERIOD in ps, 714 if none is given), so each margin is:

    input setup   period - budget - mean - setup
    input hold    mean - hold                      (minimum input delay 0)
    output late   period - budget + mean - late clock-to-output
    output early  early clock-to-output - mean     (minimum output delay 0)

Uncertainty and the derates of the constraints are not in the arcs. Prints
an RST table per corner, buses folded to their worst bit.
"""
import bisect
import collections
import re
import sys

CLOCKS = {"clk": (714.0, 250.0), "reg_clk": (10000.0, 5000.0)}
CLOCK_TRANSITION = 20.0
INPUT_TRANSITION = 10.0
LOAD = 5.0


def blocks(text, pattern):
    """(name, body) of each brace block whose head matches pattern."""
    for match in re.finditer(pattern, text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1) if match.groups() else "", text[match.end():index]


def interpolate(xs, values, x):
    k = max(1, min(len(xs) - 1, bisect.bisect_left(xs, x)))
    x0, x1, v0, v1 = xs[k - 1], xs[k], values[k - 1], values[k]
    return v0 + (v1 - v0) * (x - x0) / (x1 - x0)


def read(path):
    text = open(path).read()
    templates = {}
    for name, body in blocks(text, r"lu_table_template\((\w+)\)\s*\{"):
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [[float(v) for v in i.split(",")] for i in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = list(zip(variables, indices))
    ports = collections.defaultdict(lambda: collections.defaultdict(list))
    for pin, body in blocks(text, r'\n    pin\("([^"]+)"\) \{'):
        bus = re.sub(r"\[\d+\]", "", pin)
        for _, arc in blocks(body, r"timing\(\) \{()"):
            kind = re.search(r"timing_type : (\w+);", arc).group(1)
            related = re.search(r'related_pin : "(\w+)"', arc)
            if kind not in ("setup_rising", "hold_rising", "rising_edge") or not related:
                continue
            if kind == "rising_edge":
                kind = "early" if "sdf_cond" in arc else "late"
                tables = ("cell_rise", "cell_fall")
            else:
                tables = ("rise_constraint", "fall_constraint")
            for table in tables:
                match = re.search(table + r"\((\w+)\) \{\s*values\((.*?)\);", arc, re.S)
                if not match:
                    continue
                axes = templates[match.group(1)]
                rows = [[float(v) for v in r.split(",")] for r in re.findall(r'"([^"]*)"', match.group(2))]
                point = {"related_pin_transition": CLOCK_TRANSITION, "input_net_transition": CLOCK_TRANSITION,
                         "constrained_pin_transition": INPUT_TRANSITION, "total_output_net_capacitance": LOAD}
                if len(axes) == 1:
                    value = interpolate(axes[0][1], rows[0], point[axes[0][0]])
                else:
                    column = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
                    value = interpolate(axes[0][1], column, point[axes[0][0]])
                ports[(bus, related.group(1))][kind].append(value)
    return ports


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    means = {("slow", "clk"): float(sys.argv[3]), ("fast", "clk"): float(sys.argv[4]),
             ("slow", "reg_clk"): float(sys.argv[5]), ("fast", "reg_clk"): float(sys.argv[6])}
    core_periods = [float(value) for value in sys.argv[7:]] or [CLOCKS["clk"][0]]
    for corner, label, path in (("slow", "SS", sys.argv[1]), ("fast", "FF", sys.argv[2])):
        ports = read(path)
        rows = []
        for (bus, clock), arcs in sorted(ports.items()):
            if clock not in CLOCKS:
                continue
            period, budget = CLOCKS[clock]
            periods = core_periods if clock == "clk" else [period] * len(core_periods)
            mean = means[(corner, clock)]
            if "late" in arcs:
                late, early = max(arcs["late"]), min(arcs["early"])
                rows.append((bus, clock, "clock to output", f"{early:.1f} to {late:.1f}",
                             *[f"{each - budget + mean - late:.1f}" for each in periods], f"{early - mean:.1f}"))
            if "setup_rising" in arcs:
                setup = max(arcs["setup_rising"])
                hold = max(arcs["hold_rising"]) if "hold_rising" in arcs else None
                rows.append((bus, clock, "setup / hold",
                             f"{setup:.1f} / {hold:.1f}" if hold is not None else f"{setup:.1f} / none",
                             *[f"{each - budget - mean - setup:.1f}" for each in periods],
                             f"{mean - hold:.1f}" if hold is not None else "none"))
        late_heads = ["late margin"] if len(core_periods) == 1 else [f"late at {each:.0f}" for each in core_periods]
        head = ("port", "clock", "arc", f"{label} (ps)", *late_heads, "early margin")
        widths = [max(len(str(r[i])) for r in rows + [head]) for i in range(len(head))]
        rule = "  ".join("=" * w for w in widths)
        print(rule)
        print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
        print(rule)
        print()


if __name__ == "__main__":
    main()
