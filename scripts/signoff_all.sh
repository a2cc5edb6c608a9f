#!/usr/bin/env bash
# Release 5.1's levels from their sources to GDS, the sign-off command on each, then the own scripts
set -u
failed=""

# SIGNOFF_RECORD=1 renews the rows of the IHP runs in runs/signoff.csv, after a change that moves their figures
record=""
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record="--record"
fi

run() {
    echo "=== $*"
    "$@" || failed="$failed [$*]"
}

# Synthesis of both IHP levels and the sky130 reference, and the testbench copy that checks them
run make synth LEVEL=edu_quad
run make synth LEVEL=edu_top
run make synth-sky130
run make eco3-src

# The partition, its sign-off, then its views on sign-off's extraction, then the top, whose levels
# check reads the partition's verdict
run make quad_dense-finish
run signoff run signoff/edu_quad_dense.toml -j 8 $record
run make quad_dense-views top_dense-finish top_dense-gds
run signoff run signoff/edu_top_dense.toml -j 8 $record

# sky130 reference, synthesis only
run signoff run signoff/edu_top_sky130_hs.toml --only lock,design,bench,size,gatesim -j 8 \
    --out build/signoff/edu_top_sky130_hs.function
run signoff run signoff/edu_top_sky130_hs.toml --early build/synth/sky130/edu_top.v -j 8

# What the sign-off command does not measure
run make dense-checks
run make reset-crossings

if [ -n "$failed" ]; then
    echo "failed:$failed"
    exit 1
fi
echo "every level and script ran without a failure"
