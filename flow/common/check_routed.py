import fnmatch
import sys

# PENDING KEYS
level, report_path, pending_path = sys.argv[1:4]

pending = []
with open(pending_path) as pending_file:
    for line in pending_file:
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])


def listed(check):
    for key in pending:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(level, parts[0]) and parts[1] == check:
            return key
    return None


# FINAL REPORT
misses = []
routing_figures = set()
with open(report_path) as report:
    lines = report.read().splitlines()
for line in lines[1:]:
    fields = line.split()
    if len(fields) == 8:
        corner, clock = fields[0], fields[1]
        if float(fields[2]) < 0 or int(fields[4]):
            misses.append(("slack", f"setup {fields[2]} ps on {clock} at {corner}, {fields[4]} ends"))
        if float(fields[5]) < 0 or int(fields[7]):
            misses.append(("slack", f"hold {fields[5]} ps on {clock} at {corner}, {fields[7]} ends"))
    elif fields[:1] == ["router_drc"]:
        routing_figures.add("router_drc")
        if int(fields[1]):
            misses.append(("drc", f"{fields[1]} router violations"))
    elif fields[:1] == ["antenna_nets"]:
        routing_figures.add("antenna_nets")
        if int(fields[1]):
            misses.append(("antenna", f"{fields[1]} nets over the antenna rule"))

if routing_figures != {"router_drc", "antenna_nets"} or not any(len(line.split()) == 8 for line in lines[1:]):
    print(f"{level}: {report_path} holds no slack, router or antenna figures")
    sys.exit(1)

# VERDICT
failed = False
for check, text in misses:
    key = listed(check) or (listed("routing") if check == "drc" else None)
    if key:
        print(f"{level}: {text}, pending as {key}")
    else:
        print(f"{level}: {text}, not pending")
        failed = True
print(f"{level}: routed check {'fails' if failed else 'passes'}")
sys.exit(1 if failed else 0)
