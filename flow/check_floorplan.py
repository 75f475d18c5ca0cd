"""Floorplan and scan check of a placed portlandite database.

Run as: openroad -python -exit flow/check_floorplan.py --odb 3_3_place_gp.odb [--ci]
"""

import argparse
import os
import re
import subprocess
import sys

import odb

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
# The clock tree and timing repair add 15 to 20% of cell area after global
# placement, so the cells are scaled by the middle of that range before the
# comparison. A database from a later stage therefore reads high.
REPAIR_GROWTH = 0.175
UTILIZATION_TOLERANCE = 0.03
SHORTEST_ROW_STRIP = 14.0
CLK_CHAINS = 7
CHAIN_SPREAD = 2
EDGE_TOLERANCE = 0.01
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
FLOP = re.compile(r"^sg13g2_s?df")
PORT_EDGES = [
    ("smp_*", "west"),
    ("drt_*", "east"),
    ("treq_*", "east"),
    ("tap_*", "east"),
    ("s_axil_*", "north"),
    ("irq", "north"),
    ("clk", "north"),
    ("axil_clk", "north"),
    ("rst_n", "north"),
    ("axil_rst_n", "north"),
    ("scan_*", "north"),
    ("test_mode", "north"),
]

failures = []


def check(ok, what):
    print(("PASS  " if ok else "FAIL  ") + what)
    if not ok:
        failures.append(what)


