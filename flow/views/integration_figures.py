#!/usr/bin/env python3
"""Figures of the integration notes from a views folder, as reStructuredText tables."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import restrict_library  # noqa: E402

# port groups of the pin and port timing tables
GROUPS = [
    ("smp", ["smp_*"]),
    ("drt", ["drt_*"]),
    ("treq", ["treq_*"]),
    ("tap", ["tap_*"]),
    ("clocks and resets", ["clk", "axil_clk", "rst_n", "axil_rst_n"]),
    ("AXI4-Lite", ["s_axil_*", "irq"]),
    ("test", ["scan_in", "scan_out", "scan_en", "test_mode"]),
]
CLOCKS = ["clk", "axil_clk"]
CORNERS = ["slow", "fast"]
SUPPLY_LAYER = "TopMetal1"
# LEF is written in steps of 5 nm or finer
GRID = 0.005
LEF_KEYWORDS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SHAPE", "PORT"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "ANALOG", "SCAN", "TIEOFF"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}

# Every arc is read at 10 fF. A slew axis is read at its index nearest 0.1 ns rather than interpolated,
# so the figure is one the view characterized.
LOAD_FF = 10.0
SLEW_NS = 0.1
LOAD_VARIABLES = {"total_output_net_capacitance"}
SLEW_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
ARCS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}
ARC_TABLES = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
              "clock to output": ("cell_rise", "cell_fall")}
KINDS = ["setup", "hold", "clock to output"]


class FiguresError(Exception):
    pass


def bit_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_of(name):
    base, _ = bit_of(name)
    for group, patterns in GROUPS:
        for pattern in patterns:
            if fnmatch.fnmatchcase(base, pattern):
                return group, pattern
    return None, None


def compact(names):
    """Bus bits folded into ranges: a[3], a[2], a[0], b -> a[3:2], a[0], b."""
    bits, order = {}, []
    for name in names:
        base, bit = bit_of(name)
        if base not in bits:
            bits[base] = []
            order.append(base)
        if bit is not None:
            bits[base].append(bit)
    parts = []
    for base in order:
        if not bits[base]:
            parts.append(base)
            continue
        runs = []
        for bit in sorted(set(bits[base]), reverse=True):
            if runs and runs[-1][1] == bit + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts.append(base + "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs) + "]")
    return parts


def um(value):
    return f"{value:,.2f}"


def ns(value):
    return f"{value:.2f}"


def list_table(title, header, rows, widths):
    lines = [f".. {title}", "", ".. list-table::", "   :header-rows: 1",
             f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


# LEF

def read_lef(path, design):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FiguresError(f"cannot read {path}: {error.strerror}") from error
    macro = {"size": None, "pins": {}}
    inside = found = False
    pin = layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        where = f"{path}:{number}: cannot read '{line.strip()}'"
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1:2] == [design]
            found = found or inside
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise FiguresError(where)
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except ValueError as error:
                raise FiguresError(where) from error
        elif words[0] == "ORIGIN":
            try:
                shifted = len(words) != 3 or any(float(value) != 0.0 for value in words[1:])
            except ValueError as error:
                raise FiguresError(where) from error
            if shifted:
                raise FiguresError(f"{path}:{number}: ORIGIN other than 0 0 is not handled")
        elif words[0] == "PIN":
            if len(words) != 2 or words[1] in macro["pins"]:
                raise FiguresError(where)
            pin = {"use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            if len(words) != 2 or words[1] not in USES:
                raise FiguresError(where)
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            if words[1:2] == [] or words[1] not in DIRECTIONS:
                raise FiguresError(where)
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            if len(words) < 2:
                raise FiguresError(where)
            layer = words[1]
        elif words[0] == "RECT":
            if in_obstruction:
                continue
            if pin is None or layer is None or len(words) != 5:
                raise FiguresError(where)
            try:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
            except ValueError as error:
                raise FiguresError(where) from error
            pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] == "POLYGON":
            if not in_obstruction:
                raise FiguresError(f"{path}:{number}: pin polygons are not handled")
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
            pin = layer = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and words[1:2] == [design]:
            inside = False
        elif words[0] == "END" and len(words) == 1:
            continue
        elif words[0] not in LEF_KEYWORDS and not words[0].startswith("ANTENNA"):
            raise FiguresError(where)
    if not found:
        raise FiguresError(f"{path}: no MACRO {design}")
    if macro["size"] is None:
        raise FiguresError(f"{path}: MACRO {design} has no SIZE")
    if not macro["pins"]:
        raise FiguresError(f"{path}: MACRO {design} has no pins")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise FiguresError(f"{path}: pin {name} has no shapes")
    return macro


def edges_of(shapes, width, height):
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if abs(x1) <= GRID:
            edges.add("west")
        if abs(x2 - width) <= GRID:
            edges.add("east")
        if abs(y1) <= GRID:
            edges.add("south")
        if abs(y2 - height) <= GRID:
            edges.add("north")
    return edges


def pin_figures(lef, problems):
    width, height = lef["size"]
    groups = {group: {"pins": [], "edges": {}, "layers": set(), "positions": [], "patterns": {}}
              for group, _ in GROUPS}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group, pattern = group_of(name)
        if group is None:
            problems.append(f"pin {name}: in no group")
            continue
        edges = edges_of(pin["shapes"], width, height)
        if len(edges) != 1:
            problems.append(f"pin {name}: on {' and '.join(sorted(edges)) or 'no edge'} of the outline")
            continue
        edge = edges.pop()
        entry = groups[group]
        entry["pins"].append(name)
        entry["patterns"].setdefault(pattern, []).append(name)
        entry["edges"].setdefault(edge, []).append(name)
        entry["layers"].update(layer for layer, _ in pin["shapes"])
        left = min(box[0] for _, box in pin["shapes"])
        bottom = min(box[1] for _, box in pin["shapes"])
        right = max(box[2] for _, box in pin["shapes"])
        top = max(box[3] for _, box in pin["shapes"])
        entry["positions"].append((left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2)

    for group, patterns in GROUPS:
        entry = groups[group]
        for pattern in patterns:
            if pattern not in entry["patterns"]:
                problems.append(f"group {group}: no pin {pattern} in the LEF")
        if len(entry["edges"]) > 1:
            for edge, names in sorted(entry["edges"].items()):
                problems.append(f"group {group}: on the {edge} edge {', '.join(compact(names))}")
    return groups


def pins_label(entry, patterns, counted=True):
    parts = []
    for pattern in patterns:
        names = entry["patterns"].get(pattern, [])
        if "*" in pattern:
            parts.append(f"``{pattern}`` ({len(names)})" if counted else f"``{pattern}``")
        else:
            parts += [f"``{name}``" for name in compact(sorted(names, key=lambda name: bit_of(name)[1] or 0))]
    return ", ".join(parts)


def pins_table(groups, run):
    rows = []
    for group, patterns in GROUPS:
        entry = groups[group]
        edge = next(iter(entry["edges"]))
        axis = "x" if edge in ("north", "south") else "y"
        low, high = min(entry["positions"]), max(entry["positions"])
        place = f"{axis} = {um(low)}" if abs(high - low) < GRID else f"{axis} = {um(low)} to {um(high)}"
        rows.append([pins_label(entry, patterns), edge, ", ".join(sorted(entry["layers"])), place])
    header = ["Pins", "Edge", "Layer", f"Position in {run} (um)" if run else "Position (um)"]
    return list_table("pins", header, rows, [30, 10, 10, 50])


# power stripes

def stripes(lef, problems):
    found = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"pin {name}: missing or not USE {use}")
            continue
        others = sorted({layer for layer, _ in pin["shapes"]} - {SUPPLY_LAYER})
        if others:
            problems.append(f"pin {name}: shapes on {', '.join(others)} besides {SUPPLY_LAYER}")
        # The end stubs of a stripe share its x span, so shapes are merged by span.
        spans = {}
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                continue
            key = (round(x1 / GRID), round(x2 / GRID))
            low, high = spans.get(key, (y1, y2))
            spans[key] = (min(low, y1), max(high, y2))
        if not spans:
            problems.append(f"pin {name}: no {SUPPLY_LAYER} shapes")
            continue
        columns = sorted((x1 * GRID, x2 * GRID, low, high) for (x1, x2), (low, high) in spans.items())
        for left, right, low, high in columns:
            if high - low <= right - left:
                problems.append(f"pin {name}: {SUPPLY_LAYER} shape at x = {um(left)} is not a vertical stripe")
        for (_, right, _, _), (left, _, _, _) in zip(columns, columns[1:]):
            if left < right - GRID:
                problems.append(f"pin {name}: overlapping {SUPPLY_LAYER} shapes near x = {um(left)}")
        found[name] = columns
    return found


def spread(values, text):
    low, high = min(values), max(values)
    return text(low) if high - low <= GRID else f"{text(low)} to {text(high)}"


def stripes_table(found, run):
    rows = []
    for name in ("VSS", "VDD"):
        columns = found[name]
        widths = [right - left for left, right, _, _ in columns]
        pitches = [after[0] - before[0] for before, after in zip(columns, columns[1:])]
        bottom = spread([low for _, _, low, _ in columns], um)
        top = spread([high for _, _, _, high in columns], um)
        rows.append([name, SUPPLY_LAYER, str(len(columns)), spread(widths, um),
                     spread(pitches, um) if pitches else "one stripe", um(columns[0][0]), f"{bottom} / {top}"])
    header = [f"Net (run {run})" if run else "Net", "Layer", "Stripes", "Width (um)", "Pitch (um)",
              "First stripe, left edge x (um)", "Bottom / top y (um)"]
    return list_table("power stripes", header, rows, [14, 14, 10, 12, 12, 18, 20])


def alternation(found):
    columns = sorted([(left, name) for name in found for left, _, _, _ in found[name]])
    names = [name for _, name in columns]
    if any(first == second for first, second in zip(names, names[1:])):
        return "VDD and VSS stripes do not alternate"
    gaps = [after[0] - before[0] for before, after in zip(columns, columns[1:])]
    return f"VDD and VSS stripes alternate, neighbours {spread(gaps, um)} um apart"


# Liberty

def read_view(path):
    try:
        _, library = restrict_library.read_liberty(path)
    except restrict_library.LibertyError as error:
        raise FiguresError(str(error)) from error
    if library.attrs.get("time_unit") != "1ns":
        raise FiguresError(f"{path}: time unit {library.attrs.get('time_unit')}, expected 1ns")
    unit = library.attrs.get("capacitive_load_unit")
    scale = {"pf": 1000.0, "ff": 1.0}
    if not isinstance(unit, list) or len(unit) != 2 or unit[1].lower() not in scale:
        raise FiguresError(f"{path}: cannot read capacitive_load_unit {unit}")
    try:
        load = LOAD_FF / (float(unit[0]) * scale[unit[1].lower()])
    except ValueError as error:
        raise FiguresError(f"{path}: cannot read capacitive_load_unit {unit}") from error
    templates = {template.name(): template for template in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise FiguresError(f"{path}: expected one cell, found {len(cells)}")
    return {"path": path, "cell": cells[0], "templates": templates, "load": load}


def numbers(group, attribute, path):
    text = group.attrs.get(attribute)
    if text is None:
        return None
    text = " ".join(text) if isinstance(text, list) else text
    try:
        return [float(item) for item in text.replace('"', " ").replace(",", " ").split()]
    except ValueError as error:
        raise FiguresError(f"{path}: cannot read {attribute} of {group.kind}({group.name()})") from error


def interpolate(axis, points, at):
    """Linear in one axis, extended from the end segments as table lookup does."""
    if len(axis) == 1:
        return points[0]
    index = 0
    while index < len(axis) - 2 and at > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    if high == low:
        raise FiguresError(f"repeated table index {low}")
    share = (at - low) / (high - low)
    return points[index] + share * (points[index + 1] - points[index])


def evaluate(view, table, where):
    path = view["path"]
    values = numbers(table, "values", path)
    if values is None:
        raise FiguresError(f"{path}: {where}: {table.kind} without values")
    if table.name() == "scalar":
        if len(values) != 1:
            raise FiguresError(f"{path}: {where}: scalar {table.kind} with {len(values)} values")
        return values[0]
    template = view["templates"].get(table.name())
    if template is None:
        raise FiguresError(f"{path}: {where}: no lu_table_template {table.name()}")
    axes, points = [], []
    for order in (1, 2, 3):
        variable = template.attrs.get(f"variable_{order}")
        if variable is None:
            break
        axis = numbers(table, f"index_{order}", path) or numbers(template, f"index_{order}", path)
        if not axis:
            raise FiguresError(f"{path}: {where}: no index_{order} for {variable}")
        if variable in LOAD_VARIABLES:
            points.append(view["load"])
        elif variable in SLEW_VARIABLES:
            points.append(min(axis, key=lambda index: abs(index - SLEW_NS)))
        else:
            raise FiguresError(f"{path}: {where}: table variable {variable} is not handled")
        axes.append(axis)
    if len(axes) not in (1, 2):
        raise FiguresError(f"{path}: {where}: {len(axes)}-dimensional {table.kind} is not handled")
    count = len(axes[0]) * (len(axes[1]) if len(axes) == 2 else 1)
    if len(values) != count:
        raise FiguresError(f"{path}: {where}: {table.kind} has {len(values)} values, its indices {count}")
    if len(axes) == 1:
        return interpolate(axes[0], values, points[0])
    row = len(axes[1])
    inner = [interpolate(axes[1], values[start:start + row], points[1]) for start in range(0, count, row)]
    return interpolate(axes[0], inner, points[0])


def view_pins(cell):
    """(name, pin group, timing groups), bus timing counted for every bit."""
    for group in cell.groups:
        if group.kind == "pin":
            yield group.name(), group, group.find("timing")
        elif group.kind == "bus":
            bits = group.find("pin")
            if not bits:
                raise FiguresError(f"bus {group.name()} has no bits")
            for pin in bits:
                yield pin.name(), pin, group.find("timing") + pin.find("timing")


def view_figures(view):
    """Insertion per clock and the arcs of every port."""
    insertion, arcs, ports = {}, {}, {}
    path = view["path"]
    for name, pin, timings in view_pins(view["cell"]):
        ports[name] = pin.attrs.get("clock") == "true"
        for timing in timings:
            kind = timing.attrs.get("timing_type", "combinational")
            where = f"pin {name} {kind}"
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                # every entry of both tables, as the view check reads insertion
                side = kind[:3]
                entries = [number for table in timing.groups if table.kind in ("cell_rise", "cell_fall")
                           for number in numbers(table, "values", path) or []]
                if not entries:
                    raise FiguresError(f"{path}: {where} without cell_rise or cell_fall values")
                pick = min if side == "min" else max
                key = (name, side)
                insertion[key] = pick(entries + ([insertion[key]] if key in insertion else []))
                continue
            if kind not in ARCS:
                raise FiguresError(f"{path}: {where}: timing type not handled")
            clock = timing.attrs.get("related_pin")
            if not clock:
                raise FiguresError(f"{path}: {where} without related_pin")
            figure = ARCS[kind]
            tables = [table for table in timing.groups if table.kind in ARC_TABLES[figure]]
            if not tables:
                raise FiguresError(f"{path}: {where} without {' or '.join(ARC_TABLES[figure])}")
            value = max(evaluate(view, table, where) for table in tables)
            previous = arcs.get((name, figure))
            if previous is None or value > previous[0]:
                arcs[(name, figure)] = (value, clock)
    return insertion, arcs, ports


def timing_figures(views, lef, problems):
    signal = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = set(lef["pins"]) - signal
    insertion, worst, bare = {}, {}, {}
    for corner, view in views.items():
        found, arcs, ports = view_figures(view)
        for clock in CLOCKS:
            for side in ("min", "max"):
                if (clock, side) not in found:
                    problems.append(f"{corner} view: no {side}_clock_tree_path on {clock}")
                else:
                    insertion[(clock, corner, side)] = found[(clock, side)]
        listed = set(ports)
        for name in sorted(listed - signal - supplies):
            problems.append(f"{corner} view: port {name} is not a LEF pin")
        for name in sorted(signal - listed):
            problems.append(f"{corner} view: no port {name} of the LEF")
        for name in sorted(supplies & listed):
            if any(key[0] == name for key in arcs):
                problems.append(f"{corner} view: supply {name} has timing arcs")
        for (name, figure), (value, clock) in arcs.items():
            group, _ = group_of(name)
            if group is None:
                continue
            key = (group, figure, corner)
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, name, clock)
        for name in signal & listed:
            group, _ = group_of(name)
            if group and not ports[name] and not any((name, figure) in arcs for figure in KINDS):
                bare.setdefault((group, corner), []).append(name)
    return insertion, worst, bare


def insertion_table(insertion, run):
    rows = [[f"``{clock}``", corner, ns(insertion[(clock, corner, "min")]), ns(insertion[(clock, corner, "max")])]
            for clock in CLOCKS for corner in CORNERS]
    header = [f"Clock (run {run})" if run else "Clock", "Corner", "Earliest (ns)", "Latest (ns)"]
    return list_table("clock insertion", header, rows, [25, 25, 25, 25])


def arcs_tables(groups, worst, run):
    values, sources = [], []
    for group, patterns in GROUPS:
        label = pins_label(groups[group], patterns, counted=False)
        value_row, source_row = [label], [label]
        for figure in KINDS:
            found = [worst.get((group, figure, corner)) for corner in CORNERS]
            value_row.append(" / ".join(ns(item[0]) if item else "no arc" for item in found))
            source_row.append(" / ".join(f"``{item[1]}`` (``{item[2]}``)" if item else "no arc" for item in found))
        values.append(value_row)
        sources.append(source_row)
    title = f"Ports (run {run})" if run else "Ports"
    header = [title, "Setup, slow / fast (ns)", "Hold, slow / fast (ns)", "Clock to output, slow / fast (ns)"]
    text = list_table("port timing arcs", header, values, [28, 24, 24, 24])
    header = [title, "Setup, slow / fast", "Hold, slow / fast", "Clock to output, slow / fast"]
    return text + "\n" + list_table("worst port of each arc, with its clock", header, sources, [22, 26, 26, 26])


def bare_table(bare):
    rows = []
    for group, _ in GROUPS:
        lists = [", ".join(f"``{name}``" for name in compact(sorted(bare.get((group, corner), []),
                                                                   key=lambda name: bit_of(name))))
                 for corner in CORNERS]
        if any(lists):
            rows.append([group] + [text or "none" for text in lists])
    if not rows:
        return "Every port outside the clocks has arcs at both corners.\n"
    return list_table("ports without arcs (clock ports carry insertion only)", ["Group", "Slow", "Fast"], rows,
                      [20, 40, 40])


# scan chains

def read_chains(path, lef, problems):
    try:
        with open(path, encoding="utf-8") as handle:
            document = json.load(handle)
    except OSError as error:
        raise FiguresError(f"cannot read {path}: {error.strerror}") from error
    except json.JSONDecodeError as error:
        raise FiguresError(f"{path}: cannot read line {error.lineno}: {error.msg}") from error
    chains = document.get("chains") if isinstance(document, dict) else None
    if not isinstance(chains, list) or not chains:
        raise FiguresError(f"{path}: no list of chains")
    found = []
    for number, chain in enumerate(chains):
        if not isinstance(chain, dict):
            raise FiguresError(f"{path}: chain {number} is not an object")
        length, flops = chain.get("length"), chain.get("flops")
        if length is None and flops is None:
            raise FiguresError(f"{path}: chain {number} has neither length nor flops")
        if length is not None and not isinstance(length, int):
            raise FiguresError(f"{path}: chain {number} length {length!r} is not a whole number")
        if flops is not None and length is not None and len(flops) != length:
            problems.append(f"chain {number}: length {length}, {len(flops)} flops listed")
        for end in ("scan_in", "scan_out"):
            if end in chain and chain[end] not in lef["pins"]:
                problems.append(f"chain {number}: {end} {chain[end]} is not a LEF pin")
        found.append((number, length if length is not None else len(flops), chain.get("clock")))
    return found


def ranges(numbers):
    runs = []
    for number in sorted(numbers):
        if runs and runs[-1][1] == number - 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in runs)


def chains_table(chains, run):
    rows, order = {}, []
    for number, length, clock in chains:
        key = (clock, length)
        if key not in rows:
            rows[key] = []
            order.append(key)
        rows[key].append(number)
    table = []
    for clock, length in order:
        numbers = rows[(clock, length)]
        each = " each" if len(numbers) > 1 else ""
        table.append([ranges(numbers), f"``{clock}``" if clock else "not recorded", f"{length:,}{each}"])
    header = [f"Chains (run {run})" if run else "Chains", "Clock", "Length (flops)"]
    return list_table("scan chains", header, table, [30, 30, 40])


# report

def figures(folder, design, run):
    paths = {"lef": os.path.join(folder, f"{design}.lef"),
             "chains": os.path.join(folder, f"{design}_scan_chains.json")}
    paths.update({corner: os.path.join(folder, f"{design}_{corner}.lib") for corner in CORNERS})
    for path in paths.values():
        if not os.path.isfile(path):
            raise FiguresError(f"no {path}")

    problems = []
    lef = read_lef(paths["lef"], design)
    groups = pin_figures(lef, problems)
    supply = stripes(lef, problems)
    views = {corner: read_view(paths[corner]) for corner in CORNERS}
    insertion, worst, bare = timing_figures(views, lef, problems)
    chains = read_chains(paths["chains"], lef, problems)
    if problems:
        for problem in problems:
            print(f"integration_figures: {problem}")
        raise FiguresError(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {folder}")

    width, height = lef["size"]
    signal = [name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    per_edge = {}
    for group, _ in GROUPS:
        for edge, names in groups[group]["edges"].items():
            per_edge[edge] = per_edge.get(edge, 0) + len(names)
    longest = max(length for _, length, _ in chains)
    lines = [
        f"views {os.path.abspath(folder)}",
        f"outline {um(width)} by {um(height)} um",
        f"signal pins {len(signal)}: " + ", ".join(f"{count} {edge}" for edge, count in sorted(per_edge.items())),
        "bits per group: " + ", ".join(f"{group} {len(groups[group]['pins'])}" for group, _ in GROUPS),
        "supply stripes: " + ", ".join(f"{len(supply[name])} {name}" for name in ("VSS", "VDD"))
        + f" on {SUPPLY_LAYER}; {alternation(supply)}",
        f"arcs read at {LOAD_FF:g} fF, any slew axis at its index nearest {SLEW_NS:g} ns; "
        "insertion over every entry of the clock tree tables",
        f"scan chains {len(chains)}, longest {longest:,} flops",
    ]
    print("\n".join(lines) + "\n")
    print(pins_table(groups, run))
    print(stripes_table(supply, run))
    print(insertion_table(insertion, run))
    print(arcs_tables(groups, worst, run))
    print(bare_table(bare))
    print(chains_table(chains, run), end="")


def fault(folder, design, work):
    """Run the figures on a copy of the views whose LEF has lost its clk pin; they must fail on it."""
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    for name in (f"{design}_scan_chains.json",) + tuple(f"{design}_{corner}.lib" for corner in CORNERS):
        shutil.copy(os.path.join(folder, name), work)
    with open(os.path.join(folder, f"{design}.lef"), encoding="utf-8") as handle:
        lines = handle.readlines()
    kept, inside, dropped = [], False, 0
    for line in lines:
        words = line.split()
        if words == ["PIN", "clk"]:
            inside, dropped = True, dropped + 1
        if not inside:
            kept.append(line)
        if words == ["END", "clk"]:
            inside = False
    if dropped != 1:
        print(f"integration_figures fault: no single PIN clk in the LEF of {folder} FAIL")
        return 1
    with open(os.path.join(work, f"{design}.lef"), "w", encoding="utf-8") as handle:
        handle.writelines(kept)

    run = subprocess.run([sys.executable, os.path.abspath(__file__), work, "--design", design],
                         capture_output=True, text=True, check=False)
    print(run.stdout + run.stderr, end="")
    if run.returncode == 0:
        print("integration_figures fault: the figures passed a LEF without clk FAIL")
        return 1
    if "no pin clk in the LEF" not in run.stdout:
        print("integration_figures fault: the figures failed for another reason FAIL")
        return 1
    print("integration_figures fault: the figures failed on a LEF without clk PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="views folder written by make views-only")
    parser.add_argument("--design", default="portlandite")
    parser.add_argument("--run", help="run name for the table headers, such as s9")
    parser.add_argument("--fault", metavar="WORK", help="instead, show the failure on a copy without clk in WORK")
    args = parser.parse_args()
    if args.fault:
        return fault(args.folder, args.design, args.fault)
    try:
        figures(args.folder, args.design, args.run)
    except FiguresError as error:
        print(f"integration_figures: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
