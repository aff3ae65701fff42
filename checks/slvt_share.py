import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--vault-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# LIBRARY CLASSES
classes = {}
for path in args.lef:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["CLASS"] and master and master not in classes:
            classes[master] = " ".join(words[1:]).rstrip(" ;")


def count(path):
    """Logic cells and SLVT cells of a DEF, with the number of partition copies it holds."""
    cells = slvt = vaults = 0
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return cells, slvt, vaults
        elif inside and (match := re.match(r"\s*-\s+(\S+)\s+(\S+)", line)):
            master = match.group(2)
            if master not in classes:
                sys.exit(f"FAIL {path}: no LEF gives the class of {master}")
            if master == "kvc_vault":
                vaults += 1
            # Fill, decap and taps are no logic cells.
            if classes[master].startswith("CORE") and classes[master] not in ("CORE SPACER", "CORE WELLTAP"):
                cells += 1
                slvt += master.endswith("_SL")
    sys.exit(f"FAIL {path}: no COMPONENTS section")


# SHARES
vault_cells, vault_slvt, _ = count(args.vault_def)
top_cells, top_slvt, copies = count(args.top_def)
if copies != 4:
    sys.exit(f"FAIL {args.top_def}: four kvc_vault instances expected, found {copies}")
rows = [
    ("kvc_vault", vault_slvt, vault_cells),
    ("kvc_quadrant own", top_slvt, top_cells),
    ("quadrant, 4 vaults and top", 4 * vault_slvt + top_slvt, 4 * vault_cells + top_cells),
]
failures = 0
with open(args.report, "w") as report:
    for name, slvt, cells in rows:
        if cells == 0:
            sys.exit(f"FAIL {name}: no logic cell found")
        share = 100.0 * slvt / cells
        verdict = "FAIL" if share > args.limit else "pass"
        failures += verdict == "FAIL"
        line = f"{verdict} SLVT {name}: {share:.1f}% ({slvt:,} of {cells:,} cells, limit {args.limit:g}%)"
        print(line)
        report.write(line + "\n")
sys.exit(1 if failures else 0)
