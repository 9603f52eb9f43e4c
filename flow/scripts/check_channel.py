import argparse
import sys

from layout_targets import channel_limit, load, tile_channels

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()

channels = tile_channels(load(args.odb))
faults = [f"channel of {gap:.3f} um between {north} and {south}, not above 0 and up to {channel_limit:g} um"
          for north, south, gap in channels if not 0.0 < gap <= channel_limit]

figures = ", ".join(f"{north} to {south} {gap:.3f} um" for north, south, gap in channels)
print(f"channel: {'fail' if faults else 'pass'}, {figures} (at most {channel_limit:g} um)")
for fault in faults:
    print(fault)
sys.exit(1 if faults else 0)
