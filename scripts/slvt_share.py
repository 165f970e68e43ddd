#!/usr/bin/env python3
"""SLVT share of standard cells, by count and by area, against the limit in
the README's target table. Reads netlists (with the kit's LEFs for the areas)
under Python, or databases under OpenROAD's Python. A hardened block counts
once for each placement when given as PATH:COUNT, for example
    openroad -exit -no_init -python scripts/slvt_share.py --odb top.odb slice.odb:8
"""
import argparse
import os
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def fail(message):
    print(f"FAIL slvt_share: {message}")
    sys.exit(1)


def limit_from_readme(path):
    # The row reads: | SLVT share | <= 35% of cells | ...
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    for line in open(path):
        match = re.match(r"\|\s*SLVT share\s*\|\s*<=\s*([\d.]+)\s*%\s*of cells\s*\|", line)
        if match:
            return float(match.group(1))
    fail(f"no SLVT share row in {path}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def netlist_cells(path, sizes):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; give one level's flat netlist")
    cells = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for master, _name in instance.findall(text):
        if master in keywords:
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        cells.append((master, sizes[master]))
    return cells


def odb_cells(path):
    import odb
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"no block in {path}")
    unit = block.getDbUnitsPerMicron()
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        cells.append((master.getName(), master.getWidth() * master.getHeight() / unit / unit))
    return cells


parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist", nargs="+")
source.add_argument("--odb", nargs="+")
parser.add_argument("--lef", nargs="*", default=[], help="LEFs for the areas of a netlist")
parser.add_argument("--readme", default="README.md")
args = parser.parse_args()

limit = limit_from_readme(args.readme)
sizes = lef_sizes(args.lef) if args.netlist else None
cells = []
for entry in args.odb or args.netlist:
    path, _, copies = entry.partition(":")
    if copies and not copies.isdigit():
        fail(f"bad count in {entry}")
    found = odb_cells(path) if args.odb else netlist_cells(path, sizes)
    cells.extend(found * int(copies or 1))

count = {flavor: 0 for flavor in FLAVORS.values()}
area = {flavor: 0.0 for flavor in FLAVORS.values()}
others = {}
for master, size in cells:
    if master.startswith(PHYSICAL):
        continue
    match = re.match(r".*_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        others[master] = others.get(master, 0) + 1
        continue
    flavor = FLAVORS[match.group(1)]
    count[flavor] += 1
    area[flavor] += size

total = sum(count.values())
total_area = sum(area.values())
if total == 0:
    fail("no standard cells found")
for flavor in ("LVT", "RVT", "SLVT"):
    print(f"{flavor:5s} {count[flavor]:7d} cells {100.0 * count[flavor] / total:5.1f}%   "
          f"{area[flavor]:9.1f} um2 {100.0 * area[flavor] / total_area:5.1f}%")
if others:
    print("not counted: " + ", ".join(f"{name} x{n}" for name, n in sorted(others.items())))

share = 100.0 * count["SLVT"] / total
share_area = 100.0 * area["SLVT"] / total_area
verdict = "PASS" if share <= limit else "FAIL"
print(f"{verdict} slvt_share: {share:.1f}% of {total} standard cells are SLVT ({share_area:.1f}% of "
      f"{total_area:.1f} um2) in {' '.join(args.odb or args.netlist)}, limit {limit:g}% of cells")
sys.exit(0 if verdict == "PASS" else 1)
