#!/usr/bin/env python3
# Upolu-BRX scan flush

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")
OWN_MODELS = ("sim/ICGx1_ASAP7_75t_L.v", "sim/fakeregfile_128x64.sv")
TESTBENCH = "tests/scan_flush_tb.sv"

DECLARATION = re.compile(r"""
    \b(input|output|inout)\b (?:\s+(?:wire|reg|logic|signed)\b)* \s* (?:\[[^\]]*\])? \s*
    ([A-Za-z_]\w* (?:\s*,\s* (?!(?:input|output|inout)\b) [A-Za-z_]\w*)*)
""", re.X)

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.S | re.X)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def run_tool(command, log, limit):
    """Run a tool with its output in a log, and fail on an error or a time-out."""
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=limit, cwd=ROOT,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {limit} s, see {log}")
    if result.returncode != 0:
        with open(log) as text:
            for line in text.read().splitlines()[-10:]:
                print(f"  {line}")
        fail(f"{command[0]} exit {result.returncode}, see {log}")


# Cell models

def write_cell_models(target):
    """Write the kit's cells as Verilog from the Liberty functions of every threshold.

    The kit's own Verilog models cover only RVT, and their flops update
    through zero-delay primitives, which race the clock tree in Icarus. Yosys
    writes each flop as a non-blocking assignment instead.
    """
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    libraries = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {threshold} Liberty under {platform}/lib/NLDM")
            libraries.append(found[0])
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    script += f" write_verilog -noattr {target}"
    run_tool(["yosys", "-q", "-p", script], target + ".log", 300)
    print(f"scan_flush: wrote models of the cells in {len(libraries)} Liberty files to {target}")


