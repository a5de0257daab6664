#!/usr/bin/env python3
"""Sum the power check's instances.tsv by unit, in mW, one column per run (a sign-off output folder)."""

import argparse
import csv
import re
import sys
from pathlib import Path

UNITS = ["u_align", "g_lane[0]", "g_lane[1]", "u_update", "g_bank[*]", "g_row[*]", "u_ctrl",
         "u_stream_in", "u_stream_out", "u_reg_port", "u_reset, u_reg_reset"]
CLOCK_ROWS = ["clock gates", "clock tree buffers"]
TOP_ROW = "top level"


# Macros go by kind, clock gates and tree buffers apart from their units, and cells with no unit in
# their name (repair, hold and port buffers) to the top level. The macros' stated power, which the
# check adds on top, is not in the file.
def unit_of(name, cell):
    if cell.startswith("fakeram"):
        return f"macros {cell}"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf"):
        return "clock tree buffers"
    match = re.match(r"([A-Za-z0-9_]+)(\[\d+\])?[./]", name)
    if not match:
        return TOP_ROW
    head, index = match.group(1), match.group(2) or ""
    if head in ("g_bank", "g_row"):
        return f"{head}[*]"
    if head == "g_lane":
        return f"g_lane{index}"
    if head in ("u_reset", "u_reg_reset"):
        return "u_reset, u_reg_reset"
    return head if head in UNITS else TOP_ROW


def read_run(path):
    path = Path(path)
    if path.is_dir():
        path = path / "power" / "instances.tsv"
    sums = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            unit = unit_of(row["instance"], row["cell"])
            parts = sums.setdefault(unit, [0.0, 0.0, 0.0, 0.0])
            for k, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
                parts[k] += float(row[key]) * 1000.0
    return sums


def label_of(path):
    path = Path(path)
    if path.is_file():
        path = path.parent.parent
    return path.name


def table(header, rows):
    widths = [max(len(str(line[k])) for line in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for line in rows:
        lines.append("  ".join(str(v).ljust(w) if k == 0 else str(v).rjust(w)
                               for k, (v, w) in enumerate(zip(line, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="power by unit from the power check's instances.tsv")
    parser.add_argument("--kinds", action="store_true", help="internal, switching and leakage columns")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    runs = [(label_of(path), read_run(path)) for path in args.runs]
    macros = sorted({unit for _, sums in runs for unit in sums if unit.startswith("macros")})
    order = UNITS + CLOCK_ROWS + macros + [TOP_ROW]

    header = ["unit"]
    for label, _ in runs:
        header += [f"{label} int", f"{label} sw", f"{label} leak", f"{label} total"] if args.kinds else [label]
    picks = (0, 1, 2, 3) if args.kinds else (3,)

    rows = []
    totals = [0.0] * (len(runs) * len(picks))
    for unit in order:
        line = [unit]
        for r, (_, sums) in enumerate(runs):
            parts = sums.get(unit, [0.0] * 4)
            for p, k in enumerate(picks):
                line.append(f"{parts[k]:.2f}")
                totals[r * len(picks) + p] += parts[k]
        rows.append(line)
    rows.append(["sum"] + [f"{value:.2f}" for value in totals])
    print(table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
