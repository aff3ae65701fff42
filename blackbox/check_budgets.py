import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="the quadrant's functional constraints")
parser.add_argument("--phy", nargs="+", default=[], help="Liberty views of the link PHY")
parser.add_argument("--array", nargs="+", default=[], help="Liberty views of the TSV array")
args = parser.parse_args()

# BUDGETS
# The quadrant's output delay is the partner's setup and its input delay the partner's latest
# clock-to-output; the minimum delays bound hold and the earliest clock-to-output.
budgets = {}
delay = re.compile(r"^\s*set_(input|output)_delay\s+(\S+(?:\s+\S+)?)\s+-(max|min)\s+([0-9.]+)\s")
for line in open(args.sdc):
    match = delay.match(line)
    if not match:
        continue
    direction, clock, bound, value = match.groups()
    if "link_clock" in clock:
        interface = "link"
    elif "ck_dram_fwd" in clock:
        interface = "tsv"
    else:
        continue
    key = (interface, direction, bound)
    if key in budgets:
        sys.exit(f"FAIL budgets: {key} is set twice in {args.sdc}")
    budgets[key] = float(value)

expected = [(i, d, b) for i in ("link", "tsv") for d in ("input", "output") for b in ("max", "min")]
missing = [key for key in expected if key not in budgets]
if missing:
    sys.exit(f"FAIL budgets: {args.sdc} has no delay for {missing}")


# LIBERTY
# The views are flat: one timing group per arc, scalar tables. Each arc is returned as
# (pin, timing type, table name, value).
def arcs(path):
    pin = None
    timing_type = None
    found = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        group = re.match(r"(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", text)
        if group:
            pin = group.group(2)
            timing_type = None
            continue
        kind = re.match(r"timing_type\s*:\s*(\w+)", text)
        if kind:
            timing_type = kind.group(1)
            continue
        table = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(.*\{\s*values\s*\(\"([^\"]+)\"\)", text)
        if table:
            if pin is None or timing_type is None:
                sys.exit(f"FAIL {path}:{number}: a table outside a pin's timing group")
            for value in table.group(2).replace(",", " ").split():
                found.append((pin, timing_type, table.group(1), float(value)))
            continue
        if re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\b", text):
            sys.exit(f"FAIL {path}:{number}: table not read: {text}")
    return found


# Limits of one partner: its setup and hold against its clock, and its clock-to-output.
def limits(interface):
    return {
        "setup": budgets[(interface, "output", "max")],
        "hold": 0.0 - budgets[(interface, "output", "min")],
        "late": budgets[(interface, "input", "max")],
        "early": budgets[(interface, "input", "min")],
    }


failed = False
for interface, paths in (("link", args.phy), ("tsv", args.array)):
    limit = limits(interface)
    for path in paths:
        seen = {"setup": [], "hold": [], "delay": []}
        for pin, timing_type, table, value in arcs(path):
            if timing_type.startswith("setup"):
                seen["setup"].append(value)
            elif timing_type.startswith("hold"):
                seen["hold"].append(value)
            elif timing_type in ("rising_edge", "falling_edge"):
                seen["delay"].append(value)
        if not all(seen.values()):
            print(f"FAIL {path}: no {[name for name, values in seen.items() if not values]} arcs")
            failed = True
            continue
        results = [
            ("setup", max(seen["setup"]), "<=", limit["setup"]),
            ("hold", max(seen["hold"]), "<=", limit["hold"]),
            ("latest clock-to-output", max(seen["delay"]), "<=", limit["late"]),
            ("earliest clock-to-output", min(seen["delay"]), ">=", limit["early"]),
        ]
        for name, value, relation, bound in results:
            good = value <= bound if relation == "<=" else value >= bound
            failed |= not good
            verdict = "pass" if good else "FAIL"
            print(f"{verdict} {path}: {name} {value:g} ps, budget {relation} {bound:g} ps")

print("BUDGETS FAIL" if failed else "BUDGETS PASS")
sys.exit(1 if failed else 0)
