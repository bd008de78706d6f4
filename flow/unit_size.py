#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# cell kinds
FLOP = "flop"
LOGIC = "logic"
MACRO = "macro"
TREE = "tree"
HOLD = "hold"
REPAIR = "repair"
PORT = "port"
SCAN = "scan"
PHYSICAL = "physical"
INSERTED = (TREE, HOLD, REPAIR, PORT, SCAN)

# instance names the flow gives to the cells it inserts
INSERTED_NAMES = [
    (TREE, re.compile(r"(clkbuf_|clkbal_|clkload\d|delaybuf_)")),
    (HOLD, re.compile(r"hold\d+$")),
    (REPAIR, re.compile(r"(place|wire|load_slew|rebuffer|split|max_cap|max_length|repair)\d+$")),
    (PORT, re.compile(r"(input|output)\d+$")),
    (SCAN, re.compile(r"scan_(en|in|out)_\w+?buffer(_\d+)?$")),
]
SYNTH_NAME = re.compile(r"_\d+_(_\d+)?$|.*\$")

STD_CELL = re.compile(r"([A-Za-z0-9]+?)x[0-9p]+(f|_[A-Za-z0-9]+)?_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)")
MACRO_CELL = re.compile(r"(fakeram_|fakeregfile_|d2d_phy$)")
FLOP_BASE = re.compile(r"(DFF|SDF|ICG|DHL|DLL)")
LOGIC_BASE = re.compile(r"(INV|BUF|HB\d|CKINV|TIE|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|A2O1A1|O2A1O1|MAJ|FA|HA)")

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN",
               "rd_out", "rdata_out", "rx_flit", "reg_ready", "reg_rdata"}

# instances folded into one row
GROUPED_MODULES = {"ccb_clock_gate": "unit clock gates", "ccb_reset_sync": "reset synchronizers"}
TOP = "ccb top level"


class ParseError(Exception):
    pass


def cell_kind(master, name):
    if PHYSICAL_CELL.match(master):
        return PHYSICAL
    if MACRO_CELL.match(master):
        return MACRO
    match = STD_CELL.match(master)
    if not match:
        raise ParseError("unknown cell %s (%s)" % (master, name))
    base = match.group(1)
    for kind, pattern in INSERTED_NAMES:
        if pattern.match(name):
            if FLOP_BASE.match(base):
                raise ParseError("flop %s named like an inserted cell (%s)" % (name, master))
            return kind
    if FLOP_BASE.match(base):
        return FLOP
    if LOGIC_BASE.match(base):
        return LOGIC
    raise ParseError("cannot classify cell %s (%s)" % (name, master))


# units from the top level RTL

def read_units(rtl):
    text = re.sub(r"//[^\n]*", "", open(rtl).read())
    units = []
    generate = None
    depth = 0
    for line in text.splitlines():
        loop = re.search(r"\bbegin\s*:\s*(\w+)", line)
        if loop:
            generate, depth = loop.group(1), 1
            continue
        if generate and re.search(r"\bend\b", line):
            depth -= 1
            if depth == 0:
                generate = None
            continue
        match = re.match(r"\s*(\w+)\s*(?:#\s*\(.*\))?\s+(u_\w+)\s*\(", line)
        if match and match.group(1) not in ("module", "assign"):
            units.append((generate or match.group(2), match.group(1)))
    if not units:
        raise ParseError("no unit instances found in %s" % rtl)
    return units


# verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError("line %d: cannot parse %r" % (line, text[position:position + 40]))
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, position
        position = match.end()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.stream = tokens(self.text)
        self.ranges = {}
        self.cells = []
        self.pins = []
        self.advance()

    def advance(self):
        self.token = next(self.stream, ("end", None, len(self.text)))

    def fail(self, message):
        line = self.text.count("\n", 0, self.token[2]) + 1
        raise ParseError("%s:%d: %s, found %r" % (self.path, line, message, self.token[1]))

    def expect(self, value):
        if self.token[1] != value:
            self.fail("expected %r" % value)
        self.advance()

    def name(self):
        if self.token[0] != "name":
            self.fail("expected a name")
        value = self.token[1]
        self.advance()
        return value

    def integer(self):
        if self.token[0] != "number" or not self.token[1].isdigit():
            self.fail("expected an integer")
        value = int(self.token[1])
        self.advance()
        return value

    def skip_statement(self):
        while self.token[1] != ";":
            if self.token[0] == "end":
                self.fail("unterminated statement")
            self.advance()
        self.advance()

    def parse(self):
        modules = 0
        while self.token[0] != "end":
            if self.token[1] != "module":
                self.fail("expected module")
            modules += 1
            if modules > 1:
                self.fail("more than one module, the netlist must be flat")
            self.advance()
            self.skip_statement()
            while self.token[1] != "endmodule":
                if self.token[0] == "end":
                    self.fail("missing endmodule")
                self.statement()
            self.advance()
        if not self.cells:
            raise ParseError("%s: no cells" % self.path)

    def statement(self):
        keyword = self.token[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.advance()
            if self.token[1] == "[":
                self.advance()
                msb = self.integer()
                self.expect(":")
                lsb = self.integer()
                self.expect("]")
                bits = (msb, lsb)
            else:
                bits = None
            while True:
                net = self.name()
                if bits:
                    self.ranges[net] = bits
                if self.token[1] == ";":
                    break
                self.expect(",")
            self.advance()
        elif keyword == "assign":
            self.fail("assign statements are not expected in a mapped netlist")
        else:
            self.instance()

    def instance(self):
        master = self.name()
        name = self.name()
        index = len(self.cells)
        self.cells.append((master, name))
        self.expect("(")
        while self.token[1] != ")":
            self.expect(".")
            pin = self.name()
            self.expect("(")
            if self.token[1] != ")":
                for bit in self.expression():
                    self.pins.append((index, pin, bit))
            self.expect(")")
            if self.token[1] == ",":
                self.advance()
            elif self.token[1] != ")":
                self.fail("expected , or )")
        self.advance()
        self.expect(";")

    def expression(self):
        if self.token[1] == "{":
            self.advance()
            bits = []
            while True:
                bits += self.expression()
                if self.token[1] == "}":
                    self.advance()
                    return bits
                self.expect(",")
        if self.token[0] == "number":
            self.advance()
            return []
        net = self.name()
        if self.token[1] != "[":
            if net in self.ranges:
                msb, lsb = self.ranges[net]
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (net, bit) for bit in range(msb, lsb + step, step)]
            return [net]
        self.advance()
        msb = self.integer()
        if self.token[1] == ":":
            self.advance()
            lsb = self.integer()
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (net, bit) for bit in range(msb, lsb + step, step)]
        self.expect("]")
        return ["%s[%d]" % (net, msb)]


# unit of every cell

def label_cells(netlist, kinds, units):
    prefixes = {}
    for instance, module in units:
        prefixes[instance] = GROUPED_MODULES.get(module, instance)
    order = {unit: rank for rank, unit in enumerate(dict.fromkeys(list(prefixes.values()) + [TOP]))}

    labels = [None] * len(netlist.cells)
    for index, (master, name) in enumerate(netlist.cells):
        head = re.match(r"([A-Za-z_]\w*?)(\[\d+\])?(\.|_\d+$|$)", name)
        if head and head.group(1) in prefixes and kinds[index] not in INSERTED:
            labels[index] = prefixes[head.group(1)]
        elif kinds[index] == FLOP:
            labels[index] = TOP
        elif kinds[index] not in INSERTED and not SYNTH_NAME.match(name):
            raise ParseError("cell %s (%s) has no unit and no synthesis name" % (name, master))

    drivers = {}
    loads = collections.defaultdict(list)
    for index, pin, net in netlist.pins:
        if pin in OUTPUT_PINS:
            drivers[net] = index
        else:
            loads[net].append(index)
    fanin = collections.defaultdict(set)
    fanout = collections.defaultdict(set)
    for net, sinks in loads.items():
        source = drivers.get(net)
        if source is None:
            continue
        for sink in sinks:
            fanin[sink].add(source)
            fanout[source].add(sink)

    # a black box that is a unit of its own (the PHY) gives its label to no other cell
    silent = {index for index, (master, name) in enumerate(netlist.cells)
              if kinds[index] == MACRO and name in prefixes}

    def spread(candidates, neighbours):
        while True:
            found = {}
            for index in candidates:
                if labels[index] is None:
                    votes = collections.Counter(labels[other] for other in neighbours[index]
                                                if labels[other] is not None and other not in silent)
                    if votes:
                        found[index] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
            if not found:
                return
            for index, unit in found.items():
                labels[index] = unit

    # inserted buffers serve their loads, synthesized logic belongs with its drivers
    inserted = [index for index, kind in enumerate(kinds) if kind in INSERTED]
    logic = [index for index, kind in enumerate(kinds) if kind == LOGIC]
    spread(inserted, fanout)
    spread(logic, fanin)
    spread(inserted + logic, fanout)
    spread(inserted + logic, fanin)
    for index in inserted + logic:
        if labels[index] is None:
            labels[index] = TOP
    return labels, order, drivers


# where each hold buffer chain ends

