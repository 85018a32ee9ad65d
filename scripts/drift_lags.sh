#!/usr/bin/env bash
# Lag sweep of the drift estimate (tests/drift_lags_tb.sv) on the RTL under
# SOURCE (default: this checkout), with the kit's cell and SRAM models.
# Passes only on the bench's BENCH PASS line.
set -uo pipefail
cd "$(dirname "$0")/.."

source=${1:-.}
work=${2:-build/checks/drift_lags}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "drift-lags: FAIL: $*"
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
for file in tests/drift_lags_tb.sv tests/drift_lags.svh tests/cases/frame_a.hex; do
    [ -f "$file" ] || fail "$file is missing"
done

# SIMULATION
# The kit's clock-gate model needs -gspecify and the UDP file, or every gated
# register reads X.
if ! timeout 600 iverilog -g2012 -gspecify -DFUNCTIONAL -s drift_lags_tb -I tests -o "$work/drift_lags_tb.vvp" \
        "${rtl[@]}" tests/drift_lags_tb.sv "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1; then
    grep -i error "$work/compile.log" | head -20
    fail "the RTL does not compile, see $work/compile.log"
fi
timeout 1200 vvp -n "$work/drift_lags_tb.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(ERROR|test |BENCH)' "$work/sim.log"
if [ $status -ne 0 ]; then
    fail "the simulation ended with status $status, see $work/sim.log"
fi
# The verdict is the last BENCH line, and no ERROR line may stand anywhere.
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$work/sim.log" | tail -n 1)
if [ "$verdict" != "BENCH PASS" ] || grep -q '^ERROR' "$work/sim.log"; then
    fail "verdict '${verdict:-none}', $(grep -c '^ERROR' "$work/sim.log") ERROR lines, see $work/sim.log"
fi
echo "drift-lags: PASS, all 33 lags from -16 to +16 read back in DRIFT"