def module_pins(path):
    """Map each module in a model file to the direction of each of its pins."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        pins = {}
        for declaration in DECLARATION.finditer(match.group(2)):
            for name in re.split(r"\s*,\s*", declaration.group(2)):
                pins[name] = declaration.group(1)
        modules[match.group(1)] = pins
    return modules


# Netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.spans = {}
        self.aliases = {}
        with open(path) as source:
            self.text = source.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                fail(f"{path}:{self.line(match.start())}: cannot parse '{match.group()}'")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0
        self.parse()

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def peek(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, offset = self.peek()
        if expected is not None and value != expected:
            fail(f"{self.path}:{self.line(offset)}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def take_name(self):
        kind, value, offset = self.peek()
        if kind not in ("name", "escaped"):
            fail(f"{self.path}:{self.line(offset)}: expected a name, found '{value}'")
        self.position += 1
        return value

    def take_number(self):
        kind, value, offset = self.peek()
        if kind != "number":
            fail(f"{self.path}:{self.line(offset)}: expected a number, found '{value}'")
        self.position += 1
        return int(value)

    def take_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.take_number()
        self.take(":")
        low = self.take_number()
        self.take("]")
        return high, low

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def reference(self):
        """Read one connection and give its bits, most significant first."""
        kind, value, offset = self.peek()
        if value == "{":
            self.take("{")
            bits = self.reference()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.reference()
            self.take("}")
            return bits
        if kind == "constant":
            self.position += 1
            return constant_bits(value, self.path, self.line(offset))
        name = self.take_name()
        if self.peek()[1] != "[":
            return self.bits(name, self.buses.get(name))
        self.take("[")
        high = self.take_number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_number()
            self.take("]")
            return self.bits(name, (high, low))
        self.take("]")
        return [f"{name}[{high}]"]

    def parse(self):
        self.take("module")
        self.module = self.take_name()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout"):
                self.take()
                span = self.take_range()
                names = [self.take_name()]
                while self.take() == ",":
                    names.append(self.take_name())
                for name in names:
                    self.buses[name] = span
                    for bit in self.bits(name, span):
                        self.ports[bit] = value
            elif value == "wire":
                self.take()
                span = self.take_range()
                names = [self.take_name()]
                while self.take() == ",":
                    names.append(self.take_name())
                for name in names:
                    self.buses[name] = span
            elif value == "assign":
                self.take()
                targets = self.reference()
                self.take("=")
                sources = self.reference()
                self.take(";")
                if len(targets) != len(sources):
                    fail(f"{self.path}:{self.line(offset)}: assign of {len(sources)} bits to {len(targets)}")
                self.aliases.update(zip(targets, sources))
            elif kind in ("name", "escaped"):
                self.instance(offset)
            else:
                fail(f"{self.path}:{self.line(offset)}: cannot parse statement at '{value}'")
        if self.position != len(self.tokens):
            fail(f"{self.path}:{self.line(self.tokens[self.position][2])}: text after endmodule")

    def instance(self, start):
        cell = self.take_name()
        name = self.take_name()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.reference()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.peek()[2]
        self.take(";")
        if name in self.instances:
            fail(f"{self.path}:{self.line(start)}: instance {name} appears twice")
        self.instances[name] = (cell, pins)
        self.spans[name] = (start, end)


def constant_bits(value, path, line):
    size, digits = value.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
    digits = digits.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        fail(f"{path}:{line}: unknown constant {value}")
    number = int(digits, base)
    width = int(size) if size else 32
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def net_text(net):
    return net + " " if net.startswith("\\") else net


# Chains

def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINVDC"))


def connectivity(netlist, pins_of):
    """Give the driver of every net as (instance, pin) or a port."""
    drivers = {}
    for bit, direction in netlist.ports.items():
        if direction == "input":
            drivers[bit] = [("port", bit)]
    for name, (cell, pins) in netlist.instances.items():
        if cell not in pins_of:
            fail(f"no model for cell {cell} of {name}")
        for pin, nets in pins.items():
            direction = pins_of[cell].get(pin)
            if direction is None:
                fail(f"cell {cell} has no pin {pin} ({name})")
            if direction == "output":
                for net in nets:
                    if not net.startswith("1'b"):
                        drivers.setdefault(net, []).append((name, pin))
    for target, source in netlist.aliases.items():
        drivers.setdefault(target, []).append(("assign", source))
    for net, sources in drivers.items():
        if len(sources) > 1:
            fail(f"net {net} has {len(sources)} drivers")
    return {net: sources[0] for net, sources in drivers.items()}


def single_net(netlist, instance, pin):
    nets = netlist.instances[instance][1].get(pin)
    if not nets or len(nets) != 1:
        fail(f"pin {pin} of {instance} is not connected to one net")
    return nets[0]


def trace_chain(netlist, drivers, chain):
    """Walk back from scan_out to scan_in through flops, buffers and inverters."""
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    buffers = 0
    seen = set()
    while net != start:
        if net in seen:
            fail(f"chain {chain}: loop at net {net}")
        seen.add(net)
        if net.startswith("1'b"):
            fail(f"chain {chain}: tied to {net} after {len(flops)} flops from scan_out")
        source = drivers.get(net)
        if source is None:
            fail(f"chain {chain}: net {net} has no driver, {len(flops)} flops from scan_out")
        name, pin = source
        if name == "port":
            fail(f"chain {chain}: reaches port {pin} instead of {start}")
        if name == "assign":
            net = pin
            continue
        cell = netlist.instances[name][0]
        if is_scan_flop(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = single_net(netlist, name, "SI")
        elif is_buffer(cell):
            buffers += 1
            net = single_net(netlist, name, "A")
        elif is_inverter(cell):
            buffers += 1
            inversions += 1
            net = single_net(netlist, name, "A")
        else:
            fail(f"chain {chain}: net {net} is driven by {cell} {name}, "
                 f"{len(flops)} flops from scan_out")
    flops.reverse()
    return flops, inversions % 2 == 1, buffers


def clock_port(netlist, drivers, flop, cache):
    """Trace a flop's clock back through the tree and clock gates to its port."""
    net = single_net(netlist, flop, "CLK")
    path = []
    inversions = 0
    while net not in cache:
        if len(path) > 1000:
            fail(f"clock of {flop}: no port within 1000 cells")
        path.append((net, inversions))
        source = drivers.get(net)
        if source is None:
            fail(f"clock of {flop}: net {net} has no driver")
        name, pin = source
        if name == "port":
            cache[net] = (pin, 0)
            break
        if name == "assign":
            net = pin
            continue
        cell = netlist.instances[name][0]
        if cell.startswith("ICG"):
            net = single_net(netlist, name, "CLK")
        elif is_buffer(cell):
            net = single_net(netlist, name, "A")
        elif is_inverter(cell):
            inversions += 1
            net = single_net(netlist, name, "A")
        else:
            fail(f"clock of {flop}: net {net} is driven by {cell} {name}")
    port, below = cache[net]
    for visited, above in path:
        cache[visited] = (port, below + inversions - above)
    return cache[single_net(netlist, flop, "CLK")]


