import argparse
import sys

from layout_targets import core_utilization, is_filler, is_tap, load, starting_utilization, utilization_tolerance

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True)
parser.add_argument("--final", required=True)
args = parser.parse_args()
faults = []

# starting, the synthesized netlist and its macros on the floorplan
block = load(args.floorplan)
added = [i.getName() for i in block.getInsts() if is_tap(i.getMaster()) or is_filler(i.getMaster())]
if added:
    sys.exit(f"{args.floorplan} holds {len(added)} taps or fillers, such as {added[0]}, so it is past the floorplan")
starting = core_utilization(block, block.getInsts())
if abs(starting - starting_utilization) > utilization_tolerance:
    faults.append(f"starting utilization {starting:.1f}%, not {starting_utilization:g}% within {utilization_tolerance:g} point")

# final, with taps and macros but without fillers
block = load(args.final)
unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
if unplaced:
    sys.exit(f"{len(unplaced)} cells of {args.final} are unplaced, such as {unplaced[0]}")
final = core_utilization(block, [i for i in block.getInsts() if not is_filler(i.getMaster())])

verdict = "fail" if faults else "pass"
print(f"utilization: {verdict}, starting {starting:.1f}% (target {starting_utilization:g}% within {utilization_tolerance:g} point), "
      f"final {final:.1f}% (cells, taps and macros over the core)")
for fault in faults:
    print(fault)
sys.exit(1 if faults else 0)