def hold_endpoints(netlist, kinds, drivers):
    output = {}
    for index, pin, net in netlist.pins:
        if kinds[index] == HOLD and pin in OUTPUT_PINS:
            output[index] = net
    pins_of = collections.defaultdict(list)
    netlist.pins_of_cell = collections.defaultdict(list)
    for index, pin, net in netlist.pins:
        pins_of[net].append((index, pin))
        netlist.pins_of_cell[index].append((index, pin, net))

    def ends(index, seen):
        result = []
        for sink, pin in pins_of[output[index]]:
            if sink == index:
                continue
            if kinds[sink] == HOLD and sink not in seen:
                seen.add(sink)
                result += ends(sink, seen)
            else:
                result.append((sink, pin))
        return result

    place = collections.Counter()
    for index in output:
        found = ends(index, {index})
        kinds_found = set()
        for sink, pin in found:
            master = netlist.cells[sink][0]
            if master.startswith(("fakeram_", "fakeregfile_")):
                kinds_found.add("SRAM inputs")
            elif master.startswith("d2d_phy"):
                kinds_found.add("PHY inputs")
            elif pin == "SI":
                kinds_found.add("scan links")
            elif pin == "D" and kinds[sink] == FLOP:
                kinds_found.add("flop data inputs")
            elif kinds[sink] == LOGIC:
                kinds_found.add("logic inputs")
            elif kinds[sink] == PORT:
                kinds_found.add("output ports")
            else:
                kinds_found.add("other loads")
        if not found:
            place["no load"] += 1
        for label in ("SRAM inputs", "PHY inputs", "scan links", "flop data inputs", "logic inputs",
                      "output ports", "other loads"):
            if label in kinds_found:
                place[label] += 1
                break
    # the chain head tells whether the path starts at an input port
    source = collections.Counter()
    for index in output:
        head = index
        while True:
            inputs = [net for cell, pin, net in netlist.pins_of_cell[head] if pin not in OUTPUT_PINS]
            driver = drivers.get(inputs[0]) if inputs else None
            if driver is None or kinds[driver] != HOLD:
                break
            head = driver
        if driver is None:
            source["input pins"] += 1
        elif kinds[driver] == PORT:
            source["input port buffers"] += 1
        elif kinds[driver] == FLOP:
            source["flops"] += 1
        elif kinds[driver] == MACRO:
            source["macros"] += 1
        else:
            source["logic and buffers"] += 1
    return place, source


# physical cells from the def

def read_def(path, expected):
    physical = collections.Counter()
    logical = 0
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            if len(fields) < 3:
                raise ParseError("%s:%d: cannot parse component" % (path, number))
            name, master = fields[1], fields[2]
            if PHYSICAL_CELL.match(master):
                physical[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
            else:
                cell_kind(master, name)
                logical += 1
    if not inside:
        raise ParseError("%s: no COMPONENTS section" % path)
    if logical != expected:
        raise ParseError("%s holds %d logical cells, the netlist %d" % (path, logical, expected))
    return physical


def main():
    parser = argparse.ArgumentParser(description="cell counts of a flat ccb netlist by top-level unit")
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default="rtl/ccb.sv")
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()

    units = read_units(args.rtl)
    netlist = Netlist(args.netlist)
    netlist.parse()
    kinds = [cell_kind(master, name) for master, name in netlist.cells]
    labels, order, drivers = label_cells(netlist, kinds, units)

    columns = [FLOP, "icg", LOGIC, TREE, HOLD, REPAIR, PORT, SCAN, "cells", MACRO]
    table = collections.defaultdict(collections.Counter)
    physical_in_netlist = collections.Counter()
    for index, (master, name) in enumerate(netlist.cells):
        kind = kinds[index]
        if kind == PHYSICAL:
            physical_in_netlist[master] += 1
            continue
        row = table[labels[index] or TOP]
        row[kind] += 1
        if master.startswith("ICG"):
            row["icg"] += 1
        if kind != MACRO:
            row["cells"] += 1

    print("netlist %s" % args.netlist)
    print("units from %s" % args.rtl)
    print()
    print("flop counts include the icg column, cells excludes macros")
    print()
    print("%-22s" % "unit" + "".join("%9s" % column for column in columns))
    total = collections.Counter()
    for unit in sorted(table, key=lambda unit: order[unit]):
        total.update(table[unit])
        print("%-22s" % unit + "".join("%9d" % table[unit][column] for column in columns))
    print("%-22s" % "total" + "".join("%9d" % total[column] for column in columns))

    if total[HOLD]:
        print()
        print("hold buffers by the load their chain ends at")
        place, source = hold_endpoints(netlist, kinds, drivers)
        for label, count in place.most_common():
            print("  %-20s %7d" % (label, count))
        print()
        print("hold buffers by the driver their chain starts at")
        for label, count in source.most_common():
            print("  %-20s %7d" % (label, count))

    physical = physical_in_netlist
    if args.def_file:
        physical = physical + read_def(args.def_file, total["cells"] + total[MACRO])
    print()
    print("excluded physical cells")
    if not physical:
        print("  none in the netlist (pass --def for a placed design)")
    for master, count in sorted(physical.items()):
        print("  %-20s %7d" % (master, count))
    print("  %-20s %7d" % ("total", sum(physical.values())))


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError) as error:
        sys.exit("unit_size: %s" % error)
