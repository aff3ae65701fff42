#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FOUR_STATE_BUILD:-build/four_state}
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(kvc_vault kvc_quadrant)
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the cell models of the clock wrappers cannot be found"
  exit 1
fi
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# FILE LISTS
# A file in FOUR_STATE_OVERRIDE takes the place of the RTL file of the same name, so that a
# changed copy of the RTL can be run without touching rtl/.
write_file_list() {
  local level=$1
  local list=$2
  python3 - "designs/$level.json" "${FOUR_STATE_OVERRIDE:-}" > "$list" <<'PYTHON' || return 1
import json
import os
import sys

design = json.load(open(sys.argv[1]))
override = sys.argv[2]
files = [model for macro in design["macros"] for model in macro["model"]] + design["files"]
for name in files:
    replacement = os.path.join(override, os.path.basename(name)) if override else ""
    print(os.path.abspath(replacement if os.path.isfile(replacement) else name))
print(os.path.abspath("tests/four_state/four_state_tb.sv"))
PYTHON
  for cell in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    echo "-v $cell_models/asap7sc7p5t_$cell.v" >> "$list"
  done

  local missing=0
  while read -r entry; do
    if [ ! -f "${entry#-v }" ]; then
      echo "missing: ${entry#-v }"
      missing=1
    fi
  done < "$list"
  return $missing
}

# RUNS
failed=0
for level in "${levels[@]}"; do
  list=$build/$level.f
  log=$build/$level.log
  if ! write_file_list "$level" "$list"; then
    echo "$level: FOUR-STATE FAIL (file list)"
    failed=1
    continue
  fi

  tools/sim_four_state.sh "$list" "four_state_${level#kvc_}_tb" > "$log" 2>&1
  status=$?
  grep -E "^(kvc_|  [^ ]|FOUR-STATE)" "$log"
  if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$log"; then
    echo "$level: FOUR-STATE FAIL (exit $status, log $log)"
    failed=1
  else
    echo "$level: FOUR-STATE PASS"
  fi
done
exit $failed
