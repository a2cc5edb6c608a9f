#!/usr/bin/env bash
# Landing checks, each a step that passes or fails on its own
set -u
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "$out/$name.log"
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 25 "$out/$name.log"
        echo "--- $name FAILED"
    fi
}

signoff_step() {
    # A sign-off run passes here when its verdict is PASS, PARTIAL, or OPEN with every miss listed
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# Sources
step designs python3 scripts/write_designs.py --check
step function-top signoff_step "$out/function-top.txt" signoff/edu_top.toml \
    --only lock,design,bench,mutants,coverage -j 8 --out "$out/so/function-top"
step function-quad signoff_step "$out/function-quad.txt" signoff/edu_quad.toml \
    --only lock,design,bench,mutants,coverage -j 8 --out "$out/so/function-quad"

# Synthesis and constraints
step synth-quad make synth LEVEL=edu_quad
step synth-top make synth LEVEL=edu_top
step sdc-check make sdc-check sdc-check-bad

# Partition through placement, its floorplan targets and equivalence
step quad-place make quad-place
step floorplan make ci-layout
step equiv-placed make equiv-placed
step early-quad signoff_step "$out/early-quad.txt" signoff/edu_quad.toml \
    --early build/quad/3_place/3_place.def -j 8 --out "$out/so/early-quad"

# Top on its synthesized netlist, the partitions as black boxes
step early-top signoff_step "$out/early-top.txt" signoff/edu_top.toml \
    --early build/synth/ihp-sg13g2/edu_top.v -j 8 --out "$out/so/early-top"

# sky130 reference synthesis
step synth-sky130 make synth-sky130
step sdc-sky130 make sdc-check KIT=sky130
step early-sky130 signoff_step "$out/early-sky130.txt" signoff/edu_top_sky130.toml \
    --early build/synth/sky130/edu_top.v -j 8 --out "$out/so/early-sky130"
step size-sky130 signoff_step "$out/size-sky130.txt" signoff/edu_top_sky130.toml \
    --only lock,design,size,gatesim -j 8 --out "$out/so/size-sky130"

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
