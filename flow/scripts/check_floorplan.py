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
text = open(args.settings).read()
settings = dict(re.findall(r"^export\s+(\w+)\s*\??=[ \t]*(.*?)[ \t]*$", text, re.M))
wanted = {
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M6",
    "CORNER": "WC",
    "CORNERS": "slow fast",
    "ADDER_MAP_FILE": "",
    "SYNTH_ARGS": "-noabc",
    "ASAP7_USE_VT": "LVT RVT SLVT",
    "SYNTH_SCRIPT": "$(PROJECT_DIR)/flow/scripts/synth.tcl",
}
for name, value in wanted.items():
    if settings.get(name) != value:
        faults.append(f"setting {name} is {settings.get(name)!r}, not {value!r}")
if faults or not (args.floorplan or args.placed):
    print("\n".join(faults) or "settings: pass")
    sys.exit(1 if faults else 0)
if not (args.floorplan and args.placed):
    sys.exit("both --floorplan and --placed are needed")

import odb
from layout_targets import core_utilization, load, starting_utilization, utilization_tolerance

# starting utilization and shape
block = load(args.floorplan)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
utilization = core_utilization(block, block.getInsts())
if abs(utilization - starting_utilization) > utilization_tolerance:
    faults.append(f"starting utilization {utilization:.1f}%, not {starting_utilization:g}% within {utilization_tolerance:g} point")
height = core.dy() / dbu
if not 205.0 <= height <= 215.0:
    faults.append(f"core height {height:.2f} um, not about 210 um")
if core.dx() >= core.dy():
    faults.append("core is not portrait")

# macro column, flush west in MY, banks alternating down the column by lane
macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
if len(macros) != 6:
    faults.append(f"{len(macros)} macros, not 6")
slots = []
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if inst.getOrient() != "MY":
        faults.append(f"macro {name} in {inst.getOrient()}, not MY")
    if box.xMin() != core.xMin():
        faults.append(f"macro {name} not flush with the west edge")
    index = re.search(r"_b(\d+)_l(\d+)", name)
    if not index:
        faults.append(f"macro {name} has no bank and lane in its name")
        continue
    slots.append((-box.yMax(), int(index.group(2)), int(index.group(1)), name))
    west = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL" and iterm.getBBox().xMax() < box.xMax() - (box.xMax() - box.xMin()) // 4:
            west += 1
    if west:
        faults.append(f"macro {name} has {west} pins away from its east side")
order = [(lane, bank) for _, lane, bank, _ in sorted(slots)]
if order != sorted(order):
    faults.append(f"macros north to south by lane and bank are {order}")

# placed design
block = load(args.placed)
die = block.getDieArea()

# supply pins on M7, signal pins on the east edge, grouped north to south
groups = [r"rx0_", r"rx1_", r"(clk|rst_n|tile_id)", r"timestamp", r"cfg_", r"evt_", r"scan_"]
supplies = set()
pins = []
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        faults.append(f"port {name} has no pin")
        continue
    layers = {box.getTechLayer().getName() for box in boxes}
    if bterm.getSigType() in ("POWER", "GROUND"):
        supplies.add(name)
        if layers != {"M7"}:
            faults.append(f"supply pin {name} on {sorted(layers)}, not M7")
        continue
    if any(box.xMax() != die.xMax() for box in boxes):
        faults.append(f"pin {name} not on the east edge")
    if not layers <= {"M4", "M6"}:
        faults.append(f"pin {name} on {sorted(layers)}")
    group = [k for k, pattern in enumerate(groups) if re.match(pattern, name)]
    if not group:
        faults.append(f"pin {name} in no group")
        continue
    pins.append((-max(box.yMax() for box in boxes), group[0], name))
if supplies != {"VDD", "VSS"}:
    faults.append(f"supply pins {sorted(supplies)}, not VDD and VSS")
pins.sort()
for (_, first, upper), (_, second, lower) in zip(pins, pins[1:]):
    if second < first:
        faults.append(f"pin {lower} lies south of {upper} out of group order")
        break

# standard cells clear of the macro keep-out
keepout = int(0.54 * dbu)
boxes = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro in boxes:
        if box.xMin() < macro.xMax() + keepout and box.yMax() > macro.yMin() and box.yMin() < macro.yMax():
            faults.append(f"cell {inst.getName()} inside the macro keep-out")
            break
unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
if unplaced:
    faults.append(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")


# scan chains, traced through buffers and inverters
def is_buffer(inst):
    master = inst.getMaster()
    if not re.match(r"(BUF|INV|HB)", master.getName()):
        return False
    signals = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL"]
    return len(signals) == 2


def reached(net, pin):
    found = []
    todo = [net]
    seen = set()
    while todo:
        net = todo.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                todo += [t.getNet() for t in inst.getITerms() if t.isOutputSignal()]
            elif iterm.getMTerm().getName() == pin:
                found.append(iterm)
    return found


scan_flops = {i.getId() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
chained = set()
lengths = []
for k in range(4):
    bterm = block.findBTerm(f"scan_in[{k}]")
    if bterm is None:
        faults.append(f"no port scan_in[{k}]")
        continue
    net = bterm.getNet()
    count = 0
    while True:
        sinks = reached(net, "SI")
        scan_sinks = [s for s in sinks if isinstance(s, odb.dbBTerm) and s.getName().startswith("scan_out")]
        flop_sinks = [s for s in sinks if isinstance(s, odb.dbITerm)]
        if len(scan_sinks) + len(flop_sinks) != 1:
            faults.append(f"chain {k} forks or breaks after {count} flops")
            break
        if scan_sinks:
            if scan_sinks[0].getName() != f"scan_out[{k}]":
                faults.append(f"chain {k} ends at {scan_sinks[0].getName()}")
            break
        flop = flop_sinks[0].getInst()
        if flop.getId() in chained or flop.getId() not in scan_flops:
            faults.append(f"chain {k} meets {flop.getName()} again or off the scan flops")
            break
        chained.add(flop.getId())
        count += 1
        net = flop.findITerm("QN").getNet()
    lengths.append(count)
if len(lengths) == 4 and max(lengths) - min(lengths) > 0.02 * max(lengths) + 1:
    faults.append(f"chain lengths {lengths} are unbalanced")
if len(chained) != len(scan_flops):
    faults.append(f"{len(scan_flops) - len(chained)} of {len(scan_flops)} scan flops on no chain")

# no flop without scan, and every scan and test enable on scan_en
plain = [i.getName() for i in block.getInsts() if re.match(r"(DFF|DHL|DLL|SDFL)", i.getMaster().getName())]
if plain:
    faults.append(f"{len(plain)} flops or latches without scan, such as {plain[0]}")
enable = block.findBTerm("scan_en")
enabled = {t.getInst().getId() for t in reached(enable.getNet(), "SE")} if enable else set()
for inst in block.getInsts():
    if re.match(r"(SDFH|ICG)", inst.getMaster().getName()) and inst.getId() not in enabled:
        faults.append(f"{inst.getName()} has its SE off scan_en")
        break

print("\n".join(faults) or f"floorplan: pass, utilization {utilization:.1f}%, chains {lengths}")
sys.exit(1 if faults else 0)
