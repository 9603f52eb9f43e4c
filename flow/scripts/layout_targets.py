import os
import sys

import odb

# floorplan and top arrangement targets
starting_utilization = 56.0
utilization_tolerance = 1.0
channel_limit = 8.0
phy_halo = 5.0
phy_pin_field = 0.7
phy_pin_layers = ("M5", "M7")
tile_pairs = (("u_tile_nw", "u_tile_sw"), ("u_tile_ne", "u_tile_se"))


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        sys.exit(f"no design in {path}")
    return db.getChip().getBlock()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def is_filler(master):
    return master.getType() == "CORE_SPACER"


def is_tap(master):
    return master.getType() == "CORE_WELLTAP"


def core_utilization(block, insts):
    core = block.getCoreArea()
    return 100.0 * sum(i.getMaster().getArea() for i in insts) / (core.dx() * core.dy())


def find_insts(block, names):
    insts = {name: block.findInst(name) for name in names}
    missing = [name for name, inst in insts.items() if inst is None]
    if missing:
        sys.exit(f"instances missing: {missing}")
    return insts


def tile_channels(block):
    dbu = block.getDbUnitsPerMicron()
    insts = find_insts(block, [name for pair in tile_pairs for name in pair])
    return [(north, south, (insts[north].getBBox().yMin() - insts[south].getBBox().yMax()) / dbu)
            for north, south in tile_pairs]


# the phy sits on the north edge, so its halo stops at the die
def phy_halo_box(block):
    phy = find_insts(block, ["u_phy"])["u_phy"].getBBox()
    halo = round(phy_halo * block.getDbUnitsPerMicron())
    top = min(phy.yMax() + halo, block.getDieArea().yMax())
    return odb.Rect(phy.xMin() - halo, phy.yMin() - halo, phy.xMax() + halo, top)


def halo_intruders(block, box):
    return [i.getName() for i in block.getInsts() if not i.getMaster().isBlock() and overlaps(i.getBBox(), box)]