def flow_settings(config, names):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("check_floorplan: FLOW_HOME is not set")
    command = ["make", "--no-print-directory", "-s", "-C", flow_home, f"DESIGN_CONFIG={config}"]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read the flow settings:\n{result.stderr}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if not settings.get(name)]
    if missing:
        sys.exit(f"check_floorplan: flow settings missing: {' '.join(missing)}")
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def parent_of(name):
    return re.sub(r"[./][^./]*$", "", plain(name))


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# die, core and utilization
def check_outline(block, settings):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    print(f"      die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    check(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, f"die ratio {ratio:.4f} within 1% of {ASPECT}")

    wanted_die = [float(v) for v in settings["DIE_AREA"].split()]
    wanted_core = [float(v) for v in settings["CORE_AREA"].split()]
    check(all(abs(a - b) < EDGE_TOLERANCE for a, b in zip(die, wanted_die)),
          f"die equals DIE_AREA {settings['DIE_AREA']}")
    check(all(abs(a - b) < 3.78 for a, b in zip(core, wanted_core)),
          f"core within a row of CORE_AREA {settings['CORE_AREA']}")

    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    projected = (cell_area * (1 + REPAIR_GROWTH) + macro_area) / core_area
    target = float(settings["FLOORPLAN_UTILIZATION"])
    print(f"      cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.4f}, "
          f"floorplan input {float(settings['FLOORPLAN_CELL_AREA']):.0f} um2 of cells")
    check(abs(projected - target) <= UTILIZATION_TOLERANCE,
          f"utilization after repair {projected:.4f} within {UTILIZATION_TOLERANCE} of {target}")
    return core


# macros: slots, orientation, edges, halos, pin edges
def pin_side(block, inst):
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes.append(box_um(block, iterm.getBBox()))
    if not boxes:
        return None, None
    span = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    body = box_um(block, inst.getBBox())
    sides = {"south": span[1] - body[1], "north": body[3] - span[3],
             "west": span[0] - body[0], "east": body[2] - span[2]}
    return min(sides, key=sides.get), span


def clear_depth(side, span, body, core, others):
    if side in ("south", "north"):
        low, high = span[0], span[2]
        depth = body[1] - core[1] if side == "south" else core[3] - body[3]
        for other in others:
            if other[0] < high and low < other[2]:
                if side == "south" and other[3] <= body[1]:
                    depth = min(depth, body[1] - other[3])
                if side == "north" and other[1] >= body[3]:
                    depth = min(depth, other[1] - body[3])
    else:
        low, high = span[1], span[3]
        depth = body[0] - core[0] if side == "west" else core[2] - body[2]
        for other in others:
            if other[1] < high and low < other[3]:
                if side == "west" and other[2] <= body[0]:
                    depth = min(depth, body[0] - other[2])
                if side == "east" and other[0] >= body[2]:
                    depth = min(depth, other[0] - body[2])
    return depth


def check_macros(block, settings, core):
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    row_height = microns(block, block.getRows()[0].getSite().getHeight()) if block.getRows() else 3.78
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}

    slots = settings["MACRO_SLOTS"].split()
    claimed = set()
    for index in range(0, len(slots), 5):
        wrapper, master, orient, x, y = slots[index:index + 5]
        pattern = re.compile(r"(^|[./])" + re.escape(wrapper) + r"[./]u_macro$")
        found = [inst for inst in macros
                 if inst.getMaster().getName() == master and pattern.search(plain(inst.getName()))]
        check(len(found) == 1, f"slot {wrapper} holds one {master}")
        if len(found) != 1:
            continue
        inst = found[0]
        claimed.add(inst.getName())
        box = boxes[inst.getName()]
        check(abs(box[0] - float(x)) < EDGE_TOLERANCE and abs(box[1] - float(y)) < EDGE_TOLERANCE
              and inst.getOrient() == orient,
              f"{wrapper} at ({box[0]:.3f}, {box[1]:.3f}) {inst.getOrient()}, slot ({x}, {y}) {orient}")
    check(len(claimed) == len(macros), f"{len(macros)} macros, {len(claimed)} in slots")

    grid = block.getTech().getManufacturingGrid()
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        location = inst.getLocation()
        check(inst.getOrient() in ("R0", "MX"), f"{name} orientation {inst.getOrient()} is R0 or MX")
        check(location[0] % grid == 0 and location[1] % grid == 0, f"{name} on the manufacturing grid")
        check(box[0] >= core[0] - EDGE_TOLERANCE and box[1] >= core[1] - EDGE_TOLERANCE
              and box[2] <= core[2] + EDGE_TOLERANCE and box[3] <= core[3] + EDGE_TOLERANCE,
              f"{name} inside the core")
        flush = [edge for edge, distance in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                                             ("east", core[2] - box[2]), ("north", core[3] - box[3]))
                 if abs(distance) < EDGE_TOLERANCE]
        check(bool(flush), f"{name} flush with the core's {' and '.join(flush) or 'no'} edge")

        others = [boxes[other] for other in boxes if other != name]
        nearest = min((gap(box, other) for other in others), default=float("inf"))
        check(nearest >= halo - EDGE_TOLERANCE, f"{name} {nearest:.2f} um from the next macro, halo {halo}")

        side, span = pin_side(block, inst)
        if side is None:
            check(False, f"{name} has signal pins")
            continue
        depth = clear_depth(side, span, box, core, others)
        rows = int((depth - 2 * halo) / row_height)
        check(depth >= 2 * halo + SHORTEST_ROW_STRIP,
              f"{name} pins face {side} into {depth:.2f} um, {max(rows, 0)} rows beyond the halos")

    # no row inside a halo, so no legal site either
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    covered = [row for row in rows if any(overlaps(row, keepout) for keepout in keepouts)]
    check(not covered, f"{len(covered)} rows reach into a macro halo")

    # Global placement still overlaps the halos and the macros, which the
    # legalizer clears, so cells count only once every cell sits on a row site.
    site = microns(block, block.getRows()[0].getSite().getWidth()) if block.getRows() else 0.48
    row_origins = {round(row[1], 3) for row in rows}
    intruders = []
    legal = True
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        sites = (box[0] - core[0]) / site
        if round(box[1], 3) not in row_origins or abs(sites - round(sites)) > 1e-6:
            legal = False
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(inst.getName())
    message = f"{len(intruders)} standard cells inside a macro halo"
    if legal:
        check(not intruders, message + (f", such as {intruders[0]}" if intruders else ""))
    else:
        print(f"INFO  {message} before legalization")
    return boxes


