#!/usr/bin/env bash
# Hand-off on incomplete results
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=${1:?work folder}
results=${2:?partition results folder}
case $results in
    /*) ;;
    *) results=$root/$results ;;
esac
rm -rf "$work"
mkdir -p "$work/empty" "$work/thin"

# $1 case, $2 results folder, $3 pattern that the failure line must match
must_fail() {
    echo "handoff-bad: $1"
    if make --no-print-directory handoff-rdch_group HANDOFF_GROUP_RESULTS="$2" HANDOFF_OUT="$work/out_$1" \
        > "$work/$1.log" 2>&1; then
        cat "$work/$1.log"
        echo "handoff-bad: $1 passed"
        exit 1
    fi
    cat "$work/$1.log"
    if ! grep -Eq "^handoff: FAIL rdch_group: .*$3" "$work/$1.log"; then
        echo "handoff-bad: $1 failed for another reason"
        exit 1
    fi
    echo "handoff-bad: $1 failed as it must"
}

# Point the partition at an empty results folder
must_fail empty_results "$work/empty" "rdch_group result 6_final.gds is missing"

# Give it the real results with an empty SPEF
for name in 6_final.gds 6_final.odb 6_final.v; do
    ln -s "$results/$name" "$work/thin/$name"
done
: > "$work/thin/6_final.spef"
must_fail empty_spef "$work/thin" "rdch_group result 6_final.spef is empty"

echo "handoff-bad: the hand-off stopped on both, as it must"
