import argparse
import sys

import odb
from layout_targets import find_insts, halo_intruders, load, overlaps, phy_halo, phy_halo_box, phy_pin_field, phy_pin_layers

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--placed", action="store_true", help="a database before routing, whose wires are not judged")
args = parser.parse_args()
faults = []

block = load(args.odb)
dbu = block.getDbUnitsPerMicron()
phy = find_insts(block, ["u_phy"])["u_phy"].getBBox()
keepout_layers = {f"M{number}" for number in range(1, 8)}
pin_field_top = phy.yMin() + round(phy_pin_field * dbu)

# standard cells in the halo
intruders = halo_intruders(block, phy_halo_box(block))
if intruders:
    faults.append(f"{len(intruders)} cells within {phy_halo:g} um of the phy, such as {intruders[0]}")


def placed_via(shape):
    if isinstance(shape, odb.dbSBox):
        via = shape.getTechVia() or shape.getBlockVia()
    else:
        via = shape.getTechVia() or shape.getVia()
    x, y = shape.getViaXY()
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def shapes(net):
    if net.getWire():
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    yield from placed_via(shape)
                else:
                    yield shape.getTechLayer().getName(), odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                yield from placed_via(box)
            else:
                yield box.getTechLayer().getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


# signal wires and vias over the footprint, the pin field on the pin layers aside
signals = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
routed = [net for net in signals if net.getWire() or net.getSWires()]
if not routed and not args.placed:
    sys.exit(f"no signal net of {args.odb} is routed, so the wires over the phy cannot be judged")
over = []
for net in routed:
    for layer, box in shapes(net):
        if layer not in keepout_layers or not overlaps(box, phy):
            continue
        if layer in phy_pin_layers and box.yMax() <= pin_field_top:
            continue
        over.append(f"{net.getName()} on {layer} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
if over:
    faults.append(f"{len(over)} signal shapes on M1 to M7 over the phy, such as {over[0]}")

wires = f"{len(over)} signal shapes on M1 to M7 over it" if routed else "its wires not judged before routing"
print(f"phy keep-out: {'fail' if faults else 'pass'}, {len(intruders)} cells within {phy_halo:g} um of the phy, {wires} "
      f"(none allowed, the pin field on {' and '.join(phy_pin_layers)} aside)")
for fault in faults:
    print(fault)
sys.exit(1 if faults else 0)
