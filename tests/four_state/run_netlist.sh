#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

level=$1
level_netlist=$2
shift 2
partition_netlists=("$@")

build=${FOUR_STATE_BUILD:-build/four_state_netlist}/$level
mkdir -p "$build"
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the cell models cannot be found"
  exit 1
fi
for file in "$level_netlist" "${partition_netlists[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$level: FOUR-STATE FAIL (no netlist $file)"
    exit 1
  fi
done

# FILE LIST
# The netlist takes the place of the RTL. The package stays for the register addresses that the
# testbench reads.
python3 -B tests/scan_shift/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$build/cells" || exit 1
list=$build/$level.f
{
  echo "+define+FOUR_STATE_NETLIST"
  cat "$build/cells/cells.f"
  python3 -c 'import json,sys; print("\n".join(m for macro in json.load(open(sys.argv[1]))["macros"] for m in macro["model"]))' "designs/$level.json" \
    | xargs -r realpath
  realpath rtl/kvc_pkg.sv
  for file in "${partition_netlists[@]}" "$level_netlist" tests/four_state/four_state_tb.sv; do realpath "$file"; done
} > "$list"

# RUN
log=$build/$level.log
tools/sim_four_state.sh "$list" "four_state_${level#kvc_}_tb" > "$log" 2>&1
status=$?
grep -E "^(kvc_|  [^ ]|FOUR-STATE)" "$log"
if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$log"; then
  echo "$level: FOUR-STATE FAIL (netlist $level_netlist, exit $status, log $log)"
  exit 1
fi
echo "$level: FOUR-STATE PASS (netlist $level_netlist)"
