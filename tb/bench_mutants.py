#!/usr/bin/env python3
"""Mutant probes for the testbench.

Each probe is a one-line change to the RTL that a bench run must catch. The
script copies rtl/, tb/ and tests/ into a folder of its own under the bench
folder, checks that the line still reads as the probe expects, replaces it,
builds the bench there with Verilator and runs the named run from that copy.
A probe passes when that run fails: a BENCH FAIL line, a last line other than
BENCH PASS, a non-zero exit, or no end within the time-out (reported as a
hang). A probe whose line has moved, whose build fails or whose run passes
fails the check.

--identity applies no change to any probe, so every run must pass and every
probe must fail: make -f tb/bench.mk bench-mutants-bad expects that.
"""

import argparse
import os
import shutil
import subprocess
import sys

# file, line, text of the line (stripped), its replacement, bench run
PROBES = [
    ("rtl/analyzer/window_control.sv", 105, "last_tag <= '0;", ";",
     "+test=reset_core +seed=9"),
]

PERIOD = "+period_ns=1.04167"


def run_probe(index, probe, root, out, jobs, timeout, identity):
    path, line, old, new, run = probe
    name = f"probe {index} ({path}:{line} '{old}' -> '{new}', {run})"
    work = os.path.join(out, f"mutant_{index}")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for folder in ("rtl", "tb", "tests"):
        shutil.copytree(os.path.join(root, folder), os.path.join(work, folder))

    target = os.path.join(work, path)
    with open(target) as handle:
        lines = handle.readlines()
    if line > len(lines) or lines[line - 1].strip() != old:
        found = lines[line - 1].strip() if line <= len(lines) else "(past the end)"
        print(f"FAIL {name}: line reads '{found}'")
        return False
    if not identity:
        indent = lines[line - 1][: len(lines[line - 1]) - len(lines[line - 1].lstrip())]
        lines[line - 1] = indent + new + "\n"
        with open(target, "w") as handle:
            handle.writelines(lines)

    build = subprocess.run(
        ["make", "-s", "-f", "tb/bench.mk", "bench-build", "BENCH_DIR=build/bench", f"BENCH_JOBS={jobs}"],
        cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        print(f"FAIL {name}: the bench did not build")
        print(build.stdout[-2000:])
        return False

    log_path = os.path.join(work, "run.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["build/bench/simv"] + run.split() + [PERIOD], cwd=work,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"PASS {name}: caught, the run did not end within {timeout} s")
        return True
    with open(log_path) as log:
        text = log.read().splitlines()
    own = [entry for entry in text if not entry.startswith("- ")]
    failures = [entry for entry in own if "BENCH FAIL" in entry]
    passed = status == 0 and own and own[-1] == "BENCH PASS" and not failures
    if passed:
        print(f"FAIL {name}: survives, the run passes ({log_path})")
        return False
    reason = failures[0] if failures else f"exit status {status}, last line '{own[-1] if own else ''}'"
    print(f"PASS {name}: caught: {reason}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default="build/bench_mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--identity", action="store_true", help="apply no change (must fail)")
    args = parser.parse_args()

    root = os.getcwd()
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    caught = 0
    for index, probe in enumerate(PROBES):
        if run_probe(index, probe, root, out, args.jobs, args.timeout, args.identity):
            caught += 1
    print(f"BENCH MUTANTS {caught} of {len(PROBES)} caught")
    return 0 if caught == len(PROBES) else 1


if __name__ == "__main__":
    sys.exit(main())
