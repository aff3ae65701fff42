#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys


def cut_clock(text, top, point, clock):
    # The net behind INSTANCE/PIN is driven by a new input, which the job lists as a clock, and the
    # pin drives a new output, so that the logic ahead of the cut is compared at that output.
    instance, pin = point.rsplit("/", 1)
    heads = list(re.finditer(rf"(?<![\w$\\])\\?{re.escape(instance)}\s*\(", text))
    if len(heads) != 1:
        raise ValueError(f"{len(heads)} instances named {instance}")
    end = text.index(");", heads[0].end())
    connection = re.compile(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)").search(text, heads[0].end(), end)
    if not connection or not connection.group(1):
        raise ValueError(f"{point} is not connected")
    net = connection.group(1)
    source = f"{clock}_source"
    text = text[:connection.start(1)] + source + text[connection.end(1):]

    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    ending = text.index("endmodule", header.end())
    text = (text[:header.end(1)] + f", {clock}, {source}" + text[header.end(1):header.end()]
            + f"\n  input {clock};\n  output {source};" + text[header.end():ending]
            + f"  assign {net} = {clock};\n" + text[ending:])
    return text


def cut_file(source, target, top, cuts):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as stream:
        text = stream.read()
    for clock, point in cuts:
        text = cut_clock(text, top, point, clock)
    with opener(target, "wt") as stream:
        stream.write(text)


def write_netlist_copy(source, target, removed_ports, case, top, cuts):
    text = open(source).read()

    # Scan outputs leave the comparison, so they become plain wires.
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name not in removed_ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in removed_ports:
        text = re.sub(rf"\boutput\s+(\[\d+:\d+\]\s*)?{port}\s*;", rf"wire \1{port};", text, count=1)

    # Taps, fillers and decaps have no pins and no Liberty view.
    text = re.sub(r"\n\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);", "", text)

    if case:
        # A case names the gate by its place among the cells of its kind, or by its instance.
        instance = rf"\\?{re.escape(case['instance'])}" if "instance" in case else r"\S+"
        pattern = re.compile(rf"^(\s*){re.escape(case['from'])}(\s+{instance}\s*\()", re.M)
        matches = list(pattern.finditer(text))
        if len(matches) <= case.get("index", 0):
            print(f"case: only {len(matches)} cells of {case['from']}")
            return False
        match = matches[case.get("index", 0)]
        name = text[match.start(2):match.end(2)].strip(" (")
        text = text[:match.start()] + match.group(1) + case["to"] + match.group(2) + text[match.end():]
        print(f"case: {name} changed from {case['from']} to {case['to']}")

    for clock, point in cuts:
        text = cut_clock(text, top, point, clock)

    with open(target, "w") as stream:
        stream.write(text)
    return True


