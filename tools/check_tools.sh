#!/usr/bin/env bash
# The design tools that the flow calls come with the machine; a missing one fails CI here.
set -euo pipefail
for command in gatesyn laypnr poppy eqcheck openroad signoff sby yosys yosys-abc z3 sha256sum python3; do
  command -v "$command" > /dev/null || { echo "missing: $command"; exit 1; }
done
