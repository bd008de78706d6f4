#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

KEY = "idle_power"
HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
WINDOWS = ("full", "idle")


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty at TT")
    parser.add_argument("--macro-liberty", default="")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--minutes", type=float, default=30)
    parser.add_argument("--activity", default="", help="a VCD to measure instead of simulating")
    parser.add_argument("--windows", default="", help="full_start full_end idle_start idle_end in ns, with --activity")
    parser.add_argument("--scope", default="ccb_power_harness/bench/dut")
    return parser.parse_args()


def run(argv, log, minutes=None, cwd=ROOT):
    with open(log, "w") as output:
        try:
            done = subprocess.run([str(word) for word in argv], cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=minutes * 60 if minutes else None)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{Path(argv[0]).name} did not finish within {minutes:g} minutes, see {log}")
    if done.returncode:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-1:] or [""]
        raise CannotRun(f"{Path(argv[0]).name} exited with {done.returncode} ({tail[0][:200]}), see {log}")
    return Path(log).read_text(errors="replace")


def netlist_top(netlist):
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", Path(netlist).read_text(), re.M)
    if len(modules) != 1:
        raise CannotRun(f"{netlist} holds {len(modules)} modules, not one flat top")
    return modules[0]


# simulation
def cell_types(netlist):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    found = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(netlist).read_text(), re.M))
    return found - keywords


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", Path(path).read_text(errors="replace"), re.M))
    return names


def cell_models(liberty, out):
    """Yosys models of the kit's cells, with internal signals left out of the trace."""
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    raw = out / "cells_liberty.v"
    run(["yosys", "-q", "-p", f"{script}write_verilog -noattr {raw}"], out / "cells.log")
    models = []
    for module in re.finditer(r"^module (\w+)\((.*?)\);\n(.*?)^endmodule\n", raw.read_text(), re.M | re.S):
        name, ports, body = module.groups()
        ports = {port.strip() for port in ports.split(",")}
        lines = []
        for line in body.splitlines():
            declared = re.match(r"\s*(?:reg|wire)\s+(?:\[[^]]*\]\s*)?(\S+);", line)
            if declared and declared[1] not in ports:
                line = f"  /* verilator tracing_off */ {line.strip()} /* verilator tracing_on */"
            lines.append(line)
        models.append(f"module {name}({', '.join(sorted(ports))});\n" + "\n".join(lines) + "\nendmodule\n")
    path = out / "cells.v"
    path.write_text("\n".join(models))
    return path


def clock_gate_models(netlist, models, out):
    """The model of clock_gate.v under the name of each other drive and Vt of the kit's ICG cell in the netlist,
    since Liberty gives the gate no function that Yosys reads; every one latches the enable while CLK is low."""
    template = (HERE / "clock_gate.v").read_text()
    base = defined_modules([HERE / "clock_gate.v"])
    assert base == {"ICGx1_ASAP7_75t_R"}, base
    gates = {name for name in cell_types(netlist) if re.fullmatch(r"ICG\w+_ASAP7_75t_(?:R|L|SL)", name)}
    gates -= base | defined_modules([models])
    path = out / "clock_gates.v"
    path.write_text("".join(template.replace("ICGx1_ASAP7_75t_R", name) for name in sorted(gates)))
    return path


def bench_files():
    design = json.loads((ROOT / "design.json").read_text())
    packages = [path for path in design["files"] if re.search(r"^\s*package\s", (ROOT / path).read_text(), re.M)]
    return packages, design["bench"]["files"], design["bench"]["inc"]


