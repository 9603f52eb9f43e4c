import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="folder of the tile's sign-off run with its bench")
parser.add_argument("--limit", type=int, default=10)
args = parser.parse_args()
folder = Path(args.run)

# the bench must have passed, every run with its own log
path = folder / "report.json"
if not path.is_file():
    sys.exit(f"no report at {path}")
report = json.loads(path.read_text())
bench = report.get("checks", {}).get("bench")
if bench is None:
    sys.exit(f"{path} has no bench check")
if bench["status"] != "pass":
    sys.exit(f"the bench of {path} did not pass ({bench['status']})")
runs = [item["name"] for item in bench["items"] if item["name"].startswith("run/")]
logs = sorted((folder / "bench").glob("run.*.log"))
if not runs or len(logs) != len(runs):
    sys.exit(f"{len(logs)} run logs in {folder / 'bench'} for {len(runs)} runs in the report")

# largest header latency printed by any run
latencies = {}
for log in logs:
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("FIGURE header_latency_cycles"):
            found = re.fullmatch(r"FIGURE header_latency_cycles (\d+)", line.strip())
            if not found:
                sys.exit(f"{log} has an unread figure: {line}")
            latencies[log.name] = max(latencies.get(log.name, 0), int(found[1]))
if not latencies:
    sys.exit(f"no run in {folder / 'bench'} prints header_latency_cycles")
largest = max(latencies.values())
recorded = report.get("figures", {}).get("bench_max_header_latency_cycles")
if recorded != largest:
    sys.exit(f"the logs give {largest} cycles, the report's bench_max_header_latency_cycles {recorded}")

verdict = "pass" if largest <= args.limit else "fail"
slowest = max(latencies, key=latencies.get)
print(f"header latency: {verdict}, {largest} cycles in {slowest}, over {len(latencies)} of {len(logs)} runs (at most {args.limit})")
if verdict == "fail":
    print(f"header latency of {largest} cycles, over {args.limit}")
sys.exit(0 if verdict == "pass" else 1)
