#!/usr/bin/env python3
"""Tabulate endpoints by path class, from the output of scripts/path_classes.tcl."""
import csv
import re
import statistics
import sys

# first rule that matches the start and end names wins
CLASSES = [
    ("stream-in port", r"^plane_in_|u_stream_in\.", r"."),
    ("stream-out read", r"u_stream_out\.|^plane_out_", r"."),
    ("stream-out read", r".", r"u_stream_out\.|^plane_out_"),
    ("stream-in port", r".", r"u_stream_in\."),
    ("broadcast to lanes", r"u_align\.(taps|tap_)", r"g_lane"),
    ("lane selects", r"u_ctrl\.", r"u_align\."),
    ("alignment network", r".", r"u_align\."),
    ("lanes", r".", r"g_lane"),
    ("update unit", r".", r"u_update\."),
    ("write-data copies", r".", r"u_sram\.macro/wd_in|u_write|write_row"),
    ("bank command and address", r".", r"u_ctrl\.(core_access|core_zero|core_bank|vc_address|sc_address)|g_bank.*\.address_q|u_sram\.macro/(addr|ce|we|w_mask)_in"),
    ("bank read", r"u_sram\.macro/rd_out", r"."),
    ("sequencer", r".", r"u_ctrl\."),
]


def path_class(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    groups = {}
    for row in rows:
        groups.setdefault(path_class(row["start"], row["end"]), []).append(row)
    print(f"{'class':26} {'failing':>9} {'worst ps':>9} {'total ps':>10} {'levels':>6} {'wire %':>6} {'fan-out %':>9} {'max fo':>6}  set by")
    for name, group in sorted(groups.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        slacks = [float(r["slack"]) for r in group]
        failing = [slack for slack in slacks if slack < 0]
        data = sum(float(r["data_ps"]) for r in group) or 1.0
        wire = 100 * sum(float(r["wire_ps"]) for r in group) / data
        fanout = 100 * sum(float(r["fanout_ps"]) for r in group) / data
        levels = statistics.median(int(r["levels"]) for r in group)
        cause = "wire" if wire >= 35 else "fan-out" if fanout >= 25 else "logic depth"
        print(f"{name:26} {len(failing):9d} {min(slacks):9.1f} {sum(failing):10.1f} {levels:6.0f} {wire:6.1f} {fanout:9.1f} "
              f"{max(int(r['max_fanout']) for r in group):6d}  {cause}")
    failing = [float(r["slack"]) for r in rows if float(r["slack"]) < 0]
    print(f"{'all':26} {len(failing):9d} {min(float(r['slack']) for r in rows):9.1f} {sum(failing):10.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
