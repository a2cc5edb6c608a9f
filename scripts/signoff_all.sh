#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off command on each, then the own scripts
set -u
failed=""

# SIGNOFF_RECORD=1 renews runs/signoff.csv from the six IHP runs, after a change that moves their figures
record=""
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record="--record"
fi

run() {
    echo "=== $*"
    "$@" || failed="$failed [$*]"
}

# Release levels: synthesis, and the layout of both IHP levels
run make synth LEVEL=edu_quad
run make synth LEVEL=edu_top
run make synth-sky130
run make quad-finish quad-views
run make top-finish top-gds

# ECO 1 on the routed release top
run make eco-src synth-eco synth-eco-sky130
run make eco-finish

# Compact derivative (release 2.0) from the same patched sources, the partition before its top
run make synth-compact quad_compact-finish quad_compact-views top_compact-finish top_compact-gds

# ECO 2 (release 2.2): metal-only change of the routed compact top
run make eco2-src synth-eco2 synth-eco2-sky130
run make eco2-finish eco2-gds

# Each partition before its tops: their levels check reads its verdict
run signoff run signoff/edu_quad.toml -j 8 $record
run signoff run signoff/edu_top.toml -j 8 $record
run signoff run signoff/edu_top_eco1.toml -j 8 $record
run signoff run signoff/edu_quad_compact.toml -j 8 $record
run signoff run signoff/edu_top_compact.toml -j 8 $record
run signoff run signoff/edu_top_compact_eco2.toml -j 8 $record

# sky130 references, before and after each ECO
run signoff run signoff/edu_top_sky130.toml --only lock,design,bench,size,gatesim -j 8 \
    --out build/signoff/edu_top_sky130.function
run signoff run signoff/edu_top_sky130.toml --early build/synth/sky130/edu_top.v -j 8
run signoff run signoff/edu_top_sky130_eco1.toml --only lock,design,bench,size,gatesim -j 8 \
    --out build/signoff/edu_top_sky130_eco1.function
run signoff run signoff/edu_top_sky130_eco1.toml --early build/eco1/synth/sky130/edu_top.v -j 8
run signoff run signoff/edu_top_sky130_eco2.toml --only lock,design,bench,size,gatesim -j 8 \
    --out build/signoff/edu_top_sky130_eco2.function
run signoff run signoff/edu_top_sky130_eco2.toml --early build/eco2/synth/sky130/edu_top.v -j 8

# What the sign-off command does not measure
run make checks
run make eco-checks
run make compact-checks
run make eco2-checks

if [ -n "$failed" ]; then
    echo "failed:$failed"
    exit 1
fi
echo "every level and script ran without a failure"
