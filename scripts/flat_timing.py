#!/usr/bin/env python3
"""Flat static timing of the top across its hardened blocks in OpenSTA:
the top's netlist linked with each block's netlist, every instance with its
own parasitics, the top's functional constraints, setup at SS and hold at FF,
each corner in a session of its own. Also lists the worst paths that cross
a block's boundary."""
import argparse
import os
import re
import subprocess
import sys

SESSION = r"""
sta::set_thread_count {threads}
foreach lib {{{libs}}} {{ read_liberty $lib }}
foreach netlist {{{netlists}}} {{ read_verilog $netlist }}
link_design {top}
set instances {{{instances}}}
foreach spef {{{top_spef}}} {{ read_spef $spef }}
foreach instance $instances {{
  foreach spef {{{block_spef}}} {{ read_spef -path $instance $spef }}
}}
set ::clock_tree_built 1
foreach sdc {{{sdcs}}} {{ read_sdc $sdc }}

puts "RESULT wns [sta::format_time [sta::worst_slack_cmd {side}] 1]"
puts "RESULT tns [sta::format_time [sta::total_negative_slack_cmd {side}] 1]"

# Worst paths through a block's boundary pins
set boundary {{}}
foreach instance $instances {{
  set boundary [concat $boundary [get_pins $instance/*]]
}}
foreach path [find_timing_paths -path_delay {side} -through $boundary -group_path_count {paths} \
    -endpoint_path_count 1 -sort_by_slack -unique_paths_to_endpoint] {{
  puts "PATH [get_property $path slack] [get_full_name [get_property $path startpoint]]\
 [get_full_name [get_property $path endpoint]]"
}}
report_checks -path_delay {side} -through $boundary -format full_clock_expanded -digits 1 > {report}
puts "SESSION DONE"
"""


def fail(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--top", default="mammoth_cte")
parser.add_argument("--netlist", required=True, help="the top's final netlist")
parser.add_argument("--block-netlist", required=True, help="the hardened block's final netlist")
parser.add_argument("--instances", nargs="+", required=True, help="the block's placements")
parser.add_argument("--spef", help="the top's parasitics")
parser.add_argument("--block-spef", help="the block's parasitics, read for every placement")
parser.add_argument("--no-spef", action="store_true", help="time without parasitics (never a pass)")
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--libs-ss", nargs="+", required=True)
parser.add_argument("--libs-ff", nargs="+", required=True)
parser.add_argument("--paths", type=int, default=10)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

inputs = [args.netlist, args.block_netlist] + args.sdc + args.libs_ss + args.libs_ff
if not args.no_spef:
    inputs += [args.spef, args.block_spef]
missing = [str(path) for path in inputs if not path or not os.path.isfile(path)]
if missing:
    fail(f"cannot read {' '.join(missing)}")
os.makedirs(args.out, exist_ok=True)

runs = {}
for corner, side, libs in (("SS", "max", args.libs_ss), ("FF", "min", args.libs_ff)):
    script = os.path.join(args.out, f"flat_{corner}.tcl")
    log = os.path.join(args.out, f"flat_{corner}.log")
    with open(script, "w") as handle:
        handle.write(SESSION.format(
            threads=args.threads, libs=" ".join(libs), top=args.top,
            netlists=" ".join(os.path.abspath(p) for p in (args.block_netlist, args.netlist)),
            instances=" ".join(args.instances),
            top_spef="" if args.no_spef else os.path.abspath(args.spef),
            block_spef="" if args.no_spef else os.path.abspath(args.block_spef),
            sdcs=" ".join(os.path.abspath(s) for s in args.sdc), side=side, paths=args.paths,
            report=os.path.abspath(os.path.join(args.out, f"flat_{corner}_paths.rpt"))))
    runs[corner] = (subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", script],
                                     stdout=open(log, "w"), stderr=subprocess.STDOUT), log)

results = {}
for corner, (process, log) in runs.items():
    process.wait()
    text = open(log).read()
    if process.returncode != 0 or "SESSION DONE" not in text:
        errors = re.findall(r"^Error.*$", text, re.M)
        fail(f"{corner} session exit {process.returncode}: {errors[:2]} (see {log})")
    figures = dict(re.findall(r"^RESULT (\w+) (\S+)$", text, re.M))
    if set(figures) != {"wns", "tns"}:
        fail(f"{corner}: no slack reported (see {log})")
    results[corner] = (float(figures["wns"]), float(figures["tns"]))
    check = "setup" if corner == "SS" else "hold"
    print(f"{corner} {check}: WNS {figures['wns']} ps, TNS {figures['tns']} ps")
    paths = sorted((float(slack), start, end) for slack, start, end in
                   re.findall(r"^PATH (\S+)\s+(\S+)\s+(\S+)$", text, re.M))
    print(f"  worst {check} paths across a slice boundary (slack ps, start, end):")
    for slack, start, end in paths[:args.paths]:
        print(f"  {slack:8.1f}  {start}  ->  {end}")

setup_wns, hold_wns = results["SS"][0], results["FF"][0]
summary = f"setup WNS {setup_wns:.1f} ps at SS, hold WNS {hold_wns:.1f} ps at FF"
if args.no_spef:
    fail(f"{summary}, without parasitics")
if setup_wns < 0 or hold_wns < 0:
    fail(summary)
print(f"PASS flat_timing: {summary}, {len(args.instances)} placements of the block with their parasitics")
