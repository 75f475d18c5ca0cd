"""Utilization of a placed or routed portlandite database against the floorplan's target.

Run as: openroad -python -exit flow/checks/utilization.py --odb 3_place.odb --floorplan flow/floorplan.mk
"""

import argparse
import os
import re
import sys

import odb

# The tree and timing repair add cells after placement, so a routed database
# reads a few points above a placed one.
TOLERANCE = 0.05
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_NAME = re.compile(r"fill|decap|tap", re.I)

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--floorplan", required=True, help="makefile fragment that sets FLOORPLAN_UTILIZATION")
parser.add_argument("--tolerance", type=float, default=TOLERANCE)
args = parser.parse_args()


def fail(message):
    print(f"check-utilization: {message}")
    print("check-utilization: FAIL")
    sys.exit(1)


try:
    with open(args.floorplan) as file:
        target = re.search(r"^\s*FLOORPLAN_UTILIZATION\s*[:?]?=\s*([0-9.]+)\s*$", file.read(), re.M)
except OSError as error:
    fail(f"cannot read {args.floorplan}: {error}")
if not target:
    fail(f"{args.floorplan} sets no FLOORPLAN_UTILIZATION")
target = float(target.group(1))

if not os.path.isfile(args.odb):
    fail(f"{args.odb} is missing")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.odb)
except Exception as error:
    fail(f"cannot read {args.odb}: {error}")
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{args.odb} holds no design")

# areas in um2
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu ** 2
if core_area <= 0:
    fail(f"{args.odb} has no core area")

cell_area = 0.0
macro_area = 0.0
cells = macros = left_out = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        fail(f"{inst.getName()} is not placed")
    area = master.getWidth() * master.getHeight() / dbu ** 2
    if master.isBlock():
        macro_area += area
        macros += 1
    elif master.getType() in PHYSICAL_ONLY or PHYSICAL_NAME.search(master.getName()):
        left_out += 1
    else:
        cell_area += area
        cells += 1
if cells == 0 or macros == 0:
    fail(f"{cells} standard cells and {macros} macros found, so this is no placed portlandite")

utilization = (cell_area + macro_area) / core_area
passed = abs(utilization - target) <= args.tolerance
print(f"{cells} standard cells {cell_area:.0f} um2, {macros} macros {macro_area:.0f} um2, "
      f"{left_out} fill, tap and decap cells left out, core {core_area:.0f} um2")
print(f"check-utilization: {utilization:.4f} against the target {target:.2f} +- {args.tolerance:.2f} "
      f"{'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
