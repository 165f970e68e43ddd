#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist. Each chain is traced from
scan_out[k] back to scan_in[k] through the level and its hardened blocks,
then Verilator shifts a pattern through every chain with scan_en high and
the bench compares what comes out against the pattern, delayed by the
chain's length and inverted once for every inverting stage."""
import argparse
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                   r"|([A-Za-z_][\w$]*)|(\d+)|(\S)", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?"
                         r"\s*((?:\\\S+|[A-Za-z_][\w$]*)(?:\s*,\s*(?!input\b|output\b|inout\b)(?:\\\S+|[A-Za-z_][\w$]*))*)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
# Index of each chain's clock: chains 0 to 3 on core_clk, 4 on ring_clk
CHAIN_CLOCKS = ["core_clk", "core_clk", "core_clk", "core_clk", "ring_clk"]
PATTERN = 256


class Failure(Exception):
    pass


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"cannot read {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def module_bodies(text):
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        yield match.group(1).lstrip("\\"), match.group(2)


def port_directions(paths):
    """{module: {port: (direction, msb, lsb)}} of every module in the files"""
    found = {}
    for path in paths:
        for name, body in module_bodies(read_text(path)):
            ports = {}
            for direction, msb, lsb, names in DECLARATION.findall(body):
                for port in re.split(r"\s*,\s*", names.strip()):
                    ports[port.lstrip("\\")] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            found[name] = ports
    return found


class Netlist:
    """One structural module: ports, bus widths, instances and assigns, bit by bit"""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, based, word, number, other = match.groups()
        if escaped:
            yield ("id", escaped[1:])
        elif based:
            yield ("const", based)
        elif word:
            yield ("id", word)
        elif number:
            yield ("num", number)
        elif other:
            yield ("p", other)


