#!/usr/bin/env python3
import argparse
import json
import re
import sys

import netlist
import scan_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    case = json.load(open(arguments.case))[arguments.top]
    models = netlist.read_modules(arguments.models, header_only=True)
    modules = netlist.read_modules([arguments.netlist])
    design = scan_chains.Design(modules, {name: model.direction for name, model in models.items()})
    step = design.trace(modules[arguments.top], f"scan_out[{case['chain']}]")
    flops = list(reversed(step["flops"]))
    if step["problem"] or case["cell"] > len(flops):
        print(f"chain {case['chain']} has no cell {case['cell']} to break: {step['problem']}")
        return 1
    victim = flops[case["cell"] - 1]

    # The victim's scan input is left open, as a missing stitch would leave it.
    text = open(arguments.netlist).read()
    written = "\\" + victim + " " if re.search(r"[^A-Za-z0-9_]", victim) else victim
    start = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if start is None:
        print(f"instance {victim} not found in {arguments.netlist}")
        return 1
    end = text.index(";", start.end())
    statement = re.sub(r"\.SI\([^)]*\)", ".SI()", text[start.end():end], count=1)
    with open(arguments.out, "w") as stream:
        stream.write(text[:start.end()] + statement + text[end:])
    print(f"opened the scan input of chain {case['chain']} cell {case['cell']} ({victim})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
