#!/usr/bin/env python3
import csv
import json
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                        capture_output=True, text=True, check=True).stdout.strip()
dirty = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                       capture_output=True, text=True, check=True).stdout.strip()
if dirty:
    commit += "+changes"

rows = []
status = 0
for level in ("exu_asap7", "exu_ihp"):
    report = root / "build" / "signoff" / level / "report.json"
    if not report.is_file():
        rows.append([commit, level, "report", "missing", str(report.relative_to(root))])
        status = 1
        continue
    data = json.loads(report.read_text())
    rows.append([commit, level, "verdict", data["verdict"], ""])
    for name, check in data["checks"].items():
        failed = [item["name"] for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        rows.append([commit, level, name, check["status"], " ".join(failed[:20])])
    for name in data.get("not_run", []):
        rows.append([commit, level, name, "not run", ""])

# own scripts: the last line of each log is its verdict
for name in sys.argv[1:]:
    log = root / "build" / "signoff" / f"{name}.log"
    if log.is_file() and log.read_text().strip():
        last = log.read_text().strip().splitlines()[-1]
    else:
        last = "no log"
        status = 1
    rows.append([commit, "own", name, last, ""])

with open(root / "runs" / "signoff.csv", "w", newline="") as handle:
    handle.write("# written by flow/record_signoff.py at the end of make signoff\n")
    writer = csv.writer(handle)
    writer.writerow(["commit", "level", "check", "status", "failing items"])
    writer.writerows(rows)
sys.exit(status)