def build(netlist, liberty, out, threads):
    models = cell_models(liberty, out)
    macros = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim").glob("*.sv"))
    packages, bench, inc = bench_files()
    own = [HERE / "clock_gate.v", clock_gate_models(netlist, models, out)]
    missing = cell_types(netlist) - defined_modules([models, *own, *(ROOT / path for path in macros + bench)])
    if missing:
        raise CannotRun(f"no simulation model of {len(missing)} cells of the netlist, such as {sorted(missing)[0]}")

    sources = [HERE / "power_trace.vlt", *packages, netlist, models, *own, *macros, *bench, HERE / "power_harness.sv"]
    # netlist names start with an underscore, which Verilator leaves out of a trace by default
    argv = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "--trace", "--trace-underscore",
            "--top-module", "ccb_power_harness", "-o", "bench", "--Mdir", out / "obj",
            "--x-initial", "unique", "--x-assign", "unique",
            "--output-groups", threads, "--output-split-cfuncs", 1000, "--output-split-ctrace", 1000,
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
            *(f"-I{path}" for path in inc), *sources]

    # a build is kept while neither the sources nor the options change
    digest = hashlib.md5(" ".join(map(str, argv)).encode())
    for path in sources:
        digest.update(Path(ROOT / path).read_bytes())
    stamp = out / "bench.md5"
    program = out / "obj" / "bench"
    if program.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"bench {program} is up to date")
        return program
    stamp.unlink(missing_ok=True)
    run(argv, out / "verilate.log")

    # the run is a few microseconds, so the model is compiled without optimisation, which saves most of the build
    run(["make", "-s", "-C", out / "obj", "-f", "Vccb_power_harness.mk", "-j", threads,
         "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0", "OBJCACHE="], out / "compile.log")
    stamp.write_text(digest.hexdigest())
    return program


def simulate(program, out, minutes):
    vcd = out / "workload.vcd"
    log = out / "bench.log"
    text = run(["prlimit", "--stack=1000000000", program, "+verilator+seed+1", "+test=workload", f"+vcd={vcd}"],
               log, minutes)
    if "BENCH PASS" not in text:
        trouble = re.search(r"^(ERROR.*|BENCH FAIL.*)$", text, re.M)
        raise CannotRun(f"the bench does not pass on the netlist ({trouble[0][:160] if trouble else 'no verdict'}), see {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    names = [f"{window}_{edge}_ns" for window in WINDOWS for edge in ("start", "end")]
    if not all(name in figures for name in names):
        raise CannotRun(f"the bench printed no {' or '.join(name for name in names if name not in figures)}, see {log}")
    windows = {window: (float(figures[f"{window}_start_ns"]), float(figures[f"{window}_end_ns"])) for window in WINDOWS}
    dump = re.search(r"^POWER DUMP from (\S+) ns$", text, re.M)
    if not dump or float(dump[1]) > windows["full"][0]:
        raise CannotRun(f"the dump starts after the full-load window, see {log}")
    return vcd, windows


# windows
def vcd_scale(header):
    """Picoseconds per VCD time unit."""
    match = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", header)
    if not match:
        raise CannotRun("the VCD has no timescale")
    return int(match[1]) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[match[2]]


def cut(vcd, windows, out):
    """One VCD for each window: the values at its start, then its changes up to its end."""
    paths = {}
    with open(vcd, errors="replace") as source:
        header = []
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        header = "".join(header)
        if not header.rstrip().endswith("$end") or "$enddefinitions" not in header:
            raise CannotRun(f"{vcd} has no complete header")
        scale = vcd_scale(header)
        bounds = {}
        outputs = {}
        for name, (start, end) in windows.items():
            bounds[name] = (round(start * 1000 / scale), round(end * 1000 / scale))
            paths[name] = out / f"{name}.vcd"
            outputs[name] = open(paths[name], "w")
            outputs[name].write(header)
        state = dict.fromkeys(windows, "before")
        values = {}
        time = None
        for line in source:
            first = line[:1]
            if first == "#":
                time = int(line[1:])
                for name, (start, end) in bounds.items():
                    if state[name] == "before" and time > start:
                        outputs[name].write(f"#{start}\n$dumpvars\n{''.join(values.values())}$end\n")
                        state[name] = "inside"
                    if state[name] == "inside":
                        if time >= end:
                            outputs[name].write(f"#{end}\n")
                            outputs[name].close()
                            state[name] = "done"
                        else:
                            outputs[name].write(line)
            elif first in "01xzXZ":
                values[line[1:]] = line
                for name in bounds:
                    if state[name] == "inside":
                        outputs[name].write(line)
            elif first in "bBrR":
                values[line.split()[-1] + "\n"] = line
                for name in bounds:
                    if state[name] == "inside":
                        outputs[name].write(line)
            if all(value == "done" for value in state.values()):
                break
    for name, handle in outputs.items():
        if state[name] != "done":
            handle.close()
            raise CannotRun(f"the VCD ends at {time} before the {name} window does")
    return paths


# power
def measure(args, top, activity, out):
    env = dict(os.environ, CHECK_POWER_NETLIST=args.netlist, CHECK_POWER_TOP=top,
               CHECK_POWER_LIBERTY=" ".join(args.liberty.split() + args.macro_liberty.split()),
               CHECK_POWER_SDC=args.sdc, CHECK_POWER_SPEF=args.spef, CHECK_POWER_SCOPE=args.scope,
               CHECK_POWER_ACTIVITY=" ".join(f"{name} {path}" for name, path in activity.items()))
    log = out / "power.log"
    with open(log, "w") as output:
        done = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(args.threads), HERE / "idle_power.tcl"],
                              cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if done.returncode or "POWER " not in text:
        error = re.findall(r"^Error.*$", text, re.M)
        raise CannotRun(f"the power session failed ({error[-1][:200] if error else 'no report'}), see {log}")
    groups = ("total", "sequential", "combinational", "clock", "macro", "pad")
    power = {}
    for line in re.findall(r"^POWER (.*)$", text, re.M):
        name, *numbers = line.split()
        if len(numbers) != 4 * len(groups):
            raise CannotRun(f"unexpected power line for {name}, see {log}")
        power[name] = {group: float(numbers[4 * index + 3]) for index, group in enumerate(groups)}
    for line in re.findall(r"^PARASITICS .*$", text, re.M):
        missing, unloaded, cells = map(int, line.split()[1:])
        print(f"parasitics: {missing} loaded drivers unannotated or partly annotated, of {cells} cells;"
              f" {unloaded} drivers with no load and no wire")
        if missing > 0.01 * cells:
            raise CannotRun(f"the parasitics miss {missing} loaded drivers, see {log}")
    for line in re.findall(r"^ANNOTATED .*$", text, re.M):
        _, name, annotated, pins = line.split()
        print(f"{name}: {annotated} of {pins} pins annotated from the VCD")
        if int(annotated) < 0.95 * int(pins):
            raise CannotRun(f"only {annotated} of {pins} pins take their activity from the {name} VCD")
    if set(power) != set(activity):
        raise CannotRun(f"no power for {' and '.join(set(activity) - set(power))}, see {log}")
    return power


