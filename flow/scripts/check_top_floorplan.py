import argparse
import re
import sys

import odb
from layout_targets import channel_limit, halo_intruders, load, overlaps, phy_halo_box, phy_pin_field, phy_pin_layers, tile_channels

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()
faults = []

block = load(args.odb)
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / dbu


def covered(boxes, x1, y1, x2, y2):
    # each box must be one obstruction spanning the area, as the floorplan draws them
    return any(b.xMin() <= x1 and b.yMin() <= y1 and b.xMax() >= x2 and b.yMax() >= y2 for b in boxes)


instances = {name: block.findInst(name) for name in ("u_phy", "u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se")}
missing = [name for name, inst in instances.items() if inst is None]
if missing:
    sys.exit(f"instances missing: {missing}")

# die about 505 um tall, its width set by the tiles and the spine
width, height = um(die.dx()), um(die.dy())
if not 495.0 <= height <= 515.0:
    faults.append(f"die {height:.3f} um tall, not about 505 um")

# phy on the north edge, centred on the 0.192 um grid, R0
phy = instances["u_phy"]
box = phy.getBBox()
if phy.getOrient() != "R0":
    faults.append(f"phy in {phy.getOrient()}, not R0")
if box.xMin() % round(0.192 * dbu):
    faults.append(f"phy x {um(box.xMin()):.3f} um is not a multiple of 0.192 um")
if box.yMax() != die.yMax():
    faults.append("phy not on the north edge")
if abs((box.xMin() + box.xMax()) - (die.xMin() + die.xMax())) / 2 > 0.192 * dbu:
    faults.append("phy not centred within one grid step")
if phy.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
    faults.append(f"phy placement is {phy.getPlacementStatus()}")

# phy halo, clear of cells and rows
halo_box = phy_halo_box(block)
intruders = halo_intruders(block, halo_box)
if intruders:
    faults.append(f"{len(intruders)} cells in the phy halo, such as {intruders[0]}")
rows = [r.getName() for r in block.getRows() if overlaps(r.getBBox(), halo_box)]
if rows:
    faults.append(f"{len(rows)} rows reach into the phy halo")
blockages = [b.getBBox() for b in block.getBlockages()]
if not covered(blockages, halo_box.xMin(), halo_box.yMin(), halo_box.xMax(), halo_box.yMax()):
    faults.append("no placement blockage over the phy halo")

# routing keep-out over the phy on M1 to M7, M5 and M7 open over the pin field only
obstructions = {}
for obstruction in block.getObstructions():
    layer = obstruction.getBBox().getTechLayer().getName()
    obstructions.setdefault(layer, []).append(obstruction.getBBox())
pin_field = round(phy_pin_field * dbu)
for number in range(1, 8):
    layer = f"M{number}"
    bottom = box.yMin() + (pin_field if layer in phy_pin_layers else 0)
    if not covered(obstructions.get(layer, []), box.xMin(), bottom, box.xMax(), box.yMax()):
        faults.append(f"no {layer} obstruction over the phy")

# supplies above the phy on M9 only, VDDA and VSSA apart from the core grid
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() in ("M8", "M9"):
                faults.append(f"signal net {net.getName()} has wire on {wire.getTechLayer().getName()}")
                break
for name in ("VDDA", "VSSA"):
    net = block.findNet(name)
    if net is None:
        faults.append(f"no {name} net")
        continue
    members = {t.getInst().getName() for t in net.getITerms()}
    if members != {"u_phy"}:
        faults.append(f"{name} reaches {sorted(members)}, not the phy alone")
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != "M9" or not overlaps(wire, box):
                faults.append(f"{name} has a shape off its M9 straps over the phy")
                break
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() in ("M8", "M9") and wire.getDir() != -1:
                narrow = min(wire.getDX(), wire.getDY())
                if narrow > 2.0 * dbu:
                    faults.append(f"{net.getName()} strap {um(narrow):.3f} um wide on {wire.getTechLayer().getName()}")
                    break

