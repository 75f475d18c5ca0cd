"""Deliberate test bug: damages a placed database so that flow/check_floorplan.py must fail.

Run as: openroad -python -exit tests/faults/floorplan_fault.py --odb DB [--kind macro|pin|wire|chain] [--out DB]
"""

import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--kind", choices=["macro", "pin", "wire", "chain"], default="macro")
parser.add_argument("--out", help="damaged copy, the input itself by default")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

if args.kind == "macro":
    # one burst buffer turned R90 where it stands
    inst = next(inst for inst in block.getInsts()
                if inst.getMaster().isBlock() and re.search(r"u_buf0_ant0[./]u_macro$", inst.getName()))
    location = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R90")
    inst.setLocation(*location)
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName()} turned R90")
elif args.kind == "chain":
    # chains 0 and 7 cross after their first flop, which mixes clk and axil_clk
    def scan_load(net):
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                return iterm
        # through the port buffer
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
                return scan_load(output.getNet())

    first = [scan_load(block.findBTerm(f"scan_in[{index}]").getNet()).getInst() for index in (0, 7)]
    second = [scan_load(inst.findITerm("Q").getNet()) for inst in first]
    nets = [inst.findITerm("Q").getNet() for inst in first]
    second[0].disconnect()
    second[1].disconnect()
    second[0].connect(nets[1])
    second[1].connect(nets[0])
    print(f"{first[0].getName()} and {first[1].getName()} swapped their successors")
elif args.kind == "wire":
    # one signal net given a TopMetal1 wire
    net = block.findBTerm("smp_valid").getNet()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getTech().findLayer("TopMetal1"), "ROUTED")
    encoder.addPoint(20000, 20000)
    encoder.addPoint(20000, 60000)
    encoder.end()
    print(f"{net.getName()} given a TopMetal1 wire")
else:
    # one sample input moved from the west edge to the east edge
    bterm = block.findBTerm("smp_data[0]")
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        box = bpin.getBoxes()[0]
        width = box.xMax() - box.xMin()
        layer = box.getTechLayer()
        placement = bpin.getPlacementStatus()
        odb.dbBPin.destroy(bpin)
        moved = odb.dbBPin.create(bterm)
        odb.dbBox.create(moved, layer, die.xMax() - width, box.yMin(), die.xMax(), box.yMax())
        moved.setPlacementStatus(placement)
    print("smp_data[0] moved to the east edge")

odb.write_db(db, args.out or args.odb)
