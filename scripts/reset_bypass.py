#!/usr/bin/env python3
# Reset bypass simulation

import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (KIT, LEVELS, ROOT, SRAM_MODEL, NetlistError, cell_directions, finish, netlist_path,
                        parse_netlist, start, tool_messages)

sys.path.insert(0, os.path.join(ROOT, "model"))
import qrd_model

BENCHES = {
    "engine": os.path.join(ROOT, "tb", "reset_bypass_engine_tb.sv"),
    "top": os.path.join(ROOT, "tb", "reset_bypass_top_tb.sv"),
}
RESET_PINS = ("RESET_B", "SET_B")

# Verilator turns the kit's sequential UDPs into blocking assignments and drops
# their unit delay, so a flop's new Q can reach the next flop's D within the
# same edge. These models replace those UDPs with nonblocking flops, and their
# guard macros keep primitives.v from defining the UDPs again. The latches keep
# blocking assignments, which Verilator expects in a latch process.
SEQUENTIAL_MODELS = """`define SKY130_FD_SC_HD__UDP_DFF_P_V
`define SKY130_FD_SC_HD__UDP_DFF_PR_V
`define SKY130_FD_SC_HD__UDP_DFF_PS_V
`define SKY130_FD_SC_HD__UDP_DFF_NSR_V
`define SKY130_FD_SC_HD__UDP_DLATCH_P_V
`define SKY130_FD_SC_HD__UDP_DLATCH_LP_V
`define SKY130_FD_SC_HD__UDP_DLATCH_PR_V

module sky130_fd_sc_hd__udp_dff$P (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input D, input CLK, input RESET);
  always @(posedge CLK or posedge RESET) Q <= RESET ? 1'b0 : D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (output reg Q, input D, input CLK, input SET);
  always @(posedge CLK or posedge SET) Q <= SET ? 1'b1 : D;
endmodule

// Release of SET while RESET is held keeps Q at 1, unlike the UDP
module sky130_fd_sc_hd__udp_dff$NSR (output reg Q, input SET, input RESET, input CLK_N, input D);
  always @(posedge CLK_N or posedge SET or posedge RESET) Q <= SET ? 1'b1 : RESET ? 1'b0 : D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (output reg Q, input D, input GATE);
  always_latch if (GATE) Q = D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$lP (output reg Q, input D, input GATE);
  always_latch if (GATE) Q = D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$PR (output reg Q, input D, input GATE, input RESET);
  always_latch if (RESET) Q = 1'b0; else if (GATE) Q = D;
endmodule
"""
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def reference(name):
    return name if SIMPLE_NAME.match(name) else "\\%s " % name


# Find the asynchronous reset pin of every flop under the level
def reset_pins(modules, directions, module, prefix=()):
    pins = []
    tied = []
    for kind, name, connections in module.instances:
        path = list(prefix) + [name]
        if kind in modules:
            found, constant = reset_pins(modules, directions, modules[kind], path)
            pins += found
            tied += constant
            continue
        for pin in RESET_PINS:
            if pin not in directions[kind]:
                continue
            nets = connections.get(pin)
            if not nets or nets[0].startswith("'"):
                tied.append("/".join(path))
            else:
                pins.append(path + [pin])
    return pins, tied


def write_pins(path, pins):
    names = [".".join(["dut"] + [reference(part) for part in pin]) for pin in pins]
    with open(path, "w") as handle:
        handle.write("localparam int RESET_PINS = %d;\n" % len(names))
        handle.write("wire [RESET_PINS-1:0] reset_pins = {\n  %s\n};\n" % ",\n  ".join(reversed(names)))


