import argparse
import sys

from layout_targets import is_filler, is_tap, load

parser = argparse.ArgumentParser()
parser.add_argument("--odb", action="append", required=True)
parser.add_argument("--limit", type=float, default=25.0)
args = parser.parse_args()
faults = []
figures = []

# standard cells of each level alone, since a hardened tile is a macro at the top
for path in args.odb:
    block = load(path)
    cells = [i.getMaster().getName() for i in block.getInsts()
             if not (i.getMaster().isBlock() or is_filler(i.getMaster()) or is_tap(i.getMaster()))]
    if not cells:
        sys.exit(f"no standard cells in {path}")
    slvt = sum(name.endswith("_ASAP7_75t_SL") for name in cells)
    share = 100.0 * slvt / len(cells)
    figures.append(f"{block.getName()} {share:.1f}% ({slvt} of {len(cells)})")
    if share > args.limit:
        faults.append(f"{block.getName()} has {share:.1f}% SLVT cells, over {args.limit:g}%")

print(f"slvt share: {'fail' if faults else 'pass'}, {', '.join(figures)} "
      f"(at most {args.limit:g}% a level, fillers and taps left out)")
for fault in faults:
    print(fault)
sys.exit(1 if faults else 0)
