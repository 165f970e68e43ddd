#!/usr/bin/env python3
"""Write a copy of a level's netlist with one scan chain broken at its first
flop: "cut" leaves the flop's SI open, "tie" ties its SE low, so that it
captures D while the chain shifts. The scan shift check must fail on both."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_shift  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist or database")
parser.add_argument("--top", required=True)
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--fault", choices=("cut", "tie"), required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

args.netlist = scan_shift.netlist_of(args.netlist, os.path.dirname(os.path.abspath(args.out)))
netlist = scan_shift.parse_netlist(args.netlist)[args.top]

# First flop: its SI is on scan_in[k] or on the output of that port's buffer
start = {f"scan_in[{args.chain}]"}
for master, name, pins in netlist.instances:
    if scan_shift.BUFFER.match(master) and pins.get("A") == [f"scan_in[{args.chain}]"]:
        start.update(pins.get("Y", []))
first = [name for master, name, pins in netlist.instances
         if scan_shift.SCAN_FLOP.match(master) and set(pins.get("SI", [])) & start]
if len(first) != 1:
    sys.exit(f"break_chain: {len(first)} flops on scan_in[{args.chain}]")

text = open(args.netlist).read()
name = re.escape(first[0])
statement = re.compile(r"(^\s*SDF\w+\s+(?:\\" + name + r" |" + name + r")\s*\()(.*?)(\);)", re.S | re.M)
pin, value = ("SI", "") if args.fault == "cut" else ("SE", "1'b0")
edited, count = statement.subn(
    lambda m: m.group(1) + re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", m.group(2)) + m.group(3), text)
if count != 1:
    sys.exit(f"break_chain: {first[0]} found {count} times")
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write(edited)
print(f"chain {args.chain}: {pin} of {first[0]} set to '{value}' in {args.out}")
