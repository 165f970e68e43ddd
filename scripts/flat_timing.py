#!/usr/bin/env python3
"""Flat static timing of the top across its hardened blocks in OpenSTA:
the top's netlist linked with each block's netlist, every instance with its
own parasitics, the top's functional constraints, setup at SS and hold at FF,
each corner in a session of its own. Also lists the worst paths that cross
a block's boundary.

Two things in the top's SDC do not carry over to a flat netlist as they
stand, and the script states them for it in an SDC of its own (written
beside the logs, flat_CORNER.sdc):
- Port budgets: the top's SDC sets them against the register nearest the
  mean clock arrival (at_mean_arrival), which the top's own timing run
  finds among the top's registers, the blocks being timing views there. In
  the flat netlist that mean would take in every block's registers too, so
  a first session a corner times the top as its own run does (its netlist
  with the blocks' Liberty views) and names the register that it chose; the
  flat session sets the same budgets against that register.
- Crossings inside a block: the block's SDC bounds its core_clk to ring_clk
  crossings by a path delay with no hold check (--block-sdc), which the
  top's SDC does not state. The same bound is set in the flat session on
  the ring_clk registers of each placement, and only there.
"""
import argparse
import os
import re
import subprocess
import sys

REFERENCE = r"""
sta::set_thread_count {threads}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
read_spef {top_spef}
set ::clock_tree_built 1
foreach sdc {{{sdcs}}} {{ read_sdc $sdc }}
foreach key [lsort [array names ::clock_arrival::chosen]] {{
  regexp {{^([^,]+),(.*)$}} $key -> clock label
  puts "REFERENCE $clock $label"
}}
puts "SESSION DONE"
"""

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

# Worst endpoints anywhere
foreach path [find_timing_paths -path_delay {side} -group_path_count {paths} -endpoint_path_count 1 -sort_by_slack] {{
  puts "WORST [get_property $path slack] [get_full_name [get_property $path startpoint]]\
 [get_full_name [get_property $path endpoint]]"
}}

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
parser.add_argument("--odb", required=True, help="the top's final database, for the top's reference")
parser.add_argument("--block-netlist", required=True, help="the hardened block's final netlist")
parser.add_argument("--instances", nargs="+", required=True, help="the block's placements")
parser.add_argument("--spef", help="the top's parasitics")
parser.add_argument("--block-spef", help="the block's parasitics, read for every placement")
parser.add_argument("--no-spef", action="store_true", help="time without parasitics (never a pass)")
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--block-sdc", required=True, help="the block's functional SDC, for its crossing exceptions")
parser.add_argument("--block-lib-ss", required=True, help="the block's SS timing view, for the top's reference")
parser.add_argument("--block-lib-ff", required=True, help="the block's FF timing view, for the top's reference")
parser.add_argument("--libs-ss", nargs="+", required=True)
parser.add_argument("--libs-ff", nargs="+", required=True)
parser.add_argument("--references-only", action="store_true",
                    help="write the flat SDCs after the reference sessions and stop (never a pass)")
parser.add_argument("--serial", action="store_true",
                    help="run the two flat sessions one after the other (half the memory)")
parser.add_argument("--paths", type=int, default=10)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

inputs = [args.netlist, args.odb, args.block_netlist, args.block_sdc, args.block_lib_ss, args.block_lib_ff] \
    + args.sdc + args.libs_ss + args.libs_ff
if not args.no_spef:
    inputs += [args.spef, args.block_spef]
missing = [str(path) for path in inputs if not path or not os.path.isfile(path)]
if missing:
    fail(f"cannot read {' '.join(missing)}")
os.makedirs(args.out, exist_ok=True)


def block_crossings(path):
    """The block SDC's exceptions, each of which must be a bound between two
    clocks: (command words before -from, from clock, to clock)."""
    text = re.sub(r"\\\n", " ", open(path).read())
    exceptions = []
    watched = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
               "set_clock_groups", "set_disable_timing", "set_case_analysis")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line.startswith(watched):
            continue
        match = re.fullmatch(r"(set_max_delay \S+ -ignore_clock_latency|set_false_path -hold)"
                             r" -from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]", line)
        if not match:
            fail(f"{path}: cannot state this exception for each placement: {line}")
        exceptions.append(match.groups())
    if not exceptions:
        fail(f"{path}: no crossing exception found")
    return exceptions