def bits_of_range(name, bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_expression(stream, netlist):
    """Bits of a connection, MSB first, with constants as '0' and '1'"""
    kind, value = next(stream)
    if (kind, value) == ("p", "{"):
        bits = []
        while True:
            bits.extend(parse_expression(stream, netlist))
            kind, value = next(stream)
            if value == "}":
                return bits
            if value != ",":
                raise Failure(f"{netlist.name}: unexpected '{value}' in a concatenation")
    if kind == "const":
        width, rest = value.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
        if base != "b":
            digits = "x" * len(digits) if re.search(r"[xz?]", digits) else \
                format(int(digits, {"h": 16, "o": 8, "d": 10}[base]), "b")
        width = int(width) if width else len(digits)
        digits = digits.zfill(width)[-width:]
        return [d if d in "01" else "x" for d in digits]
    if kind != "id":
        raise Failure(f"{netlist.name}: unexpected '{value}' in a connection")
    name = value
    look = next(stream)
    if look == ("p", "["):
        first = next(stream)[1]
        closing = next(stream)
        if closing == ("p", ":"):
            second = next(stream)[1]
            next(stream)
            bits = bits_of_range(name, (int(first), int(second)))
        else:
            bits = [f"{name}[{first}]"]
        return bits
    stream.push(look)
    if name in netlist.ranges:
        return bits_of_range(name, netlist.ranges[name])
    return [name]


class Stream:
    def __init__(self, iterator):
        self.iterator = iterator
        self.pending = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.pending:
            return self.pending.pop()
        return next(self.iterator)

    def push(self, token):
        self.pending.append(token)


def parse_netlist(path):
    """{module: Netlist} of a structural Verilog file"""
    modules = {}
    stream = Stream(tokens(read_text(path)))
    netlist = None
    for kind, value in stream:
        if kind == "id" and value == "module":
            netlist = Netlist(next(stream)[1])
            modules[netlist.name] = netlist
            while next(stream) != ("p", ";"):
                pass
        elif kind == "id" and value == "endmodule":
            netlist = None
        elif netlist is None:
            raise Failure(f"{path}: '{value}' outside a module")
        elif kind == "id" and value in ("input", "output", "inout", "wire", "reg", "tri"):
            bounds = None
            names = []
            for token in stream:
                if token == ("p", ";"):
                    break
                if token == ("p", "["):
                    msb = int(next(stream)[1])
                    next(stream)
                    lsb = int(next(stream)[1])
                    next(stream)
                    bounds = (msb, lsb)
                elif token[0] == "id" and token[1] not in ("wire", "reg", "signed"):
                    names.append(token[1])
            for name in names:
                if bounds:
                    netlist.ranges[name] = bounds
                if value in ("input", "output", "inout"):
                    netlist.ports[name] = value
        elif kind == "id" and value == "assign":
            left = parse_expression(stream, netlist)
            if next(stream) != ("p", "="):
                raise Failure(f"{path}: assign without '='")
            right = parse_expression(stream, netlist)
            if next(stream) != ("p", ";") or len(left) != len(right):
                raise Failure(f"{path}: assign of {left[:1]} not understood")
            netlist.assigns.extend(zip(left, right))
        elif kind == "id":
            master = value
            kind, name = next(stream)
            if kind != "id" or next(stream) != ("p", "("):
                raise Failure(f"{path}: statement at '{master} {name}' not understood")
            connections = {}
            token = next(stream)
            while token != ("p", ")"):
                if token == ("p", ","):
                    token = next(stream)
                    continue
                if token != ("p", "."):
                    raise Failure(f"{path}: {master} {name}: positional connections are not read")
                pin = next(stream)[1]
                next(stream)
                token = next(stream)
                if token == ("p", ")"):
                    connections[pin] = []
                else:
                    stream.push(token)
                    connections[pin] = parse_expression(stream, netlist)
                    next(stream)
                token = next(stream)
            if next(stream) != ("p", ";"):
                raise Failure(f"{path}: {master} {name}: no ';' after the connections")
            netlist.instances.append((master, name, connections))
        else:
            raise Failure(f"{path}: '{value}' not understood in {netlist.name}")
    return modules


class Level:
    """Drivers of every bit of one netlist module, for tracing back"""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.pins = {}
        self.stubs = set()
        for master, name, connections in netlist.instances:
            ports = directions.get(master)
            if ports is None and not connections:
                self.stubs.add(master)
                continue
            if ports is None:
                raise Failure(f"{netlist.name}: no model for {master} ({name})")
            self.pins[name] = (master, {})
            for pin, bits in connections.items():
                if pin not in ports:
                    raise Failure(f"{netlist.name}: {master} has no pin {pin} ({name})")
                direction, msb, lsb = ports[pin]
                if not bits:
                    continue
                names = [pin] if msb is None else bits_of_range(pin, (msb, lsb))
                if len(bits) != len(names):
                    raise Failure(f"{netlist.name}: {name}.{pin} has {len(bits)} bits for {len(names)}")
                for pin_bit, net_bit in zip(names, bits):
                    self.pins[name][1][pin_bit] = net_bit
                    if direction == "output":
                        self.drivers[net_bit] = (name, pin_bit)
        for left, right in netlist.assigns:
            self.drivers[left] = ("=", right)
        self.inputs = set()
        for port, direction in netlist.ports.items():
            if direction == "input":
                bounds = netlist.ranges.get(port)
                self.inputs.update(bits_of_range(port, bounds) if bounds else [port])


def trace(levels, module, out_bit, memo):
    """Flops, inverting stages, the input port reached and the segments
    (instance, flops) of the chain that ends at out_bit of module"""
    key = (module, out_bit)
    if key in memo:
        return memo[key]
    level = levels[module]
    flops = 0
    inversions = 0
    segments = []
    own = 0
    bit = out_bit
    seen = set()
    while bit not in level.inputs:
        if bit in seen:
            raise Failure(f"{module}: chain at {out_bit} loops at {bit}")
        seen.add(bit)
        driver = level.drivers.get(bit)
        if driver is None:
            raise Failure(f"{module}: chain ending at {out_bit} is broken, net {bit} has no driver")
        name, pin = driver
        if name == "=":
            bit = pin
            continue
        master, pins = level.pins[name]
        if SCAN_FLOP.match(master):
            flops += 1
            own += 1
            inversions += pin == "QN"
            if not pins.get("SI"):
                raise Failure(f"{module}: chain ending at {out_bit} is broken, {name} has no SI connection")
            bit = pins["SI"]
        elif BUFFER.match(master) or INVERTER.match(master):
            inversions += bool(INVERTER.match(master))
            bit = pins.get("A")
        elif master in levels:
            inner_flops, inner_inversions, port, _ = trace(levels, master, pin, memo)
            flops += inner_flops
            inversions += inner_inversions
            segments.append((name, inner_flops))
            bit = pins.get(port)
        else:
            raise Failure(f"{module}: chain ending at {out_bit} passes through {master} {name} at pin {pin}")
        if bit in ("0", "1", "x", None):
            raise Failure(f"{module}: chain ending at {out_bit} is broken, a stage's input is tied or open")
    segments.append((module, own))
    memo[key] = (flops, inversions, bit, list(reversed(segments)))
    return memo[key]


BENCH = """// Generated by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int LENGTH [5] = '{{{lengths}}};
  localparam bit INVERT [5] = '{{{inversions}}};
  localparam int PATTERN = {pattern};
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

  {top} dut (
{connections}
  );

  // Walking one, walking zero, alternating and pseudo-random bits, then 0
  function automatic bit pattern_bit(int chain, int t);
    if (t < 0 || t >= PATTERN) return 1'b0;
    if (t < 64) return t == 16 + chain;
    if (t < 128) return t != 80 + chain;
    if (t < 192) return t[0];
    return 1'(((t * 40503 + chain * 7919) >> 7) & 1);
  endfunction

  int errors [5] = '{{default: 0}};
  int compared [5] = '{{default: 0}};

  // Shift the chains of one clock; the other clock stays low.
  task automatic shift(input bit ring);
    int cycles = 0;
    for (int k = 0; k < 5; k++)
      if ((k == 4) == ring && LENGTH[k] + PATTERN > cycles)
        cycles = LENGTH[k] + PATTERN;
    for (int s = 0; s < cycles; s++) begin
      for (int k = 0; k < 5; k++)
        if ((k == 4) == ring)
          scan_in[k] = pattern_bit(k, s);
      #(PERIOD / 2.0);
      if (ring) ring_clk = 1'b1; else core_clk = 1'b1;
      #(PERIOD / 2.0);
      if (ring) ring_clk = 1'b0; else core_clk = 1'b0;
      for (int k = 0; k < 5; k++) begin
        int t = s - LENGTH[k] + 1;
        if ((k == 4) != ring || t < 0 || t >= PATTERN)
          continue;
        compared[k]++;
        if (scan_out[k] !== (pattern_bit(k, t) ^ INVERT[k])) begin
          if (errors[k] < 4)
            $display("SHIFT chain %0d cycle %0d: scan_out %b, expected %b", k, s, scan_out[k], pattern_bit(k, t) ^ INVERT[k]);
          errors[k]++;
        end
      end
    end
  endtask

  initial begin
    #1;
    shift(1'b0);
    shift(1'b1);
    for (int k = 0; k < 5; k++)
      $display("SHIFT chain %0d: %0d bits compared, %0d wrong", k, compared[k], errors[k]);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def bench_connections(netlist):
    lines = []
    for port, direction in netlist.ports.items():
        if port in ("core_clk", "ring_clk", "scan_in", "scan_out"):
            lines.append(f"    .{port} ({port})")
        elif port == "scan_en":
            lines.append("    .scan_en (1'b1)")
        elif direction == "input":
            lines.append(f"    .{port} ('0)")
    return ",\n".join(lines)


def netlist_of(path, out):
    """A database's netlist, written by OpenROAD into the work folder"""
    if not path.endswith(".odb"):
        return path
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"cannot read {path}")
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, os.path.basename(path)[:-4] + ".v")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    log = os.path.join(out, "write_netlist.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(netlist):
        raise Failure(f"no netlist written from {path} (see {log})")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the level's netlist or database")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--block", action="append", default=[], help="a hardened block's netlist or database")
    parser.add_argument("--models", nargs="+", required=True, help="cell, clock gate and SRAM models")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        args.netlist = netlist_of(args.netlist, os.path.join(args.out, "level"))
        args.block = [netlist_of(path, os.path.join(args.out, f"block{index}"))
                      for index, path in enumerate(args.block)]

        # Trace
        directions = port_directions(args.models)
        netlists = {}
        for path in [args.netlist] + args.block:
            for name, netlist in parse_netlist(path).items():
                netlists[name] = netlist
                directions[name] = {port: (direction, *(netlist.ranges.get(port) or (None, None)))
                                    for port, direction in netlist.ports.items()}
        if args.top not in netlists:
            raise Failure(f"no module {args.top} in {args.netlist}")
        levels = {name: Level(netlist, directions) for name, netlist in netlists.items()}
        memo = {}
        lengths = []
        inversions = []
        for k, clock in enumerate(CHAIN_CLOCKS):
            flops, inverted, port, segments = trace(levels, args.top, f"scan_out[{k}]", memo)
            if port != f"scan_in[{k}]":
                raise Failure(f"chain {k} starts at {port}, not scan_in[{k}]")
            if flops == 0:
                raise Failure(f"chain {k} holds no flop")
            parts = ", ".join(f"{name} {count}" for name, count in segments)
            print(f"chain {k} ({clock}): {flops} flops, {inverted} inverting stages ({parts})")
            lengths.append(flops)
            inversions.append(inverted % 2)
    except (Failure, StopIteration, ValueError, KeyError) as error:
        fail(f"trace: {error or 'unexpected end of file'}")

    # Bench and simulation
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    stubs = sorted(set().union(*(level.stubs for level in levels.values())))
    with open(bench, "w") as handle:
        for master in stubs:
            handle.write(f"module {master}; endmodule\n")
        handle.write(BENCH.format(lengths=", ".join(map(str, lengths)),
                                  inversions=", ".join(map(str, inversions)),
                                  pattern=PATTERN, top=args.top,
                                  connections=bench_connections(netlists[args.top])))
    build_log = os.path.join(args.out, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--x-initial", "unique", "-j", str(args.threads),
               "-O1", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--top-module", "scan_shift_tb",
               "--Mdir", os.path.join(args.out, "obj"), "-o", "scan_shift"]
    command += args.models + args.block + [args.netlist, bench]
    with open(build_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        errors = [line.strip() for line in open(build_log) if line.startswith("%Error")]
        fail(f"Verilator build exit {status}: {errors[:2]} (see {build_log})")

    run_log = os.path.join(args.out, "run.log")
    with open(run_log, "w") as log:
        status = subprocess.run([os.path.join(args.out, "obj", "scan_shift"), "+verilator+rand+reset+2"],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    lines = [line.rstrip() for line in open(run_log) if line.startswith("SHIFT")]
    if status != 0 or "SHIFT DONE" not in lines:
        fail(f"simulation exit {status} without a result (see {run_log})")
    for line in lines[:-1]:
        print(line)
    results = [re.match(r"SHIFT chain (\d): (\d+) bits compared, (\d+) wrong", line) for line in lines]
    results = {int(m.group(1)): (int(m.group(2)), int(m.group(3))) for m in results if m}
    broken = [k for k in range(5) if results.get(k, (0, 1))[1] > 0 or results.get(k, (0, 0))[0] != PATTERN]
    summary = ", ".join(str(n) for n in lengths)
    if broken:
        fail(f"chain{'s' if len(broken) > 1 else ''} {' '.join(map(str, broken))} did not deliver "
             f"the pattern (lengths {summary})")
    print(f"PASS scan_shift: {PATTERN}-bit pattern through all 5 chains of {args.top} (lengths {summary})")


if __name__ == "__main__":
    main()
