#!/usr/bin/env bash
# Usage: scripts/compare_builds.sh BUILD_A BUILD_B [WORK]
# BUILD_A and BUILD_B are two build/ folders of the same commit.
set -uo pipefail
cd "$(dirname "$0")/.."

first=${1:?first build folder}
second=${2:?second build folder}
work=${3:-build/checks/compare}
mkdir -p "$work"

stages=(
    flow/1_synth.v flow/2_1_floorplan.odb flow/2_2_scan.odb flow/2_3_pdn.odb flow/3_place.odb
    flow/4_cts.odb flow/5_1_grt.odb flow/5_2_route.odb flow/5_3_eco.odb flow/5_4_eco.odb
    flow/6_final.odb flow/6_final.def flow/6_final.v flow/6_final.gds
    flow_eco/1_synth.v flow_eco/eco_patch.tcl flow_eco/eco_route.odb flow_eco/6_final.odb flow_eco/6_final.def
    flow_eco/6_final.gds
)

# A GDS library and each of its cells carry the time they were written, so
# a GDS is compared record by record with those dates left out.
gds_digest() {
    python3 - "$1" <<'PYTHON'
import hashlib, struct, sys
data = open(sys.argv[1], "rb").read()
digest = hashlib.sha256()
offset = 0
while offset + 4 <= len(data):
    length, kind = struct.unpack(">HH", data[offset:offset + 4])
    if length < 4:
        break
    body = data[offset + 4:offset + length]
    if kind in (0x0102, 0x0502):
        body = b""
    digest.update(struct.pack(">H", kind) + body)
    offset += length
print(digest.hexdigest())
PYTHON
}

# STAGE OUTPUTS IN ORDER
# A database that differs is dumped from both builds, and the first object
# that differs is printed.
status=0
first_difference=""
printf '%-26s %-16s %-16s %s\n' output first second verdict
for stage in "${stages[@]}"; do
    a=$first/$stage
    b=$second/$stage
    if [ ! -f "$a" ] || [ ! -f "$b" ]; then
        printf '%-26s %-16s %-16s %s\n' "$stage" "$([ -f "$a" ] && echo present || echo missing)" \
            "$([ -f "$b" ] && echo present || echo missing)" MISSING
        status=1
        continue
    fi
    if [[ $stage == *.gds ]]; then
        sum_a=$(gds_digest "$a" | cut -c1-16)
        sum_b=$(gds_digest "$b" | cut -c1-16)
    else
        sum_a=$(sha256sum "$a" | cut -c1-16)
        sum_b=$(sha256sum "$b" | cut -c1-16)
    fi
    if [ "$sum_a" = "$sum_b" ]; then
        printf '%-26s %-16s %-16s %s\n' "$stage" "$sum_a" "$sum_b" same
        continue
    fi
    printf '%-26s %-16s %-16s %s\n' "$stage" "$sum_a" "$sum_b" DIFFERS
    status=1
    if [ -z "$first_difference" ]; then
        first_difference=$stage
    fi
done

if [ -n "$first_difference" ] && [[ $first_difference == *.odb ]]; then
    for side in first second; do
        db=${!side}/$first_difference
        if ! DUMP_DB=$db DUMP_OUT=$work/$side.txt timeout 900 openroad -threads 4 -no_init -exit scripts/dump_db.tcl \
                > "$work/dump_$side.log" 2>&1; then
            echo "compare_builds: FAIL, no dump of $db (see $work/dump_$side.log)"
            exit 1
        fi
    done
    echo "First output that differs: $first_difference"
    diff "$work/first.txt" "$work/second.txt" > "$work/diff.txt"
    echo "Objects that differ: $(grep -c '^<' "$work/diff.txt") of $(wc -l < "$work/first.txt")"
    echo "First object that differs:"
    grep -m1 '^<' "$work/diff.txt"
    grep -m1 '^>' "$work/diff.txt"
elif [ -n "$first_difference" ]; then
    echo "First output that differs: $first_difference"
    cmp "$first/$first_difference" "$second/$first_difference" | head -1
fi

if [ $status -ne 0 ]; then
    echo "compare_builds: FAIL, the builds differ or are incomplete"
    exit 1
fi
echo "compare_builds: PASS, every stage output is the same"
