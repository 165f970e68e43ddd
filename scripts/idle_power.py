#!/usr/bin/env python3
"""Idle against full-load standard-cell power of slice 0 and of the whole chip"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import scan_shift

BENCH_FILES = ["cte_ref_model.sv", "cte_scoreboard.sv", "cte_subchannel_model.sv",
               "cte_metadata_memory.sv", "cte_ring_master.sv", "mammoth_cte_tb.sv"]
SLICES = 8
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "--x-initial", "unique"]

SESSION = r"""
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {design}
# A clock on a pin would set that pin's activity from its period and hide the
# root gate, so the reference clock is virtual and every pin takes the dump's.
create_clock -name power_reference -period 1176
foreach spef {{{spef}}} {{ read_spef $spef }}
read_vcd -scope {scope} {vcd}
report_activity_annotation -report_unannotated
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


def run_all(jobs, threads):
    """Run (command, log) pairs, at most threads at a time; exit codes in order"""
    codes = [None] * len(jobs)
    running = {}
    waiting = list(enumerate(jobs))
    while waiting or running:
        while waiting and len(running) < threads:
            index, (command, log) = waiting.pop(0)
            running[index] = subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT)
        index, process = next(iter(running.items()))
        process.wait()
        codes[index] = process.returncode
        del running[index]
    return codes


def modules_of(path):
    return set(re.findall(r"^\s*module\s+\\?([\w$]+)", open(path, errors="replace").read(), re.M))


