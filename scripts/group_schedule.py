#!/usr/bin/env python3
"""Build and check the fixed per-group read schedule and write rtl/group_schedule.sv."""

import argparse
import os
import re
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
BROADCAST = 1         # selection cycle to lane input
INDEX_TO_COEF = 6     # index read cycle to first coefficient visible
WRITE_MARGIN = 2       # free port cycles beyond the write-backs of one group
RING_FRAMES = 4       # entries of the frame descriptor ring
MAX_LAG = 7           # widest lag that the control's hold counter takes
STEADY_FRAMES = range(2, 6)
SELECT_LEAD = 3       # the control starts a frame's consumption this many cycles before its first selection

RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")


def declared_latency(name, operand_stage=False):
    """LATENCY of an arithmetic module, as its own source declares it."""
    text = open(os.path.join(RTL, name + ".sv")).read()
    match = re.search(r"localparam\s+int\s+LATENCY\s*=\s*OPERAND_STAGE\s*\?\s*(\d+)\s*:\s*(\d+)\s*;", text)
    if match:
        return int(match.group(1 if operand_stage else 2))
    match = re.search(r"localparam\s+int\s+LATENCY\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit("%s.sv declares no LATENCY" % name)
    return int(match.group(1))


def unit_latencies():
    """Lane and update latencies composed from the stage counts of the operators."""
    add = declared_latency("fp_add32")
    product = declared_latency("fp_mul16", operand_stage=True)
    scale = declared_latency("fp_mul16x32")
    rounding = declared_latency("fp_round16")
    lane = product + 3 * add
    update = {
        "V": 3 * add + scale + rounding,
        "N": scale + 3 * add + rounding,
        "H": 2 * add + scale + rounding,
    }
    for module, value in (("deriv_lane", lane), ("upd_velocity", update["V"]),
                          ("upd_normal", update["N"]), ("upd_shear", update["H"])):
        if declared_latency(module) != value:
            raise SystemExit("%s declares LATENCY %d, its operators add up to %d"
                             % (module, declared_latency(module), value))
    return lane, update


LANE_LATENCY, UPDATE_LATENCY = None, None


# stress types that read velocity of plane z + 4
FORWARD_DEPTH = [t for t, (side, field, axis, forward, _, _, _) in enumerate(TYPES)
                 if side == "S" and axis == 2 and forward and field <= 2]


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


def blocks(ops, port):
    """Whether the reads of one table cycle take the macro of a port's own plane."""
    if port not in ops:
        return False
    payload = ops[port]
    if payload is not ops.get("V" if port == "S" else "S"):
        return True
    # A depth read spans eight planes around its own. From the other side's
    # plane it misses the one four planes away in the direction it does not reach.
    side, _, _, forward, _, _, _ = TYPES[payload[1]]
    if side == port:
        return True
    return forward == (port == "V")


def write_backs(lanes, period, table, starts, frames):
    """Replay the write-back of the update unit over back-to-back frames.

    Returns the write cycle of every (frame, word) in absolute time. A word
    waits for its macro's free cycles, and one word is in flight at a time.
    """
    velocity_words = 3 if lanes == 3 else 1
    order = [0, 1, 7, 3, 4, 5, 2, 8, 6] if lanes == 3 else list(range(velocity_words + 6))
    done = []
    for f in range(frames):
        for name, unit, field, _ in RESULTS:
            start = starts[(f, name)]
            if unit == "V":
                word = field if velocity_words == 3 else 0
                done.append((start + 8 + UPDATE_LATENCY["V"], word, f, field))
            elif unit == "N":
                for j in range(3):
                    done.append((start + 22 + j + UPDATE_LATENCY["N"], velocity_words + j, f, 3 + j))
            else:
                done.append((start + 8 + UPDATE_LATENCY["H"], velocity_words + field - 3, f, field))
    done.sort()
    pending = {}
    state = "idle"
    current = None
    written = {}
    end = max(d[0] for d in done) + 8 * period
    position = 0
    for cycle in range(end):
        previous = table[(cycle - 1) % period]
        granted = False
        if state == "request":
            port = "V" if current[3] <= 2 else "S"
            if not blocks(previous, port):
                granted = True
                written[(current[2], current[3])] = cycle
        arrivals = []
        while position < len(done) and done[position][0] == cycle:
            arrivals.append(done[position])
            position += 1
        take = pending and (state == "idle" or granted)
        if take:
            word = min(pending, key=order.index)
            current = pending.pop(word)
            state = "copy"
        elif state == "copy":
            state = "request"
        elif granted:
            state = "idle"
        for arrival in arrivals:
            if arrival[1] in pending:
                raise Failure("write-back word %d overwritten before its write" % arrival[1])
            pending[arrival[1]] = arrival
        if position == len(done) and not pending and state == "idle":
            break
    if pending or state != "idle":
        raise Failure("write-backs fall behind the frames")
    completed = {}
    for time, _, f, _ in done:
        completed.setdefault(f, []).append(time)
    return written, completed


def check_lag(period, table, done, written, lag):
    """Stress reads plane z + 4 of a group lag frames after velocity computed it."""
    forward = [r for r in range(period) if "V" in table[r] and table[r]["V"] is table[r].get("S")
               and table[r]["V"][1] in FORWARD_DEPTH]
    read = min(forward)
    for f in STEADY_FRAMES:
        last = max(written[(f, field)] for field in range(3))
        # the macro reads in the cycle after the table cycle
        if last >= (f + lag) * period + read + 1:
            raise Failure("velocity of a group written at cycle %d of its frame, stress reads it at %d with a lag of %d"
                          % (last - f * period, lag * period + read + 1, lag))
    # word addresses come from the descriptor ring until the word is complete
    for f in STEADY_FRAMES:
        if max(done[f]) >= (f + RING_FRAMES) * period:
            raise Failure("frame %d completes a word after its descriptor is reused" % f)


def derive_lag(lanes, period, delay, table, lag=None):
    """The lag D in frames, smallest that covers the velocity write-back, or a given one checked."""
    frames = max(STEADY_FRAMES) + 4
    starts = drains(lanes, period, delay, frames)
    written, done = write_backs(lanes, period, table, starts, frames)
    if lag is not None:
        check_lag(period, table, done, written, lag)
        return lag
    for candidate in range(1, MAX_LAG + 1):
        try:
            check_lag(period, table, done, written, candidate)
        except Failure:
            continue
        return candidate
    raise Failure("no stress lag up to %d covers the velocity write-back" % MAX_LAG)


def free_cycles(table, period):
    v = sum(1 for r in range(period) if "V" not in table[r])
    s = sum(1 for r in range(period) if "S" not in table[r])
    z = sum(1 for r in range(period) if table[r].get("V", (None,))[0] == "window" and buffer_of(table[r]["V"][1]) == "Z")
    return v, s, z


def search(lanes):
    cons = 144 // lanes
    for period in range(cons, cons + 24):
        for delay in range(max(min(READ_LATENCY, DEPTH_LATENCY), SELECT_LEAD), 40):
            for material in range(0, period):
                try:
                    table, placed, starts = build(lanes, period, delay, material)
                    lag = derive_lag(lanes, period, delay, table)
                except Failure:
                    continue
                return period, delay, material, table, placed, starts, lag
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
        "  output logic [2:0] stress_lag,",
        "  output logic [9:0] velocity_next,",
        "  output logic [9:0] stress_next,",
        "  output logic       depth_next",
        ");",
        "",
        "  // The ops are those of the cycle after cycle, and of cycle 0 after the",
        "  // last, so that the control can register them before they are issued.",
        "  // An op is {valid, old word, type or field, word}, and a depth read takes both ports.",
    ]
    for index, lanes in enumerate((1, 2, 3)):
        period, delay, material, table, placed, starts, lag = results[lanes]
        head = "if" if index == 0 else "end else if"
        lines.append("  %s (LANES == %d) begin : g_lanes_%d" % (head, lanes, lanes))
        lines.append("    // lane latency %d, update latencies %d, %d and %d"
                     % (LANE_LATENCY, UPDATE_LATENCY["V"], UPDATE_LATENCY["N"], UPDATE_LATENCY["H"]))
        lines.append("    assign frame_last = 8'd%d;" % (period - 1))
        lines.append("    assign consume_delay = 8'd%d;" % delay)
        lines.append("    assign material_cycle = 8'd%d;" % material)
        lines.append("    assign stress_lag = 3'd%d;" % lag)
        lines.append("")
        lines.append("    always_comb begin")
        lines.append("      velocity_next = 10'd0;")
        lines.append("      stress_next = 10'd0;")
        lines.append("      depth_next = 1'b0;")
        lines.append("      case (cycle)")
        for r in range(period):
            ops = table[(r + 1) % period]
            if not ops:
                continue
            lines.append("        8'd%d: begin" % r)
            v = ops.get("V")
            s = ops.get("S")
            if v is not None and v is s:
                lines.append("          depth_next = 1'b1;")
                lines.append("          velocity_next = %s;" % entry(v))
            else:
                if v is not None:
                    lines.append("          velocity_next = %s;" % entry(v))
                if s is not None:
                    lines.append("          stress_next = %s;" % entry(s))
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
    period, delay, material, table, _, _, lag = search(2)
    cases = [
        ("reads too late for the first type", dict(lanes=2, period=period, delay=READ_LATENCY + 1, material=material),
         None),
        ("material loaded too late", dict(lanes=2, period=period, delay=delay, material=material + 31), None),
        ("frame too short for the writes", dict(lanes=3, period=48, delay=14, material=10), None),
        ("coefficients needed earlier than they arrive", dict(lanes=2, period=period, delay=delay, material=material),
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
    for lanes in (1, 2, 3):
        found = search(lanes)
        try:
            derive_lag(lanes, found[0], found[1], found[3], lag=found[6] - 1)
            print("NOT REFUSED: LANES = %d with a stress lag of %d" % (lanes, found[6] - 1))
            failed += 1
        except Failure as reason:
            print("refused: LANES = %d with a stress lag of %d (%s)" % (lanes, found[6] - 1, reason))
    build(2, period, delay, material)
    derive_lag(2, period, delay, table, lag=lag)
    print("accepted: the LANES = 2 schedule with a stress lag of %d" % lag)
    return 1 if failed else 0


def main():
    global RTL, LANE_LATENCY, UPDATE_LATENCY
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=None, help="folder for group_schedule.sv and derivative_type.sv")
    parser.add_argument("--self-test", action="store_true", help="check that bad schedules are refused")
    parser.add_argument("--stress-lag", type=int, default=None,
                        help="check the schedules with this lag in frames instead of deriving it")
    parser.add_argument("--rtl", default=RTL, help="folder whose arithmetic modules give the latencies")
    args = parser.parse_args()
    RTL = args.rtl
    LANE_LATENCY, UPDATE_LATENCY = unit_latencies()
    if args.self_test:
        return self_test()
    results = {}
    for lanes in (1, 2, 3):
        period, delay, material, table, placed, starts, lag = search(lanes)
        if args.stress_lag is not None:
            try:
                lag = derive_lag(lanes, period, delay, table, lag=args.stress_lag)
            except Failure as reason:
                print("LANES %d: stress lag %d refused: %s" % (lanes, args.stress_lag, reason))
                return 1
        results[lanes] = (period, delay, material, table, placed, starts, lag)
        v, s, z = free_cycles(table, period)
        frame = 3
        ds = {name: starts[(frame, name)] - frame * period for name, _, _, _ in RESULTS}
        print("LANES %d: frame %d cycles, consumption delay %d, material read at %d, stress lag %d"
              % (lanes, period, delay, material, lag))
        print("  free cycles: velocity port %d, stress port %d, depth reads %d" % (v, s, z))
        print("  drain starts: %s" % ", ".join("%s %d" % kv for kv in ds.items()))
    print("lane latency %d, update latencies: velocity %d, normal %d, shear %d"
          % (LANE_LATENCY, UPDATE_LATENCY["V"], UPDATE_LATENCY["N"], UPDATE_LATENCY["H"]))
    if args.out:
        emit(results, args.out + "/group_schedule.sv")
        emit_types(args.out + "/derivative_type.sv")


if __name__ == "__main__":
    sys.exit(main())
