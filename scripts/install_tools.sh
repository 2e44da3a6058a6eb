#!/usr/bin/env bash
# tools that the checks use; Debian packages are installed when missing
set -eu

missing=()
for tool in make python3 tclsh; do
    command -v "$tool" >/dev/null || missing+=("$tool")
done
declare -A package=([make]=make [python3]=python3 [tclsh]=tcl)
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update -qq
    for tool in "${missing[@]}"; do
        apt-get install -y -qq "${package[$tool]}"
    done
fi

# the EDA tools come with the machine; without them nothing can be judged
status=0
for tool in signoff verilator yosys openroad iverilog klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
test -d "${FLOW_HOME:-/nonexistent}/platforms/asap7" || { echo "missing OpenROAD-flow-scripts asap7 platform (FLOW_HOME)"; status=1; }
exit $status