def session_power(name, log, returncode):
    """Standard-cell power of one session's log, in W"""
    text = open(log).read()
    groups = power_groups(text)
    if returncode != 0 or "SESSION DONE" not in text or "Total" not in groups:
        errors = re.findall(r"^Error.*$", text, re.M)
        fail(f"{name} power session exit {returncode}: {errors[:2]} (see {log})")
    annotated = re.search(r"^\s*vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    listed = re.search(r"^Unannotated pins:\n((?: \S+\n)*)", text, re.M)
    # The slice's Liberty view lists VDD and VSS as signal pins, which the
    # top's netlist leaves open, so they alone may go without activity.
    pins = listed.group(1).split() if listed else []
    signal_pins = [pin for pin in pins if pin.rsplit("/", 1)[-1] not in ("VDD", "VSS")]
    if not annotated or int(annotated.group(1)) == 0 or not unannotated or \
            int(unannotated.group(1)) != len(pins) or signal_pins:
        fail(f"{name}: pins without activity from the dump, {' '.join(signal_pins[:4])} (see {log})")
    cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
    print(f"{name}: standard cells {cells * 1e3:.4f} mW (sequential {groups['Sequential'] * 1e3:.4f}, "
          f"combinational and clock tree {groups['Combinational'] * 1e3:.4f}), "
          f"macros {groups.get('Macro', 0.0) * 1e3:.4f} mW, {annotated.group(1)} pins annotated from the dump")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the slice's netlist or database")
    parser.add_argument("--rtl", nargs="+", required=True, help="the top's RTL with the SRAM and clock gate models")
    parser.add_argument("--models", nargs="+", required=True, help="cell, clock gate and SRAM models for the netlist")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the power corner")
    parser.add_argument("--spef", help="the slice's parasitics")
    parser.add_argument("--top-netlist", help="the top's netlist or database; without it only slice 0 is measured")
    parser.add_argument("--top-spef", help="the top's parasitics")
    parser.add_argument("--top-libs", nargs="+", default=[], help="the slice's Liberty view for the top")
    parser.add_argument("--bench", default="tb", help="folder of the top-level bench")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    limit = limit_from_spec(args.spec)
    bench_files = [os.path.join(args.bench, name) for name in BENCH_FILES]
    inputs = [args.netlist] + args.rtl + args.models + args.libs + bench_files + \
        ["tests/power/slice_recorder.sv", "tests/power/slice_replay.sv"] + ([args.spef] if args.spef else [])
    if args.top_netlist:
        if not args.top_libs:
            fail("the top's netlist needs the slice's Liberty view (--top-libs)")
        inputs += [args.top_netlist] + args.top_libs + ([args.top_spef] if args.top_spef else [])
    elif args.top_spef or args.top_libs:
        fail("--top-spef and --top-libs need --top-netlist")
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"cannot read {' '.join(missing)}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        args.netlist = scan_shift.netlist_of(args.netlist, out)
        if args.top_netlist:
            args.top_netlist = scan_shift.netlist_of(args.top_netlist, os.path.join(out, "top"))
    except scan_shift.Failure as error:
        fail(str(error))
    slices = range(SLICES) if args.top_netlist else [0]

    # Workload on the bench, every slice's ports recorded. With the top's
    # netlist the bench runs on it, and its RTL files are left out.
    design = args.rtl
    options = []
    if args.top_netlist:
        netlist_modules = modules_of(args.top_netlist)
        design = [path for path in args.rtl if not modules_of(path) & netlist_modules]
        design = [args.top_netlist] + list(dict.fromkeys(args.models + design))
        options = ["-DDUMP_TOP", "--trace", "--trace-underscore", "--trace-depth", "3"]
    includes = [f"-I{folder}" for folder in dict.fromkeys(os.path.dirname(path) or "." for path in args.rtl)]

    # The bench's main process becomes one coroutine that gcc cannot split,
    # some 870,000 lines with the top's netlist traced. At -O1 it compiles in
    # half an hour, at -O0 in a minute and a half, and the run is short
    # either way.
    log = os.path.join(out, "record_build.log")
    status = run(VERILATOR + ["-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1", "-DFUNCTIONAL",
                              "-DUNIT_DELAY=", f"-I{args.bench}"] + includes
                 + options + ["--x-assign", "unique", "--Mdir", os.path.join(out, "record_obj"),
                              "--top-module", "slice_recorder", "-o", "record"]
                 + design + bench_files + ["tests/power/slice_recorder.sv"], log)
    if status != 0:
        fail(f"bench build exit {status} (see {log})")
    log = os.path.join(out, "record.log")
    ports = os.path.join(out, "ports")
    os.makedirs(ports, exist_ok=True)
    top_vcd = os.path.join(out, "top.vcd")
    status = run([os.path.join(out, "record_obj", "record"), "+test=workload",
                  f"+record={os.path.join(ports, 'slice')}"] + ([f"+vcd={top_vcd}"] if args.top_netlist else []), log)
    text = open(log).read()
    if status != 0 or "BENCH PASS" not in text:
        fail(f"workload run exit {status} without BENCH PASS (see {log})")
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+_ns) (\d+)$", text, re.M)}
    needed = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
    if not all(name in figures for name in needed):
        fail(f"the workload run printed no window times (see {log})")
    load = (figures["load_start_ns"], figures["load_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    if not load[0] < load[1] <= idle[0] < idle[1]:
        fail(f"windows out of order: load {load}, idle {idle} ns")
    print(f"workload windows: load {load[0]} to {load[1]} ns, idle {idle[0]} to {idle[1]} ns"
          f"{', bench on the top netlist' if args.top_netlist else ''}")

    # Replay of each slice's record on the netlist, dumped from the load
    # window's start to the idle window's end
    log = os.path.join(out, "replay_build.log")
    status = run(VERILATOR + ["-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                              "--trace", "--trace-underscore", "--trace-depth", "2",
                              "--Mdir", os.path.join(out, "replay_obj"), "--top-module", "slice_replay",
                              "-o", "replay"] + args.models + [args.netlist, "tests/power/slice_replay.sv"], log)
    if status != 0:
        fail(f"replay build exit {status} (see {log})")
    jobs = []
    for index in slices:
        jobs.append(([os.path.join(out, "replay_obj", "replay"), f"+record={os.path.join(ports, f'slice{index}')}",
                      f"+vcd={os.path.join(out, f'slice{index}.vcd')}", f"+dump_start={load[0]}",
                      f"+dump_end={idle[1]}"], os.path.join(out, f"replay{index}.log")))
    for index, status, (command, log) in zip(slices, run_all(jobs, args.threads), jobs):
        text = open(log).read()
        match = re.search(r"^REPLAY (\d+) core and (\d+) ring lines, (\d+) outputs compared, (\d+) mismatches",
                          text, re.M)
        if status != 0 or "REPLAY DONE" not in text or not match:
            fail(f"slice {index}: replay exit {status} without a result (see {log})")
        print(f"slice {index}: {match.group(0)}")
        if int(match.group(4)) != 0 or int(match.group(3)) == 0:
            fail(f"slice {index}: the netlist's outputs differ from the RTL's in the replay (see {log})")

    # One dump per window and level
    dumps = {f"slice{index}": os.path.join(out, f"slice{index}.vcd") for index in slices}
    if args.top_netlist:
        dumps["top"] = top_vcd
    windows = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.threads) as pool:
        splits = []
        for level, vcd in dumps.items():
            unit = timescale_ps(vcd)
            windows[level] = [os.path.join(out, f"{level}_{name}.vcd") for name in ("load", "idle")]
            splits.append(pool.submit(split_vcd, vcd, [(int(start * 1000 / unit), int(end * 1000 / unit))
                                                       for start, end in (load, idle)], windows[level]))
        for split in splits:
            split.result()
    for vcd in dumps.values():
        os.remove(vcd)

    # Power of each window and level, in sessions of their own
    jobs = []
    names = []
    for level in dumps:
        top = level == "top"
        for name, dump in zip(("load", "idle"), windows[level]):
            script = os.path.join(out, f"power_{level}_{name}.tcl")
            spef = args.top_spef if top else args.spef
            with open(script, "w") as handle:
                handle.write(SESSION.format(libs=" ".join(os.path.abspath(path) for path in
                                                          args.libs + (args.top_libs if top else [])),
                                            netlist=os.path.abspath(args.top_netlist if top else args.netlist),
                                            design="mammoth_cte" if top else "cte_slice",
                                            spef=os.path.abspath(spef) if spef else "",
                                            scope="slice_recorder/bench/dut" if top else "slice_replay/dut",
                                            vcd=dump))
            jobs.append((["sta", "-no_init", "-no_splash", "-exit", script],
                         os.path.join(out, f"power_{level}_{name}.log")))
            names.append((level, name))
    cells = {}
    for (level, name), status, (command, log) in zip(names, run_all(jobs, args.threads), jobs):
        cells[level, name] = session_power(f"{level} {name}", log, status)

    # Ratios against the specification's limit
    results = [("slice 0", "standard cells of one slice", cells["slice0", "idle"], cells["slice0", "load"],
                bool(args.spef))]
    if args.top_netlist:
        results.append(("whole chip", "the top's own standard cells and all eight slices'",
                        sum(cells[level, "idle"] for level in dumps), sum(cells[level, "load"] for level in dumps),
                        bool(args.spef and args.top_spef)))
    failed = False
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write("level idle_mW load_mW ratio_percent\n")
        for level in dumps:
            idle_power, load_power = cells[level, "idle"], cells[level, "load"]
            ratio = f"{100.0 * idle_power / load_power:.2f}" if load_power > 0 else "-"
            summary.write(f"{level} {idle_power * 1e3:.4f} {load_power * 1e3:.4f} {ratio}\n")
        for label, scope, idle_power, load_power, parasitics in results:
            if load_power <= 0:
                print(f"FAIL idle_power: {label}: no full-load power")
                failed = True
                continue
            ratio = 100.0 * idle_power / load_power
            line = (f"{label}: idle {idle_power * 1e3:.4f} mW is {ratio:.1f}% of full load {load_power * 1e3:.4f} mW "
                    f"({scope}, limit {limit:g}%{'' if parasitics else ', no parasitics'})")
            summary.write(line + "\n")
            if ratio > limit:
                print(f"FAIL idle_power: {line}")
                failed = True
            else:
                print(f"PASS idle_power: {line}")
    if not args.top_netlist:
        print("idle_power: whole chip not measured (no --top-netlist)")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
