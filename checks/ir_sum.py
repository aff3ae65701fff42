import argparse
import hashlib
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--vault-report", required=True, help="report.json of the partition's sign-off run")
parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--vault-limits", required=True)
parser.add_argument("--top-limits", required=True)
parser.add_argument("--vault-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def drops(report_path, def_path):
    """Each rail's static drop, in percent of the supply, as the sign-off run reported it on this DEF."""
    report = json.load(open(report_path))
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    if report.get("inputs", {}).get(def_path) != digest:
        sys.exit(f"FAIL {report_path} was not made from the current {def_path}")
    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"FAIL {report_path} holds no ir check")
    found = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([0-9.eE+-]+) %", item["text"])
        if item["status"] == "error" or not match:
            sys.exit(f"FAIL {report_path}: {item['name']} gives no drop ({item['text']})")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        sys.exit(f"FAIL {report_path}: the ir check gives no drop for any rail")
    return found


# BUDGET
# The levels' shares add up to the whole drop allowed from the bumps to the cells.
budget = sum(tomllib.load(open(path, "rb"))["limits"]["ir_drop_pct"] for path in (args.vault_limits, args.top_limits))

# SUM BY RAIL
vault = drops(args.vault_report, args.vault_def)
top = drops(args.top_report, args.top_def)
if vault.keys() != top.keys():
    sys.exit(f"FAIL the levels report different rails: {sorted(vault)} and {sorted(top)}")
failures = 0
with open(args.report, "w") as report:
    for rail in sorted(vault):
        total = vault[rail] + top[rail]
        verdict = "FAIL" if total > budget else "pass"
        failures += verdict == "FAIL"
        line = (f"{verdict} IR {rail}: {total:.3f}% of the supply (top {top[rail]:.3f}% + vault {vault[rail]:.3f}%,"
                f" limit {budget:g}%)")
        print(line)
        report.write(line + "\n")
sys.exit(1 if failures else 0)
