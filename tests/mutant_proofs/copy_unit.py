#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile


def fail(message):
    print(f"copy_unit: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--module", required=True, help="name of the copied module")
parser.add_argument("--patch", action="append", default=[], help="applied in order, without fuzz")
parser.add_argument("--instance", action="append", default=[], metavar="INSTANCE=MODULE",
                    help="make one instance use another module")
arguments = parser.parse_args()

# PATCHES
# A patch that does not apply exactly stops the copy, so a changed RTL file is never proved
# with a change that landed somewhere else.
with tempfile.TemporaryDirectory() as scratch:
    work = pathlib.Path(scratch) / "unit.sv"
    work.write_text(pathlib.Path(arguments.source).read_text())
    for patch in arguments.patch:
        result = subprocess.run(["patch", "--batch", "--silent", "--fuzz=0", "--no-backup-if-mismatch",
                                 str(work), patch], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply to {arguments.source}\n{result.stdout}{result.stderr}")
    text = work.read_text()

# MODULE NAME
text, count = re.subn(r"^module\s+\w+", f"module {arguments.module}", text, flags=re.MULTILINE)
if count != 1:
    fail(f"{arguments.source} holds {count} modules, expected one")

# INSTANCES
parameters = r"(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?"
for item in arguments.instance:
    instance, module = item.split("=")
    pattern = re.compile(rf"^(\s*)\w+({parameters}\s*{instance}\s*\()", re.MULTILINE)
    text, count = pattern.subn(rf"\g<1>{module}\g<2>", text)
    if count != 1:
        fail(f"{arguments.source} holds {count} instances named {instance}, expected one")

pathlib.Path(arguments.output).write_text(text)
