#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source=${1:-.}
work=${2:-build/checks/xcheck}
identifier=${3:-56410100}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "xcheck: FAIL: $*"
    exit 1
}

rm -rf "$work"
mkdir -p "$work"

# SOURCES
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list from design.json"
rtl=()
for file in $files; do
    [ -f "$source/$file" ] || fail "$source/$file is missing"
    rtl+=("$source/$file")
done

# SIMULATION
# The kit's clock-gate model needs -gspecify and the UDP file, or every gated
# register reads X.
if ! timeout 600 iverilog -g2012 -gspecify -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck_tb.vvp" \
        "${rtl[@]}" tests/xcheck_tb.sv "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1; then
    grep -i error "$work/compile.log" | head -20
    fail "the RTL does not compile, see $work/compile.log"
fi
timeout 600 vvp -n "$work/xcheck_tb.vvp" +id=$identifier > "$work/sim.log" 2>&1
status=$?
grep -E '^(ERROR|xcheck:)' "$work/sim.log"
if [ $status -ne 0 ]; then
    fail "the simulation ended with status $status, see $work/sim.log"
fi
if ! grep -q '^XCHECK PASS' "$work/sim.log"; then
    fail "$(grep '^XCHECK' "$work/sim.log" || echo 'no verdict from the simulation'), see $work/sim.log"
fi
echo "xcheck: PASS, control outputs known after both resets"
