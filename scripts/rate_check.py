#!/usr/bin/env python3
# Rate check of the bench runs

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOORS = os.path.join("tests", "rate_floors.txt")
RANKS_PER_CYCLE = 2
TOLERANCE_PERCENT = 0.3
PERIOD_ARGUMENT = "+period_ns=1.25"

# The runs in which the block, not the testbench, sets the pace: no output backpressure, input gaps, resets or
# error blocks. They exercise the speculation of the lanes and the packer's chaining.
RUNS = [
    "+test=workload +case=workload",
    "+test=codes +case=random_codes,long_limits,long_end,long_unused",
    "+test=codes +case=long_body",
    "+test=speculation +case=aligned_codes",
    "+test=late_guess +case=random_text",
    "+test=late_guess +case=replay_store,replay_behind",
]

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
]


def say(text):
    print(f"rate: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


# Read the floors file
def read_floors(path):
    if not os.path.isfile(path):
        fail(f"no floors file {path}")
    settings = {}
    floors = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                fail(f"{path}:{number}: unreadable line")
            if fields[0].isdigit():
                floors[fields[1]] = int(fields[0])
            else:
                settings[fields[0]] = fields[1]
    for key in ("ranks_per_cycle", "tolerance_percent"):
        if key not in settings:
            fail(f"{path} gives no {key}")
    return int(settings["ranks_per_cycle"]), float(settings["tolerance_percent"]), floors


# Read the top's ranks
def top_ranks(rtl):
    path = os.path.join(rtl, "taree.sv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        found = re.search(r"^  parameter int RANKS_PER_CYCLE = (\d+)$", handle.read(), re.MULTILINE)
    if not found:
        fail(f"no RANKS_PER_CYCLE default in {path}")
    return int(found.group(1))


# Build the bench
def build_bench(rtl, build, threads):
    with open("design.json") as handle:
        design = json.load(handle)
    design_files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            fail(f"design file {name} is not under rtl/")
        design_files.append(os.path.join(rtl, name[len("rtl/"):]))
    macro_folder = os.path.join(rtl, "macros")
    design_files += sorted(os.path.join(macro_folder, name) for name in os.listdir(macro_folder)
                           if name.endswith((".sv", ".v")))
    for name in design_files:
        if not os.path.isfile(name):
            fail(f"no design file {name}")
    bench = design["bench"]
    missing = [run for run in RUNS if run not in bench["plusargs"]]
    if missing:
        fail(f"not runs of the bench in design.json: {', '.join(missing)}")
    if not shutil.which("verilator"):
        fail("verilator is missing")
    os.makedirs(build, exist_ok=True)
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(threads), "--top-module", bench["top"],
                                                 "--Mdir", os.path.join(build, "obj"), "-o", "bench"]
    command += design_files + bench["files"]
    say(f"building {bench['top']} from {len(design_files)} design files of {rtl} in {build}")
    start = time.time()
    log = os.path.join(build, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the bench did not build, see {log}")
    say(f"built in {time.time() - start:.0f} s")
    return os.path.join(build, "obj", "bench")


# Measure one run
def measure(binary, build, plusargs):
    log = os.path.join(build, f"run.{run_name(plusargs)}.log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([binary] + plusargs.split() + [PERIOD_ARGUMENT], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - start
    with open(log) as handle:
        lines = handle.read().splitlines()
    printed = [line for line in lines if line and not line.startswith(("FIGURE ", "- "))]
    ends = [int(found.group(1)) for found in (re.match(r"block \d+ done at cycle (\d+)", line) for line in lines)
            if found]
    rate = next((line.split()[2] for line in lines if line.startswith("FIGURE symbols_per_cycle ")), None)
    problem = None
    if status != 0:
        problem = f"exit status {status}"
    elif not printed or printed[-1] != "BENCH PASS" or any(
            "BENCH FAIL" in line or "%Error" in line or "%Fatal" in line for line in lines):
        problem = "no BENCH PASS"
    elif not ends:
        problem = "no block end printed"
    return {"run": plusargs, "cycles": ends[-1] if ends else None, "rate": rate, "problem": problem,
            "seconds": seconds, "log": log}


# Run the longest first
def measure_all(binary, build, threads, order):
    runs = sorted(RUNS, key=lambda run: -order.get(run, 0))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {pool.submit(measure, binary, build, run): run for run in runs}
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results[result["run"]] = result
            state = result["problem"] or f"{result['cycles']} cycles"
            say(f"{result['seconds']:5.1f} s  {result['run']}  {state}")
    return results


def rtl_commit(rtl):
    if os.path.realpath(rtl) != os.path.realpath("rtl"):
        return f"the RTL in {rtl}"
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], capture_output=True,
                            text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl"], capture_output=True,
                             text=True).stdout.strip()
    if not commit:
        return "the RTL of an unknown commit"
    return f"the RTL of commit {commit}" + (" with uncommitted changes" if changed else "")


# Write the floors
def write_floors(path, results, rtl):
    lines = [
        f"# Rate floors of the bench runs at RANKS_PER_CYCLE = {RANKS_PER_CYCLE}",
        f"# Generated by make rate-floors (scripts/rate_check.py --write) from {rtl_commit(rtl)}. Do not edit.",
        "# Each figure is the core clock cycle in which the run's last block ends, counted from the start of the",
        "# simulation. make rate-check fails a run that ends more than tolerance_percent later.",
        f"ranks_per_cycle {RANKS_PER_CYCLE}",
        f"tolerance_percent {TOLERANCE_PERCENT}",
    ]
    lines += [f"{results[run]['cycles']} {run}" for run in RUNS]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {path}")


# Compare with the floors
def compare(results, floors, tolerance):
    failures = 0
    print(f"{'frozen':>9} {'measured':>9} {'change':>8}  verdict  run")
    for run in RUNS:
        result = results[run]
        reference = floors[run]
        if result["problem"]:
            failures += 1
            print(f"{reference:9d} {'-':>9} {'-':>8}  FAIL     {run}  ({result['problem']}, {result['log']})")
            continue
        change = 100.0 * (result["cycles"] - reference) / reference
        verdict = "pass"
        if change > tolerance:
            verdict = "FAIL"
            failures += 1
        note = f"  symbols_per_cycle {result['rate']}" if result["rate"] else ""
        if change < -tolerance:
            note += "  (ends before its floor, regenerate the floors)"
        print(f"{reference:9d} {result['cycles']:9d} {change:+7.2f}%  {verdict:7}  {run}{note}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the cycle counts of the pacing bench runs to their floors.")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to check (a copy of rtl/)")
    parser.add_argument("--build", default=None, help="build folder (build/rate/NAME of the RTL folder)")
    parser.add_argument("--write", action="store_true", help=f"measure rtl/ and write {FLOORS}")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    threads = int(os.environ.get("THREADS", "2"))
    start = time.time()

    # Check the setting
    ranks = top_ranks(arguments.rtl)
    if arguments.write:
        if os.path.realpath(arguments.rtl) != os.path.realpath("rtl"):
            fail("floors are written from rtl/ alone")
        if ranks != RANKS_PER_CYCLE:
            fail(f"rtl/taree.sv sets RANKS_PER_CYCLE = {ranks}, floors are for {RANKS_PER_CYCLE}")
        order = {}
    else:
        floor_ranks, tolerance, floors = read_floors(FLOORS)
        if sorted(floors) != sorted(RUNS):
            fail(f"{FLOORS} does not list the runs of the check, regenerate it")
        if ranks != floor_ranks:
            fail(f"{arguments.rtl}/taree.sv sets RANKS_PER_CYCLE = {ranks}, the floors are for {floor_ranks}")
        order = floors
        say(f"{len(RUNS)} runs at RANKS_PER_CYCLE = {ranks}, tolerance {tolerance}% over the floors of {FLOORS}")

    # Build and run
    name = os.path.basename(os.path.normpath(arguments.rtl))
    build = arguments.build or os.path.join("build", "rate", name)
    binary = build_bench(arguments.rtl, build, threads)
    results = measure_all(binary, build, threads, order)

    # Judge
    if arguments.write:
        problems = [run for run in RUNS if results[run]["problem"]]
        if problems:
            fail(f"runs did not pass: {', '.join(problems)}")
        write_floors(FLOORS, results, arguments.rtl)
        return
    failures = compare(results, floors, tolerance)
    say(f"{time.time() - start:.0f} s in all")
    if failures:
        fail(f"{failures} of {len(RUNS)} runs over their floors")
    say("PASS")


if __name__ == "__main__":
    main()
