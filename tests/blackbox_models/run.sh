#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${MODELS_BUILD:-build/blackbox_models}
list=$build/blackbox_models.f
log=$build/blackbox_models.log

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the cell models of the clock wrappers cannot be found"
  exit 1
fi
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# FILE LIST
# A file in MODELS_OVERRIDE takes the place of the RTL or model file of the same name, so that a
# changed copy can be run without touching rtl/ or blackbox/.
python3 - designs/kvc_quadrant.json "${MODELS_OVERRIDE:-}" > "$list" <<'PYTHON'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
override = sys.argv[2]
files = [model for macro in design["macros"] for model in macro["model"]] + design["files"]
files += ["blackbox/link_phy_model.sv", "blackbox/tsv_array_model.sv", "tests/blackbox_models/models_tb.sv"]
for name in files:
    replacement = os.path.join(override, os.path.basename(name)) if override else ""
    print(os.path.abspath(replacement if os.path.isfile(replacement) else name))
PYTHON
for cell in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  echo "-v $cell_models/asap7sc7p5t_$cell.v" >> "$list"
done

missing=0
while read -r entry; do
  if [ ! -f "${entry#-v }" ]; then
    echo "missing: ${entry#-v }"
    missing=1
  fi
done < "$list"
if [ $missing -ne 0 ]; then
  echo "MODELS FAIL (file list)"
  exit 1
fi

# RUN
tools/sim_four_state.sh "$list" blackbox_models_tb > "$log" 2>&1
status=$?
grep -E "^(start-up|credit stall|restart|ended|phy|array[0-3]|test|MODELS)|ERROR" "$log" | head -40
if [ $status -ne 0 ] || ! grep -q "^MODELS PASS" "$log"; then
  echo "blackbox models: MODELS FAIL (exit $status, log $log)"
  exit 1
fi
echo "blackbox models: MODELS PASS"
