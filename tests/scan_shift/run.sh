#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

level=$1
level_netlist=$2
shift 2
partition_netlists=("$@")

build=${SCAN_BUILD:-build/scan_shift}/$level
mkdir -p "$build"
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the cell models cannot be found"
  exit 1
fi
for file in "$level_netlist" "${partition_netlists[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$level: SCAN SHIFT FAIL (no netlist $file)"
    exit 1
  fi
done

# The top's registers all run on ck_scan in shift. The partition takes the scan clock on its
# ck_core pin, as it does from the top's clock mux.
case $level in
  kvc_quadrant) scan_clock=ck_scan ;;
  *)            scan_clock=ck_core ;;
esac

# CELL MODELS
python3 -B tests/scan_shift/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$build/cells" || exit 1
macro_models=$(python3 -c 'import json,sys; print(" ".join(m for macro in json.load(open(sys.argv[1]))["macros"] for m in macro["model"]))' "designs/$level.json")

# BROKEN LINK
# With SCAN_BREAK naming a case, a copy of the netlist with one scan input opened is checked.
if [ -n "${SCAN_BREAK:-}" ]; then
  python3 -B tests/scan_shift/break_link.py --case "$SCAN_BREAK" --top "$level" \
    --models "$build"/cells/*.v $macro_models --netlist "$level_netlist" --out "$build/broken.v" || exit 1
  level_netlist=$build/broken.v
fi

# CHAINS
python3 -B tests/scan_shift/scan_chains.py --models "$build"/cells/*.v $macro_models \
  --netlist "$level_netlist" "${partition_netlists[@]}" --top "$level" \
  --clock "$scan_clock" --hold test_mode scan_en \
  --json "$build/chains.json" --testbench "$build/scan_shift_tb.sv" | tee "$build/chains.txt"
traced=$?

# SHIFT
list=$build/scan_shift.f
{
  cat "$build/cells/cells.f"
  for model in $macro_models; do realpath "$model"; done
  for file in "${partition_netlists[@]}" "$level_netlist" "$build/scan_shift_tb.sv"; do realpath "$file"; done
} > "$list"
log=$build/scan_shift.log
tools/sim_four_state.sh "$list" "scan_shift_${level#kvc_}_tb" > "$log" 2>&1
status=$?
grep -E "^(  chain|SCAN SHIFT)" "$log"

if [ $traced -ne 0 ] || [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$log"; then
  echo "$level: SCAN SHIFT FAIL (trace exit $traced, simulation exit $status, log $log)"
  exit 1
fi
echo "$level: SCAN SHIFT PASS ($level_netlist)"
