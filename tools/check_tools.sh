#!/bin/sh
# The synthesis, layout and equivalence tools named in tools.mk must be installed.
set -eu
for tool in gatesyn laypnr eqcheck; do
  command -v "$tool" >/dev/null 2>&1 || { echo "CI: $tool is not installed"; exit 1; }
done
