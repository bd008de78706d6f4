#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

PATTERN_BITS = 64
MARGIN_CYCLES = 64
LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
LIBRARY_FLAVORS = ("RVT", "LVT", "SLVT")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class CheckError(Exception):
    pass


def finish(lines, summary=None, status=1):
    for line in lines:
        print(line)
    if summary:
        print("SCAN FAIL")
        print(f"scan_shift  {summary}")
        sys.exit(status)
    print("SCAN PASS")
    sys.exit(0)


def run(command, log, seconds, what):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out after {seconds} s (see {log})")
        except OSError as error:
            raise CheckError(f"{what} could not start ({error})")
    if result.returncode != 0:
        with open(log) as output:
            print("\n".join(output.read().splitlines()[-15:]))
        raise CheckError(f"{what} failed with exit code {result.returncode} (see {log})")
    return time.monotonic() - start


def liberty_files(flow_home):
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for group in LIBRARY_GROUPS:
        for flavor in LIBRARY_FLAVORS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one TT Liberty file for {group} {flavor} under {folder}, found {len(found)}")
            files.append(found[0])
    return files


# cell types of the netlist, and whether every instance of a type has no pins
def cell_types(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    used = {}
    with open(netlist) as source:
        text = source.read()
    for match in instance.finditer(text):
        kind = match.group(1)
        if kind not in keywords:
            used[kind] = used.get(kind, True) and match.group(3) is not None
    return used


def design_settings():
    with open(ROOT / "design.json") as source:
        design = json.load(source)
    resets = [design["reset"]] + design.get("more_resets", [])
    return design.get("macros", []), [(reset["port"], reset["active"]) for reset in resets]


def elaborate(args, out, macros):
    used = cell_types(args.netlist)
    gates = sorted(kind for kind in used if CLOCK_GATE.match(kind))
    removed = sorted(kind for kind, empty in used.items() if empty or kind in macros)

    # the Liberty reader skips clock gates, so each master gets the model under its own name
    model = (HERE / "icg.v").read_text()
    with open(out / "icg_cells.v", "w") as cells:
        for gate in gates:
            cells.write(model.replace("module scan_icg", f"module {gate}") + "\n")

    script = out / "elaborate.ys"
    with open(script, "w") as commands:
        for library in liberty_files(args.flow_home):
            commands.write(f"read_liberty -ignore_miss_func {library}\n")
        if gates:
            commands.write(f"read_verilog -lib {out / 'icg_cells.v'}\n")
        commands.write(f"read_verilog {args.netlist}\n")
        for kind in removed:
            commands.write(f"delete t:{kind}\n")
        commands.write(f"hierarchy -check {'-top ' + args.top if args.top else '-auto-top'}\n")
        commands.write(f"write_json {out / 'netlist.json'}\n")
        commands.write(f"delete {args.top or '=A:top'}\n")
        commands.write(f"write_verilog -noattr {out / 'cells.v'}\n")
    seconds = run(["yosys", "-q", "-l", str(out / "elaborate.log"), str(script)],
                  out / "yosys.out", args.seconds, "yosys")

    with open(out / "netlist.json") as source:
        modules = json.load(source)["modules"]
    tops = [name for name, module in modules.items() if int(module["attributes"].get("top", "0"), 2)]
    if len(tops) != 1:
        raise CheckError(f"no single top module in the netlist ({tops})")
    macro_count = sum(1 for kind in removed if kind in macros)
    return tops[0], modules[tops[0]], gates, macro_count, seconds


class Netlist:
    def __init__(self, module, enable):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.enable = enable
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name, None)
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = ("cell", name, pin)
        self.scan_flops = {name for name, cell in self.cells.items()
                           if "SI" in cell["connections"] and ("QN" in cell["connections"] or "Q" in cell["connections"])}
        self.clock_gates = {name for name, cell in self.cells.items() if CLOCK_GATE.match(cell["type"])}
        self.enabled = {}

    def chains(self):
        found = []
        inputs = {name for name, port in self.ports.items() if port["direction"] == "input"}
        for name in sorted(self.ports):
            match = re.fullmatch(r"scan_out_(\w+)", name)
            if not match:
                continue
            suffix = match.group(1)
            splits = [(suffix[:cut], suffix[cut:]) for cut in range(1, len(suffix))
                      if suffix[cut:].isdigit() and suffix[:cut] in inputs]
            if not splits:
                raise CheckError(f"{name} names no clock port of the netlist")
            clock, index = splits[0]
            if f"scan_in_{suffix}" not in inputs:
                raise CheckError(f"{name} has no scan_in_{suffix}")
            found.append({"name": suffix, "clock": clock, "index": int(index),
                          "in": f"scan_in_{suffix}", "out": name})
        return sorted(found, key=lambda chain: (chain["clock"], chain["index"]))

    # walk back from the scan output through buffers, inverters and scan flops to the scan input
    def trace(self, chain):
        bit = self.ports[chain["out"]]["bits"][0]
        flops = []
        seen = set()
        inversions = 0
        while True:
            if isinstance(bit, str):
                return flops, inversions, f"stops at the constant {bit}"
            if bit not in self.driver:
                return flops, inversions, "stops at an undriven net"
            kind, name, pin = self.driver[bit]
            if kind == "port":
                if name == chain["in"]:
                    return flops[::-1], inversions, None
                return flops, inversions, f"stops at the port {name}"
            cell = self.cells[name]
            connections = cell["connections"]
            if BUFFER.match(cell["type"]):
                bit = connections["A"][0]
            elif INVERTER.match(cell["type"]):
                inversions += 1
                bit = connections["A"][0]
            elif name in self.scan_flops and pin in ("Q", "QN"):
                if name in seen:
                    return flops, inversions, f"loops back to {name}"
                seen.add(name)
                flops.append(name)
                inversions += pin == "QN"
                bit = connections["SI"][0]
            else:
                return flops, inversions, f"stops at {cell['type']} {name} pin {pin}"

    # true when SE is the enable port through buffers and an even number of inverters
    def enable_high(self, name):
        bit = self.cells[name]["connections"]["SE"][0]
        if bit not in self.enabled:
            self.enabled[bit] = self.from_enable(bit)
        return self.enabled[bit]

    def from_enable(self, bit):
        inversions = 0
        seen = set()
        while not isinstance(bit, str) and bit in self.driver and bit not in seen:
            seen.add(bit)
            kind, source, _ = self.driver[bit]
            if kind == "port":
                return source == self.enable and inversions % 2 == 0
            cell = self.cells[source]
            if INVERTER.match(cell["type"]):
                inversions += 1
            elif not BUFFER.match(cell["type"]):
                return False
            bit = cell["connections"]["A"][0]
        return False

    # Only the logic that can reach a scan output with the enable held high is simulated. A scan
    # flop or clock gate whose SE is the enable port ignores its D or ENA, so that cone is cut.
    def shift_cone(self, chains):
        dead = {}
        for name in self.scan_flops:
            if self.enable_high(name):
                dead[name] = "D"
        for name in self.clock_gates:
            if self.enable_high(name):
                dead[name] = "ENA"
        kept = set()
        ports = set()
        queue = deque(self.ports[chain["out"]]["bits"][0] for chain in chains)
        seen = set()
        while queue:
            bit = queue.popleft()
            if isinstance(bit, str) or bit in seen or bit not in self.driver:
                continue
            seen.add(bit)
            kind, name, _ = self.driver[bit]
            if kind == "port":
                ports.add(name)
            if kind == "port" or name in kept:
                continue
            kept.add(name)
            cell = self.cells[name]
            for pin, direction in cell["port_directions"].items():
                if direction == "input" and dead.get(name) != pin:
                    queue.extend(cell["connections"][pin])
        return kept, dead, ports

    def write(self, path, top, kept, dead):
        def net(bit):
            return f"1'b{bit}" if isinstance(bit, str) else f"n{bit}"

        bits = set()
        lines = []
        for name in sorted(kept):
            cell = self.cells[name]
            pins = []
            for pin, connection in sorted(cell["connections"].items()):
                if dead.get(name) == pin:
                    pins.append(f".{pin}(1'b0)")
                else:
                    bits.update(bit for bit in connection if not isinstance(bit, str))
                    pins.append(f".{pin}({{{', '.join(net(bit) for bit in reversed(connection))}}})")
            lines.append(f"  {cell['type']} \\{name} ({', '.join(pins)});")

        declarations = []
        assigns = []
        for name, port in sorted(self.ports.items()):
            width = len(port["bits"])
            vector = f"[{width - 1}:0] " if width > 1 else ""
            declarations.append(f"  {port['direction']} {vector}{name};")
            for index, bit in enumerate(port["bits"]):
                signal = f"{name}[{index}]" if width > 1 else name
                if port["direction"] == "input" and not isinstance(bit, str):
                    assigns.append(f"  assign {net(bit)} = {signal};")
                    bits.add(bit)
                elif port["direction"] == "output":
                    assigns.append(f"  assign {signal} = {net(bit)};")
                    if not isinstance(bit, str):
                        bits.add(bit)
        with open(path, "w") as output:
            output.write(f"module {top} ({', '.join(sorted(self.ports))});\n")
            output.write("\n".join(declarations) + "\n")
            output.write("".join(f"  wire n{bit};\n" for bit in sorted(bits)))
            output.write("\n".join(assigns) + "\n")
            output.write("\n".join(lines) + "\n")
            output.write("endmodule\n")


