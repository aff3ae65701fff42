#!/usr/bin/env bash
# Builds a level's bench with the simulator's Verilator front end and runs one test.
set -euo pipefail

level=$1
plusargs=$2
out=$3

mkdir -p "$out"
files=$(python3 -c 'import json,sys
d = json.load(open(sys.argv[1]))
print(" ".join(d["files"] + d["bench"]["files"]))' "designs/$level.json")
models=$(ls rtl/models/*.sv)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for cell in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  models="$models -v $cells/asap7sc7p5t_$cell.v"
done

poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -O2 -j 4 \
  --x-initial unique --x-assign unique --top-module "${level}_tb" --Mdir "$out/obj" -o bench \
  -Itb -Irtl $models $files > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 2; }

status=0
"$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=0.8 > "$out/run.log" 2>&1 || status=$?
tail -5 "$out/run.log"
exit $status