# Write the engine's job from the first snapshot of the case and the model
def write_engine_job(folder, case):
    beats = qrd_model.read_snap_hex(os.path.join(ROOT, "tests", "cases", case + ".snap.hex"))
    packets, _ = qrd_model.parse_beats(beats)
    if not packets or packets[0][0] != "snapshot":
        raise NetlistError("%s does not begin with a snapshot" % case)
    _, context, samples = packets[0]
    k = qrd_model.K_RESET
    string = 0
    for number, sample in enumerate(samples):
        string |= qrd_model.pack_sample(sample) << (24 * number)
    slot = [(string >> (32 * word)) & 0xFFFFFFFF for word in range(7)]
    initial = qrd_model.init_words()
    expected = qrd_model.update_words(list(initial), samples, k)
    words = [context, k - 4] + slot + initial + expected
    with open(os.path.join(folder, "engine_job.hex"), "w") as handle:
        handle.write("".join("%08x\n" % word for word in words))
    return context, k


# Write the top's case, cut to the packets of its first few contexts
def write_top_case(folder, case, contexts):
    paths = {}
    for suffix in ("snap", "wgt", "len"):
        paths[suffix] = os.path.join(ROOT, "tests", "cases", "%s.%s.hex" % (case, suffix))
        if not os.path.exists(paths[suffix]):
            raise NetlistError("no case file %s" % os.path.relpath(paths[suffix], ROOT))
    beats = qrd_model.read_snap_hex(paths["snap"])
    with open(paths["wgt"]) as handle:
        weights = [line.strip() for line in handle if line.strip()]
    packets, drops = qrd_model.parse_beats(beats)
    if not packets or packets[0][0] != "snapshot":
        raise NetlistError("%s does not begin with a snapshot" % case)
    order = []
    for packet in packets:
        if packet[0] == "snapshot" and packet[1] not in order:
            order.append(packet[1])
    if not contexts or contexts >= len(order):
        for suffix in ("snap", "wgt", "len"):
            shutil.copyfile(paths[suffix], os.path.join(folder, "case.%s.hex" % suffix))
        return order, len(beats), len(beats), len(weights), len(weights)

    # Split the stream at tlast and keep the kept contexts' packets and every end of frame
    if drops:
        raise NetlistError("%s drops %d packets, so it cannot be cut" % (case, drops))
    kept = set(order[:contexts])
    cut = []
    packet = []
    for beat in beats:
        packet.append(beat)
        if not beat[0]:
            continue
        code = packet[0][1] >> 56
        if code not in (qrd_model.CODE_SNAPSHOT, qrd_model.CODE_CONFIGURE, qrd_model.CODE_SOLVE,
                        qrd_model.CODE_END_OF_FRAME):
            raise NetlistError("%s has a packet without a header, so it cannot be cut" % case)
        if code == qrd_model.CODE_END_OF_FRAME or packet[0][1] & 63 in kept:
            cut += packet
        packet = []
    if packet:
        raise NetlistError("%s ends inside a packet" % case)
    expected = [line for line in weights if (int(line, 16) >> 32) & 63 in kept]

    # Check that the model gives the listed weights for the cut stream
    output, updates = qrd_model.run_beats(cut)
    if [qrd_model.format_weight_line(*beat) for beat in output] != expected:
        raise NetlistError("the model's weights for the cut %s differ from %s.wgt.hex" % (case, case))
    with open(os.path.join(folder, "case.snap.hex"), "w") as handle:
        handle.write("".join(qrd_model.format_snap_line(*beat) + "\n" for beat in cut))
    with open(os.path.join(folder, "case.wgt.hex"), "w") as handle:
        handle.write("".join(line + "\n" for line in expected))
    with open(os.path.join(folder, "case.len.hex"), "w") as handle:
        handle.write("".join("%08x\n" % value for value in (len(cut), len(expected), updates)))
    return order[:contexts], len(cut), len(beats), len(expected), len(weights)


