import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--damage", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
phy = block.findInst("u_phy").getBBox()


def route(net, layer, points, via=None):
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(db.getTech().findLayer(layer), "ROUTED")
    for point in points:
        if point == "via":
            encoder.addTechVia(db.getTech().findVia(via))
        else:
            encoder.addPoint(*point)
    encoder.end()


# a wire onto a phy output pin on M5, inside the pin field
def pin_wire():
    pin = block.findInst("u_phy").findITerm("ch0_sop")
    box = pin.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    route(pin.getNet(), "M5", [(x, box.yMin() - 3 * dbu), (x, box.yMin() + round(0.25 * dbu))])


def unrouted_net():
    return next(n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is None)


# macros are placed firm, which forbids moving them
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        inst.setPlacementStatus("PLACED")

if args.damage == "tile_orient":
    block.findInst("u_tile_ne").setOrient("R0")
elif args.damage == "halo_cell":
    cell = next(i for i in block.getInsts() if not i.getMaster().isBlock() and not i.isFixed())
    cell.setLocation(phy.xMin() + 10 * dbu, phy.yMin() - 2 * dbu)
elif args.damage == "phy_grid":
    inst = block.findInst("u_phy")
    inst.setLocation(phy.xMin() + round(0.054 * dbu), phy.yMin())
elif args.damage == "keepout":
    obstruction = next(o for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "M3")
    odb.dbObstruction.destroy(obstruction)
elif args.damage == "channel":
    for name in ("u_tile_sw", "u_tile_se"):
        inst = block.findInst(name)
        x, y = inst.getLocation()
        inst.setLocation(x, y - round(6.48 * dbu))
elif args.damage == "pin_side":
    bterm = block.findBTerm("host_cfg_valid")
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, db.getTech().findLayer("M4"), 0, 100 * dbu, 240, 100 * dbu + 24)
    bpin.setPlacementStatus("PLACED")
elif args.damage == "station":
    station = next(i for i in block.getInsts() if re.match(r"gen_bus\\?\[\d\\?\]\.u_s1\.", i.getName()))
    station.setLocation(100 * dbu, 100 * dbu)
elif args.damage == "wide_strap":
    net = block.findNet("VDD")
    swire = next(iter(net.getSWires()))
    odb.dbSBox.create(swire, db.getTech().findLayer("M9"), 0, 0, round(2.4 * dbu), 50 * dbu, "STRIPE")
elif args.damage == "lockup":
    latch = block.findInst("scan_lockup_5")
    source = latch.findITerm("D").getNet()
    for iterm in list(latch.findITerm("Q").getNet().getITerms()):
        if iterm.getInst() != latch:
            iterm.disconnect()
            iterm.connect(source)
    odb.dbInst.destroy(latch)
elif args.damage == "scan_in":
    pin = block.findInst("u_tile_ne").findITerm("scan_in[1]")
    pin.disconnect()
    pin.connect(odb.dbNet.create(block, "scan_in_open"))
elif args.damage == "pin_wire":
    pin_wire()
elif args.damage == "wire_over":
    pin_wire()
    x, y = phy.xMin() + 20 * dbu, (phy.yMin() + phy.yMax()) // 2
    route(unrouted_net(), "M3", [(x, y - 5 * dbu), (x, y), "via", (x + 10 * dbu, y)], "VIA34")
elif args.damage == "special_over":
    pin_wire()
    swire = odb.dbSWire.create(unrouted_net(), "ROUTED")
    odb.dbSBox.create(swire, db.getTech().findVia("VIA12"), phy.xMin() + 40 * dbu, (phy.yMin() + phy.yMax()) // 2, "STRIPE")
else:
    sys.exit(f"unknown damage {args.damage}")

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        inst.setPlacementStatus("FIRM")
odb.write_db(db, args.out)
