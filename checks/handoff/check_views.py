import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Each port's worst slack through the Liberty models in a one-instance top must
# match the flat timing of the same port within TOLERANCE_PS, setup through
# ccb_CORNER.lib and hold through ccb_CORNER_hold.lib. Both sides are timed
# without derates (write_timing_model sets them aside), from the same clocks,
# budgets and uncertainty, and at no port load, so any difference is the
# model's. 1 ps stays well below any cell delay, so an arc that moves by a cell
# fails. The bounds from the resets (set_max_delay) are no clock's budget and
# are left out.
TOLERANCE_PS = 1.0

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYER = "M9"

# how a port's slack moves when its budget counts from the clock's edge at the
# block's pin instead of from the reference register: by the reference's
# early (0) or late (1) latency, with this sign
CHECKS = {("input", "setup"): (1, 1), ("input", "hold"): (-1, 0), ("output", "setup"): (-1, 1), ("output", "hold"): (1, 0)}


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if msb <= lsb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def lef_view(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    pins, supplies, layers = {}, {}, {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, block = match.groups()
        use = re.search(r"\bUSE (\w+)", block)
        found = set(re.findall(r"\bLAYER (\S+)", block))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = found
        else:
            pins[name] = re.search(r"\bDIRECTION (\w+)", block).group(1).lower()
            layers[name] = found
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set(re.findall(r"\bLAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return macro.group(1), pins, supplies, layers, blocked


def liberty_view(path):
    text = path.read_text()
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    if not cell:
        raise ValueError(f"{path}: no cell")
    widths = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        end = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        widths[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    pins = {}
    body = text[text.index("{", cell.end()) + 1:]
    depth, at, groups = 0, 0, []
    for match in re.finditer(r'(\b(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{)|\{|\}', body):
        token = match.group(0)
        if match.group(1):
            groups.append((depth, match.group(1).split("(")[0].strip(), match.group(2), match.end()))
            depth += 1
        elif token == "{":
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                break
    for depth, kind, name, start in groups:
        if depth != 0:
            continue
        head = body[start:start + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", head)
        direction = direction.group(1) if direction else "?"
        if kind == "bus":
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', head).group(1)
            for bit in expand(name, *widths[bus_type]):
                pins[bit] = direction
        else:
            pins[name] = direction
    return cell.group(1), pins


def netlist_view(path, module):
    text = path.read_text()
    found = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no module {module}")
    order = [name.strip().lstrip("\\") for name in found.group(1).split(",") if name.strip()]
    pins = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", found.group(2), re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            for bit in expand(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                pins[bit] = direction
    if set(order) - {re.sub(r"\[.*", "", pin) for pin in pins}:
        raise ValueError(f"{path}: ports without a direction")
    return pins


def compare(label, left, right, failures):
    missing = sorted(set(left) - set(right))
    extra = sorted(set(right) - set(left))
    turned = sorted(pin for pin in set(left) & set(right) if left[pin] != right[pin])
    for what, names in (("missing", missing), ("extra", extra), ("other direction", turned)):
        if names:
            failures.append(f"{label}: {len(names)} pins {what}, first {', '.join(names[:5])}")


def top_netlist(pins, path):
    buses = {}
    for pin, direction in pins.items():
        name, bit = (re.fullmatch(r"(.*)\[(\d+)\]", pin).groups() if pin.endswith("]") else (pin, None))
        entry = buses.setdefault(name, [direction, []])
        if bit is not None:
            entry[1].append(int(bit))
    lines = ["module ccb_top (" + ", ".join(buses) + ");"]
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("  ccb block (" + ", ".join(f".{name}({name})" for name in buses) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_paths(path):
    latency, paths = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "latency":
            latency[fields[1]] = (float(fields[2]), float(fields[3]))
            continue
        check, port, direction, launch, capture, kind, slack = fields
        key = (check, port, launch, capture)
        if kind != "clocked" or launch != capture:
            key += (kind,)
        paths[key] = min(float(slack), paths.get(key, float("inf")))
        paths.setdefault(("direction", port), direction)
    return latency, paths


def time_through_model(library, pins, build, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    top_netlist(pins, work / "top.v")
    script = work / "top.tcl"
    script.write_text("\n".join([
        f"read_liberty {library}",
        f"read_verilog {work / 'top.v'}",
        "link_design ccb_top",
        f"source {build / 'sdc' / 'view' / 'ccb_func.sdc'}",
        "unset_timing_derate",
        "set_propagated_clock [all_clocks]",
        f"source {ROOT / 'flow' / 'handoff' / 'ports.tcl'}",
        f"set file [open {work / 'top_ports.tsv'} w]",
        "write_port_paths $file",
        "close $file",
        "exit",
    ]) + "\n")
    result = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                            cwd=ROOT, capture_output=True, text=True)
    (work / "top.log").write_text(result.stdout + result.stderr)
    if result.returncode or not (work / "top_ports.tsv").exists():
        raise RuntimeError(f"sta on {library} failed, see {work / 'top.log'}")
    return read_paths(work / "top_ports.tsv")[1]


def check_timing(corner, flat_file, top, failures, report):
    latency, flat = read_paths(flat_file)
    compared, worst, left_out, output_hold = 0, (0.0, None), 0, []
    for key, slack in flat.items():
        if key[0] == "direction":
            continue
        check, port, launch, capture = key[:4]
        if len(key) > 4:
            left_out += 1
            continue
        direction = flat[("direction", port)]
        if key not in top:
            failures.append(f"{corner}: {check} of {port} ({launch}) has no arc in the Liberty")
            continue
        sign, late = CHECKS[(direction, check)]
        expected = slack + sign * latency[launch][late]
        difference = top[key] - expected
        compared += 1
        if (direction, check) == ("output", "hold"):
            output_hold.append(difference)
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{corner}: {check} of {port} ({launch}) {top[key]:.1f} ps through the Liberty, "
                            f"{expected:.1f} ps flat")
    for key in top:
        if key[0] != "direction" and len(key) == 4 and key not in flat:
            failures.append(f"{corner}: {key[0]} of {key[1]} ({key[2]}) is timed only through the Liberty")
    if not compared:
        failures.append(f"{corner}: no port path compared")
    report.append(f"{corner}: {compared} port paths compared, largest difference {worst[0]:+.2f} ps"
                  f"{'' if worst[1] is None else ' at ' + worst[1][1] + ' ' + worst[1][0]}, "
                  f"output hold {min(output_hold, default=0):+.2f} to {max(output_hold, default=0):+.2f} ps, "
                  f"{left_out} path-delay paths not compared")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--views", type=Path, help="folder whose views replace the build's")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    build = options.build.resolve()

    def view(name):
        if options.views and (options.views / name).exists():
            return (options.views / name).resolve()
        return build / name

    failures, report = [], []
    work = (options.views or build / "check").resolve() / "top"

    lef = view("ccb.lef")
    macro, lef_pins, supplies, layers, blocked = lef_view(lef)
    if macro != "ccb":
        failures.append(f"{lef}: macro {macro}, not ccb")
    if blocked != SIGNAL_LAYERS:
        failures.append(f"{lef}: obstructions on {' '.join(sorted(blocked)) or 'no layer'}, not M1 to M7")
    for name in ("VDD", "VSS"):
        if SUPPLY_LAYER not in supplies.get(name, set()):
            failures.append(f"{lef}: no {name} pin on {SUPPLY_LAYER}")
    off_layers = sorted(pin for pin, found in layers.items() if not found or found - SIGNAL_LAYERS)
    if off_layers:
        failures.append(f"{lef}: {len(off_layers)} signal pins off M1 to M7, first {off_layers[0]}")
    report.append(f"{lef.name}: {len(lef_pins)} signal pins, supplies {' '.join(sorted(supplies))}, "
                  f"obstructions on {' '.join(sorted(blocked))}")

    netlist = netlist_view(view("ccb.v"), "ccb")
    compare(f"ccb.v against {lef.name}", lef_pins, netlist, failures)
    lvs = netlist_view(view("ccb_lvs.v"), "ccb")
    compare(f"ccb_lvs.v against {lef.name}", {**lef_pins, **{name: "inout" for name in supplies}},
            {pin: ("inout" if pin in supplies else direction) for pin, direction in lvs.items()}, failures)

    for corner in options.corners.split():
        top = {}
        for name, check in ((corner, "setup"), (f"{corner}_hold", "hold")):
            library = view(f"lib/ccb_{name}.lib")
            cell, lib_pins = liberty_view(library)
            if cell != "ccb":
                failures.append(f"{library}: cell {cell}, not ccb")
            compare(f"ccb_{name}.lib against {lef.name}", lef_pins, lib_pins, failures)
            paths = time_through_model(library, lef_pins, build, work / name, options.threads)
            top.update({key: value for key, value in paths.items() if key[0] in (check, "direction")})
        check_timing(corner, build / "check" / f"flat_ports_{corner}.tsv", top, failures, report)

    print("\n".join(report))
    if failures:
        print("\n".join(f"FAIL {failure}" for failure in failures[:40]))
        if len(failures) > 40:
            print(f"FAIL and {len(failures) - 40} more")
        print(f"check-handoff: FAIL ({len(failures)})")
        return 1
    print("check-handoff: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError, KeyError, AttributeError) as error:
        print(f"check-handoff: FAIL, the views could not be read: {error}")
        sys.exit(1)
