#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

import numpy

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "sky130_sram_2kbyte_1rw1r_32x512_8.v")
LEVELS = {
    "engine": ("qrd_engine", "build/flow/qrd_engine/results/6_final.v"),
    "top": ("grinnell_qrd", "build/flow/grinnell_qrd/results/6_final.v"),
}
SYNCHRONIZER = re.compile(r"(^|[./])u_reset_sync[./]")
FIRST_STAGE = re.compile(r"(^|[./])u_reset_sync[./]stage1\b")
CLOCK_PERIOD = 40
RESET_CYCLES = 8

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.index = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]

    def bit_number(self, name, offset):
        if name not in self.ranges:
            return None
        msb, lsb = self.ranges[name]
        return msb - offset if msb >= lsb else msb + offset

    # Index the instance pins and ports on every net bit
    def build_index(self):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in self.assigns:
            if len(left) != len(right):
                raise NetlistError("%s: assign of %d bits to %d" % (self.name, len(right), len(left)))
            for a, b in zip(left, right):
                if a.startswith("'") or b.startswith("'"):
                    continue
                root_a, root_b = find(a), find(b)
                if root_a != root_b:
                    parent[root_a] = root_b
        self.find = find
        pins = {}
        for number, (kind, name, connections) in enumerate(self.instances):
            for pin, nets in connections.items():
                for offset, net in enumerate(nets):
                    if not net.startswith("'"):
                        pins.setdefault(find(net), []).append((number, pin, offset))
        ports = {}
        for port in self.ports:
            for offset, net in enumerate(self.bits(port)):
                ports.setdefault(find(net), []).append((port, offset))
        self.index = (pins, ports)


