#!/usr/bin/env python3
"""Build and check the fixed per-group read schedule and write rtl/group_schedule.sv."""

import argparse
import sys

# derivative types in consumption order: side, field read, axis, forward, unit, set, slot
# unit V: velocity (slot = axis), N: normal stress (slot = axis), H: shear (set, slot 0 = Dp, 1 = Dq)
TYPES = [
    ("V", 3, 0, 1, "V", 0, 0),
    ("V", 8, 1, 0, "V", 0, 1),
    ("V", 7, 2, 0, "V", 0, 2),
    ("S", 0, 0, 0, "N", 0, 0),
    ("S", 1, 1, 0, "N", 0, 1),
    ("S", 2, 2, 0, "N", 0, 2),
    ("V", 8, 0, 0, "V", 0, 0),
    ("V", 4, 1, 1, "V", 0, 1),
    ("V", 6, 2, 0, "V", 0, 2),
    ("S", 2, 0, 1, "H", 0, 0),
    ("S", 0, 1, 1, "H", 1, 1),
    ("S", 0, 2, 1, "H", 0, 1),
    ("V", 7, 0, 0, "V", 0, 0),
    ("V", 6, 1, 0, "V", 0, 1),
    ("V", 5, 2, 1, "V", 0, 2),
    ("S", 1, 0, 1, "H", 1, 0),
    ("S", 2, 1, 1, "H", 0, 0),
    ("S", 1, 2, 1, "H", 0, 1),
]

# results: name, unit, field written, types
RESULTS = [
    ("vx", "V", 0, [0, 1, 2]),
    ("N", "N", 3, [3, 4, 5]),
    ("vy", "V", 1, [6, 7, 8]),
    ("sxz", "H", 7, [9, 11]),
    ("vz", "V", 2, [12, 13, 14]),
    ("sxy", "H", 8, [10, 15]),
    ("syz", "H", 6, [16, 17]),
]

READ_LATENCY = 6      # table cycle to tap buffer or old-word register visible
DEPTH_LATENCY = 5     # table cycle to depth buffer visible, without the read register at the hub
LANE_LATENCY = 12
BROADCAST = 1         # selection cycle to lane input
INDEX_TO_COEF = 6     # index read cycle to first coefficient visible
WRITE_MARGIN = 2       # free port cycles beyond the write-backs of one group
UPDATE_LATENCY = {"V": 12, "N": 12, "H": 9}


def buffer_of(t):
    side, _, axis, _, _, _, _ = TYPES[t]
    if axis == 2:
        return "Z"
    return ("X" if axis == 0 else "Y") + side


def words_of(t):
    axis = TYPES[t][2]
    return {0: 3, 1: 8, 2: 1}[axis]


def old_register(field):
    if field <= 2:
        return "OV"
    return "O%d" % field


class Failure(Exception):
    pass


