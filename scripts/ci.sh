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
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "$out/$name.log"
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 25 "$out/$name.log"
        echo "--- $name FAILED in $((SECONDS - start)) s"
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

# The long sign-off runs (bench, mutants, coverage, gate-level runs) read only what the steps before
# them built, so each starts beside the later steps with four threads, three at a time at most, and
# is judged at the end like any other step.
started=""

side_step() {
    local name=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        wait -n
    done
    echo "=== $name (started beside the next steps)"
    (
        begin=$(date +%s)
        if "$@" > "$out/$name.log" 2>&1; then result=passed; else result=FAILED; fi
        echo "$result $(( $(date +%s) - begin ))" > "$out/$name.result"
    ) &
    started="$started $name"
}

collect_steps() {
    local name result seconds
    wait
    for name in $started; do
        result=FAILED
        seconds="?"
        [ -s "$out/$name.result" ] && read -r result seconds < "$out/$name.result"
        if [ "$result" = passed ]; then
            passed=$((passed + 1))
            tail -n 3 "$out/$name.log"
        else
            failed=$((failed + 1))
            failures="$failures $name"
            tail -n 25 "$out/$name.log"
        fi
        echo "--- $name $result in $seconds s (beside the others)"
    done
}

# Sources
step designs python3 scripts/write_designs.py --check
side_step function-top signoff_step "$out/function-top.txt" signoff/edu_top.toml \
    --only lock,design,bench,mutants,coverage -j 4 --out "$out/so/function-top"
side_step function-quad signoff_step "$out/function-quad.txt" signoff/edu_quad.toml \
    --only lock,design,bench,mutants,coverage -j 4 --out "$out/so/function-quad"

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
side_step early-sky130 signoff_step "$out/early-sky130.txt" signoff/edu_top_sky130.toml \
    --early build/synth/sky130/edu_top.v -j 4 --out "$out/so/early-sky130"
side_step size-sky130 signoff_step "$out/size-sky130.txt" signoff/edu_top_sky130.toml \
    --only lock,design,size,gatesim -j 4 --out "$out/so/size-sky130"

# ECO 1 on the patched copy of the sources
step eco-src make eco-src
side_step function-eco signoff_step "$out/function-eco.txt" signoff/edu_top_eco1.toml \
    --only lock,design,bench,mutants,coverage -j 4 --out "$out/so/function-eco"
step synth-eco make synth-eco
step early-eco signoff_step "$out/early-eco.txt" signoff/edu_top_eco1.toml \
    --early build/eco1/synth/ihp-sg13g2/edu_top.v -j 8 --out "$out/so/early-eco"

# Compact derivative (release 2.0): its partition at 65% through placement, then both levels
step synth-compact make synth-compact
step quad-compact-place make quad_compact-place
step floorplan-compact make ci-layout-compact
step eco-ready-compact make ci-eco-ready
step equiv-placed-compact make equiv-placed PLACED_LEVEL=quad_compact
step early-quad-compact signoff_step "$out/early-quad-compact.txt" signoff/edu_quad_compact.toml \
    --early build/quad_compact/3_place/3_place.def -j 8 --out "$out/so/early-quad-compact"
step early-top-compact signoff_step "$out/early-top-compact.txt" signoff/edu_top_compact.toml \
    --early build/eco1/synth/ihp-sg13g2/edu_top.v -j 8 --out "$out/so/early-top-compact"

# sky130 reference synthesis of the patched sources
step synth-sky130-eco make synth-eco-sky130
side_step early-sky130-eco signoff_step "$out/early-sky130-eco.txt" signoff/edu_top_sky130_eco1.toml \
    --early build/eco1/synth/sky130/edu_top.v -j 4 --out "$out/so/early-sky130-eco"
side_step size-sky130-eco signoff_step "$out/size-sky130-eco.txt" signoff/edu_top_sky130_eco1.toml \
    --only lock,design,size,gatesim -j 4 --out "$out/so/size-sky130-eco"

# ECO 2 on its own copy of the sources: the patched top and the sky130 reference, each with its early check
step eco2-src make eco2-src eco2-src-bad
step synth-eco2 make synth-eco2
step early-top-compact-eco2 signoff_step "$out/early-top-compact-eco2.txt" signoff/edu_top_compact_eco2.toml \
    --early build/eco2/synth/ihp-sg13g2/edu_top.v -j 8 --out "$out/so/early-top-compact-eco2"
step synth-sky130-eco2 make synth-eco2-sky130
side_step early-sky130-eco2 signoff_step "$out/early-sky130-eco2.txt" signoff/edu_top_sky130_eco2.toml \
    --early build/eco2/synth/sky130/edu_top.v -j 4 --out "$out/so/early-sky130-eco2"

# ECO 2 testbench on its copy, with mutants and coverage
side_step function-eco2 signoff_step "$out/function-eco2.txt" signoff/edu_top_compact_eco2.toml \
    --only lock,design,bench,mutants,coverage -j 4 --out "$out/so/function-eco2"

collect_steps

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed in $((SECONDS / 60)) min $((SECONDS % 60)) s"
[ $failed -eq 0 ]
