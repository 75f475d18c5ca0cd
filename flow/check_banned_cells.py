#!/usr/bin/env python3
"""Fail on cells outside the yield-approved list in netlists and GDS files."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import restrict_library  # noqa: E402

SRAM_LIB_DIR = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "logic"}
SKIPPED = {"parameter", "localparam", "defparam", "timeunit", "timeprecision", "genvar"}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------------------------------------
# cell rules

class Rules:
    def __init__(self, liberty):
        _, library = restrict_library.read_liberty(liberty)
        self.cells = restrict_library.cell_table(library)
        self.macros = {}

    def know(self, cell):
        if cell in self.cells:
            return self.cells[cell]
        if cell not in self.macros:
            found = sorted(glob.glob(os.path.join(os.path.expandvars(SRAM_LIB_DIR), f"{cell}_typ_*.lib")))
            if found:
                _, library = restrict_library.read_liberty(found[0])
                table = restrict_library.cell_table(library)
                self.macros[cell] = table.get(cell)
            else:
                self.macros[cell] = None
        return self.macros[cell]


def pin_direction(entry, pin):
    base = pin.split("[")[0]
    for group in entry["group"].groups:
        if group.kind in ("pin", "bus") and base in group.args:
            return restrict_library.unquote(str(group.attrs.get("direction", "")))
    return ""


def clock_pin(entry, pin):
    return any(pin in group.args for group in entry["clock_pins"])


# ---------------------------------------------------------------------------------------------------------
# Verilog netlists

def verilog_tokens(text):
    items = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise CheckError(f"unexpected character '{match.group(0)}'")
        value = match.group(0)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        items.append((kind, value))
    return items


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise CheckError("unexpected end of netlist")
        kind, value = self.items[self.position]
        self.position += 1
        if expected is not None and value != expected:
            raise CheckError(f"expected '{expected}' but found '{value}'")
        return value

    def skip_to(self, stop):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == stop and depth == 0:
                return

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                value = self.take()
                if value in DECLARATIONS:
                    continue
                if value == "[":
                    self.skip_to("]")
                elif value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            elif word in SKIPPED:
                self.skip_to(";")
            else:
                self.instance(module, word)

    def number(self):
        return int(self.take())

    def declaration(self, module):
        msb = lsb = None
        while self.peek() in DECLARATIONS or self.peek() in ("signed", "wire"):
            self.take()
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            name = self.take()
            module.widths[name] = (msb, lsb)
            value = self.take()
            if value == "=":
                module.assigns.append(([(name, None)], self.expression()))
                value = self.take()
            if value == ";":
                return
            if value != ",":
                raise CheckError(f"cannot read the declaration of {name}")

    def expression(self):
        """Return a list of (name, index) bits, or ('const', None), most significant first."""
        value = self.take()
        if value == "{":
            bits = []
            while True:
                if self.peek() == "}":
                    self.take()
                    return bits
                first = self.expression()
                if self.peek() == "{" and len(first) == 1 and first[0][0].startswith("const:"):
                    inner = self.expression()
                    bits += inner * int(first[0][0].split(":")[1])
                else:
                    bits += first
                if self.peek() == ",":
                    self.take()
        if value[0].isdigit():
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [(f"const:{value}", None)] * (width if "'" in value else 1)
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [(value, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(value, high)]
        return [(value, None)]

    def assignment(self, module):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        name = self.take()
        if self.peek() == "[":
            raise CheckError(f"instance array {name} is not supported")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                raise CheckError(f"instance {name} of {cell} connects by position, which is not supported")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


class Nets:
    """Union of net names, so that assigns and ports join the nets they name."""

    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const:"):
                first, second = second, first
            self.parent[second] = first


def expand(module, bits, prefix):
    """Give every bit a flat name; a whole vector becomes its bits."""
    flat = []
    for name, index in bits:
        if name.startswith("const:"):
            flat.append(name)
        elif index is None and module.widths.get(name, (None, None))[0] is not None:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            flat += [f"{prefix}{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        elif index is None:
            flat.append(f"{prefix}{name}")
        else:
            flat.append(f"{prefix}{name}[{index}]")
    return flat


def flatten(modules, top, rules):
    nets = Nets()
    leaves = []

    def walk(module, prefix, depth):
        if depth > 64:
            raise CheckError("module hierarchy too deep")
        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left, prefix), expand(module, right, prefix)
            if len(left_bits) != len(right_bits):
                right_bits = right_bits[-len(left_bits):] if len(right_bits) > len(left_bits) else \
                    ["const:pad"] * (len(left_bits) - len(right_bits)) + right_bits
            for first, second in zip(left_bits, right_bits):
                nets.join(first, second)
        for cell, name, connections in module.instances:
            path = f"{prefix}{name}"
            if cell in modules:
                child = modules[cell]
                for pin, bits in connections.items():
                    outer = expand(module, bits, prefix)
                    inner = expand(child, [(pin, None)], f"{path}/")
                    for first, second in zip(inner[::-1], outer[::-1]):
                        nets.join(first, second)
                walk(child, f"{path}/", depth + 1)
            else:
                pins = {pin: expand(module, bits, prefix) for pin, bits in connections.items()}
                leaves.append((cell, path, pins))

    walk(modules[top], "", 0)
    return nets, leaves


def read_netlist(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read: {error}") from error
    modules = Parser(verilog_tokens(text)).modules()
    if not modules:
        raise CheckError("no module in the netlist")
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {', '.join(tops) or 'none'}")
    return modules, tops[0]


def check_netlist(path, rules, clock_ports):
    modules, top = read_netlist(path)
    nets, leaves = flatten(modules, top, rules)
    if not leaves:
        raise CheckError("the netlist has no cells")
    missing = [port for port in clock_ports if port not in modules[top].ports]
    if missing:
        raise CheckError(f"clock port {' '.join(missing)} not found on {top}")

    offences = []
    unknown = sorted({cell for cell, _, _ in leaves if rules.know(cell) is None})
    if unknown:
        raise CheckError(f"cells without a Liberty view, which cannot be judged: {' '.join(unknown)}")

    # connectivity by net
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for number, (cell, path_name, pins) in enumerate(leaves):
        entry = rules.know(cell)
        for pin, bits in pins.items():
            direction = pin_direction(entry, pin)
            for bit in bits:
                net = nets.find(bit)
                if direction == "input":
                    loads[net].append((number, pin))
                elif direction in ("output", "inout"):
                    drivers[net].append((number, pin))

    # banned everywhere
    for cell, path_name, _ in leaves:
        reason = rules.know(cell)["banned"]
        if reason:
            offences.append(f"{path_name} {cell} banned ({reason})")

    # clock nets, forward from the clock ports
    clock_nets = set()
    on_clock = {}
    frontier = [nets.find(port) for port in clock_ports]
    while frontier:
        net = frontier.pop()
        if net in clock_nets or net.startswith("const:"):
            continue
        clock_nets.add(net)
        for number, pin in loads[net]:
            cell, path_name, pins = leaves[number]
            entry = rules.know(cell)
            passes = entry["kind"] in ("buffer", "inverter", "combinational") or \
                (entry["kind"] == "clock_gate" and clock_pin(entry, pin))
            if passes:
                on_clock.setdefault(number, net)
                for out_pin in entry["outputs"]:
                    frontier += [nets.find(bit) for bit in pins.get(out_pin, [])]

    # and backward from every clock pin through buffers and inverters
    for cell, path_name, pins in leaves:
        entry = rules.know(cell)
        for pin, bits in pins.items():
            if clock_pin(entry, pin):
                frontier += [nets.find(bit) for bit in bits]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen or net.startswith("const:"):
            continue
        seen.add(net)
        clock_nets.add(net)
        for number, pin in drivers[net]:
            cell, _, pins = leaves[number]
            entry = rules.know(cell)
            if entry["kind"] in ("buffer", "inverter"):
                on_clock.setdefault(number, net)
                for in_pin in entry["inputs"]:
                    frontier += [nets.find(bit) for bit in pins.get(in_pin, [])]

    for number, net in sorted(on_clock.items()):
        cell, path_name, _ = leaves[number]
        entry = rules.know(cell)
        if entry["kind"] in ("buffer", "inverter") and not entry["clock"]:
            offences.append(f"{path_name} {cell} on clock net {net} (below drive 2)")
    gates = sum(1 for number in on_clock if rules.know(leaves[number][0])["kind"] == "clock_gate")
    summary = f"{len(leaves)} cells, {len(clock_nets)} clock nets, {len(on_clock)} cells on clock nets ({gates} gates)"
    return offences, summary


# ---------------------------------------------------------------------------------------------------------
# GDS

def check_gds(path, rules, design):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError("needs the klayout module (run with $PYTHON_EXE)") from error
    if not os.path.isfile(path):
        raise CheckError("cannot read: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read: {error}") from error
    tops = list(layout.top_cells())
    if not tops:
        raise CheckError("the GDS has no top cell")
    named = [top for top in tops if top.name == design]
    if named:
        tops = named
    counts = defaultdict(int)
    used = set()
    for top in tops:
        used.add(top.cell_index())
        used.update(top.called_cells())
    for index in used:
        for instance in layout.cell(index).each_inst():
            counts[instance.cell.name] += instance.size()
    offences = []
    for name, count in sorted(counts.items()):
        entry = rules.cells.get(name)
        if entry and entry["banned"]:
            offences.append(f"{count} x {name} banned ({entry['banned']})")
    names = tops[0].name if len(tops) == 1 else f"{len(tops)} top cells"
    summary = f"{sum(counts.values())} instances of {len(counts)} cells under {names}; a GDS holds no clock nets"
    return offences, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="Verilog netlists (.v) and GDS files (.gds)")
    parser.add_argument("--clock", action="append", help="clock port (default: clk and axil_clk)")
    parser.add_argument("--design", default="portlandite", help="top cell of a GDS")
    parser.add_argument("--liberty", default=restrict_library.kit_liberty("typ_1p20V_25C"))
    args = parser.parse_args()
    clock_ports = args.clock or ["clk", "axil_clk"]

    try:
        rules = Rules(args.liberty)
    except restrict_library.LibertyError as error:
        print(f"check_banned_cells: {error}", file=sys.stderr)
        return 2

    status = 0
    for path in args.inputs:
        try:
            if path.endswith(".gds") or path.endswith(".gds.gz"):
                offences, summary = check_gds(path, rules, args.design)
            else:
                offences, summary = check_netlist(path, rules, clock_ports)
        except (CheckError, restrict_library.LibertyError) as error:
            print(f"{path}: FAIL, {error}")
            status = max(status, 2)
            continue
        for line in offences:
            print(f"{path}: {line}")
        verdict = f"FAIL, {len(offences)} offending instances" if offences else "PASS"
        print(f"{path}: {verdict}; {summary}")
        if offences:
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
