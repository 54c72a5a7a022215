# --------------------------------------------------------------------------------------------------
# signoff_summary.py: one line per check of a signoff report
# --------------------------------------------------------------------------------------------------

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: signoff_summary.py REPORT_JSON")

with open(sys.argv[1]) as handle:
    report = json.load(handle)

for key in ("name", "verdict", "checks", "figures"):
    if key not in report:
        sys.exit(f"signoff_summary: {sys.argv[1]} has no '{key}'")

print(f"{report['name']}: {report['verdict']}")
for name, check in report["checks"].items():
    failed = [item["name"] for item in check["items"] if item["status"] not in ("pass", "n/a")]
    items = f"{len(check['items']) - len(failed)} of {len(check['items'])} items passed"
    extra = f"; not passed: {', '.join(failed)}" if failed else ""
    print(f"  {check['status']:<8} {name:<12} {items}{extra}")

print("figures:")
for name, value in sorted(report["figures"].items()):
    print(f"  {name} = {value}")
