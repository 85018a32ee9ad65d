#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-}
work=${2:-build/checks/targets}

if [ -z "$database" ] || [ ! -f "$database" ]; then
    echo "FAIL: no database found (${database:-none given})"
    echo "targets: FAIL, nothing to check"
    exit 1
fi
mkdir -p "$work"

# Runs one check script, prints its result lines and passes only on its
# closing verdict
check() {
    local name=$1
    local log=$work/$name.log
    timeout 900 openroad -threads 4 -no_init -exit "scripts/$name.tcl" > "$log" 2>&1
    local result=$?
    grep -E '^(Core|Pass-through|Parasitics|Clock|SRAM|Port|Padding|Delay|Cell area|Report|Power|Setup|Hold|FAIL|check_)' "$log"
    if ! grep -q "^$name: " "$log"; then
        tail -5 "$log"
        echo "FAIL: $name did not finish (status $result)"
    elif [ $result -ne 0 ] && grep -q "^$name: .* meets" "$log"; then
        echo "FAIL: $name ended with status $result after its verdict"
    fi
    [ $result -eq 0 ] && grep -q "^$name: .* meets" "$log"
}

# CHECKS
# Utilization, aspect ratio and pin edges are checked with the rest of the
# floorplan.
# A routed block is read with its extraction: TARGETS_SPEF_SLOW and
# TARGETS_SPEF_TYP name the slow and typical SPEF. Power and slack come from
# sign-off's report on the same database, TARGETS_REPORT.
report=${TARGETS_REPORT:-build/signoff/volume_assembler/report.json}
status=0
CHECK_DB=$database check check_floorplan || status=1
TARGETS_DB=$database TARGETS_CORNER=slow TARGETS_SPEF=${TARGETS_SPEF_SLOW:-} check check_targets || status=1
mv "$work/check_targets.log" "$work/check_targets_slow.log"
TARGETS_DB=$database TARGETS_CORNER=typ TARGETS_SPEF=${TARGETS_SPEF_TYP:-} check check_targets || status=1
mv "$work/check_targets.log" "$work/check_targets_typ.log"
TARGETS_DB=$database TARGETS_REPORT=$report check check_figures || status=1

if [ $status -ne 0 ]; then
    echo "targets: FAIL on $database, see $work"
    exit 1
fi
echo "targets: PASS on $database"
