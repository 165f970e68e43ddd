"""Hold a placed level and its flow settings to the floorplan and scan plan.

Run under OpenROAD's Python:
    openroad -exit -no_init -python scripts/check_floorplan.py --level cte_slice \
        --odb build/flow/results/asap7/cte_slice/base/3_place.odb --config flow/cte_slice/config.mk
A DEF may stand in for the database (--def, with the kit's LEFs read from
the configuration), and --checks picks some of the checks.
"""
import argparse
import fnmatch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_128x64.lef",
]

# Plan of each level: macro orientation and side, pin edges, layers
PLANS = {
    "cte_slice": {
        "utilization": 52.0,
        # Two stacked 256x128 macros fix the height at 170.64 um; the die-area
        # goal of 25,600 um2 caps the width at 150.0 um and the 52% start
        # needs at least about 146 um, so width over height lies in 0.85 to 0.88.
        "aspect": (0.85, 0.88),
        "die_area": 25600.0,
        "macros": {
            "u_mem0": ("fakeram_256x128", "MY", "west"),
            "u_mem2": ("fakeram_256x128", "MY", "west"),
            "u_mem1": ("fakeram_256x128", "R0", "east"),
            "u_mem3": ("fakeram_256x128", "R0", "east"),
            "u_tag0": ("fakeram7_128x64", "R0", "north"),
            "u_tag1": ("fakeram7_128x64", "MY", "north"),
        },
        "pins": [("*", "S")],
        "signal_layer": "M5",
        "supply_layers": ["M5"],
        "clock_chains": {"core_clk": 4, "ring_clk": 1},
    },
    "mammoth_cte": {
        "utilization": None,
        "size": (615.64, 336.0),
        "die_area": 262000.0,
        "macros": dict(
            [(f"u_slice{i}", ("cte_slice", "R0", "north")) for i in range(4)]
            + [(f"u_slice{i}", ("cte_slice", "MX", "south")) for i in range(4, 8)]
        ),
        "pins": [("cmd[0-3]_*", "N"), ("cmd[4-7]_*", "S"), ("md*", "E"), ("*", "W")],
        "signal_layer": "M7",
        "supply_layers": ["M8", "M9"],
        "clock_chains": {"core_clk": 4, "ring_clk": 1},
        "channel": 12.0,
    },
}

LAYER_ORDER = [f"M{i}" for i in range(1, 10)]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_config(path):
    settings = {}
    with open(path) as handle:
        for raw in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", raw)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_odb(path):
    # OpenROAD aborts on a missing or truncated file, so look first.
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RuntimeError(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def load(args):
    if args.odb:
        db = read_odb(args.odb)
    else:
        if not os.path.isfile(args.def_file):
            raise RuntimeError(f"cannot read {args.def_file}")
        tech = Tech()
        for lef in LEFS + (args.lef or []):
            tech.readLef(lef if os.path.isabs(lef) else os.path.join(KIT, lef))
        design = Design(tech)
        design.readDef(args.def_file)
        # Keep the session's objects alive as long as the block is used.
        load.keep = (tech, design)
        db = tech.getDB()
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no block in the input")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def find_macro(block, prefix, master):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master
             and re.match(re.escape(prefix) + r"($|[./])", inst.getName())]
    return found


def check_outline(report, block, plan):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    if "aspect" in plan:
        low, high = plan["aspect"]
        ratio = width / height
        report.line(low <= ratio <= high, "outline",
                    f"{width:.2f} x {height:.2f} um, aspect {ratio:.3f} (plan {low} to {high})")
    if "die_area" in plan:
        area = width * height
        report.line(area <= plan["die_area"], "die area", f"{area:.0f} um2 (goal at most {plan['die_area']:.0f})")
    if "size" in plan:
        # Four slices and three channels plus the edges across, two slices
        # plus the spine and strips down: 615.64 x 336 um for 140 um slices.
        plan_w, plan_h = plan["size"]
        slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "cte_slice"]
        if not slices:
            report.line(False, "outline", "no cte_slice instance")
            return
        slice_w = microns(block, slices[0].getMaster().getWidth())
        slice_h = microns(block, slices[0].getMaster().getHeight())
        want_w = plan_w - 4 * 140.0 + 4 * slice_w
        want_h = plan_h - 2 * 140.0 + 2 * slice_h
        ok = abs(width - want_w) <= 1.0 and abs(height - want_h) <= 1.0
        report.line(ok, "outline", f"{width:.2f} x {height:.2f} um for {slice_w:.2f} x {slice_h:.2f} um slices "
                    f"(plan {want_w:.2f} x {want_h:.2f}, {plan_w:.0f} x {plan_h:.0f} at 140 um)")


