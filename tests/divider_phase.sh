#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${DIVIDER_BUILD:-build/divider_phase}
mkdir -p "$build"
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the cell models of the clock wrappers cannot be found"
  exit 1
fi
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

# FILE LIST
# A file in DIVIDER_OVERRIDE takes the place of the RTL file of the same name.
list=$build/divider_phase.f
python3 - designs/kvc_quadrant.json "${DIVIDER_OVERRIDE:-}" > "$list" <<'PYTHON' || exit 1
import json
import os
import sys

design = json.load(open(sys.argv[1]))
override = sys.argv[2]
files = [model for macro in design["macros"] for model in macro["model"]] + design["files"]
for name in files:
    replacement = os.path.join(override, os.path.basename(name)) if override else ""
    print(os.path.abspath(replacement if os.path.isfile(replacement) else name))
print(os.path.abspath("tb/divider_phase_tb.sv"))
PYTHON
for cell in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  echo "-v $cell_models/asap7sc7p5t_$cell.v" >> "$list"
done

# RUN
log=$build/divider_phase.log
tools/sim_four_state.sh "$list" divider_phase_tb > "$log" 2>&1
status=$?
grep -E "^(divider|  |DIVIDER)" "$log"
if [ $status -ne 0 ] || ! grep -q "^DIVIDER PHASE PASS" "$log"; then
  echo "divider phase: FAIL (exit $status, log $log)"
  exit 1
fi
