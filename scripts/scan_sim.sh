#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-}
work=${2:-build/checks/scan_sim}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "scan-sim: FAIL: $*"
    exit 1
}

if [ -z "$database" ] || [ ! -f "$database" ]; then
    fail "no database found (${database:-none given})"
fi
rm -rf "$work"
mkdir -p "$work"

# NETLIST AND CHAIN LENGTHS
if ! SCAN_DB=$database SCAN_WORK=$work timeout 600 openroad -threads 4 -no_init -exit scripts/scan_netlist.tcl \
        > "$work/netlist.log" 2>&1; then
    grep FAIL "$work/netlist.log"
    fail "no netlist or chain lengths from $database, see $work/netlist.log"
fi
grep '^Scan chain' "$work/netlist.log"

# CELL MODELS
# Every flop output gets a 10 ps delay. In a zero-delay simulation a flop
# behind a clock gate or clock buffer can otherwise take its neighbour's new
# value in the same time step.
sed -E 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.01 (\1, \2);/' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
grep -q 'buf #0.01 (Q,' "$work/sg13g2_stdcell.v" || fail "no flop output found to delay in $cells/sg13g2_stdcell.v"

# SIMULATION
if ! timeout 600 iverilog -g2012 -gspecify -DFUNCTIONAL -s scan_tb -o "$work/scan_tb.vvp" \
        tests/scan_tb.sv "$work/netlist.v" "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1; then
    grep -i error "$work/compile.log" | head -20
    fail "the netlist does not compile, see $work/compile.log"
fi
timeout 1800 vvp -n "$work/scan_tb.vvp" $(cat "$work/chain_lengths") > "$work/sim.log" 2>&1
status=$?
grep '^chain' "$work/sim.log"
if [ $status -ne 0 ]; then
    fail "the simulation ended with status $status, see $work/sim.log"
fi
if ! grep -q '^SCAN PASS' "$work/sim.log"; then
    fail "$(grep '^SCAN' "$work/sim.log" || echo 'no verdict from the simulation')"
fi
echo "scan-sim: PASS, 8 chains shift the pattern on $database"