def consumption(lanes):
    """Cycle ranges of every type and the cycle of every (type, cell)."""
    cells = {}
    for n in range(144):
        c = n // lanes
        cells[(n // 8, n % 8)] = c
    first = {t: min(cells[(t, k)] for k in range(8)) for t in range(18)}
    last = {t: max(cells[(t, k)] for k in range(8)) for t in range(18)}
    return cells, first, last


def drains(lanes, period, delay, frames=6):
    """Drain start per (frame, result) in absolute time, with one drain at a time per unit."""
    cells, _, _ = consumption(lanes)
    busy_until = {"V": -10**9, "N": -10**9, "H": -10**9}
    starts = {}
    for f in range(frames):
        events = []
        for name, unit, _, types in RESULTS:
            last_type = max(types)
            ready = f * period + delay + cells[(last_type, 0)] + BROADCAST + LANE_LATENCY + 1
            events.append((ready, name, unit))
        events.sort()
        for ready, name, unit in events:
            start = max(ready, busy_until[unit])
            length = 24 if unit == "N" else 8
            busy_until[unit] = start + length
            starts[(f, name)] = start
    return starts


def drain_reads(name, start):
    """Absolute read cycle of every cell of a drain."""
    if name == "N":
        return {k: (start + 3 * k, start + 3 * k + 2) for k in range(8)}
    return {k: (start + k, start + k) for k in range(8)}


def build(lanes, period, delay, material):
    cells, first, last = consumption(lanes)
    starts = drains(lanes, period, delay)
    frame = 3
    base = frame * period

    # read operations of one frame: (name, port, release, deadline, payload)
    ops = []
    previous_use = {}
    # last use of each buffer in the previous frame
    for t in range(18):
        previous_use[buffer_of(t)] = delay + last[t] - period
    for t in range(18):
        b = buffer_of(t)
        latency = DEPTH_LATENCY if b == "Z" else READ_LATENCY
        release = previous_use[b] - (latency - 1)
        deadline = delay + first[t] - latency
        port = "Z" if b == "Z" else TYPES[t][0]
        for w in range(words_of(t)):
            ops.append(("type%d.w%d" % (t, w), port, release, deadline, ("window", t, w)))
        previous_use[b] = delay + last[t]

    # old words: register lifetimes from drains
    old_uses = {}
    for name, unit, field, _ in RESULTS:
        fields = [3, 4, 5] if unit == "N" else [field]
        for fld in fields:
            reads = drain_reads(name, starts[(frame, name)] - base)
            previous = drain_reads(name, starts[(frame - 1, name)] - base)
            old_uses.setdefault(old_register(fld), []).append(
                (min(a for a, _ in reads.values()), max(b for _, b in reads.values()),
                 max(b for _, b in previous.values()), fld, name))
    for reg, uses in old_uses.items():
        uses.sort()
        for i, (use_first, use_last, prev_last, fld, name) in enumerate(uses):
            if i == 0:
                before = max(u[1] for u in uses) - period
            else:
                before = uses[i - 1][1]
            release = before - (READ_LATENCY - 1)
            deadline = use_first - READ_LATENCY
            port = "V" if fld <= 2 else "S"
            ops.append(("old%d" % fld, port, release, deadline, ("old", fld, 0)))

    # list scheduling, earliest deadline first
    table = [dict() for _ in range(period)]
    pending = sorted(ops, key=lambda o: (o[3], o[0]))
    placed = {}
    for r in range(period):
        for op in list(pending):
            name, port, release, deadline, payload = op
            if release > r:
                continue
            if r > deadline:
                raise Failure("%s missed its deadline %d" % (name, deadline))
            ports = ["V", "S"] if port == "Z" else [port]
            if any(p in table[r] for p in ports):
                continue
            for p in ports:
                table[r][p] = payload
            placed[name] = r
            pending.remove(op)
    if pending:
        raise Failure("unplaced: %s" % ", ".join(o[0] for o in pending))

    # material: coefficients of each cell must be loaded after the last use by the
    # previous frame and before the first use by this one
    coef_uses = {"V": {}, "S": {}}
    for name, unit, field, _ in RESULTS:
        side = "V" if unit == "V" else "S"
        for f in (frame - 1, frame):
            for k, (a, b) in drain_reads(name, starts[(f, name)] - base).items():
                coef_uses[side].setdefault((f, k), []).append((a, b))
    for side, offset in (("V", 0), ("S", 8)):
        for k in range(8):
            visible = material + INDEX_TO_COEF + offset + k
            prev_last = max(b for a, b in coef_uses[side][(frame - 1, k)])
            this_first = min(a for a, b in coef_uses[side][(frame, k)])
            if not prev_last < visible <= this_first:
                raise Failure("material %s cell %d at %d, needs (%d, %d]" % (side, k, visible, prev_last, this_first))
    if material < 0 or material + 2 + 16 > period:
        raise Failure("material reads outside the frame")

    # gather buffers: next writer of each entry comes after the last drain read
    gather_writes = {}
    for f in range(1, 6):
        for name, unit, field, types in RESULTS:
            for t in types:
                key = (unit, TYPES[t][5], TYPES[t][6])
                for k in range(8):
                    w = f * period + delay + cells[(t, k)] + BROADCAST + LANE_LATENCY + 1
                    gather_writes.setdefault((key, k), []).append((w, f, name))
    for f in range(1, 5):
        for name, unit, field, types in RESULTS:
            reads = drain_reads(name, starts[(f, name)])
            for t in types:
                key = (unit, TYPES[t][5], TYPES[t][6])
                for k in range(8):
                    mine = [w for w, ff, nn in gather_writes[(key, k)] if ff == f and nn == name][0]
                    if mine > reads[k][0]:
                        raise Failure("%s cell %d drained before its D" % (name, k))
                    later = [w for w, ff, nn in gather_writes[(key, k)] if w > mine]
                    if later and min(later) <= reads[k][1]:
                        raise Failure("gather %s cell %d overwritten before drain of %s" % (key, k, name))

    v_free = sum(1 for r in range(period) if "V" not in table[r])
    s_free = sum(1 for r in range(period) if "S" not in table[r])
    if v_free < 3 + WRITE_MARGIN or s_free < 6 + WRITE_MARGIN:
        raise Failure("too few free cycles for write-back")
    return table, placed, starts


def free_cycles(table, period):
    v = sum(1 for r in range(period) if "V" not in table[r])
    s = sum(1 for r in range(period) if "S" not in table[r])
    z = sum(1 for r in range(period) if table[r].get("V", (None,))[0] == "window" and buffer_of(table[r]["V"][1]) == "Z")
    return v, s, z


def search(lanes):
    cons = 144 // lanes
    for period in range(cons, cons + 24):
        for delay in range(min(READ_LATENCY, DEPTH_LATENCY), 40):
            for material in range(0, period):
                try:
                    table, placed, starts = build(lanes, period, delay, material)
                except Failure:
                    continue
                return period, delay, material, table, placed, starts
    raise SystemExit("no schedule for LANES = %d" % lanes)


def entry(payload):
    if payload is None:
        return "10'd0"
    kind, a, w = payload
    if kind == "window":
        return "{1'b1, 1'b0, 5'd%d, 3'd%d}" % (a, w)
    return "{1'b1, 1'b1, 5'd%d, 3'd0}" % a


def emit(results, path):
    lines = [
        "// Generated by scripts/group_schedule.py, which also checks the schedule.",
        "// Change the script and run it again rather than editing this file.",
        "module group_schedule #(",
        "  parameter int LANES = 2",
        ") (",
        "  input  logic [7:0] cycle,",
        "  output logic [7:0] frame_last,",
        "  output logic [7:0] consume_delay,",
        "  output logic [7:0] material_cycle,",
        "  output logic [9:0] velocity_op,",
        "  output logic [9:0] stress_op,",
        "  output logic       depth_op",
        ");",
        "",
        "  // an op is {valid, old word, type or field, word}, and a depth read takes both ports",
    ]
    for index, lanes in enumerate((1, 2, 3)):
        period, delay, material, table, placed, starts = results[lanes]
        head = "if" if index == 0 else "end else if"
        lines.append("  %s (LANES == %d) begin : g_lanes_%d" % (head, lanes, lanes))
        lines.append("    assign frame_last = 8'd%d;" % (period - 1))
        lines.append("    assign consume_delay = 8'd%d;" % delay)
        lines.append("    assign material_cycle = 8'd%d;" % material)
        lines.append("")
        lines.append("    always_comb begin")
        lines.append("      velocity_op = 10'd0;")
        lines.append("      stress_op = 10'd0;")
        lines.append("      depth_op = 1'b0;")
        lines.append("      case (cycle)")
        for r in range(period):
            ops = table[r]
            if not ops:
                continue
            lines.append("        8'd%d: begin" % r)
            v = ops.get("V")
            s = ops.get("S")
            if v is not None and v is s:
                lines.append("          depth_op = 1'b1;")
                lines.append("          velocity_op = %s;" % entry(v))
            else:
                if v is not None:
                    lines.append("          velocity_op = %s;" % entry(v))
                if s is not None:
                    lines.append("          stress_op = %s;" % entry(s))
            lines.append("        end")
        lines.append("        default: begin")
        lines.append("        end")
        lines.append("      endcase")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def emit_types(path):
    result_of = {}
    for name, unit, field, types in RESULTS:
        for t in types:
            result_of[t] = (field, t == max(types))
    units = {"V": 0, "N": 1, "H": 2}
    lines = [
        "// Generated by scripts/group_schedule.py, which also checks the schedule.",
        "// Change the script and run it again rather than editing this file.",
        "module derivative_type (",
        "  input  logic [4:0] kind,",
        "  output logic       stress,",
        "  output logic [3:0] field,",
        "  output logic [1:0] axis,",
        "  output logic       forward,",
        "  output logic [1:0] unit,",
        "  output logic       set,",
        "  output logic [1:0] slot,",
        "  output logic [3:0] result,",
        "  output logic       last",
        ");",
        "",
        "  // unit 0 velocity, 1 normal stress, 2 shear stress",
        "  always_comb begin",
        "    stress = 1'b0;",
        "    field = 4'd0;",
        "    axis = 2'd0;",
        "    forward = 1'b0;",
        "    unit = 2'd0;",
        "    set = 1'b0;",
        "    slot = 2'd0;",
        "    result = 4'd0;",
        "    last = 1'b0;",
        "    case (kind)",
    ]
    for t, (side, field, axis, forward, unit, group, slot) in enumerate(TYPES):
        rfield, last = result_of[t]
        lines.append("      5'd%d: begin" % t)
        lines.append("        stress = 1'b%d;" % (side == "S"))
        lines.append("        field = 4'd%d;" % field)
        lines.append("        axis = 2'd%d;" % axis)
        lines.append("        forward = 1'b%d;" % forward)
        lines.append("        unit = 2'd%d;" % units[unit])
        lines.append("        set = 1'b%d;" % group)
        lines.append("        slot = 2'd%d;" % slot)
        lines.append("        result = 4'd%d;" % rfield)
        lines.append("        last = 1'b%d;" % last)
        lines.append("      end")
    lines += ["      default: begin", "      end", "    endcase", "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test():
    """Each check must refuse a schedule that breaks it."""
    global READ_LATENCY, INDEX_TO_COEF, WRITE_MARGIN
    cases = [
        ("reads too late for the first type", dict(lanes=2, period=72, delay=7, material=9), None),
        ("material loaded too late", dict(lanes=2, period=72, delay=12, material=40), None),
        ("frame too short for the writes", dict(lanes=3, period=48, delay=14, material=10), None),
        ("coefficients needed earlier than they arrive", dict(lanes=2, period=72, delay=12, material=9),
         ("INDEX_TO_COEF", 40)),
    ]
    failed = 0
    for name, parameters, override in cases:
        saved = None
        if override:
            saved = globals()[override[0]]
            globals()[override[0]] = override[1]
        try:
            build(**parameters)
            print("NOT REFUSED: " + name)
            failed += 1
        except Failure as reason:
            print("refused: %s (%s)" % (name, reason))
        finally:
            if override:
                globals()[override[0]] = saved
    build(2, 72, 12, 9)
    print("accepted: the LANES = 2 schedule")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=None, help="folder for group_schedule.sv and derivative_type.sv")
    parser.add_argument("--self-test", action="store_true", help="check that bad schedules are refused")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    results = {}
    for lanes in (1, 2, 3):
        period, delay, material, table, placed, starts = search(lanes)
        results[lanes] = (period, delay, material, table, placed, starts)
        v, s, z = free_cycles(table, period)
        frame = 3
        ds = {name: starts[(frame, name)] - frame * period for name, _, _, _ in RESULTS}
        print("LANES %d: frame %d cycles, consumption delay %d, material read at %d" % (lanes, period, delay, material))
        print("  free cycles: velocity port %d, stress port %d, depth reads %d" % (v, s, z))
        print("  drain starts: %s" % ", ".join("%s %d" % kv for kv in ds.items()))
    if args.out:
        emit(results, args.out + "/group_schedule.sv")
        emit_types(args.out + "/derivative_type.sv")


if __name__ == "__main__":
    sys.exit(main())
