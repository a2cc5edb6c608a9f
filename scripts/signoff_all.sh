#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off command on each, then the own scripts
set -u
failed=""

# SIGNOFF_RECORD=1 renews runs/signoff.csv from the two IHP runs, after a change that moves their figures
record=""
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record="--record"
fi

run() {
    echo "=== $*"
    "$@" || failed="$failed [$*]"
}

# Layout of both IHP levels and the sky130 reference synthesis
run make synth LEVEL=edu_quad
run make synth LEVEL=edu_top
run make synth-sky130
run make quad-finish quad-views
run make top-finish top-gds

# The partition first: the top's levels check reads its verdict
run signoff run signoff/edu_quad.toml -j 8 $record
run signoff run signoff/edu_top.toml -j 8 $record
run signoff run signoff/edu_top_sky130.toml --only lock,design,bench,size,gatesim -j 8 \
    --out build/signoff/edu_top_sky130.function
run signoff run signoff/edu_top_sky130.toml --early build/synth/sky130/edu_top.v -j 8

# What the sign-off command does not measure
run make checks

if [ -n "$failed" ]; then
    echo "failed:$failed"
    exit 1
fi
echo "every level and script ran without a failure"