def trace_all(netlist, drivers):
    chains = sorted(int(bit[len("scan_in["):-1]) for bit, direction in netlist.ports.items()
                    if bit.startswith("scan_in[") and direction == "input")
    outputs = sorted(int(bit[len("scan_out["):-1]) for bit, direction in netlist.ports.items()
                     if bit.startswith("scan_out[") and direction == "output")
    if not chains:
        fail("the netlist has no scan_in port")
    if chains != outputs:
        fail(f"scan_in has bits {chains} and scan_out {outputs}")
    clock_cache = {}
    results = []
    owner = {}
    for chain in chains:
        flops, inverts, buffers = trace_chain(netlist, drivers, chain)
        if not flops:
            fail(f"chain {chain}: no flop between scan_in and scan_out")
        clocks = set()
        for flop in flops:
            if flop in owner:
                fail(f"flop {flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
            port, inversions = clock_port(netlist, drivers, flop, clock_cache)
            if inversions % 2:
                fail(f"chain {chain}: flop {flop} is clocked on the falling edge of {port}")
            clocks.add(port)
        if len(clocks) != 1:
            fail(f"chain {chain}: flops on clocks {sorted(clocks)} with no lockup")
        clock = clocks.pop()
        if clock not in ("clk", "reg_clk"):
            fail(f"chain {chain}: flops on port {clock}")
        print(f"scan_flush: chain {chain} on {clock}: {len(flops)} flops, {buffers} buffers and inverters, "
              f"scan_out {'inverted' if inverts else 'true'}, first {flops[0]}, last {flops[-1]}")
        results.append((chain, len(flops), inverts, clock))
    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(cell)]
    loose = [name for name in scan_flops if name not in owner]
    if loose:
        fail(f"{len(loose)} of {len(scan_flops)} scan flops are on no chain, such as {loose[0]}")
    print(f"scan_flush: {len(scan_flops)} scan flops, all on the {len(results)} chains")
    return results


# Bad input