def is_physical_only(inst):
    name = inst.getMaster().getName()
    return name.startswith(("TAPCELL", "FILLER", "DECAP")) or inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER")


def check_utilization(report, block, plan, start_block, synth_block):
    # The synthesized netlist (before scan and repair) over the floorplan's core
    target = plan.get("utilization")
    if target is None:
        return
    core = start_block.getCoreArea()
    core_area = microns(start_block, core.dx()) * microns(start_block, core.dy())
    cells = 0.0
    for inst in synth_block.getInsts():
        if is_physical_only(inst):
            continue
        master = inst.getMaster()
        cells += microns(synth_block, master.getWidth()) * microns(synth_block, master.getHeight())
    value = 100.0 * cells / core_area
    report.line(abs(value - target) <= 2.0, "utilization",
                f"{value:.1f}% of the core from the synthesized netlist (plan {target:.0f}% +/- 2)")


def intersect(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_macros(report, block, plan, config):
    die = block.getDieArea()
    core = block.getCoreArea()
    boxes = {}
    for prefix, (master, orient, side) in plan["macros"].items():
        found = find_macro(block, prefix, master)
        if len(found) != 1:
            report.line(False, f"macro {prefix}", f"{len(found)} instances of {master} found")
            continue
        inst = found[0]
        box = inst.getBBox()
        boxes[prefix] = box
        placed = inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")
        actual = inst.getOrient()
        ok = placed and actual == orient
        text = f"{inst.getName()} {actual} at ({microns(block, box.xMin()):.2f}, {microns(block, box.yMin()):.2f})"
        flush = 0.1 * block.getDbUnitsPerMicron()
        if side == "west":
            ok = ok and abs(box.xMin() - core.xMin()) <= flush
        elif side == "east":
            ok = ok and abs(box.xMax() - core.xMax()) <= flush
        elif side == "north":
            ok = ok and box.yMax() > (die.yMin() + die.yMax()) / 2
        elif side == "south":
            ok = ok and box.yMax() < (die.yMin() + die.yMax()) / 2
        report.line(ok, f"macro {prefix}", f"{text} (plan {orient}{', ' + side if side else ''})")
        if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax()
                and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
            report.line(False, f"macro {prefix}", "outside the die")

    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if intersect(boxes[a], boxes[b])]
    report.line(not overlaps, "macro overlap", f"{len(overlaps)} overlapping pairs {overlaps[:3]}")

    # Keep-outs: no standard cell inside a macro's halo
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    dbu = block.getDbUnitsPerMicron()
    margin_x, margin_y = int(round(halo_x * dbu)), int(round(halo_y * dbu))
    keepouts = [odb.Rect(b.xMin() - margin_x, b.yMin() - margin_y, b.xMax() + margin_x, b.yMax() + margin_y)
                for b in boxes.values()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for keepout in keepouts:
            if intersect(box, keepout):
                intruders.append(inst.getName())
                break
    report.line(not intruders and (halo_x > 0 or not plan.get("utilization")), "keep-outs",
                f"halo {halo_x} x {halo_y} um, {len(intruders)} cells inside {intruders[:3]}")
    return boxes


def check_channels(report, block, plan, boxes):
    if plan is PLANS["cte_slice"]:
        needed = ["u_mem0", "u_mem1", "u_mem2", "u_mem3", "u_tag0", "u_tag1"]
        if any(name not in boxes for name in needed):
            report.line(False, "channels", "macros missing")
            return
        # Stacked columns: the upper macro starts on the first row above the lower one
        row = 0.27
        stack = (microns(block, boxes["u_mem2"].yMin() - boxes["u_mem0"].yMax()),
                 microns(block, boxes["u_mem3"].yMin() - boxes["u_mem1"].yMax()))
        tags = microns(block, boxes["u_tag1"].xMin() - boxes["u_tag0"].xMax())
        core = block.getCoreArea()
        flush = all(abs(microns(block, core.yMax() - boxes[name].yMax())) <= row for name in ("u_tag0", "u_tag1"))
        ok = all(0 <= g < row for g in stack) and abs(tags) < 0.01 and flush
        report.line(ok, "channels", f"column gaps {stack[0]:.2f} and {stack[1]:.2f} um (plan below one row), "
                    f"tags {tags:.2f} um apart (plan back to back), tags at the north core edge {flush}")
        stretch = (boxes["u_mem0"].xMax(), boxes["u_mem1"].xMin())
        outside = [b.getName() for b in block.getBTerms()
                   if b.getSigType() not in ("POWER", "GROUND") and b.getBPins()
                   and not (stretch[0] <= b.getBBox().xMin() and b.getBBox().xMax() <= stretch[1])]
        report.line(not outside, "pin stretch", f"{len(outside)} pins outside the stretch between the columns "
                    f"({microns(block, stretch[0]):.2f} to {microns(block, stretch[1]):.2f} um) {outside[:3]}")
        return
    limit = plan["channel"]
    widths = []
    for row in (range(0, 4), range(4, 8)):
        for left, right in zip(list(row)[:-1], list(row)[1:]):
            a, b = boxes.get(f"u_slice{left}"), boxes.get(f"u_slice{right}")
            if a is None or b is None:
                report.line(False, "channels", f"u_slice{left} or u_slice{right} missing")
                return
            widths.append(microns(block, b.xMin() - a.xMax()))
    ok = all(0 < w <= limit + 0.005 for w in widths)
    report.line(ok, "channels", f"between slices {min(widths):.2f} to {max(widths):.2f} um (plan at most {limit})")


def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.yMin() <= die.yMin():
        return "S"
    if box.yMax() >= die.yMax():
        return "N"
    if box.xMin() <= die.xMin():
        return "W"
    if box.xMax() >= die.xMax():
        return "E"
    return "inside"


def check_pins(report, block, plan):
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        expected = next(edge for pattern, edge in plan["pins"] if fnmatch.fnmatchcase(name, pattern))
        if not bterm.getBPins():
            wrong.append(f"{name} unplaced")
            continue
        actual = pin_edge(block, bterm)
        if actual != expected:
            wrong.append(f"{name} on {actual}, plan {expected}")
    report.line(count > 0 and not wrong, "pins", f"{count} signal pins, {len(wrong)} off their edge {wrong[:3]}")


def net_driver_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


def clock_port(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        port = net_driver_port(net)
        if port:
            return port
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def follow(net, seen):
    """Loads of a net that continue a chain, through buffers and inverters."""
    result = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getName().startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            result.append(("flop", inst))
        elif master.isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
            result.append(("block", iterm))
        elif re.match(r"(BUF|INV|HB)", master.getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            out = [t for t in inst.getITerms() if t.isOutputSignal()]
            if out and out[0].getNet() is not None:
                result.extend(follow(out[0].getNet(), seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            result.append(("port", bterm))
    return result


def check_scan(report, block, plan):
    flops = {}
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        if master.isSequential() and not master.getName().startswith(("ICG", "DHL", "DLL")):
            if master.getName().startswith("SDFH"):
                flops[inst.getName()] = clock_port(inst.findITerm("CLK"))
            else:
                plain.append(inst.getName())
    report.line(not plain, "scan flops", f"{len(flops)} scan flops, {len(plain)} flops without scan {plain[:3]}")

    expected = []
    for clock, count in plan["clock_chains"].items():
        expected += [clock] * count
    on_chain = {}
    for index, clock in enumerate(expected):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            report.line(False, f"scan chain {index}", "no scan_in port or net")
            continue
        net, length, blocks, problem, seen = port.getNet(), 0, 0, None, set()
        while problem is None:
            loads = follow(net, seen)
            if len(loads) != 1:
                problem = f"{len(loads)} chain loads on net {net.getName()}"
                break
            kind, item = loads[0]
            if kind == "port":
                if item.getName() != f"scan_out[{index}]":
                    problem = f"ends at {item.getName()}"
                break
            if kind == "block":
                blocks += 1
                pin = item.getMTerm().getName().replace("scan_in", "scan_out")
                out = item.getInst().findITerm(pin)
                net = out.getNet() if out else None
            else:
                name = item.getName()
                if name in on_chain:
                    problem = f"{name} twice"
                    break
                on_chain[name] = index
                length += 1
                if flops.get(name) != clock:
                    problem = f"{name} is clocked by {flops.get(name)}"
                    break
                net = item.findITerm("QN").getNet()
            if net is None:
                problem = "open after the last element"
        text = f"{clock}, {length} flops and {blocks} blocks"
        report.line(problem is None and length > 0, f"scan chain {index}", text + (f", {problem}" if problem else ""))

    per_clock = {}
    for clock in flops.values():
        per_clock[clock] = per_clock.get(clock, 0) + 1
    report.line(set(per_clock) <= set(plan["clock_chains"]), "scan clocks",
                f"flops per clock {per_clock}, chains {plan['clock_chains']}")
    missing = [name for name in flops if name not in on_chain]
    report.line(not missing and flops, "scan coverage",
                f"{len(on_chain)} of {len(flops)} scan flops on a chain {missing[:3]}")


def check_layers(report, block, plan, config, args):
    wanted = plan["signal_layer"]
    setting = config.get("MAX_ROUTING_LAYER")
    report.line(setting == wanted, "signal layers",
                f"MAX_ROUTING_LAYER {setting} (plan {wanted}), MIN_ROUTING_LAYER {config.get('MIN_ROUTING_LAYER')}")
    top = LAYER_ORDER.index(wanted)
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                    high.append(bterm.getName())
    report.line(not high, "pin layers", f"{len(high)} signal pins above {wanted} {high[:3]}")

    supply = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply.add(box.getTechLayer().getName())
    if args.odb:
        wanted_supply = set(plan["supply_layers"])
        highest = max((LAYER_ORDER.index(l) for l in supply if l in LAYER_ORDER), default=-1)
        allowed = max(LAYER_ORDER.index(l) for l in wanted_supply)
        ok = wanted_supply <= supply and highest <= allowed
        report.line(ok, "supply layers", f"grid on {sorted(supply)} (plan {sorted(wanted_supply)}, none above)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(PLANS))
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--config", required=True)
    parser.add_argument("--checks", default="outline,utilization,macros,channels,pins,scan,layers")
    args = parser.parse_args(sys.argv[1:])
    plan = PLANS[args.level]
    report = Report()
    checks = args.checks.split(",")

    try:
        if bool(args.odb) == bool(args.def_file):
            raise RuntimeError("give exactly one of --odb and --def")
        config = read_config(args.config)
        db, block = load(args)
    except Exception as error:
        report.line(False, "input", str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        sys.exit(1)

    if block.getName() != args.level:
        report.line(False, "input", f"block {block.getName()}, expected {args.level}")

    steps = [
        ("outline", lambda: check_outline(report, block, plan)),
        ("macros", lambda: boxes.update(check_macros(report, block, plan, config))),
        ("channels", lambda: check_channels(report, block, plan, boxes)),
        ("pins", lambda: check_pins(report, block, plan)),
        ("scan", lambda: check_scan(report, block, plan)),
        ("layers", lambda: check_layers(report, block, plan, config, args)),
    ]
    boxes = {}
    if "utilization" in checks and plan.get("utilization") is not None:
        try:
            start_block = synth_block = block
            if args.odb:
                folder = os.path.dirname(args.odb)
                blocks = []
                for name in ("2_1_floorplan.odb", "1_synth.odb"):
                    start_db = read_odb(os.path.join(folder, name))
                    blocks.append((start_db, start_db.getChip().getBlock()))
                (_, start_block), (_, synth_block) = blocks
            check_utilization(report, block, plan, start_block, synth_block)
        except Exception as error:
            report.line(False, "utilization", f"cannot read the floorplan database: {error}")
    for name, step in steps:
        if name in checks:
            try:
                step()
            except Exception as error:
                report.line(False, name, f"cannot check: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()