def flat_sdc(corner, references, crossings):
    """The top's SDC with its port references named, and the block's crossing
    exceptions on each placement's registers, as one file."""
    lines = ["# Written by scripts/flat_timing.py for the flat session: the top's SDC with",
             "# its port references named, and the block's crossings on each placement.",
             "proc flat_reference {clock name} {",
             "  set pin [sta::find_pin $name]",
             "  if {$pin eq \"NULL\"} { error \"flat timing: no reference pin $name\" }",
             "  return [list -clock $clock -reference_pin $pin]",
             "}",
             "proc flat_block_registers {instance clock} {",
             "  set pins {}",
             "  foreach pin [all_registers -clock $clock -data_pins] {",
             "    if {[string first $instance/ [get_full_name $pin]] == 0} { lappend pins $pin }",
             "  }",
             "  if {![llength $pins]} { error \"flat timing: no $clock register in $instance\" }",
             "  return $pins",
             "}"]
    for sdc in args.sdc:
        text = open(sdc).read()

        def named(match):
            clock = match.group(1)
            if clock not in references:
                fail(f"{corner}: the top's own session chose no reference register for {clock}")
            return f"[flat_reference {clock} {{{references[clock]}}}]"
        lines.append(f"# from {sdc}")
        lines.append(re.sub(r"\[at_mean_arrival (\w+)\]", named, text))
    for instance in args.instances:
        for command, source, target in crossings:
            lines.append(f"{command} -from [get_clocks {source}] -to [flat_block_registers {instance} {target}]")
    path = os.path.join(args.out, f"flat_{corner}.sdc")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


crossings = block_crossings(args.block_sdc)
references = {}
sessions = {}
for corner, libs, block_lib in (("SS", args.libs_ss, args.block_lib_ss), ("FF", args.libs_ff, args.block_lib_ff)):
    script = os.path.join(args.out, f"reference_{corner}.tcl")
    log = os.path.join(args.out, f"reference_{corner}.log")
    with open(script, "w") as handle:
        handle.write(REFERENCE.format(
            threads=args.threads, libs=" ".join(libs + [block_lib]), top=args.top,
            odb=os.path.abspath(args.odb),
            top_spef="" if args.no_spef else os.path.abspath(args.spef),
            sdcs=" ".join(os.path.abspath(s) for s in args.sdc)))
    sessions[corner] = (subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads),
                                          "-exit", script],
                                         stdout=open(log, "w"), stderr=subprocess.STDOUT), log)
for corner, (process, log) in sessions.items():
    process.wait()
    text = open(log).read()
    if process.returncode != 0 or "SESSION DONE" not in text:
        fail(f"{corner} reference session exit {process.returncode} (see {log})")
    references[corner] = dict(re.findall(r"^REFERENCE (\S+) (.+)$", text, re.M))
    for clock, pin in sorted(references[corner].items()):
        print(f"{corner} port reference for {clock}: {pin} (the top's own choice)")

flat_sdcs = {corner: flat_sdc(corner, references[corner], crossings) for corner in ("SS", "FF")}
if args.references_only:
    fail(f"stopped after the reference sessions (--references-only): {' '.join(flat_sdcs.values())}")

# FF first: with --serial its hold reading comes before the longer SS session.
runs = {}
for corner, side, libs in (("FF", "min", args.libs_ff), ("SS", "max", args.libs_ss)):
    sdcs = [flat_sdcs[corner]]
    script = os.path.join(args.out, f"flat_{corner}.tcl")
    log = os.path.join(args.out, f"flat_{corner}.log")
    with open(script, "w") as handle:
        handle.write(SESSION.format(
            threads=args.threads, libs=" ".join(libs), top=args.top,
            netlists=" ".join(os.path.abspath(p) for p in (args.block_netlist, args.netlist)),
            instances=" ".join(args.instances),
            top_spef="" if args.no_spef else os.path.abspath(args.spef),
            block_spef="" if args.no_spef else os.path.abspath(args.block_spef),
            sdcs=" ".join(os.path.abspath(s) for s in sdcs), side=side, paths=args.paths,
            report=os.path.abspath(os.path.join(args.out, f"flat_{corner}_paths.rpt"))))
    runs[corner] = (subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", script],
                                     stdout=open(log, "w"), stderr=subprocess.STDOUT), log)
    if args.serial:
        runs[corner][0].wait()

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
    worst = sorted((float(slack), start, end) for slack, start, end in
                   re.findall(r"^WORST (\S+)\s+(\S+)\s+(\S+)$", text, re.M))
    print(f"  worst {check} endpoints (slack ps, start, end):")
    for slack, start, end in worst[:args.paths]:
        print(f"  {slack:8.1f}  {start}  ->  {end}")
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
print(f"PASS flat_timing: {summary}, {len(args.instances)} placements of the block with their parasitics,"
      f" the top's port references and the block's crossings on each placement")
