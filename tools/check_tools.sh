#!/bin/sh
# The synthesis and layout tools named in tools.mk must be installed.
set -eu
for tool in gatesyn laypnr; do
  command -v "$tool" >/dev/null 2>&1 || { echo "CI: $tool is not installed"; exit 1; }
done
