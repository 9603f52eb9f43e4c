import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--floorplan")
parser.add_argument("--placed")
args = parser.parse_args()
faults = []

# flow settings
settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*)$", open(args.settings).read(), re.M))
if settings.get("MAX_ROUTING_LAYER") != "M6":
    faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M6")
if faults or not args.floorplan:
    print("\n".join(faults) or "settings: pass")
    sys.exit(1 if faults else 0)

import odb

# starting utilization
db = odb.dbDatabase.create()
odb.read_db(db, args.floorplan)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
used = sum(i.getMaster().getArea() for i in block.getInsts())
utilization = 100.0 * used / (core.dx() * core.dy())
if abs(utilization - 56.0) > 1.0:
    faults.append(f"starting utilization {utilization:.1f}%, not 56% within a point")

# macros, flush west in MY
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        if inst.getOrient() != "MY":
            faults.append(f"macro {inst.getName()} in {inst.getOrient()}, not MY")
        if inst.getBBox().xMin() != core.xMin():
            faults.append(f"macro {inst.getName()} not flush with the west edge")

# placed design
placed = odb.dbDatabase.create()
odb.read_db(placed, args.placed)
block = placed.getChip().getBlock()
die = block.getDieArea()
macros = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
keepout = int(0.54 * dbu)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {"M7"}:
            faults.append(f"supply pin {bterm.getName()} on {sorted(layers)}, not M7")
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMax() != die.xMax():
                faults.append(f"pin {bterm.getName()} not on the east edge")
            if box.getTechLayer().getName() not in ("M4", "M6"):
                faults.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getMaster().getType() != "CORE":
        continue
    box = inst.getBBox()
    for macro in macros:
        if box.xMin() < macro.xMax() + keepout and box.yMax() > macro.yMin() and box.yMin() < macro.yMax():
            faults.append(f"cell {inst.getName()} inside the macro keep-out")
            break

# scan chains
chains = 0
for k in range(4):
    bterm = block.findBTerm(f"scan_in[{k}]")
    net = bterm.getNet() if bterm else None
    if net and any(t.getMTerm().getName() == "SI" for t in net.getITerms()):
        chains += 1
plain = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("DFF")]
if chains != 4:
    faults.append(f"{chains} scan chains, not 4")
if plain:
    faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")

print("\n".join(faults) or f"floorplan: pass, utilization {utilization:.1f}%")
sys.exit(1 if faults else 0)
