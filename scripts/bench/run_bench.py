#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/bench")
parser.add_argument("--cells", default="build/checks/cells/asap7_cells.v")
parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 13)))
parser.add_argument("--runs", nargs="+", help="runs of design.json to repeat; default every run")
parser.add_argument("--extra-bench", metavar="CONFIG",
                    help="run the [[extra_bench]] of this sign-off configuration on its design, once per plusargs entry")
parser.add_argument("--edit", help="sed script applied to the copy of every RTL file")
parser.add_argument("--expect", help="text that a failing run must print, for a case that must fail")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()

start = time.time()
cell_extras = "scripts/scan_shift/asap7_icg_fill.v"
models = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv", "tb/models/fakeregfile_128x64.sv"]


def fail(message):
    print(f"bench: FAIL {message}")
    sys.exit(1)


# INPUTS
# A run is a log name and its plusargs. The extra bench's entries already name their seeds.
if args.extra_bench:
    config = tomllib.load(open(args.extra_bench, "rb"))
    if not config.get("extra_bench"):
        fail(f"{args.extra_bench} has no [[extra_bench]]")
    design = json.load(open(config["design"]))
    bench = config["extra_bench"][0]
    cell_files = []
    jobs = [(entry.lstrip("+").replace(" +", ",").replace("=", ""), entry.split()) for entry in bench["plusargs"]]
else:
    design = json.load(open("design.json"))
    bench = design["bench"]
    cell_files = [args.cells, cell_extras]
    runs = [entry.split("=", 1)[1] for entry in bench["plusargs"]]
    if args.runs:
        unknown = [run for run in args.runs if run not in runs]
        if unknown:
            fail(f"no run {', '.join(unknown)} in design.json")
        runs = args.runs
    jobs = [(f"{name}.seed{seed}", [f"+test={name}", f"+seed={seed}"]) for name in runs for seed in args.seeds]
needed = [*cell_files, *models, *design["files"], *bench["files"]]
for path in needed:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
period_ns = design["clocks"][0]["period_ns"]

# RTL COPY AND CASE EDIT
shutil.rmtree(f"{args.build}/rtl", ignore_errors=True)
for path in design["files"]:
    os.makedirs(os.path.dirname(f"{args.build}/{path}"), exist_ok=True)
    shutil.copy(path, f"{args.build}/{path}")
if args.edit:
    edited = []
    for path in design["files"]:
        before = open(f"{args.build}/{path}").read()
        if subprocess.run(["sed", "-i", "-f", args.edit, f"{args.build}/{path}"]).returncode != 0:
            fail(f"sed could not apply {args.edit}")
        if open(f"{args.build}/{path}").read() != before:
            edited.append(path)
    if not edited:
        fail(f"{args.edit} changed no RTL file")
    print(f"bench: {args.edit} edited {', '.join(edited)}")

# BUILD
rtl = [f"{args.build}/{path}" for path in design["files"]]
sources = [rtl[0], bench["files"][0], *models, *cell_files, *rtl[1:], *bench["files"][1:]]
build_log = f"{args.build}/verilator.log"
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
           "-j", str(args.jobs), "--build-jobs", str(args.jobs), "--timescale", "1ns/1ps",
           "--top-module", bench["top"], "-Mdir", f"{args.build}/obj", *sources]
with open(build_log, "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"verilator stopped, see {build_log}")
binary = f"{args.build}/obj/V{bench['top']}"
print(f"bench: built in {time.time() - start:.0f} s")


# RUNS
def run(label, plusargs):
    log = f"{args.build}/{label}.log"
    command = [binary, "+verilator+seed+1", *plusargs, f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode() + f"\ntime-out after {args.timeout} s\n"
    open(log, "w").write(text)
    lines = text.splitlines()
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines and "ERROR" not in text
    first = next((line for line in lines if line.startswith("ERROR") or "time-out" in line), "")
    return label, passed, first, text


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(lambda job: run(*job), jobs))

# RESULTS
failed = [(label, first) for label, passed, first, _ in results if not passed]
if args.extra_bench:
    for label, passed, _, _ in results:
        print(f"bench: {bench['top']} {label:12s} {'pass' if passed else 'FAIL'}")
else:
    for name in runs:
        bad = [label.split(".seed")[1] for label, _ in failed if label.split(".seed")[0] == name]
        print(f"bench: {name:12s} {len(args.seeds) - len(bad):3d} of {len(args.seeds)} seeds pass"
              + (f", failing seeds {' '.join(bad)}" if bad else ""))
for label, first in failed:
    print(f"bench: {label}: {first}")
print(f"bench: {time.time() - start:.0f} s in all, logs in {args.build}")

if args.expect:
    caught = [label.split(".seed")[0] for label, passed, _, text in results if not passed and args.expect in text]
    if not caught:
        fail(f"no run failed with '{args.expect}'")
    print(f"bench: the case fails as it should ({', '.join(sorted(set(caught)))})")
elif failed:
    fail(f"{len(failed)} of {len(results)} runs failed")