# tiles as two mirrored pairs facing the spine
expected = {"u_tile_nw": "R0", "u_tile_sw": "R0", "u_tile_ne": "MY", "u_tile_se": "MY"}
tiles = {name: instances[name].getBBox() for name in expected}
for name, orient in expected.items():
    inst = instances[name]
    if inst.getOrient() != orient:
        faults.append(f"{name} in {inst.getOrient()}, not {orient}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        faults.append(f"{name} placement is {inst.getPlacementStatus()}")
for name in ("u_tile_nw", "u_tile_sw"):
    if tiles[name].xMin() != die.xMin():
        faults.append(f"{name} not on the west edge")
for name in ("u_tile_ne", "u_tile_se"):
    if tiles[name].xMax() != die.xMax():
        faults.append(f"{name} not on the east edge")
for north, south, channel in tile_channels(block):
    if not 0.0 < channel <= channel_limit:
        faults.append(f"channel of {channel:.3f} um between {north} and {south}, not up to {channel_limit:g} um")
    if tiles[north].xMin() != tiles[south].xMin():
        faults.append(f"{north} and {south} are not aligned")
if tiles["u_tile_nw"].yMin() != tiles["u_tile_ne"].yMin() or tiles["u_tile_sw"].yMin() != tiles["u_tile_se"].yMin():
    faults.append("west and east tiles are not level")
spine = um(tiles["u_tile_ne"].xMin() - tiles["u_tile_nw"].xMax())
if not 78.0 <= spine <= 79.0:
    faults.append(f"spine {spine:.3f} um wide, not 78 um")
band = um(halo_box.yMin() - tiles["u_tile_nw"].yMax())
if band < 20.0:
    faults.append(f"station band {band:.3f} um tall, under 20 um")

# tile pins on the top's M4 tracks
track = block.findTrackGrid(db.getTech().findLayer("M4"))
origins = track.getGridY() if track else []
on_track = set(origins)
for name in expected:
    off = [t.getMTerm().getName() for t in instances[name].getITerms()
           if t.getSigType() not in ("POWER", "GROUND") and t.getBBox().yCenter() not in on_track]
    if off:
        faults.append(f"{len(off)} pins of {name} off the M4 tracks, such as {off[0]}")

# ports on the south edge at the spine, supplies on M9
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [b for pin in bterm.getBPins() for b in pin.getBoxes()]
    if not boxes:
        faults.append(f"port {name} has no pin")
        continue
    layers = {b.getTechLayer().getName() for b in boxes}
    if bterm.getSigType() in ("POWER", "GROUND"):
        if layers != {"M9"}:
            faults.append(f"supply pin {name} on {sorted(layers)}, not M9")
        continue
    if any(b.yMin() != die.yMin() for b in boxes):
        faults.append(f"pin {name} not on the south edge")
    if any(b.xMin() < tiles["u_tile_sw"].xMax() or b.xMax() > tiles["u_tile_se"].xMin() for b in boxes):
        faults.append(f"pin {name} outside the spine")
    if not layers <= {"M5", "M7"}:
        faults.append(f"pin {name} on {sorted(layers)}")

# first stations in the band
stations = [i for i in block.getInsts() if re.match(r"gen_bus\\?\[\d\\?\]\.u_s1\.", i.getName())]
if not stations:
    faults.append("no first-stage station cells found")
strays = [i.getName() for i in stations if i.getBBox().yMin() < tiles["u_tile_nw"].yMax()]
if strays:
    faults.append(f"{len(strays)} of {len(stations)} first-stage station cells below the band, such as {strays[0]}")

# scan chains: scan_in, the tile's chain, a lockup latch, top flops, scan_out
def sinks(net):
    found = []
    todo = [net]
    seen = set()
    while todo:
        net = todo.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found += [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith("BUF") and not iterm.getInst().getMaster().isBlock():
                todo += [t.getNet() for t in iterm.getInst().getITerms() if t.isOutputSignal()]
            else:
                found.append(iterm)
    return found


def scan_sinks(net):
    return [t for t in sinks(net) if isinstance(t, odb.dbBTerm) and t.getName().startswith("scan_out")
            or isinstance(t, odb.dbITerm) and (t.getInst().getMaster().getName()[:3], t.getMTerm().getName())
            in (("SDF", "SI"), ("DLL", "D"))]


scan_flops = {i.getId() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
chained = set()
lengths = []
for chain in range(16):
    tile = ("u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se")[chain // 4]
    tile_chain = chain % 4
    port = block.findBTerm(f"scan_in[{chain}]")
    entry = [(t.getInst().getName(), t.getMTerm().getName()) if isinstance(t, odb.dbITerm) else (t.getName(), "")
             for t in sinks(port.getNet() if port else None)]
    if entry != [(tile, f"scan_in[{tile_chain}]")]:
        faults.append(f"scan_in[{chain}] feeds {entry}, not {tile} scan_in[{tile_chain}] alone")
    out = instances[tile].findITerm(f"scan_out[{tile_chain}]")
    found = scan_sinks(out.getNet() if out else None)
    latch = found[0].getInst() if len(found) == 1 and isinstance(found[0], odb.dbITerm) else None
    if latch is None or not latch.getMaster().getName().startswith("DLL"):
        faults.append(f"scan chain {chain} leaves {tile} without a lockup latch")
        continue
    net = latch.findITerm("Q").getNet()
    count = 0
    while True:
        found = scan_sinks(net)
        if len(found) != 1:
            faults.append(f"scan chain {chain} forks or breaks after {count} top flops")
            break
        if isinstance(found[0], odb.dbBTerm):
            if found[0].getName() != f"scan_out[{chain}]":
                faults.append(f"scan chain {chain} ends on {found[0].getName()}, not scan_out[{chain}]")
            break
        inst = found[0].getInst()
        if inst.getId() not in scan_flops or inst.getId() in chained or found[0].getMTerm().getName() != "SI":
            faults.append(f"scan chain {chain} reaches {inst.getName()} after {count} top flops")
            break
        chained.add(inst.getId())
        count += 1
        net = inst.findITerm("QN").getNet()
    lengths.append(count)
if len(chained) != len(scan_flops):
    faults.append(f"{len(scan_flops) - len(chained)} of {len(scan_flops)} top scan flops on no chain")
if lengths and max(lengths) - min(lengths) > 2:
    faults.append(f"top segments of {min(lengths)} to {max(lengths)} flops are unbalanced")

print("\n".join(faults) or f"top floorplan: pass, die {width:.3f} x {height:.3f} um, spine {spine:.3f} um, top segments {min(lengths)} to {max(lengths)} flops")
sys.exit(1 if faults else 0)
