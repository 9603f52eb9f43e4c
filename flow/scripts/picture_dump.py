# writes one line per placed instance: class, box in microns
import os
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("TAPCELL") or name.startswith("FILLER") or master.isEndCap() or master.isFiller():
        return None
    if master.isSequential():
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith("BUF") or name.startswith("HB"):
        return "buffer"
    return "logic"


with open(os.environ["PICTURE_BOXES"], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
    for inst in block.getInsts():
        label = kind(inst)
        if label is None or not inst.isPlaced():
            continue
        box = inst.getBBox()
        out.write(f"{label} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
