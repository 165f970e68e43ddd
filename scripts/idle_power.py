#!/usr/bin/env python3
"""Idle against full-load standard-cell power of one slice netlist. The
top-level bench runs its workload (hit reads, then an idle window) on the
RTL while tests/power/slice_recorder.sv records slice 0's ports; the slice
netlist replays them (tests/power/slice_replay.sv) and its nets are dumped; OpenSTA then reports power for each window from its
share of the dump."""
import argparse
import os
import re
import subprocess
import sys

import scan_shift

BENCH_FILES = ["tb/cte_ref_model.sv", "tb/cte_scoreboard.sv", "tb/cte_subchannel_model.sv",
               "tb/cte_metadata_memory.sv", "tb/cte_ring_master.sv", "tb/mammoth_cte_tb.sv"]
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]

SESSION = r"""
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design cte_slice
# A clock on a pin would set that pin's activity from its period and hide the
# root gate, so the reference clock is virtual and every pin takes the dump's.
create_clock -name power_reference -period 1176
foreach spef {{{spef}}} {{ read_spef $spef }}
read_vcd -scope {scope} {vcd}
report_activity_annotation
report_power -digits 6
puts "SESSION DONE"
"""


def fail(message):
    print(f"FAIL idle_power: {message}")
    sys.exit(1)


def run(command, log, timeout=3600):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not end within {timeout} s (see {log})")


def limit_from_spec(path):
    # "... which must be at most 15% of the full-load standard-cell power."
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    text = " ".join(open(path).read().split())
    match = re.search(r"Idle power is then .*? at most ([\d.]+)% of the full-load standard-cell power", text)
    if not match:
        fail(f"no idle power limit in {path}")
    return float(match.group(1))


def split_vcd(path, windows, outputs):
    """Write one dump per window [start, end] (in the dump's time unit), each
    starting with every net's value at the window's start."""
    values = {}
    header = []
    with open(path) as source:
        for line in source:
            # A simulator may keep the backslash of an escaped name, which
            # OpenSTA then matches to no net.
            words = line.split()
            if len(words) >= 6 and words[0] == "$var" and words[4].startswith("\\"):
                words[4] = words[4][1:]
                line = " ".join(words) + "\n"
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{path} has no header")
        files = [open(output, "w") for output in outputs]
        for handle in files:
            handle.writelines(header)
        state = ["before"] * len(windows)
        time = 0

        def enter(index):
            start = windows[index][0]
            files[index].write(f"#{start}\n$dumpvars\n")
            for code, value in values.items():
                files[index].write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")
            files[index].write("$end\n")
            state[index] = "inside"

        for line in source:
            if line.startswith("#"):
                time = int(line[1:])
                for index, (start, end) in enumerate(windows):
                    if state[index] == "before" and time >= start:
                        enter(index)
                    if state[index] == "inside" and time > end:
                        files[index].write(f"#{end}\n")
                        state[index] = "after"
                    if state[index] == "inside" and time > start:
                        files[index].write(line)
                continue
            if line.startswith("$"):
                continue
            text = line.strip()
            if not text:
                continue
            if text[0] in "bBrR":
                value, code = text.split()
            else:
                value, code = text[0], text[1:]
            values[code] = value
            for index in range(len(windows)):
                if state[index] == "inside":
                    files[index].write(line)
        for index, (start, end) in enumerate(windows):
            if state[index] == "before":
                fail(f"the dump ends before the window at {start}")
            if state[index] == "inside":
                files[index].write(f"#{end}\n")
        for handle in files:
            handle.close()


def timescale_ps(path):
    with open(path) as source:
        text = ""
        for line in source:
            text += line
            if "$end" in line and "$timescale" in text:
                break
    match = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        fail(f"no timescale in {path}")
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * scale