def main():
    args = arguments()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    top = netlist_top(args.netlist)
    if args.spef and not Path(args.spef).exists():
        raise CannotRun(f"no parasitics {args.spef}")
    print(f"netlist {args.netlist} (top {top}), parasitics {args.spef or 'none'}")

    if args.activity:
        numbers = [float(word) for word in args.windows.split()]
        if len(numbers) != 4:
            raise CannotRun("--activity needs --windows with four times")
        vcd = Path(args.activity)
        windows = {"full": tuple(numbers[:2]), "idle": tuple(numbers[2:])}
    else:
        program = build(args.netlist, args.liberty.split(), out, args.threads)
        vcd, windows = simulate(program, out, args.minutes)
    for name, (start, end) in windows.items():
        print(f"{name} window {start:g} to {end:g} ns")
    activity = cut(vcd, windows, out)
    power = measure(args, top, activity, out)

    cells = {name: sum(power[name][group] for group in ("sequential", "combinational", "clock")) for name in WINDOWS}
    print(f"{'mW':8} {'sequential':>12} {'combinational':>14} {'clock':>10} {'cells':>10} {'macros':>10}")
    for name in WINDOWS:
        row = power[name]
        print(f"{name:8} {row['sequential'] * 1e3:12.4g} {row['combinational'] * 1e3:14.4g} {row['clock'] * 1e3:10.4g}"
              f" {cells[name] * 1e3:10.4g} {row['macro'] * 1e3:10.4g}")
    if cells["full"] <= 0:
        raise CannotRun("no standard-cell power at full load")
    ratio = 100 * cells["idle"] / cells["full"]
    summary = f"idle {cells['idle'] * 1e3:.4g} mW is {ratio:.1f}% of full load {cells['full'] * 1e3:.4g} mW, standard cells at TT"
    if ratio <= args.limit:
        print(f"PASS {KEY}: {summary}")
        return 0
    print(f"{KEY}  {summary}, over the limit of {args.limit:g}%")
    print(f"FAIL {KEY}: {summary}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"FAIL {KEY}: cannot run, {problem}")
        sys.exit(1)
