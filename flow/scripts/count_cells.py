#!/usr/bin/env python3
"""Count the cells of a synthesized netlist, with and without the buffers that ABC leaves."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import check_banned_cells  # noqa: E402
import restrict_library  # noqa: E402


def area_of(entry):
    return float(entry["group"].attrs.get("area", 0.0)) if entry else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=restrict_library.kit_liberty("typ_1p20V_25C"))
    args = parser.parse_args()

    try:
        rules = check_banned_cells.Rules(args.liberty)
        modules, top = check_banned_cells.read_netlist(args.netlist)
        _, leaves = check_banned_cells.flatten(modules, top, rules)
    except (check_banned_cells.CheckError, restrict_library.LibertyError) as error:
        print(f"count_cells: {args.netlist}: {error}", file=sys.stderr)
        return 2

    # group by kind
    kinds = Counter()
    areas = Counter()
    for cell, _, _ in leaves:
        entry = rules.know(cell)
        if entry is None:
            print(f"count_cells: {cell} has no Liberty view", file=sys.stderr)
            return 2
        kind = "macro" if cell not in rules.cells else entry["kind"]
        if kind == "buffer":
            kind = "buffer" if not cell.startswith("sg13g2_dlygate") else "delay"
        kinds[kind] += 1
        areas[kind] += area_of(entry)

    total = sum(kinds.values()) - kinds["macro"]
    logic = total - kinds["buffer"]
    cell_area = sum(area for kind, area in areas.items() if kind != "macro")
    print(f"netlist           {args.netlist}")
    print(f"cells             {total}")
    print(f"cells w/o buffers {logic}")
    print(f"buffers           {kinds['buffer']}")
    print(f"flops             {kinds['flop']}")
    print(f"macros            {kinds['macro']}")
    print(f"cell area         {cell_area:.0f} um2")
    print(f"area w/o buffers  {cell_area - areas['buffer']:.0f} um2")
    print(f"macro area        {areas['macro']:.0f} um2")
    print("by kind           " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
