#!/usr/bin/env python3
"""Clock report of a level after its clock tree: insertion delay and skew of
each clock over the level's own registers, and the arrival at every macro's
clock pin against them, at SS and at FF, each corner in an OpenROAD session
of its own. It fails only on an input that it cannot read."""
import argparse
import os
import re
import subprocess
import sys

SESSION = r"""
read_db {odb}
foreach lib {{{libs}}} {{ read_liberty $lib }}
set ::clock_tree_built 1
foreach sdc {{{sdcs}}} {{ read_sdc $sdc }}
set spef {{{spef}}}
if {{$spef ne ""}} {{
  read_spef $spef
}} else {{
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}}

# Rising arrival (late and early) at every clock pin of a register or macro
foreach pin [all_registers -clock_pins] {{
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {{[string match ICG* $cell]}} {{
    continue
  }}
  set kind [expr {{[regexp {{_ASAP7_75t_}} $cell] ? "register" : "macro"}}]
  foreach clock [get_property $pin clocks] {{
    puts "ARRIVAL $kind [get_property $clock full_name] [get_full_name $pin] $cell \
[get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }}
}}
puts "SESSION DONE"
"""


def fail(message):
    print(f"FAIL clock_report: {message}")
    sys.exit(1)


def session(args, corner, libs):
    script = os.path.join(args.out, f"clock_{corner}.tcl")
    log = os.path.join(args.out, f"clock_{corner}.log")
    with open(script, "w") as handle:
        handle.write(SESSION.format(odb=os.path.abspath(args.odb), libs=" ".join(libs),
                                    sdcs=" ".join(os.path.abspath(s) for s in args.sdc),
                                    spef=os.path.abspath(args.spef[corner]) if args.spef else ""))
    return subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", str(args.threads), script],
                            stdout=open(log, "w"), stderr=subprocess.STDOUT), log


def summary(values):
    return min(values), sum(values) / len(values), max(values)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="database after the clock tree")
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--spef-ss", help="parasitics at SS (estimated from placement if not given)")
parser.add_argument("--spef-ff", help="parasitics at FF")
parser.add_argument("--libs-ss", nargs="+", required=True)
parser.add_argument("--libs-ff", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

args.spef = {"SS": args.spef_ss, "FF": args.spef_ff} if args.spef_ss or args.spef_ff else None
inputs = [args.odb] + args.sdc + args.libs_ss + args.libs_ff + (list(args.spef.values()) if args.spef else [])
missing = [path for path in inputs if not path or not os.path.isfile(path)]
if missing:
    fail(f"cannot read {' '.join(str(path) for path in missing)}")
os.makedirs(args.out, exist_ok=True)

runs = {corner: session(args, corner, libs) for corner, libs in (("SS", args.libs_ss), ("FF", args.libs_ff))}
print(f"{os.path.basename(args.odb)}, parasitics {'from SPEF' if args.spef else 'estimated from placement'}")
print(f"{'corner':6s} {'clock':9s} {'registers':>9s} {'insertion min/mean/max ps':>26s} {'skew ps':>8s}")
macro_lines = []
for corner, (process, log) in runs.items():
    process.wait()
    text = open(log).read()
    if process.returncode != 0 or "SESSION DONE" not in text:
        errors = re.findall(r"^\[ERROR.*$|^Error.*$", text, re.M)
        fail(f"{corner} session exit {process.returncode}: {errors[:2]} (see {log})")
    registers = {}
    macros = []
    for kind, clock, pin, cell, late, early in re.findall(
            r"^ARRIVAL (\S+) (\S+) (\S+) (\S+)\s+(\S+) (\S+)$", text, re.M):
        if kind == "register":
            registers.setdefault(clock, []).append((float(late), float(early)))
        else:
            macros.append((clock, pin, cell, float(late)))
    if not registers:
        fail(f"{corner}: no register clock pin found (see {log})")
    means = {}
    for clock in sorted(registers):
        late = [value[0] for value in registers[clock]]
        low, mean, high = summary(late)
        means[clock] = mean
        print(f"{corner:6s} {clock:9s} {len(late):9d} {low:8.1f} {mean:8.1f} {high:8.1f} {high - low:8.1f}")
    for clock, pin, cell, late in sorted(macros):
        if clock in means:
            macro_lines.append(f"{corner:6s} {clock:9s} {pin:32s} {cell:18s} {late:8.1f} {late - means[clock]:+8.1f}")

if macro_lines:
    print(f"{'corner':6s} {'clock':9s} {'macro clock pin':32s} {'macro':18s} {'arrival':>8s} {'vs mean':>8s}")
    for line in macro_lines:
        print(line)
print(f"PASS clock_report: {os.path.basename(args.odb)} read at SS and FF "
      "(skew is the spread of the registers' late arrivals)")