def patterns(chains):
    # alternating runs, a walking one, then bits of the chain's own so that crossed chains show
    runs = "".join(value * length for length in range(1, 5) for value in "10")
    walking = "000001000000"
    result = {}
    for number, chain in enumerate(chains):
        generator = random.Random(number + 1)
        own = "".join(generator.choice("01") for _ in range(PATTERN_BITS - len(runs) - len(walking)))
        result[chain["name"]] = runs + walking + own
    return result


def testbench(out, top, netlist, chains, resets, cycles):
    if netlist.enable not in netlist.ports:
        raise CheckError(f"the netlist has no {netlist.enable} port")
    clocks = sorted({chain["clock"] for chain in chains})
    driven = {netlist.enable: "1'b1"}
    for clock in clocks:
        driven[clock] = "shift_clock"
    reset_ports = []
    for port, active in resets:
        if port in netlist.ports:
            driven[port] = "!reset_active" if active == "low" else "reset_active"
            reset_ports.append(port)

    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int CYCLES = {cycles};",
             "logic [CHAINS-1:0] chain_in = '0;",
             "wire [CHAINS-1:0] chain_out;", ""]
    scan_ports = {chain["in"] for chain in chains} | {chain["out"] for chain in chains}
    for name, port in sorted(netlist.ports.items()):
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if port["direction"] == "input" and name not in driven and name not in scan_ports:
            lines.append(f"logic {vector}{name} = '0;")
        else:
            lines.append(f"wire {vector}{name};")
    lines.append("")
    for name, source in sorted(driven.items()):
        lines.append(f"assign {name} = {source};")
    for number, chain in enumerate(chains):
        lines.append(f"assign {chain['in']} = chain_in[{number}];")
        lines.append(f"assign chain_out[{number}] = {chain['out']};")
    lines += ["", f"{top} dut (.*);"]
    (out / "scan_ports.svh").write_text("\n".join(lines) + "\n")
    return clocks, reset_ports