def parse_number(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [("'1" if bit == "1" else "'0") for bit in format(int(text), "032b")]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].lower()
    bits = ""
    if base == "d":
        bits = format(int(digits), "b")
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * size
            else:
                bits += format(int(digit, 16), "0%db" % size)
    width = int(width) if width else max(len(bits), 32)
    bits = bits[-width:].rjust(width, bits[0] if bits and bits[0] in "xz" else "0")
    return ["'" + bit for bit in bits]


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()

    # Split the text into tokens
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "directive":
            if not re.match(r"`(timescale|default_nettype|celldefine|endcelldefine)\b", match.group()):
                raise NetlistError("%s:%d: unsupported directive %s" % (path, text.count("\n", 0, match.start()) + 1, match.group()))
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start()))
    if position != len(text):
        raise NetlistError("%s:%d: unparsed text" % (path, text.count("\n", 0, position) + 1))

    modules = {}
    cursor = [0]

    def where():
        start = tokens[min(cursor[0], len(tokens) - 1)][2]
        return "%s:%d" % (path, text.count("\n", 0, start) + 1)

    def peek():
        return tokens[cursor[0]][1] if cursor[0] < len(tokens) else None

    def take(expected=None):
        if cursor[0] >= len(tokens):
            raise NetlistError("%s: unexpected end of file" % path)
        kind, value, _ = tokens[cursor[0]]
        if expected is not None and value != expected:
            raise NetlistError("%s: expected '%s', found '%s'" % (where(), expected, value))
        cursor[0] += 1
        return kind, value

    def identifier():
        kind, value = take()
        if kind not in ("name", "escaped"):
            raise NetlistError("%s: expected a name, found '%s'" % (where(), value))
        return value

    def integer():
        kind, value = take()
        if kind != "number" or "'" in value:
            raise NetlistError("%s: expected an integer, found '%s'" % (where(), value))
        return int(value)

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == "}":
                    take("}")
                    return bits
                take(",")
        kind, value = tokens[cursor[0]][0], tokens[cursor[0]][1]
        if kind == "number":
            take()
            return parse_number(value)
        name = identifier()
        if peek() != "[":
            return module.bits(name)
        take("[")
        high = integer()
        if peek() == ":":
            take(":")
            low = integer()
            take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        take("]")
        return ["%s[%d]" % (name, high)]

    def declaration(module, keyword):
        width = None
        if peek() == "[":
            take("[")
            msb = integer()
            take(":")
            lsb = integer()
            take("]")
            width = (msb, lsb)
        while True:
            name = identifier()
            if width:
                module.ranges[name] = width
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if peek() == ";":
                take(";")
                return
            take(",")

    # Read each module's ports, nets, assigns and instances
    while cursor[0] < len(tokens):
        take("module")
        module = Module(identifier(), path)
        if peek() == "(":
            take("(")
            while peek() != ")":
                module.ports.append(identifier())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                take()
                declaration(module, keyword)
            elif keyword == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            elif tokens[cursor[0]][0] in ("name", "escaped"):
                kind = identifier()
                if peek() == "#":
                    raise NetlistError("%s: parameters on instance of %s" % (where(), kind))
                name = identifier()
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    connections[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((kind, name, connections))
            else:
                raise NetlistError("%s: unexpected '%s'" % (where(), keyword))
        take("endmodule")
        if module.name in modules:
            raise NetlistError("%s: module %s defined twice" % (path, module.name))
        modules[module.name] = module
    return modules


# Read pin directions of the kit's cells and of the SRAM model
def cell_directions():
    directions = {}
    for path in (os.path.join(KIT, "sky130_fd_sc_hd__blackbox.v"), SRAM_MODEL):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule", text, re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b(?:\s*(?:reg|wire))?\s*(?:\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = direction
            directions[match.group(1)] = pins
    return directions


class Level:
    def __init__(self, name, top, modules, directions):
        self.name = name
        self.top = modules[top]
        self.modules = modules
        self.directions = directions
        for module in modules.values():
            for kind, instance, _ in module.instances:
                if kind not in modules and kind not in directions:
                    raise NetlistError("%s: instance %s of unknown cell %s" % (module.name, instance, kind))

    def cell_pins(self, kind):
        if kind in self.modules:
            return self.modules[kind].directions
        return self.directions[kind]

    def pin_direction(self, kind, pin):
        pins = self.cell_pins(kind)
        if pin not in pins:
            raise NetlistError("cell %s has no pin %s" % (kind, pin))
        return pins[pin]

    # Name the input, output and inversion of a buffer or inverter
    def transfer(self, kind):
        if kind in self.modules:
            return None
        pins = self.directions[kind]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0], int("inv" in kind)
        return None

    # Walk from a net through buffers, inverters and partition ports, and
    # return every scan input or level output that it reaches.
    def reach(self, frames, net, parity):
        found = []
        stack = [(frames, net, parity)]
        seen = set()
        while stack:
            frames, net, parity = stack.pop()
            module = frames[-1][0]
            if module.index is None:
                module.build_index()
            pins, ports = module.index
            net = module.find(net)
            key = (tuple(frame[1] for frame in frames), net)
            if key in seen:
                continue
            seen.add(key)
            for number, pin, offset in pins.get(net, []):
                kind, name, connections = module.instances[number]
                if self.pin_direction(kind, pin) != "input":
                    continue
                if kind in self.modules:
                    child = self.modules[kind]
                    inner = child.bits(pin)
                    if len(inner) != len(connections[pin]):
                        raise NetlistError("%s: pin %s of %s has %d bits, %s has %d" % (module.name, pin, name, len(connections[pin]), kind, len(inner)))
                    stack.append((frames + ((child, name),), inner[offset], parity))
                elif pin == "SCD":
                    found.append((frames, number, parity))
                else:
                    transfer = self.transfer(kind)
                    if transfer and pin == transfer[0] and connections.get(transfer[1]):
                        stack.append((frames, connections[transfer[1]][0], parity ^ transfer[2]))
            for port, offset in ports.get(net, []):
                if module.directions.get(port) != "output":
                    continue
                if len(frames) == 1:
                    if port == "scan_out":
                        found.append((frames, (port, module.bit_number(port, offset)), parity))
                else:
                    outer = frames[-2][0]
                    _, _, connections = next(item for item in outer.instances if item[1] == frames[-1][1])
                    if offset < len(connections.get(port, [])):
                        stack.append((frames[:-1], connections[port][offset], parity))
        return found

    # Follow a chain from scan_in through each flop's Q to the next SCD
    def trace(self, chain):
        frames = ((self.top, None),)
        net = "scan_in[%d]" % chain
        parity = 0
        flops = []
        visited = set()
        while True:
            found = self.reach(frames, net, parity)
            if not found:
                where = "scan_in[%d]" % chain if not flops else flops[-1][0]
                return flops, None, "chain breaks after %s" % where
            if len(found) > 1:
                return flops, None, "chain forks after %s into %d branches" % (flops[-1][0] if flops else "scan_in", len(found))
            frames, target, parity = found[0]
            if isinstance(target, tuple):
                if target != ("scan_out", chain):
                    return flops, None, "chain ends on %s[%s]" % target
                if not flops:
                    return flops, None, "chain holds no flop"
                return flops, parity, None
            module = frames[-1][0]
            kind, name, connections = module.instances[target]
            path = "/".join([frame[1] for frame in frames[1:]] + [name])
            if path in visited:
                return flops, None, "chain loops at %s" % path
            visited.add(path)
            flops.append((path, kind, frames[1][1] if len(frames) > 1 else None))
            if not connections.get("Q"):
                return flops, None, "chain breaks at the unconnected Q of %s" % path
            net = connections["Q"][0]

    # Count every flop and latch under the level, by kind
    def census(self, module=None, prefix=""):
        module = module or self.top
        found = []
        for kind, name, _ in module.instances:
            if kind in self.modules:
                found += self.census(self.modules[kind], prefix + name + "/")
                continue
            pins = self.directions[kind]
            if "Q" not in pins and "Q_N" not in pins:
                continue
            found.append((prefix + name, kind))
        return found


