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
else:
    sys.exit(f"unknown damage {args.damage}")

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        inst.setPlacementStatus("FIRM")
odb.write_db(db, args.out)
