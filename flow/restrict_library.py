#!/usr/bin/env python3
"""Write the yield-approved views of the SG13G2 standard cells from the installed PDK."""

import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
KIT_LIB_DIR = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
ALLOWED_CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
MIN_INPUTS_BANNED = 4
MIN_CLOCK_DRIVE = 2

TOKEN = re.compile(
    r'\\\r?\n|\s+|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+',
    re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, open_at):
        self.kind = kind
        self.args = args
        self.open_at = open_at
        self.attrs = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def tokens(text):
    """Yield (token, offset, starts a new line) for every meaningful token."""
    new_line = True
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0] == "\\":
            continue
        if token[0] in " \t\r\n" or token.startswith("/*") or token.startswith("//"):
            new_line = new_line or "\n" in token or token.startswith("//")
            continue
        yield token, match.start(), new_line
        new_line = False


def parse_liberty(text):
    """Return the top group of a Liberty text, with cells, pins and attributes."""
    stream = list(tokens(text))
    position = 0
    root = Group("root", [], 0)
    stack = [root]

    def take():
        nonlocal position
        if position >= len(stream):
            raise LibertyError("unexpected end of file")
        item = stream[position]
        position += 1
        return item[0], item[1]

    while position < len(stream):
        word, _ = take()
        if word == "}":
            if len(stack) == 1:
                raise LibertyError("unbalanced closing brace")
            stack.pop()
            continue
        if word == ";":
            continue
        following, _ = take()
        if following == ":":
            value = [take()[0]]
            while position < len(stream) and not stream[position][2] and stream[position][0] != "}":
                item, _ = take()
                if item == ";":
                    break
                value.append(item)
            stack[-1].attrs[word] = unquote(" ".join(value))
        elif following == "(":
            args = []
            while True:
                item, _ = take()
                if item == ")":
                    break
                if item != ",":
                    args.append(unquote(item))
            if position < len(stream) and stream[position][0] == "{":
                _, open_at = take()
                group = Group(word, args, open_at)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attrs.setdefault(word, args)
        else:
            raise LibertyError(f"cannot read statement '{word} {following}'")
    if len(stack) != 1:
        raise LibertyError("unbalanced opening brace")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError("expected exactly one library group")
    return libraries[0]