# Write a netlist from a database
def write_verilog(odb, output, timeout):
    if not shutil.which("openroad"):
        raise NetlistError("openroad not found, which a database needs")
    script = output + ".tcl"
    with open(script, "w") as handle:
        handle.write("read_db {%s}\nwrite_verilog {%s}\n" % (odb, output))
    log = output + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not os.path.exists(output):
        raise NetlistError("openroad could not write %s from %s (see %s)" % (output, odb, log))
    with open(log) as handle:
        if re.search(r"\[ERROR", handle.read()):
            raise NetlistError("openroad reported an error writing %s (see %s)" % (output, log))
    return output


def netlist_path(level, path, folder, timeout):
    if not os.path.exists(path):
        raise NetlistError("no %s netlist at %s" % (level, path))
    if path.endswith(".odb"):
        output = os.path.join(folder, os.path.basename(path)[:-4] + ".v")
        print("scan: %s writing %s from %s" % (level, os.path.relpath(output, ROOT), path), flush=True)
        return write_verilog(os.path.abspath(path), output, timeout)
    return os.path.abspath(path)


# Write the testbench, which holds shift mode and ties every other input low
def testbench(module, chains, cycles):
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  logic clk = 1'b0;",
        "  logic rst_n = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic test_mode = 1'b1;",
        "  logic [%d:0] scan_in = '0;" % (chains - 1),
        "  wire [%d:0] scan_out;" % (chains - 1),
        "  logic [%d:0] stimulus [%d];" % (chains - 1, cycles),
        "  integer response;",
        "",
        "  always #%g clk = ~clk;" % (CLOCK_PERIOD / 2),
        "",
    ]
    ties = []
    for port in module.ports:
        if port in ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
            continue
        if module.directions[port] == "input":
            ties.append("    .%s('0)" % port)
    connections = ["    .%s(%s)" % (port, port) for port in ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out")]
    lines += ["  %s dut (" % module.name, ",\n".join(connections + ties), "  );", ""]
    lines += [
        "  initial begin",
        "    $readmemb(\"stimulus.bin\", stimulus);",
        "    response = $fopen(\"response.bin\", \"w\");",
        "",
        "    // Hold reset for %d cycles with the chains in shift mode" % RESET_CYCLES,
        "    repeat (%d) @(negedge clk);" % RESET_CYCLES,
        "    rst_n = 1'b1;",
        "    @(negedge clk);",
        "",
        "    // Record scan_out, then drive the next bit",
        "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
        "      @(negedge clk);",
        "      $fdisplay(response, \"%b\", scan_out);",
        "      scan_in = stimulus[cycle];",
        "    end",
        "",
        "    $fclose(response);",
        "    $display(\"scan_shift_tb: %d cycles shifted\");" % cycles,
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# Draw a random stream for each chain, then append the 0011 flush
def patterns(level, chains, random_bits, flush_bits, seed):
    streams = []
    for chain in range(chains):
        generator = random.Random("%s/%s/%d" % (seed, level, chain))
        bits = [generator.getrandbits(1) for _ in range(random_bits)]
        bits += [(0, 0, 1, 1)[cycle % 4] for cycle in range(flush_bits)]
        streams.append(bits)
    if len({tuple(stream[:random_bits]) for stream in streams}) != chains:
        raise NetlistError("%s: two chains drew the same pattern" % level)
    return streams


# Run a tool in its own process group, so that a time-out can stop all of it
def start(command, folder, log, timeout):
    handle = open(os.path.join(folder, log), "w")
    process = subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
    job = {"process": process, "log": handle, "timeout": timeout, "began": time.time(), "ended": None}

    def wait():
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            job["timed out"] = True
        job["ended"] = time.time()

    job["watcher"] = threading.Thread(target=wait)
    job["watcher"].start()
    return job


def finish(job):
    job["watcher"].join()
    job["log"].close()
    job["seconds"] = job["ended"] - job["began"]
    if job.get("timed out"):
        return "timed out after %d s" % job["timeout"]
    return job["process"].returncode


# Find the delay at which a response best repeats its stream, for the report
def best_delay(stream, response):
    sent = numpy.array(stream, dtype=numpy.int8)
    seen = numpy.array([int(bit) if bit in "01" else -1 for bit in response], dtype=numpy.int8)
    best = (0, 0.0)
    for delay in range(len(seen) - 32):
        window = seen[delay:]
        expected = sent[:len(window)]
        score = max(numpy.mean(window == expected), numpy.mean(window == 1 - expected))
        if score > best[1]:
            best = (delay, score)
    if best[1] < 0.99:
        return "no delay repeats the pattern"
    return "the output repeats the pattern %d cycles late" % best[0]


# Set the build and run commands of either simulator
def compile_command(simulator, files, jobs):
    kit = [os.path.join(KIT, "primitives.v"), os.path.join(KIT, "sky130_fd_sc_hd.v"), SRAM_MODEL]
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
    if simulator == "icarus":
        return (["iverilog", "-g2012"] + defines + ["-s", "scan_shift_tb", "-o", "scan_shift.vvp", "scan_shift_tb.sv"] + kit + files,
                ["vvp", "-n", "scan_shift.vvp"])
    # Build the model's C++ without optimization. A full-chip model compiles
    # several times faster that way and still shifts in a few seconds.
    return (["verilator", "--binary", "--timing", "-j", str(jobs), "-O1"] + defines
            + ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "--Mdir", "verilator", "-o", "scan_shift", "scan_shift_tb.sv"] + kit + files,
            ["./verilator/scan_shift"])


# Collect the build's errors and warnings
def tool_messages(simulator, log):
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    if simulator == "icarus":
        return lines
    return [line for line in lines if re.match(r"%(Error|Warning)", line)]


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of the gate-level netlists.")
    parser.add_argument("--engine", default=os.path.join(ROOT, LEVELS["engine"][1]), help="engine netlist, .v or .odb")
    parser.add_argument("--top", default=os.path.join(ROOT, LEVELS["top"][1]), help="top netlist, .v or .odb")
    parser.add_argument("--levels", default="engine,top", help="levels to simulate, engine and top")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan"), help="build folder")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--seed", default="grinnell_qrd", help="pattern seed")
    parser.add_argument("--jobs", type=int, default=4, help="threads for the Verilator build")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds allowed for each build and simulation")
    arguments = parser.parse_args()
    began = time.time()

    # Check the tools and models
    levels = [level.strip() for level in arguments.levels.split(",") if level.strip()]
    for level in levels:
        if level not in LEVELS:
            sys.exit("scan: FAIL, unknown level %s" % level)
    if not os.environ.get("PDK_ROOT"):
        print("scan: FAIL, PDK_ROOT is not set")
        return 1
    tools = ["iverilog", "vvp"] if arguments.simulator == "icarus" else ["verilator"]
    for tool in tools:
        if not shutil.which(tool):
            print("scan: FAIL, %s not found" % tool)
            return 1
    for path in [os.path.join(KIT, name) for name in ("primitives.v", "sky130_fd_sc_hd.v", "sky130_fd_sc_hd__blackbox.v")] + [SRAM_MODEL]:
        if not os.path.exists(path):
            print("scan: FAIL, no model %s" % path)
            return 1
    directions = cell_directions()

    # Find the netlists, the engine's first since the top uses it
    paths = {}
    try:
        for level in ["engine"] + [level for level in levels if level != "engine"]:
            folder = os.path.join(os.path.abspath(arguments.build), level)
            os.makedirs(folder, exist_ok=True)
            paths[level] = netlist_path(level, os.path.abspath(getattr(arguments, level)), folder, 600)
    except (NetlistError, subprocess.TimeoutExpired) as error:
        print("scan: FAIL, %s" % error)
        return 1

    problems = []
    rows = []
    runs = {}
    parsed = {}
    for level in levels:
        folder = os.path.join(os.path.abspath(arguments.build), level)
        files = [paths["engine"]] if level == "engine" else [paths[level], paths["engine"]]
        print("scan: %s reading %s" % (level, ", ".join(os.path.relpath(path, ROOT) for path in files)), flush=True)

        # Parse and trace every chain
        try:
            modules = {}
            for path in files:
                if path not in parsed:
                    parsed[path] = parse_netlist(path)
                for name, module in parsed[path].items():
                    if name in modules:
                        raise NetlistError("module %s is defined in %s and %s" % (name, modules[name].path, path))
                    modules[name] = module
            if LEVELS[level][0] not in modules:
                raise NetlistError("no module %s" % LEVELS[level][0])
            design = Level(level, LEVELS[level][0], modules, directions)
            if "scan_in" not in design.top.ranges or "scan_out" not in design.top.ranges:
                raise NetlistError("%s has no scan_in or scan_out bus" % design.top.name)
            chains = abs(design.top.ranges["scan_in"][0] - design.top.ranges["scan_in"][1]) + 1
            traces = []
            for chain in range(chains):
                flops, parity, error = design.trace(chain)
                traces.append((flops, parity, error))
                state = error if error else "%d flops%s" % (len(flops), ", inverted" if parity else "")
                print("scan: %s chain %d: %s" % (level, chain, state), flush=True)
        except (NetlistError, KeyError) as error:
            print("scan: %s FAIL, %s" % (level, error))
            problems.append("%s: %s" % (level, error))
            continue

        # Review the stitching
        census = design.census()
        chained = {flop[0] for flops, _, _ in traces for flop in flops}
        scan_flops = [path for path, kind in census if "SCD" in directions[kind]]
        plain_flops = [(path, kind) for path, kind in census if "SCD" not in directions[kind]]
        unchained = [path for path in scan_flops if path not in chained]
        lengths = [len(flops) for flops, _, error in traces if not error]
        print("scan: %s has %d flops and latches, %d scan flops, %d of them in chains"
              % (level, len(census), len(scan_flops), len(chained)), flush=True)
        if lengths:
            print("scan: %s chains hold %d to %d flops" % (level, min(lengths), max(lengths)), flush=True)
        if plain_flops:
            print("scan: %s note, %d flops or latches have no scan input" % (level, len(plain_flops)), flush=True)
        for path, kind in plain_flops[:10]:
            print("scan: %s note, %s (%s) is in no chain" % (level, path, kind.replace("sky130_fd_sc_hd__", "")), flush=True)
        if unchained:
            problems.append("%s: %d scan flops in no chain, first %s" % (level, len(unchained), unchained[0]))
            print("scan: %s FAIL, %d scan flops are in no chain, first %s" % (level, len(unchained), unchained[0]), flush=True)
        faults = {}
        for chain, (flops, _, _) in enumerate(traces):
            for position, (path, _, _) in enumerate(flops):
                if SYNCHRONIZER.search(path):
                    print("scan: %s note, synchronizer flop %s is flop %d of %d in chain %d"
                          % (level, path, position + 1, len(flops), chain), flush=True)
            if flops and FIRST_STAGE.search(flops[-1][0]):
                faults[chain] = "ends on the synchronizer's first stage %s" % flops[-1][0]
                problems.append("%s chain %d: %s" % (level, chain, faults[chain]))
                print("scan: %s FAIL, chain %d %s" % (level, chain, faults[chain]), flush=True)

        # Check that chains 4e to 4e + 3 run through engine e in its own order
        if level == "top":
            inner = Level("engine", "qrd_engine", modules, directions)
            for chain, (flops, _, error) in enumerate(traces):
                if error:
                    continue
                names = [path for path, _, _ in flops]
                engines = {partition for _, _, partition in flops if partition}
                if chain >= 16:
                    expected = [path for path, _, partition in flops if not partition]
                    intended = "the top's own flops"
                else:
                    own, _, _ = inner.trace(chain % 4)
                    expected = ["u_engine%d/%s" % (chain // 4, flop[0]) for flop in own]
                    intended = "u_engine%d chain %d" % (chain // 4, chain % 4)
                if names != expected:
                    where = ", ".join(sorted(engines)) or "the top's own flops"
                    faults[chain] = "runs through %s instead of %s" % (where, intended)
                    problems.append("%s chain %d: %s" % (level, chain, faults[chain]))
                    print("scan: %s FAIL, chain %d %s" % (level, chain, faults[chain]), flush=True)

        # Write the patterns and the testbench
        longest = max([len(flops) for flops, _, _ in traces] or [0])
        random_bits = longest + arguments.margin
        flush_bits = longest + arguments.margin
        cycles = random_bits + flush_bits
        streams = patterns(level, chains, random_bits, flush_bits, arguments.seed)
        with open(os.path.join(folder, "stimulus.bin"), "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")
        with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as handle:
            handle.write(testbench(design.top, chains, cycles))
        for stale in ("response.bin", "scan_shift.vvp", os.path.join("verilator", "scan_shift")):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))

        # Build, then simulate in the background
        build, run = compile_command(arguments.simulator, files, arguments.jobs)
        print("scan: %s building with %s" % (level, arguments.simulator), flush=True)
        job = start(build, folder, "build.log", arguments.timeout)
        status = finish(job)
        messages = tool_messages(arguments.simulator, os.path.join(folder, "build.log"))
        if status != 0 or messages:
            reason = "%s %s" % (build[0], status if status != 0 else "warned")
            problems.append("%s: %s, %s" % (level, reason, messages[0] if messages else "see build.log"))
            print("scan: %s FAIL, %s" % (level, reason))
            for line in messages[:10]:
                print("    " + line)
            continue
        print("scan: %s built in %.0f s, simulating %d cycles of %d ns" % (level, job["seconds"], cycles, CLOCK_PERIOD), flush=True)
        runs[level] = dict(job=start(run, folder, "simulate.log", arguments.timeout), folder=folder, traces=traces,
                           streams=streams, cycles=cycles, chains=chains, random_bits=random_bits,
                           faults=faults)

    # Check each response against the traced lengths
    for level, run in runs.items():
        status = finish(run["job"])
        folder = run["folder"]
        with open(os.path.join(folder, "simulate.log")) as handle:
            log = handle.read()
        responses = []
        if os.path.exists(os.path.join(folder, "response.bin")):
            with open(os.path.join(folder, "response.bin")) as handle:
                responses = [line.strip() for line in handle if line.strip()]
        complete = len(responses) == run["cycles"] and all(len(line) == run["chains"] for line in responses)
        if status != 0 or "cycles shifted" not in log or not complete:
            reason = "%s, %d of %d cycles recorded" % (status if status != 0 else "ended early", len(responses), run["cycles"])
            problems.append("%s: simulation %s" % (level, reason))
            print("scan: %s FAIL, simulation %s" % (level, reason), flush=True)
            continue
        print("scan: %s simulated in %.0f s" % (level, run["job"]["seconds"]), flush=True)
        for chain in range(run["chains"]):
            flops, parity, error = run["traces"][chain]
            stream = run["streams"][chain]
            response = [line[run["chains"] - 1 - chain] for line in responses]
            if error:
                rows.append((level, chain, len(flops), "FAIL, %s, and %s" % (error, best_delay(stream, response))))
                problems.append("%s chain %d: %s" % (level, chain, error))
                continue
            length = len(flops)
            wrong = [cycle for cycle in range(length, run["cycles"]) if response[cycle] != str(stream[cycle - length] ^ parity)]
            if not wrong and chain in run["faults"]:
                rows.append((level, chain, length, "FAIL, %s, shifts correctly" % run["faults"][chain]))
                continue
            if not wrong:
                flushed = run["cycles"] - length - run["random_bits"]
                rows.append((level, chain, length, "pass, %d random and %d flush bits out" % (run["random_bits"], flushed)))
                continue
            cycle = wrong[0]
            rows.append((level, chain, length, "FAIL, %d bad bits from cycle %d (%s for %d), and %s"
                         % (len(wrong), cycle, response[cycle], stream[cycle - length] ^ parity, best_delay(stream, response))))
            problems.append("%s chain %d: %d bad bits" % (level, chain, len(wrong)))

    # Report
    print()
    print("%-8s %5s %6s  %s" % ("level", "chain", "length", "result"))
    for level, chain, length, result in rows:
        print("%-8s %5d %6d  %s" % (level, chain, length, result))
    print()
    for problem in problems:
        print("scan: problem, %s" % problem)
    verdict = "FAIL" if problems or not rows else "PASS"
    print("scan: %s, %d chains of %s simulated in %.0f s" % (verdict, len(rows), " and ".join(levels), time.time() - began))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