def link_or_copy(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="designs/TOP.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--constants", nargs="*", default=["scan_en=0"], help="inputs held, as NAME=VALUE")
    parser.add_argument("--remove-ports", nargs="*", default=["scan_out"], help="outputs left out of both sides")
    parser.add_argument("--resets", nargs="*", default=[], help="inputs held at 0 while the reset lasts")
    parser.add_argument("--reset-cycles", type=int, default=40)
    parser.add_argument("--cuts", nargs="*", default=[],
                        help="nets cut in both designs and made clocks of the proof, as NAME=INSTANCE/PIN")
    parser.add_argument("--hints", default="")
    parser.add_argument("--case", default="", help="a JSON file that changes one gate of the copy")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only where the checker finds a difference (exit 1)")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    arguments = parser.parse_args()

    # The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
    # in the real folder with its inputs one level below.
    out = os.path.realpath(arguments.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)
    design = json.load(open(arguments.design))
    sources = [os.path.realpath(name) for name in design["files"]]
    libs = [os.path.realpath(name) for name in arguments.libs]
    removed = arguments.remove_ports
    cuts = [tuple(item.split("=", 1)) for item in arguments.cuts]

    # REFERENCE
    command = [arguments.gatesyn, "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(out, "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for box in arguments.blackbox:
        command += ["--blackbox", box]
    for port in removed:
        command += ["--remove-port", port]
    with open(os.path.join(out, "ref.log"), "w") as log:
        if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"{arguments.top}: EQUIVALENCE FAIL (no reference, see {out}/ref.log)")
            return 1

    # CANDIDATE
    case = json.load(open(arguments.case))[arguments.top] if arguments.case else None
    try:
        if cuts:
            reference = os.path.join(inputs, "ref.v")
            cut_file(reference, reference, arguments.top, cuts)
        if not write_netlist_copy(arguments.netlist, os.path.join(inputs, "net.v"), removed, case,
                                  arguments.top, cuts):
            return 1
    except ValueError as error:
        print(f"{arguments.top}: EQUIVALENCE FAIL (cut: {error})")
        return 1

    # JOB
    # Scan is held in functional mode. The divided and multiplexed clocks make several clocks in
    # each level, so the rule on clock and reset pulses is off, and glitches and crossings are
    # left to the timing and crossing checks.
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock_gates: as_enables",
        "control_rule: off",
        f"clock: {quoted(arguments.clocks + [clock for clock, _ in cuts])}",
        "constants: {" + ", ".join(item.replace("=", ": ") for item in arguments.constants) + "}",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if arguments.resets:
        job.append("reset: {" + ", ".join(f"{name}: 0" for name in arguments.resets) + "}")
        job.append(f"reset_cycles: {arguments.reset_cycles}")
    if arguments.hints:
        if not os.path.isdir(arguments.hints):
            print(f"{arguments.top}: EQUIVALENCE FAIL (no hints folder {arguments.hints})")
            return 1
        stages = os.path.join(inputs, "stages")
        shutil.copytree(os.path.realpath(arguments.hints), stages, copy_function=link_or_copy)

        # The stages are cut alike, or the climb through them stops at the first port that the
        # cut added.
        names = sorted(os.listdir(stages)) if cuts else []
        for name in [name for name in names if name.endswith((".v", ".v.gz"))]:
            path = os.path.join(stages, name)
            os.unlink(path)
            try:
                cut_file(os.path.join(os.path.realpath(arguments.hints), name), path, arguments.top, cuts)
            except ValueError as error:
                print(f"{arguments.top}: EQUIVALENCE FAIL (cut of stage {name}: {error})")
                return 1
        job.append("hints: ['in/stages']")
    with open(os.path.join(out, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    # RUN
    # Only exit 0 is a proof. A real difference can also end as 2, with no answer, so a changed
    # netlist passes only with exit 1.
    with open(os.path.join(out, "eqcheck.out"), "w") as log:
        status = subprocess.run([arguments.eqcheck, "--config", "job.yaml"], cwd=out,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    verdicts = [line.strip() for line in open(os.path.join(out, "eqcheck.out")) if "Verdict" in line]
    print(verdicts[-1] if verdicts else "no verdict")
    if arguments.expect_difference:
        if status == 1:
            print(f"{arguments.top}: CHANGED NETLIST FAILS ({arguments.case})")
            return 0
        print(f"{arguments.top}: EQUIVALENCE FAIL (exit {status} where a difference is expected, "
              f"log {out}/eqcheck.out)")
        return 1
    if status != 0:
        # The hints line tells whether the climb through the stages held, which is where a fault
        # in the netlist or in the stages shows first.
        try:
            report = json.load(open(os.path.join(out, "report.json")))
            print(f"hints: {report.get('hints', '')[:400]}")
        except (OSError, ValueError):
            pass
        print(f"{arguments.top}: EQUIVALENCE FAIL (exit {status}, {arguments.netlist}, log {out}/eqcheck.out)")
        return 1
    print(f"{arguments.top}: EQUIVALENCE PASS ({arguments.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
