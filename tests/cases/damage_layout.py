import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("kind")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.source)
block = db.getChip().getBlock()
macros = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: -i.getBBox().yMin())
flops = sorted((i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")), key=lambda i: i.getName())

for macro in macros:
    macro.setPlacementStatus("PLACED")

if args.kind == "macro_r0":
    macros[0].setOrient("R0")
elif args.kind == "macro_order":
    first = macros[0].getLocation()
    second = macros[1].getLocation()
    macros[0].setLocation(*second)
    macros[1].setLocation(*first)
elif args.kind == "macro_removed":
    odb.dbInst_destroy(macros[-1])
elif args.kind == "pin_order":
    box = block.findBTerm("rx0_valid").getBPins()[0].getBoxes()[0]
    pin = block.findBTerm("scan_in[0]").getBPins()[0]
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(block.findBTerm("scan_in[0]"))
    odb.dbBox_create(pin, box.getTechLayer(), box.xMin(), box.yMin() + 48, box.xMax(), box.yMax() + 48)
    pin.setPlacementStatus("FIRM")
elif args.kind == "chain_broken":
    flops[len(flops) // 2].findITerm("SI").disconnect()
elif args.kind == "enable_off":
    flops[0].findITerm("SE").disconnect()
elif args.kind == "cell_in_keepout":
    macro = macros[2].getBBox()
    cell = next(i for i in block.getInsts() if i.getMaster().getName().startswith("NAND2"))
    cell.setLocation(macro.xMax(), macro.yMin() + 2700)
elif args.kind == "macro_overlap":
    location = macros[0].getLocation()
    macros[1].setLocation(location[0], location[1] - 2700)
elif args.kind == "supply_open":
    cell = next(i for i in block.getInsts() if i.getMaster().getName().startswith("NAND2"))
    cell.findITerm("VSS").disconnect()
elif args.kind == "thin_floorplan":
    cells = [i for i in block.getInsts() if i.getMaster().getType() == "CORE"]
    for cell in cells[::4]:
        odb.dbInst_destroy(cell)
elif args.kind == "slvt_swap":
    cells = [i for i in block.getInsts() if i.getMaster().getName().endswith(("_ASAP7_75t_R", "_ASAP7_75t_L"))]
    for cell in cells[: len(cells) // 3]:
        cell.swapMaster(db.findMaster(cell.getMaster().getName().rsplit("_", 1)[0] + "_SL"))
else:
    sys.exit(f"unknown damage {args.kind}")

for macro in block.getInsts():
    if macro.getMaster().isBlock():
        macro.setPlacementStatus("FIRM")
odb.write_db(db, args.target)