# Set the build and run commands of either simulator
def compile_command(simulator, bench, files, folder, jobs):
    kit = [os.path.join(KIT, "primitives.v"), os.path.join(KIT, "sky130_fd_sc_hd.v"), SRAM_MODEL]
    name = os.path.splitext(os.path.basename(bench))[0]
    if simulator == "icarus":
        defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I" + folder]
        return (["iverilog", "-g2012"] + defines + ["-s", name, "-o", name + ".vvp", bench] + kit + files,
                ["vvp", "-n", name + ".vvp"], os.path.join(folder, name + ".vvp"), name)

    # Put the nonblocking flop models ahead of the kit. UNIT_DELAY is left empty,
    # because a delay ahead of a module instance would be read as a parameter.
    models = os.path.join(folder, "sequential_cells.v")
    with open(models, "w") as handle:
        handle.write(SEQUENTIAL_MODELS)
    kit = [models] + kit
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=", "-I" + folder]
    return (["verilator", "--binary", "--timing", "-j", str(jobs), "-O1"] + defines
            + ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", name, "--Mdir", "verilator", "-o", name, bench] + kit + files,
            [os.path.join(".", "verilator", name)], os.path.join(folder, "verilator", name), name)


def main():
    parser = argparse.ArgumentParser(description="Simulate a reset under test_mode on the gate-level netlists.")
    parser.add_argument("--engine", default=os.path.join(ROOT, LEVELS["engine"][1]), help="engine netlist, .v or .odb")
    parser.add_argument("--top", default=os.path.join(ROOT, LEVELS["top"][1]), help="top netlist, .v or .odb")
    parser.add_argument("--levels", default="engine,top", help="levels to simulate, engine and top")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan-reset"), help="build folder")
    parser.add_argument("--case", default="gain_carry", help="test case whose first snapshot follows the reset")
    parser.add_argument("--contexts", type=int, default=8,
                        help="contexts of the case that the top runs, from the first snapshot on, 0 for all")
    parser.add_argument("--simulator", default="icarus", choices=["icarus", "verilator"])
    parser.add_argument("--test-mode", type=int, choices=[0, 1], default=1, help="level held on test_mode")
    parser.add_argument("--jobs", type=int, default=3, help="threads for the Verilator build")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds allowed for each build and simulation")
    arguments = parser.parse_args()
    began = time.time()

    # Check the tools and models
    levels = [level.strip() for level in arguments.levels.split(",") if level.strip()]
    for level in levels:
        if level not in LEVELS:
            print("reset: FAIL, unknown level %s" % level)
            return 1
    if not os.environ.get("PDK_ROOT"):
        print("reset: FAIL, PDK_ROOT is not set")
        return 1
    tools = ["iverilog", "vvp"] if arguments.simulator == "icarus" else ["verilator"]
    for tool in tools:
        if not shutil.which(tool):
            print("reset: FAIL, %s not found" % tool)
            return 1
    models = [os.path.join(KIT, name) for name in ("primitives.v", "sky130_fd_sc_hd.v", "sky130_fd_sc_hd__blackbox.v")]
    for path in models + [SRAM_MODEL] + [BENCHES[level] for level in levels]:
        if not os.path.exists(path):
            print("reset: FAIL, no file %s" % path)
            return 1
    directions = cell_directions()

    # Find the netlists, the engine's first since the top uses it
    paths = {}
    try:
        for level in ["engine"] + [level for level in levels if level != "engine"]:
            folder = os.path.join(os.path.abspath(arguments.build), level)
            os.makedirs(folder, exist_ok=True)
            paths[level] = netlist_path(level, os.path.abspath(getattr(arguments, level)), folder, 600)
    except (NetlistError, OSError) as error:
        print("reset: FAIL, %s" % error)
        return 1

    problems = []
    results = []
    parsed = {}
    for level in levels:
        folder = os.path.join(os.path.abspath(arguments.build), level)
        files = [paths["engine"]] if level == "engine" else [paths[level], paths["engine"]]
        print("reset: %s reading %s" % (level, ", ".join(os.path.relpath(path, ROOT) for path in files)), flush=True)

        # Collect the reset pins and write the stimulus
        try:
            modules = {}
            for path in files:
                if path not in parsed:
                    parsed[path] = parse_netlist(path)
                for name, module in parsed[path].items():
                    if name in modules:
                        raise NetlistError("module %s is defined in %s and %s" % (name, modules[name].path, path))
                    modules[name] = module
            top = LEVELS[level][0]
            if top not in modules:
                raise NetlistError("no module %s" % top)
            for module in modules.values():
                for kind, instance, _ in module.instances:
                    if kind not in modules and kind not in directions:
                        raise NetlistError("%s: instance %s of unknown cell %s" % (module.name, instance, kind))
            pins, tied = reset_pins(modules, directions, modules[top])
            if not pins:
                raise NetlistError("%s has no flop with an asynchronous reset" % top)
            print("reset: %s has %d flops with an asynchronous reset" % (level, len(pins)), flush=True)
            if tied:
                problems.append("%s: %d reset pins are tied, first %s" % (level, len(tied), tied[0]))
                print("reset: %s FAIL, %d reset pins are tied, first %s" % (level, len(tied), tied[0]), flush=True)
            write_pins(os.path.join(folder, "reset_pins.svh"), pins)
            if level == "engine":
                context, k = write_engine_job(folder, arguments.case)
                print("reset: engine job is the first snapshot of %s, context %d, k = %d" % (arguments.case, context, k),
                      flush=True)
            else:
                kept, beats, all_beats, weights, all_weights = write_top_case(folder, arguments.case, arguments.contexts)
                if beats == all_beats:
                    print("reset: top case is all of %s, %d beats and %d weight beats" % (arguments.case, beats, weights),
                          flush=True)
                else:
                    print("reset: top case is %s cut to contexts %s, %d of %d beats and %d of %d weight beats"
                          % (arguments.case, ", ".join(str(context) for context in kept), beats, all_beats, weights,
                             all_weights), flush=True)
        except (NetlistError, KeyError, ValueError, OSError) as error:
            print("reset: %s FAIL, %s" % (level, error))
            problems.append("%s: %s" % (level, error))
            continue

        # Build
        build, run, binary, name = compile_command(arguments.simulator, BENCHES[level], files, folder, arguments.jobs)
        for stale in (binary, os.path.join(folder, "simulate.log")):
            if os.path.exists(stale):
                os.remove(stale)
        print("reset: %s building %s with %s" % (level, name, arguments.simulator), flush=True)
        job = start(build, folder, "build.log", arguments.timeout)
        status = finish(job)
        messages = tool_messages(arguments.simulator, os.path.join(folder, "build.log"))
        if status != 0 or messages or not os.path.exists(binary):
            reason = "%s %s" % (build[0], status if status != 0 else "warned" if messages else "wrote no model")
            problems.append("%s: %s, %s" % (level, reason, messages[0] if messages else "see build.log"))
            print("reset: %s FAIL, %s" % (level, reason))
            for line in messages[:10]:
                print("    " + line)
            continue
        print("reset: %s built in %.0f s, simulating with test_mode %d" % (level, job["seconds"], arguments.test_mode),
              flush=True)

        # Simulate and read the bench's verdict
        job = start(run + ["+test_mode=%d" % arguments.test_mode], folder, "simulate.log", arguments.timeout)
        status = finish(job)
        with open(os.path.join(folder, "simulate.log")) as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
        for line in lines:
            if line.startswith(name):
                print("    " + line)
        passed = status == 0 and any(line.endswith("BENCH PASS") for line in lines)
        failed = any("BENCH FAIL" in line for line in lines)
        if not passed or failed:
            reason = "simulation %s" % (status if status != 0 else "failed" if failed else "gave no verdict")
            problems.append("%s: %s" % (level, reason))
            print("reset: %s FAIL, %s in %.0f s" % (level, reason, job["seconds"]), flush=True)
            results.append((level, "FAIL"))
            continue
        print("reset: %s pass, simulated in %.0f s" % (level, job["seconds"]), flush=True)
        results.append((level, "pass"))

    # Report
    for problem in problems:
        print("reset: problem, %s" % problem)
    verdict = "FAIL" if problems or len(results) != len(levels) else "PASS"
    print("reset: %s, reset under test_mode %d on %s simulated in %.0f s"
          % (verdict, arguments.test_mode, " and ".join(levels), time.time() - began))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
