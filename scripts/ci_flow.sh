#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

flow=build/flow
status=0

fail() {
    echo "ci_flow: $*"
    status=1
}

# FLOW
# Each stage stops on its own errors: a macro outside the core or on another
# macro, an illegal placement, or a supply pin that the grid does not reach.
make synth floorplan scan pdn place

# CONSTRAINTS
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $flow/logs/3_place.log; then
    fail "a constraint in constraints/func.sdc matches nothing"
fi
if [ ! -f $flow/reports/3_check_setup.rpt ]; then
    fail "check_setup report is missing"
elif [ -s $flow/reports/3_check_setup.rpt ]; then
    cat $flow/reports/3_check_setup.rpt
    fail "check_setup found unconstrained or unclocked endpoints"
fi

# SIGN-OFF, EARLY
if ! signoff run signoff/volume_assembler.toml --early $flow/3_place.odb --out build/signoff_early; then
    fail "signoff --early failed"
fi

# FLOORPLAN AND SCAN TARGETS
if ! make check-floorplan; then
    fail "check_floorplan failed"
fi

exit $status
