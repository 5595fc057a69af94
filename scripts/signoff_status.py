"""Closes make signoff: passes only when every named sign-off run says
SIGNOFF PASS and every project check passed."""

import json
import pathlib
import sys

build = pathlib.Path(sys.argv[1])
levels = sys.argv[2:]
misses = []
if not levels:
    misses.append("levels (none named)")
for level in levels:
    report = build / "signoff" / level / "report.json"
    if report.exists():
        data = json.loads(report.read_text())
        verdict = data.get("verdict", "no verdict")
        # a run limited to some checks can't sign a level off
        if data.get("name") != level:
            verdict = f"{verdict}, but the report is of {data.get('name')}"
        elif data.get("not_run"):
            verdict = f"{verdict}, but {len(data['not_run'])} checks not run"
    else:
        verdict = "missing"
    print(f"{level}: {verdict}")
    if verdict != "PASS":
        misses.append(level)

status = build / "checks" / "status.txt"
lines = status.read_text().splitlines() if status.exists() else []
checks = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
for line in checks:
    print(line)
if not checks:
    misses.append("checks (no status written)")
misses += [line.split()[1] for line in checks if line.startswith("FAIL ")]

if misses:
    print("not signed off: " + ", ".join(misses))
    sys.exit(1)
print("signed off")
