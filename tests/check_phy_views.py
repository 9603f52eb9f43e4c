import re
import sys

views = sys.argv[1] if len(sys.argv) > 1 else "views"
misses = []


def need(condition, text):
    if not condition:
        misses.append(text)


def expand(name, width):
    return [f"{name}[{i}]" for i in range(width)]


expected = ["clk", "rst_n", "reg_valid", "reg_write"] + expand("reg_addr", 8) + expand("reg_wdata", 32) + \
           ["reg_rvalid"] + expand("reg_rdata", 32)
for n in range(8):
    expected += [f"ch{n}_valid", f"ch{n}_sop", f"ch{n}_eop"] + expand(f"ch{n}_data", 256)
supplies = {"VDD", "VSS", "VDDA", "VSSA"}
group_order = ["ch0", "ch1", "ch4", "ch5", "reg", "ch6", "ch7", "ch2", "ch3"]

# lef
lef = open(f"{views}/hdr_rx_phy.lef").read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
need(size and float(size.group(1)) == 160.0 and float(size.group(2)) == 45.0, "size is not 160 x 45")
need("CLASS BLOCK" in lef, "class is not BLOCK")
pins = {}
for match in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", lef, re.S):
    shapes = re.findall(r"LAYER (\S+) ;\s+((?:RECT [^;]+;\s*)+)", match.group(2))
    pins[match.group(1)] = [(layer, [tuple(map(float, r.split()[1:5])) for r in re.findall(r"RECT [^;]+", rects)])
                            for layer, rects in shapes]
signal = [name for name in pins if name not in supplies]
need(sorted(signal) == sorted(expected), f"lef signal pins {len(signal)} differ from {len(expected)} expected")
need(supplies <= set(pins), "lef supply pins missing")

tracks = {"M5": (0.012, 0.048), "M7": (0.016, 0.064)}
field_top = 0.0
positions = []
for name in signal:
    for layer, rects in pins[name]:
        for x0, y0, x1, y1 in rects:
            need(layer in tracks, f"{name} on {layer}")
            need(y0 == 0.0, f"{name} not on the south edge")
            field_top = max(field_top, y1)
            centre = (x0 + x1) / 2
            if layer in tracks:
                offset, pitch = tracks[layer]
                steps = (centre - offset) / pitch
                need(abs(steps - round(steps)) < 1e-6, f"{name} at {centre:.3f} is off the {layer} track")
            positions.append((centre, layer, name))
for layer in tracks:
    xs = sorted(x for x, l, _ in positions if l == layer)
    need(all(b - a >= 2 * tracks[layer][1] - 1e-6 for a, b in zip(xs, xs[1:])), f"{layer} pins closer than two tracks")


def group(name):
    return "reg" if not name.startswith("ch") else name.split("_")[0]


seen = []
for _, _, name in sorted(positions):
    if not seen or seen[-1] != group(name):
        seen.append(group(name))
need(seen == group_order, f"pin groups west to east are {seen}")

obs = re.search(r"\n  OBS\n(.*?)\n  END\n", lef, re.S)
obs_layers = {}
if obs:
    for layer, rects in re.findall(r"LAYER (\S+) ;\s+((?:RECT [^;]+;\s*)+)", obs.group(1)):
        obs_layers[layer] = [tuple(map(float, r.split()[1:5])) for r in re.findall(r"RECT [^;]+", rects)]
need(sorted(obs_layers) == [f"M{i}" for i in range(1, 9)], f"obs layers are {sorted(obs_layers)}")
for layer, rects in obs_layers.items():
    bottom = min(r[1] for r in rects)
    if layer in ("M5", "M7"):
        need(abs(bottom - field_top - 0.2) < 1e-6, f"{layer} obs gap to the pin field is {bottom - field_top:.3f}")
    else:
        need(bottom == 0.0 and max(r[3] for r in rects) == 45.0, f"{layer} obs does not cover the footprint")

for net in supplies:
    for layer, rects in pins.get(net, []):
        need(layer == "M9", f"{net} on {layer}")
        for x0, y0, x1, y1 in rects:
            need(x1 - x0 <= 2.0 + 1e-9, f"{net} strap {x1 - x0:.3f} wide")
            need(y0 == 0.0 and y1 == 45.0, f"{net} strap does not cross the footprint")

# liberty
for corner, delay, constraint, kind in (("ss", 420.0, 450.0, "setup_rising"), ("ff", 80.0, 50.0, "hold_rising")):
    lib = open(f"{views}/hdr_rx_phy_{corner}.lib").read()
    voltage = "0.63" if corner == "ss" else "0.77"
    need(f"nom_voltage : {voltage};" in lib, f"{corner} lib voltage")
    need("time_unit : \"1ps\"" in lib and "capacitive_load_unit (1,ff)" in lib, f"{corner} lib units")
    delays = {float(v) for block in re.findall(r"cell_(?:rise|fall) \(\S+\) \{ values \( \"([^\"]+)\"", lib)
              for v in block.split(",")}
    need(delays == {delay}, f"{corner} output delays {delays}")
    checks = re.findall(kind + r";\s+rise_constraint \(scalar\) \{ values \(\"([\d.]+)\"", lib)
    need(checks and {float(v) for v in checks} == {constraint}, f"{corner} {kind} {checks[:1]}")
    names = []
    for kind_name, name in re.findall(r"\n    (pin|bus|pg_pin) \((\S+)\)", lib):
        width = re.search(rf"bus \({re.escape(name)}\) \{{\s+bus_type : bus(\d+)", lib)
        names += expand(name, int(width.group(1))) if kind_name == "bus" else [name]
    need(sorted(names) == sorted(expected + list(supplies)), f"{corner} lib pins differ from lef")

# stub and cdl
stub = open(f"{views}/hdr_rx_phy.v").read()
names = []
for direction, width, name in re.findall(r"(input|output)\s*(?:\[(\d+):0\])?\s*(\w+)", stub):
    names += expand(name, int(width) + 1) if width else [name]
need(sorted(names) == sorted(expected), "stub ports differ from lef")
cdl = open(f"{views}/hdr_rx_phy.cdl").read()
body = re.search(r"\.SUBCKT hdr_rx_phy(.*?)\.ENDS", cdl, re.S)
names = body.group(1).replace("+", " ").split() if body else []
need(sorted(names) == sorted(expected + list(supplies)), "cdl pins differ from lef")

for miss in misses:
    print("MISS", miss)
print(f"check_phy_views: {len(signal)} signal pins, {len(misses)} misses")
sys.exit(1 if misses else 0)