def power_groups(text):
    groups = {}
    for name, internal, switching, leakage, total in re.findall(
            r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M):
        groups[name] = float(total)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the slice's netlist or database")
    parser.add_argument("--rtl", nargs="+", required=True, help="the top's RTL with the SRAM and clock gate models")
    parser.add_argument("--models", nargs="+", required=True, help="cell, clock gate and SRAM models for the netlist")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the power corner")
    parser.add_argument("--spef", help="the slice's parasitics")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    limit = limit_from_spec(args.spec)
    inputs = [args.netlist] + args.rtl + args.models + args.libs + BENCH_FILES + \
        ["tests/power/slice_recorder.sv", "tests/power/slice_replay.sv"] + ([args.spef] if args.spef else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"cannot read {' '.join(missing)}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        args.netlist = scan_shift.netlist_of(args.netlist, out)
    except scan_shift.Failure as error:
        fail(str(error))

    # Workload on the RTL, slice 0's ports recorded
    log = os.path.join(out, "record_build.log")
    status = run(VERILATOR + ["-j", str(args.threads), "-DFUNCTIONAL", "-DUNIT_DELAY=", "-Irtl", "-Itb",
                              "--x-assign", "unique", "--Mdir", os.path.join(out, "record_obj"),
                              "--top-module", "slice_recorder", "-o", "record"]
                 + args.rtl + BENCH_FILES + ["tests/power/slice_recorder.sv"], log)
    if status != 0:
        fail(f"bench build exit {status} (see {log})")
    log = os.path.join(out, "record.log")
    record = os.path.join(out, "slice_ports")
    status = run([os.path.join(out, "record_obj", "record"), "+test=workload", f"+record={record}"], log)
    text = open(log).read()
    if status != 0 or "BENCH PASS" not in text:
        fail(f"workload run exit {status} without BENCH PASS (see {log})")
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+_ns) (\d+)$", text, re.M)}
    needed = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
    if not all(name in figures for name in needed):
        fail(f"the workload run printed no window times (see {log})")
    load = (figures["load_start_ns"], figures["load_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    print(f"workload windows: load {load[0]} to {load[1]} ns, idle {idle[0]} to {idle[1]} ns")

    # Replay on the netlist, dumped from the load window's start to the idle
    # window's end
    log = os.path.join(out, "replay_build.log")
    status = run(VERILATOR + ["-j", str(args.threads), "--trace", "--trace-underscore", "--trace-depth", "2",
                              "--Mdir", os.path.join(out, "replay_obj"), "--top-module", "slice_replay",
                              "-o", "replay"] + args.models + [args.netlist, "tests/power/slice_replay.sv"], log)
    if status != 0:
        fail(f"replay build exit {status} (see {log})")
    log = os.path.join(out, "replay.log")
    vcd = os.path.join(out, "slice.vcd")
    status = run([os.path.join(out, "replay_obj", "replay"), f"+record={record}", f"+vcd={vcd}",
                  f"+dump_start={load[0]}", f"+dump_end={idle[1]}"], log)
    text = open(log).read()
    match = re.search(r"^REPLAY (\d+) core and (\d+) ring lines, (\d+) outputs compared, (\d+) mismatches", text, re.M)
    if status != 0 or "REPLAY DONE" not in text or not match:
        fail(f"replay exit {status} without a result (see {log})")
    print(match.group(0))
    if int(match.group(4)) != 0 or int(match.group(3)) == 0:
        fail(f"the netlist's outputs differ from the RTL's in the replay (see {log})")

    # One dump per window
    unit = timescale_ps(vcd)
    windows = [(int(start * 1000 / unit), int(end * 1000 / unit)) for start, end in (load, idle)]
    dumps = [os.path.join(out, "load.vcd"), os.path.join(out, "idle.vcd")]
    split_vcd(vcd, windows, dumps)

    # Power of each window, in sessions of their own
    sessions = {}
    for name, dump in zip(("load", "idle"), dumps):
        script = os.path.join(out, f"power_{name}.tcl")
        with open(script, "w") as handle:
            handle.write(SESSION.format(libs=" ".join(args.libs), netlist=os.path.abspath(args.netlist),
                                            spef=os.path.abspath(args.spef) if args.spef else "",
                                        scope="slice_replay/dut", vcd=dump))
        log = os.path.join(out, f"power_{name}.log")
        sessions[name] = (subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", script],
                                           stdout=open(log, "w"), stderr=subprocess.STDOUT), log)
    cells = {}
    for name, (process, log) in sessions.items():
        process.wait()
        text = open(log).read()
        groups = power_groups(text)
        if process.returncode != 0 or "SESSION DONE" not in text or "Total" not in groups:
            errors = re.findall(r"^Error.*$", text, re.M)
            fail(f"{name} power session exit {process.returncode}: {errors[:2]} (see {log})")
        annotated = re.search(r"^\s*vcd\s+(\d+)", text, re.M)
        unannotated = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
        if not annotated or not unannotated or int(unannotated.group(1)) > 0:
            fail(f"{name}: pins without activity from the dump (see {log})")
        cells[name] = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        print(f"{name:4s}: standard cells {cells[name] * 1e3:.4f} mW (sequential {groups['Sequential'] * 1e3:.4f}, "
              f"combinational and clock tree {groups['Combinational'] * 1e3:.4f}), "
              f"macros {groups.get('Macro', 0.0) * 1e3:.4f} mW, {annotated.group(1)} pins annotated from the dump")

    if cells["load"] <= 0:
        fail("no full-load power")
    ratio = 100.0 * cells["idle"] / cells["load"]
    summary = (f"idle {cells['idle'] * 1e3:.4f} mW is {ratio:.1f}% of full load {cells['load'] * 1e3:.4f} mW "
               f"(standard cells of one slice, limit {limit:g}%{'' if args.spef else ', no parasitics'})")
    if ratio > limit:
        fail(summary)
    print(f"PASS idle_power: {summary}")


if __name__ == "__main__":
    main()