def write_broken(netlist, drivers, results, kind, chain, target):
    """Copy the netlist with one fault in the middle of a chain."""
    flops, inverts, buffers = trace_chain(netlist, drivers, chain)
    victim = flops[len(flops) // 2]
    start, end = netlist.spans[victim]
    statement = netlist.text[start:end]
    if kind == "link":
        other = (chain + 1) % len(results)
        donor = trace_chain(netlist, drivers, other)[0][results[other][1] // 2]
        net = single_net(netlist, donor, "QN")
        changed, count = re.subn(r"\.SI\s*\([^()]*\)", lambda match: f".SI({net_text(net)})", statement)
        print(f"scan_flush: breaking chain {chain} at {victim}, SI taken from {donor} of chain {other}")
    else:
        changed, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", statement)
        print(f"scan_flush: tying SE of {victim}, flop {len(flops) // 2 + 1} of chain {chain}, to 0")
    if count != 1:
        fail(f"cannot rewrite {victim}")
    with open(target, "w") as out:
        out.write(netlist.text[:start] + changed + netlist.text[end:])
    return target


# Simulation

def write_chains(results, target, netlist_path):
    lines = [f"// Scan chains of {os.path.relpath(netlist_path, ROOT)}, written by scripts/scan_flush.py",
             f"localparam int CHAINS = {len(results)};",
             f"localparam int LONGEST = {max(length for chain, length, inverts, clock in results)};",
             "",
             "// chain, flops, scan_out inverted, shifted on reg_clk"]
    for chain, length, inverts, clock in results:
        lines.append(f"initial flush_chain({chain}, {length}, 1'b{int(inverts)}, 1'b{int(clock == 'reg_clk')});")
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")


def simulate(netlist_path, models, folder, limit):
    program = os.path.join(folder, "scan_flush.vvp")
    sources = [models, *OWN_MODELS, netlist_path, TESTBENCH]
    print("scan_flush: compiling with Icarus")
    began = time.time()
    run_tool(["iverilog", "-g2012", "-s", "scan_flush_tb", "-I", folder, "-o", program, *sources],
             os.path.join(folder, "compile.log"), limit)
    with open(os.path.join(folder, "compile.log")) as text:
        warnings = [line.strip() for line in text if "warning" in line.lower()]
    if warnings:
        fail(f"{len(warnings)} compiler warnings, the first: {warnings[0]}")
    print(f"scan_flush: compiled in {time.time() - began:.0f} s, simulating")
    began = time.time()
    log = os.path.join(folder, "sim.log")
    verdict = None
    with open(log, "w") as out:
        process = subprocess.Popen(["vvp", "-n", program], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=ROOT)
        timer = threading.Timer(limit, process.kill)
        timer.start()
        for line in process.stdout:
            out.write(line)
            print(line.rstrip(), flush=True)
            if line.startswith("SCAN FLUSH "):
                verdict = line.strip()
        process.wait()
        timer.cancel()
    if time.time() - began >= limit:
        fail(f"vvp ran past {limit} s")
    print(f"scan_flush: simulated in {time.time() - began:.0f} s")
    if process.returncode != 0:
        fail(f"vvp exit {process.returncode}")
    if verdict is None:
        fail("no verdict from the testbench")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--break", dest="fault", choices=("link", "enable"),
                        help="simulate a copy with one chain link rerouted or one scan enable tied low")
    parser.add_argument("--chain", type=int, default=3, help="chain to break")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()

    began = time.time()
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not os.path.isfile(arguments.netlist):
        fail(f"missing {arguments.netlist}")
    for path in (TESTBENCH, *OWN_MODELS):
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"missing {path}")
    folder = os.path.dirname(os.path.abspath(arguments.netlist))

    # Model the cells
    models = os.path.join(folder, "cells.v")
    write_cell_models(models)
    pins_of = module_pins(models)
    for path in OWN_MODELS:
        pins_of.update(module_pins(os.path.join(ROOT, path)))

    # Read and trace the netlist
    netlist_path = os.path.abspath(arguments.netlist)
    netlist = Netlist(netlist_path)
    print(f"scan_flush: read {len(netlist.instances)} instances from {arguments.netlist}")
    drivers = connectivity(netlist, pins_of)

    # Put the fault into a copy and read that instead
    if arguments.fault:
        results = trace_all(netlist, drivers)
        if arguments.chain not in [chain for chain, length, inverts, clock in results]:
            fail(f"no chain {arguments.chain}")
        folder = os.path.join(folder, f"broken_{arguments.fault}")
        os.makedirs(folder, exist_ok=True)
        netlist_path = write_broken(netlist, drivers, results, arguments.fault, arguments.chain,
                                    os.path.join(folder, os.path.basename(netlist_path)))
        netlist = Netlist(netlist_path)
        print(f"scan_flush: read {len(netlist.instances)} instances from {os.path.relpath(netlist_path, ROOT)}")
        drivers = connectivity(netlist, pins_of)

    results = trace_all(netlist, drivers)
    write_chains(results, os.path.join(folder, "scan_chains.svh"), netlist_path)
    verdict = simulate(netlist_path, models, folder, arguments.time_limit)
    flops = sum(length for chain, length, inverts, clock in results)
    print(f"{verdict}, {flops} flops, {time.time() - began:.0f} s")
    if not verdict.startswith("SCAN FLUSH PASS"):
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"SCAN FLUSH FAIL {failure}")
        sys.exit(1)
