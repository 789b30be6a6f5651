#!/bin/sh
# The synthesis, layout, simulation and equivalence tools that the project calls must be installed.
set -eu
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" >/dev/null 2>&1 || { echo "CI: $tool is not installed"; exit 1; }
done