def drive_of(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def classify(cell):
    """Return (kind, inputs, outputs) of a Liberty cell group."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for pin_name in group.args:
                pins[pin_name] = group
        elif group.kind == "bus":
            pins[group.name()] = group
    inputs = [n for n, p in pins.items() if unquote(str(p.attrs.get("direction", ""))) == "input"]
    outputs = [n for n, p in pins.items() if unquote(str(p.attrs.get("direction", ""))) in ("output", "inout")]
    if "clock_gating_integrated_cell" in cell.attrs:
        kind = "clock_gate"
    elif cell.find("ff") or cell.find("ff_bank"):
        kind = "flop"
    elif cell.find("latch") or cell.find("latch_bank") or cell.find("statetable"):
        kind = "latch"
    elif any("three_state" in pins[n].attrs for n in outputs):
        kind = "tristate"
    elif outputs and all("function" in pins[n].attrs for n in outputs):
        functions = [pins[n].attrs["function"].replace(" ", "") for n in outputs]
        if len(inputs) == 1 and functions in ([inputs[0]], [f"({inputs[0]})"]):
            kind = "buffer"
        elif len(inputs) == 1 and functions in ([f"!{inputs[0]}"], [f"!({inputs[0]})"], [f"{inputs[0]}'"]):
            kind = "inverter"
        elif inputs:
            kind = "combinational"
        else:
            kind = "tie"
    else:
        kind = "physical"
    return kind, inputs, outputs


def verdict(name, kind, inputs):
    """Return the reason a cell is banned everywhere, or an empty string."""
    if kind == "combinational" and len(inputs) >= MIN_INPUTS_BANNED:
        return f"combinational with {len(inputs)} inputs"
    if kind == "tristate":
        return "tristate output"
    if kind == "latch" and name not in ALLOWED_CLOCK_GATES:
        return "standalone latch"
    return ""


def clock_allowed(name, kind):
    if kind == "clock_gate":
        return name in ALLOWED_CLOCK_GATES
    if kind in ("buffer", "inverter"):
        drive = drive_of(name)
        return drive is not None and drive >= MIN_CLOCK_DRIVE
    return False


def cell_table(library):
    table = {}
    for cell in library.find("cell"):
        kind, inputs, outputs = classify(cell)
        table[cell.name()] = {
            "group": cell,
            "kind": kind,
            "inputs": inputs,
            "outputs": outputs,
            "banned": verdict(cell.name(), kind, inputs),
            "clock": clock_allowed(cell.name(), kind),
            "clock_pins": [p for p in cell.groups
                           if p.kind == "pin" and unquote(str(p.attrs.get("clock", ""))) == "true"],
        }
    return table


def read_liberty(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}") from error
    except UnicodeDecodeError as error:
        raise LibertyError(f"{path}: not a text file") from error
    try:
        return text, parse_liberty(text)
    except LibertyError as error:
        raise LibertyError(f"{path}: {error}") from error


def kit_liberty(corner):
    return os.path.join(os.path.expandvars(KIT_LIB_DIR), f"sg13g2_stdcell_{corner}.lib")


def restricted_text(text, table, source):
    inserts = []
    for name, cell in table.items():
        if cell["banned"] and unquote(str(cell["group"].attrs.get("dont_use", ""))) != "true":
            inserts.append(cell["group"].open_at + 1)
    pieces = []
    last = 0
    for at in sorted(inserts):
        pieces.append(text[last:at])
        pieces.append("\n    dont_use : true;")
        last = at
    pieces.append(text[last:])
    header = (f"/* Generated by flow/restrict_library.py from the PDK's {os.path.basename(source)}, "
              "with the cells outside the yield-approved list set dont_use. */\n")
    return header + "".join(pieces)


def write_list(path, names, what):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"# Generated by flow/restrict_library.py: {what}\n")
        for name in names:
            handle.write(name + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the restricted views")
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        print("restrict_library: PDK_ROOT is not set", file=sys.stderr)
        return 2
    os.makedirs(args.out, exist_ok=True)

    # classify every corner and insist that they agree
    tables = {}
    texts = {}
    try:
        for corner in CORNERS:
            source = kit_liberty(corner)
            texts[corner], library = read_liberty(source)
            tables[corner] = cell_table(library)
    except LibertyError as error:
        print(f"restrict_library: {error}", file=sys.stderr)
        return 2
    reference = tables[CORNERS[0]]
    for corner in CORNERS[1:]:
        for name in sorted(set(reference) | set(tables[corner])):
            first = reference.get(name)
            other = tables[corner].get(name)
            if not first or not other or (first["banned"], first["clock"]) != (other["banned"], other["clock"]):
                print(f"restrict_library: {name} differs between {CORNERS[0]} and {corner}", file=sys.stderr)
                return 2

    # the rules must at least catch the cells named in the approved list
    banned = sorted(n for n, c in reference.items() if c["banned"])
    expected = ["sg13g2_and4_1", "sg13g2_nand4_1", "sg13g2_nor4_1", "sg13g2_or4_1", "sg13g2_a22oi_1",
                "sg13g2_a221oi_1", "sg13g2_mux4_1", "sg13g2_ebufn_2", "sg13g2_einvn_2", "sg13g2_dlhq_1",
                "sg13g2_dlhr_1", "sg13g2_dlhrq_1", "sg13g2_dllr_1", "sg13g2_dllrq_1"]
    missed = [n for n in expected if n not in banned]
    if missed:
        print(f"restrict_library: the rules miss {' '.join(missed)}", file=sys.stderr)
        return 2
    clock_cells = sorted(n for n, c in reference.items() if c["clock"])
    for name in ("sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_dlygate4sd3_1"):
        if name in clock_cells:
            print(f"restrict_library: {name} must not be allowed on clock nets", file=sys.stderr)
            return 2

    for corner in CORNERS:
        source = kit_liberty(corner)
        target = os.path.join(args.out, os.path.basename(source))
        with open(target, "w", encoding="utf-8") as handle:
            handle.write(restricted_text(texts[corner], tables[corner], source))

    write_list(os.path.join(args.out, "dont_use.txt"), banned, "cells banned everywhere")
    write_list(os.path.join(args.out, "clock_cells.txt"), clock_cells, "cells allowed on clock nets")
    with open(os.path.join(args.out, "cells.tsv"), "w", encoding="utf-8") as handle:
        handle.write("# Generated by flow/restrict_library.py: every cell, its kind and verdict\n")
        handle.write("cell\tkind\tinputs\tverdict\n")
        for name, cell in sorted(reference.items()):
            if cell["banned"]:
                state = "banned: " + cell["banned"]
            elif cell["clock"]:
                state = "allowed, also on clock nets"
            else:
                state = "allowed off clock nets"
            handle.write(f"{name}\t{cell['kind']}\t{len(cell['inputs'])}\t{state}\n")
    print(f"restrict_library: {len(banned)} cells banned, {len(clock_cells)} allowed on clock nets, "
          f"views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
