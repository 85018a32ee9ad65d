#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-}
spef=${2:-}
work=${3:-build/checks/reset_race}
start_ps=${RACE_START_PS:--3000}
end_ps=${RACE_END_PS:-4000}
step_ps=${RACE_STEP_PS:-5}
jobs=${RACE_JOBS:-4}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "reset-race: FAIL: $*"
    exit 1
}

[ -n "$database" ] && [ -f "$database" ] || fail "no database found (${database:-none given})"
[ -n "$spef" ] && [ -f "$spef" ] || fail "no extraction found (${spef:-none given})"
rm -rf "$work"
mkdir -p "$work"

# NETLIST AND DELAYS
if ! RACE_DB=$database RACE_SPEF=$spef RACE_WORK=$work timeout 900 openroad -threads 4 -no_init -exit \
        scripts/reset_race.tcl > "$work/sdf.log" 2>&1; then
    fail "no netlist or SDF from $database, see $work/sdf.log"
fi
grep -q 'IOPATH' "$work/netlist.sdf" 2>/dev/null || fail "the SDF holds no cell delay, see $work/sdf.log"
python3 scripts/reset_race_probes.py "$work/netlist.v" "$work/probes.svh" || fail "no probes in the netlist"
python3 scripts/reset_race_netlist.py "$work/netlist.v" "$work/netlist.sdf" "$cells/sg13g2_stdcell.v" \
    "$work/delayed.v" || fail "no delayed netlist"

# SIMULATION
# Each sweep is cut into windows that run side by side.
if ! timeout 600 iverilog -g2012 -gspecify -s reset_race_tb -I "$work" -o "$work/reset_race_tb.vvp" \
        tests/reset_race_tb.sv "$work/delayed.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1; then
    grep -i error "$work/compile.log" | head -20
    fail "the netlist does not compile, see $work/compile.log"
fi
steps=$(( (end_ps - start_ps) / step_ps + 1 ))
per_job=$(( (steps + jobs - 1) / jobs ))
logs=()
for direction in config status; do
    for ((job = 0; job < jobs; job++)); do
        first=$(( start_ps + job * per_job * step_ps ))
        last=$(( first + (per_job - 1) * step_ps ))
        [ $last -gt $end_ps ] && last=$end_ps
        log="$work/${direction}_$job.log"
        logs+=("$log")
        timeout 3600 vvp -n "$work/reset_race_tb.vvp" +direction=$direction +start_ps=$first +end_ps=$last \
            +step_ps=$step_ps > "$log" 2>&1 &
    done
done
wait
status=0
for log in "${logs[@]}"; do
    grep -E '^RESET RACE' "$log" || echo "$log: no verdict"
    grep -q '^RESET RACE PASS' "$log" || status=1
done
grep -h '^FAIL' "${logs[@]}" | head -10
[ $status -eq 0 ] || fail "a reset assertion gave the far side a value that was never transferred, see $work"
echo "reset-race: PASS, both transfers keep a complete snapshot or the reset values at every swept assertion"
