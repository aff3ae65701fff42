#!/usr/bin/env bash
set -euo pipefail

file_list=$1
top=$2
seed=${3:-1}

# Registers start unknown. The cell models' timing checks are off, as for an RTL run.
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify --timescale 1ns/1ps \
  --threads 4 --build-threads 4