# pins: each prefix on its edge and in its stretch of it
def check_pins(block, settings, boxes):
    die = box_um(block, block.getDieArea())
    tech = block.getTech()
    top = tech.findLayer(settings["MAX_ROUTING_LAYER"]).getRoutingLevel()
    allowed = {settings["IO_PLACER_H"], settings["IO_PLACER_V"]}

    def macro(pattern):
        found = [box for name, box in boxes.items() if re.search(pattern, plain(name))]
        return found[0] if found else None

    lower_buffer = macro(r"u_buf0_ant0[./]u_macro$")
    upper_buffer = macro(r"u_buf1_ant1[./]u_macro$")
    lower_taps = macro(r"u_taps_ant0[./]u_macro$")
    upper_taps = macro(r"u_taps_ant1[./]u_macro$")
    stretches = {}
    if lower_buffer and upper_buffer:
        stretches["smp_*"] = (lower_buffer[3], upper_buffer[1])
    if lower_taps and upper_taps:
        stretches["treq_*"] = stretches["tap_*"] = (lower_taps[3], upper_taps[1])
        stretches["drt_*"] = (die[1], lower_taps[1])
    width = die[2] - die[0]
    north = (die[0] + width / 3, die[0] + 2 * width / 3)

    counts = {}
    misplaced = []
    layers = set()
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        rule = next(((pattern, edge) for pattern, edge in PORT_EDGES
                     if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if rule is None:
            misplaced.append(f"{name} has no edge rule")
            continue
        pattern, edge = rule
        shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            misplaced.append(f"{name} unplaced")
            continue
        for shape in shapes:
            layer = shape.getTechLayer()
            layers.add(layer.getName())
            if layer.getRoutingLevel() > top:
                high.append(name)
        box = box_um(block, shapes[0])
        touches = {"west": abs(box[0] - die[0]) < EDGE_TOLERANCE, "east": abs(box[2] - die[2]) < EDGE_TOLERANCE,
                   "south": abs(box[1] - die[1]) < EDGE_TOLERANCE, "north": abs(box[3] - die[3]) < EDGE_TOLERANCE}
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        inside = True
        # The pin placer may put a pin's centre exactly on a region's end, so the ends get the edge tolerance.
        if edge == "north":
            inside = north[0] - EDGE_TOLERANCE <= centre[0] <= north[1] + EDGE_TOLERANCE
        elif pattern in stretches:
            inside = stretches[pattern][0] - EDGE_TOLERANCE <= centre[1] <= stretches[pattern][1] + EDGE_TOLERANCE
        if not touches[edge] or not inside:
            misplaced.append(f"{name} at ({centre[0]:.1f}, {centre[1]:.1f})")
        counts[pattern] = counts.get(pattern, 0) + 1
    print("      pins " + ", ".join(f"{pattern} {count}" for pattern, count in counts.items()))
    check(not misplaced, f"{len(misplaced)} ports off their edge or stretch"
          + (f": {', '.join(misplaced[:4])}" if misplaced else ""))
    check(layers <= allowed, f"pin layers {' '.join(sorted(layers))} within {' '.join(sorted(allowed))}")
    check(not high, f"{len(high)} signal pins above {settings['MAX_ROUTING_LAYER']}")


# routing layers of the flow and of any wires
def check_layers(block, settings):
    check(settings["MAX_ROUTING_LAYER"] == "Metal5", f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")
    top = block.getTech().findLayer("Metal5").getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
    check(not high, f"{len(high)} signal nets with wires above Metal5")


# scan chains traced through the netlist
def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return outputs[0] if len(outputs) == 1 and len(inputs) == 1 else None


def clock_port(net):
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return plain(ports[0].getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        clock = inst.findITerm("CLK")
        if clock is not None and "gcp" in inst.getMaster().getName():
            net = clock.getNet()
        elif single_output(inst) is not None:
            net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
        else:
            return None
    return None


def next_links(net):
    """Scan inputs and scan_out ports reached from a net, through buffers."""
    flops, ports, seen = [], [], set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [plain(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if SCAN_FLOP.match(inst.getMaster().getName()):
                if iterm.getMTerm().getName() == "SCD":
                    flops.append(inst)
            elif not FLOP.match(inst.getMaster().getName()) and single_output(inst) is not None:
                pending.append(single_output(inst).getNet())
    return flops, [port for port in ports if port.startswith("scan_out")]


def synchronizer_stages(flops, pattern):
    """First stages of synchronizers mapped to the second stage each one feeds."""
    second_of = {}
    for inst in flops:
        parent = parent_of(inst.getName())
        if not re.search(pattern, re.split(r"[./]", parent)[-1], re.IGNORECASE):
            continue
        d_net = inst.findITerm("D").getNet()
        drivers = [iterm.getInst() for iterm in d_net.getITerms() if iterm.isOutputSignal()] if d_net else []
        if any(parent_of(d.getName()) == parent and FLOP.match(d.getMaster().getName()) for d in drivers):
            continue
        q_net = inst.findITerm("Q").getNet()
        loads = [iterm.getInst() for iterm in q_net.getITerms()
                 if iterm.getMTerm().getName() == "D" and parent_of(iterm.getInst().getName()) == parent] if q_net else []
        second_of[inst.getName()] = loads[0].getName() if loads else None
    return second_of


def check_chains(block, settings, ci):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain_flops = [inst for inst in block.getInsts()
                   if FLOP.match(inst.getMaster().getName()) and not SCAN_FLOP.match(inst.getMaster().getName())]
    if not flops:
        message = "the database has no scan flip-flops yet, so the chains were not checked"
        if ci:
            check(False, message)
        else:
            print("SKIP  " + message)
        return
    check(not plain_flops, f"{len(plain_flops)} flip-flops without scan")

    second_of = synchronizer_stages(flops, settings["SCAN_SYNC_PATTERN"])
    print(f"      {len(flops)} scan flip-flops, {len(second_of)} synchronizer first stages")
    chains = []
    visited = set()
    for index in range(8):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            check(False, f"scan_in[{index}] drives a chain")
            continue
        chain, net, end, problem = [], start.getNet(), None, None
        while True:
            links, ports = next_links(net)
            if ports:
                end = ports
            if len(links) + len(ports) != 1:
                problem = f"fans out to {len(links)} flops and {len(ports)} ports after {len(chain)} flops"
                break
            if ports:
                break
            inst = links[0]
            if inst.getName() in visited:
                problem = f"meets {inst.getName()} twice"
                break
            visited.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        if problem is None and end != [f"scan_out[{index}]"]:
            problem = f"ends on {end}"
        check(problem is None, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]"
              + (f", but {problem}" if problem else ""))
        domains = {clock_port(inst.findITerm("CLK").getNet()) for inst in chain}
        chains.append((index, chain, domains))
        print(f"      chain {index}: {len(chain)} flops, {' '.join(sorted(str(d) for d in domains))}")
        check(len(domains) == 1 and domains <= {"clk", "axil_clk"}, f"chain {index} stays in one clock domain")

        last = chain[-1].getName() if chain else None
        check(last not in second_of, f"chain {index} does not end on a synchronizer first stage")
        names = [inst.getName() for inst in chain]
        for position, name in enumerate(names[:-1]):
            if name in second_of and names[position + 1] != second_of[name]:
                check(False, f"chain {index}: synchronizer stage {name} feeds {names[position + 1]}")

    check(len(visited) == len(flops), f"{len(visited)} of {len(flops)} scan flip-flops on a chain")
    clk_lengths = [len(chain) for _, chain, domains in chains if domains == {"clk"}]
    axil = [index for index, _, domains in chains if domains == {"axil_clk"}]
    check(len(clk_lengths) == CLK_CHAINS and len(axil) == 1,
          f"{len(clk_lengths)} clk chains and {len(axil)} axil_clk chain")
    if clk_lengths:
        check(max(clk_lengths) - min(clk_lengths) <= CHAIN_SPREAD,
              f"clk chains {min(clk_lengths)} to {max(clk_lengths)} flops, spread at most {CHAIN_SPREAD}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", default=os.path.join(FLOW_DIR, "config.mk"), help="flow configuration")
    parser.add_argument("--ci", action="store_true", help="a database without scan chains fails")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        sys.exit(f"check_floorplan: no database {args.odb}")
    settings = flow_settings(os.path.abspath(args.config), [
        "DIE_AREA", "CORE_AREA", "FLOORPLAN_UTILIZATION", "FLOORPLAN_CELL_AREA", "MACRO_PLACE_HALO",
        "MACRO_SLOTS", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V", "SCAN_SYNC_PATTERN"])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_floorplan: {args.odb} holds no design")

    core = check_outline(block, settings)
    boxes = check_macros(block, settings, core)
    check_pins(block, settings, boxes)
    check_layers(block, settings)
    check_chains(block, settings, args.ci)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
