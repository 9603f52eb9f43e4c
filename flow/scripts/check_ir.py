import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="folder of the tile's sign-off run")
parser.add_argument("--top", required=True, help="folder of the top's sign-off run")
parser.add_argument("--supply", type=float, required=True, help="supply of the power corner, in V")
parser.add_argument("--limit", type=float, default=3.0)
args = parser.parse_args()
rails = {"VDD": args.supply, "VSS": 0.0}
macros = ("u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se", "u_phy")


def worst_drops(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        sys.exit(f"no report at {path}")
    check = json.loads(path.read_text()).get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"{path} has no ir check")
    items = {item["name"]: item for item in check.get("items", [])}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None or item["status"] not in ("pass", "fail"):
            sys.exit(f"{path} gives no drop on {rail}: {item['text'] if item else 'no item'}")
        found = re.match(r"(\S+) % \(at most \S+\), (\S+) mV at ", item["text"])
        if not found:
            sys.exit(f"{path} drop/{rail} is not read: {item['text']}")
        share, millivolts = float(found[1]), float(found[2])
        # the report rounds millivolts to three digits, so the supply they imply is held to 1%
        if share > 0 and abs(millivolts / share / 10 - args.supply) > 0.01 * args.supply:
            sys.exit(f"{path} drop/{rail} of {share}% and {millivolts} mV was not taken at {args.supply} V")
        drops[rail] = share
    return drops


# worst drop inside the tile, from its own run
tile = worst_drops(args.tile)

# worst drop on the top's grid at the tile and phy pins
top_overall = worst_drops(args.top)
top = {}
for rail, nominal in rails.items():
    path = Path(args.top) / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        sys.exit(f"no voltage file at {path}")
    reached = {name: [] for name in macros}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        for row in rows:
            name = (row.get("Instance") or "").replace("\\", "")
            if name not in reached:
                continue
            try:
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                volts = math.nan
            if not math.isfinite(volts):
                sys.exit(f"{path} line {rows.line_num} is not read: {row}")
            reached[name].append(abs(volts - nominal))
    missing = [name for name, values in reached.items() if not values]
    if missing:
        sys.exit(f"{path} has no voltage at {', '.join(missing)}")
    top[rail] = 100.0 * max(max(values) for values in reached.values()) / args.supply
    if top[rail] > top_overall[rail] + 0.01:
        sys.exit(f"{path} gives {top[rail]:.3f}% at the macro pins, more than the report's worst of {top_overall[rail]}%")

faults = [f"{rail} drop of {tile[rail] + top[rail]:.3f}% over both levels, over {args.limit:g}%"
          for rail in rails if tile[rail] + top[rail] > args.limit]
figures = ", ".join(f"{rail} {tile[rail]:.3f}% tile + {top[rail]:.3f}% top = {tile[rail] + top[rail]:.3f}%" for rail in rails)
print(f"ir drop: {'fail' if faults else 'pass'}, {figures} (at most {args.limit:g}% a rail)")
for fault in faults:
    print(fault)
sys.exit(1 if faults else 0)
