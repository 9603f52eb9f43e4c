import argparse
import json
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--cases", required=True, help="folder of the intact reports")
parser.add_argument("--damage", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = Path(args.out)
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(args.cases, out)


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        sys.exit(f"{old!r} not in {path}")
    path.write_text(text.replace(old, new, 1))


def report(path):
    return json.loads(path.read_text())


tile = out / "ir" / "rcc_tile" / "report.json"
top = out / "ir" / "rcc_top"
bench = out / "bench"

if args.damage == "ir_over":
    edit(tile, "0.41 % (at most 0.5), 2.58 mV", "1.3 % (at most 0.5), 8.19 mV")
elif args.damage == "ir_no_phy":
    path = top / "ir" / "VSS.voltage.csv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("u_phy,")))
elif args.damage == "ir_error":
    data = report(tile)
    data["checks"]["ir"]["items"][1].update(status="error", text="no value was measured (got None)")
    tile.write_text(json.dumps(data))
elif args.damage == "ir_unread":
    edit(top / "ir" / "VDD.voltage.csv", "u_tile_se,VDD,M7,220.0,120.0,0.6190", "u_tile_se,VDD,M7,220.0,120.0,nan")
elif args.damage == "ir_corner":
    edit(tile, "0.41 % (at most 0.5), 2.58 mV", "0.41 % (at most 0.5), 2.87 mV")
elif args.damage == "ir_not_run":
    data = report(top / "report.json")
    del data["checks"]["ir"]
    (top / "report.json").write_text(json.dumps(data))
elif args.damage == "latency_over":
    edit(bench / "bench" / "run.test=checks.log", "header_latency_cycles 9", "header_latency_cycles 11")
    edit(bench / "report.json", '"bench_max_header_latency_cycles": 9.0', '"bench_max_header_latency_cycles": 11.0')
elif args.damage == "latency_mismatch":
    edit(bench / "bench" / "run.test=checks.log", "header_latency_cycles 9", "header_latency_cycles 11")
elif args.damage == "latency_none":
    for path in (bench / "bench").glob("run.*.log"):
        path.write_text("".join(line for line in path.read_text().splitlines(True) if "header_latency" not in line))
elif args.damage == "latency_unread":
    edit(bench / "bench" / "run.test=workload.log", "header_latency_cycles 8", "header_latency_cycles 8.5")
elif args.damage == "latency_failed":
    data = report(bench / "report.json")
    data["checks"]["bench"]["status"] = "fail"
    (bench / "report.json").write_text(json.dumps(data))
elif args.damage == "latency_log_missing":
    (bench / "bench" / "run.test=first_cycle_after_reset.log").unlink()
else:
    sys.exit(f"unknown damage {args.damage}")
