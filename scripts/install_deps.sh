#!/bin/bash
# Installs the Debian packages that the checks use and confirms the machine's own tools.
set -euo pipefail

packages=(make python3 tcl)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# Machine tools: not installable from a registry, so a missing one stops the run.
for tool in signoff verilator openroad klayout yosys yosys-abc sby; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done
