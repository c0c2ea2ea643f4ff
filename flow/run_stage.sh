#!/usr/bin/env bash
# Flow stage runner
set -euo pipefail

# Arguments: LEVEL STAGE PREVIOUS "INPUT FILES" ORFS_STEP...

level=$1
stage=$2
previous=$3
inputs=$4
shift 4

: "${FLOW_CORES:?}" "${FLOW_DONT_USE:?}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/flow/$level
stamps=$work/stamps
mkdir -p "$stamps"

# Check the inputs exist
for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "[$level $stage] missing input: $file" >&2
        exit 1
    fi
done

# Hash inputs, settings and the previous stage.
# The previous stage's hash carries every change upstream, so a stage reruns
# exactly when it or anything before it changed.
previous_hash=""
if [ -n "$previous" ]; then
    if [ ! -f "$stamps/$previous.sha" ]; then
        echo "[$level $stage] previous stage $previous has not run" >&2
        exit 1
    fi
    previous_hash=$(cat "$stamps/$previous.sha")
fi
hash=$({
    echo "previous $previous_hash"
    echo "dont_use $FLOW_DONT_USE"
    for file in $(printf '%s\n' $inputs | sort -u); do
        echo "file ${file#$root/} $(sha256sum < "$file" | cut -d' ' -f1)"
    done
} | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs are unchanged
if [ -f "$stamps/$stage.sha" ] && [ "$(cat "$stamps/$stage.sha")" = "$hash" ]; then
    echo "[$level $stage] up to date"
    exit 0
fi

# Run the ORFS steps
rm -f "$stamps/$stage.sha"
echo "[$level $stage] running: $*"
start=$(date +%s)
# The ORFS steps depend on each other in order, so they never run in parallel.
make --no-print-directory -j 1 -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME="$work" \
    RDCH_ROOT="$root" \
    NUM_CORES="$FLOW_CORES" \
    DONT_USE_CELLS="$FLOW_DONT_USE" \
    "$@"
echo "$hash" > "$stamps/$stage.sha"
echo "[$level $stage] done in $(( $(date +%s) - start )) s"
