#!/usr/bin/env python3
"""Build and run the arithmetic benches in Verilator against numpy vectors.

Usage: run_unit.py [--count N] [--seed S] [--jobs J] [--corrupt UNIT] [--build DIR] [--rtl DIR] [UNIT ...]

--corrupt flips one expected bit of UNIT's vectors, so that its bench must
fail; the run then passes only if it does.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import numpy as np

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

import vectors  # noqa: E402

SOURCES = {
    "fp_widen16": ["fp_widen16"],
    "fp_mul16": ["fp_mul16"],
    "fp_add32": ["fp_add32"],
    "fp_mul16x32": ["fp_mul16x32"],
    "fp_round16": ["fp_round16"],
    "deriv_lane": ["deriv_lane", "fp_mul16", "fp_add32"],
    "upd_velocity": ["upd_velocity", "fp_add32", "fp_mul16x32", "fp_widen16", "fp_round16"],
    "upd_normal": ["upd_normal", "fp_add32", "fp_mul16x32", "fp_widen16", "fp_round16"],
    "upd_shear": ["upd_shear", "fp_add32", "fp_mul16x32", "fp_widen16", "fp_round16"],
}


def run(command, log):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return done.returncode


def one_unit(unit, args):
    work = os.path.join(args.build, unit)
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "run.log")
    open(log, "w").close()
    rng = np.random.default_rng([args.seed, list(SOURCES).index(unit)])
    vector_file = os.path.join(work, "vectors.txt")
    count = vectors.write(unit, vector_file, rng, args.count, corrupt=(unit == args.corrupt))

    files = [os.path.join(args.rtl, name + ".sv") for name in SOURCES[unit]]
    bench = os.path.join(HERE, "tb_" + unit + ".sv")
    obj = os.path.join(work, "obj")
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O2",
             "-I" + HERE, "--top-module", "tb_" + unit, "-Mdir", obj,
             "-o", "sim", bench] + files
    if run(build, log) != 0:
        return unit, count, None, "build failed, see " + log
    code = run([os.path.join(obj, "sim"), "+vectors=" + vector_file], log)
    text = open(log).read()
    found = re.findall(r"^%s: (\d+) passed, (\d+) failed$" % unit, text, re.M)
    if not found:
        return unit, count, None, "no result line, exit %d, see %s" % (code, log)
    passed, failed = (int(x) for x in found[-1])
    ok = code == 0 and failed == 0 and passed == count
    return unit, count, (passed, failed, ok), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*")
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--corrupt")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    args = parser.parse_args()
    units = args.units or list(SOURCES)
    for unit in units:
        if unit not in SOURCES:
            parser.error("unknown unit " + unit)

    good = 0
    bad = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for unit, count, outcome, note in pool.map(lambda u: one_unit(u, args), units):
            if outcome is None:
                bad += 1
                print("%-13s ERROR %s" % (unit, note))
                continue
            passed, failed, ok = outcome
            if unit == args.corrupt:
                # the corrupted vector must be caught and nothing else
                ok = failed >= 1 and not ok
                verdict = "FAILED AS EXPECTED" if ok else "CORRUPTION NOT CAUGHT"
            else:
                verdict = "PASS" if ok else "FAIL"
            print("%-13s %7d vectors  %7d passed  %3d failed  %s" % (unit, count, passed, failed, verdict))
            if ok:
                good += 1
            else:
                bad += 1
    print("units: %d passed, %d failed" % (good, bad))
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
