#!/usr/bin/env python3
"""Four-state reset check: compile a level and its X-check bench with Icarus,
run it and judge the bench's XCHECK lines."""
import argparse
import os
import re
import subprocess
import sys


def fail(message):
    print(f"FAIL xcheck: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True, help="X-check bench (tests/xcheck/)")
parser.add_argument("--top", required=True, help="bench module")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--plusarg", action="append", default=[], help="bench plusarg, without the +")
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("files", nargs="+", help="design and model files")
args = parser.parse_args()

missing = [f for f in args.files + [args.bench] if not os.path.exists(f)]
if missing:
    fail(f"missing input {' '.join(missing)}")
os.makedirs(args.out, exist_ok=True)

# Compile
image = os.path.join(args.out, f"{args.top}.vvp")
compile_log = os.path.join(args.out, "compile.log")
command = ["iverilog", "-g2012", "-o", image, "-s", args.top] + args.files + [args.bench]
with open(compile_log, "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0:
    errors = [line.strip() for line in open(compile_log) if "error" in line.lower()]
    fail(f"iverilog exit {status}: {errors[:3]} (see {compile_log})")

# Run
run_log = os.path.join(args.out, "run.log")
command = ["vvp", "-n", image] + [f"+{p}" for p in args.plusarg]
try:
    with open(run_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    fail(f"simulation did not end within {args.timeout} s")
if status != 0:
    fail(f"vvp exit {status} (see {run_log})")

lines = [line.rstrip() for line in open(run_log) if line.startswith("XCHECK")]
for line in lines:
    print(line)
counts = [re.match(r"XCHECK (\d+) idle cycles checked, (\d+) with", line) for line in lines]
counts = [m for m in counts if m]
verdict = [line.split()[1] for line in lines if line in ("XCHECK CLEAN", "XCHECK UNKNOWN")]
if len(counts) != 1 or len(verdict) != 1:
    fail(f"bench printed no result (see {run_log})")
checked, unknown = int(counts[0].group(1)), int(counts[0].group(2))
if checked == 0:
    fail("no idle cycle was checked")
if verdict[0] != "CLEAN" or unknown != 0:
    fail(f"{unknown} of {checked} idle cycles after reset with an X or Z control output")
print(f"PASS xcheck: every control output known in {checked} idle cycles after the minimum resets")