def simulate(args, out, chains, streams, cycles):
    with open(out / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            bits = [streams[chain["name"]][cycle] if cycle < PATTERN_BITS else "0" for chain in chains]
            stimulus.write("".join(reversed(bits)) + "\n")

    build = out / "verilator"
    shutil.rmtree(build, ignore_errors=True)
    sources = [HERE / "scan_tb.sv", out / "shift_netlist.v", out / "cells.v", out / "icg_cells.v"]
    # The model runs for well under a second, so its C++ is built without optimisation. The DFG
    # pass is skipped because it takes a third of the conversion time on the full netlist.
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-fno-dfg",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               f"-I{out}", "--Mdir", str(build), "-o", "scan_sim", *map(str, sources)]
    build_seconds = run(command, out / "verilator.log", args.seconds, "verilator")

    response = out / "response.txt"
    response.unlink(missing_ok=True)
    run_seconds = run([str(build / "scan_sim"), f"+stimulus={out / 'stimulus.txt'}", f"+response={response}"],
                      out / "simulation.log", args.seconds, "the shift simulation")
    lines = response.read_text().split() if response.exists() else []
    if len(lines) != cycles or any(len(line) != len(chains) or re.fullmatch(r"[01]+", line) is None for line in lines):
        raise CheckError(f"the simulation wrote {len(lines)} usable lines of {cycles} (see {response})")
    observed = {}
    for number, chain in enumerate(chains):
        observed[chain["name"]] = "".join(line[len(chains) - 1 - number] for line in lines)
    return observed, build_seconds, run_seconds


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


def judge(chain, observed, streams):
    length = chain["length"]
    expected = streams[chain["name"]]
    if chain["inverted"]:
        expected = flip(expected)
    seen = observed[chain["name"]]
    if chain["broken"] is None and seen[length:length + PATTERN_BITS] == expected:
        return None

    # where the pattern did appear, if anywhere
    for other, stream in streams.items():
        for polarity, bits in (("true", stream), ("inverted", flip(stream))):
            shift = seen.find(bits)
            if shift >= 0:
                whose = "its pattern" if other == chain["name"] else f"the pattern of scan_in_{other}"
                inverted = " inverted" if polarity == "inverted" else ""
                return f"shows {whose}{inverted} after {shift} shifts"
    if len(set(seen[length:])) == 1:
        return f"stays at {seen[-1]}"
    return "never shows its pattern"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", default="build/scan-check/ccb")
    parser.add_argument("--top")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=900)
    args = parser.parse_args()
    os.chdir(ROOT)
    args.netlist = os.path.abspath(args.netlist)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    label = os.path.basename(args.netlist)
    lines = []

    try:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"no netlist at {args.netlist}")
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on the path")
        macros, resets = design_settings()

        # netlist with the kit's cell models
        top, module, gates, macro_count, yosys_seconds = elaborate(args, out, macros)
        netlist = Netlist(module, args.enable)
        chains = netlist.chains()
        if not chains:
            raise CheckError(f"{label} has no scan_out ports")

        # chains as the netlist has them
        on_chains = set()
        for chain in chains:
            flops, inversions, broken = netlist.trace(chain)
            chain.update(length=len(flops), inverted=inversions % 2 == 1, broken=broken)
            on_chains.update(flops)
        stray = sorted(netlist.scan_flops - on_chains)
        kept, dead, read = netlist.shift_cone(chains)
        netlist.write(out / "shift_netlist.v", top, kept, dead)
        loose_flops = sorted(netlist.scan_flops - {name for name, pin in dead.items() if pin == "D"})
        loose_gates = sorted(netlist.clock_gates - {name for name, pin in dead.items() if pin == "ENA"})
        lines.append(f"scan: {label}, top {top}, {len(netlist.cells)} cells, {len(netlist.scan_flops)} scan flops, "
                     f"{len(netlist.clock_gates)} clock gates, {macro_count} macros left empty")
        others = sorted(name for name in read if not name.startswith("scan_in_"))
        lines.append(f"scan: {len(kept)} cells reach a scan output in shift and are simulated, "
                     f"reading the scan inputs and {', '.join(others) or 'no other port'}")

        # shift simulation
        streams = patterns(chains)
        cycles = max(chain["length"] for chain in chains) + PATTERN_BITS + MARGIN_CYCLES
        clocks, reset_ports = testbench(out, top, netlist, chains, resets, cycles)
        observed, build_seconds, run_seconds = simulate(args, out, chains, streams, cycles)
    except CheckError as error:
        lines.append(f"scan: {error}")
        finish(lines, f"the check could not run on {label}, {error}", 2)

    # chain verdicts
    lines.append(f"scan: reset on {', '.join(reset_ports) or 'no port'}, then {cycles} shift cycles "
                 f"on {', '.join(clocks)} at 10 MHz with {args.enable} high, pattern of {PATTERN_BITS} bits")
    failed = []
    for chain in chains:
        polarity = "inverted" if chain["inverted"] else "true"
        if chain["broken"]:
            problem = f"{chain['broken']}, {count(chain['length'], 'flop')} back from the output"
            seen = judge(chain, observed, streams)
            if seen:
                problem += f", and the output {seen}"
        else:
            problem = judge(chain, observed, streams)
        if problem:
            failed.append(f"scan_out_{chain['name']} {problem}")
            lines.append(f"chain {chain['name']:<6} {chain['length']:>6} flops  {polarity:<8}  FAIL  {problem}")
        else:
            lines.append(f"chain {chain['name']:<6} {chain['length']:>6} flops  {polarity:<8}  pass  "
                         f"pattern after {chain['length']} shifts")

    # structural findings
    structure = []
    for names, what in ((stray, "on no chain"), (loose_flops, f"with SE not from {args.enable}")):
        if names:
            structure.append(f"{count(len(names), 'scan flop')} {what}")
            lines.append(f"scan: {structure[-1]}, first {names[0]}")
    if loose_gates:
        structure.append(f"{count(len(loose_gates), 'clock gate')} with SE not from {args.enable}")
        lines.append(f"scan: {structure[-1]}, first {loose_gates[0]}")
    lines.append(f"scan: yosys {yosys_seconds:.0f} s, verilator build {build_seconds:.0f} s, "
                 f"simulation {run_seconds:.0f} s")

    if not failed and not structure:
        finish(lines)
    parts = []
    if failed:
        parts.append(f"{len(failed)} of {len(chains)} chains fail shift simulation on {label}, first {failed[0]}")
    if structure:
        parts.append(", ".join(structure) + ("" if failed else f" on {label}"))
    finish(lines, ", and ".join(parts))


if __name__ == "__main__":
    main()
