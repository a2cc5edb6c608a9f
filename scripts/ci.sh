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

# Sources: the design files and sign-off configurations of the three levels, the testbench copy
# with its failing-patch cases, and the fold of both ECOs into rtl/ against release 2.2's copy
step designs python3 scripts/write_designs.py --check
step configs python3 scripts/write_configs.py --check
step configs-bad make configs-check-bad
step bench-copy make eco3-src eco2-src-bad eco3-src-bad
step fold make fold-compare fold-compare-bad

# Resets under the register port's qualified crossings, and the check failing on release 5.0's port
step reset-crossings make reset-crossings reset-crossings-bad

# Each changed module against release 2.2's at its outputs, and the proof failing on a wrong enable
side_step function-proof make function-proof function-proof-bad

# The ECO 3 testbench on the RTL, with mutants and coverage, at both levels
side_step function-top signoff_step "$out/function-top.txt" signoff/edu_top_dense.toml \
    --only lock,design,bench,mutants,coverage -j 4 --out "$out/so/function-top"
side_step function-quad signoff_step "$out/function-quad.txt" signoff/edu_quad_dense.toml \
    --only lock,design,bench,mutants,coverage -j 4 --out "$out/so/function-quad"

# Synthesis, constraints and equivalence with the RTL
step synth-quad make synth LEVEL=edu_quad
step synth-top make synth LEVEL=edu_top
step sdc-check make sdc-check sdc-check-bad
step equiv make equiv-levels equiv-levels-bad

# The outline tables as the settings write them and the stop on a die over its goal, then the
# partition through placement with its outline, its spares and each bank channel's clusters, its
# equivalence and its early checks
step outline-dense make outline-5.0-check outline-5.0-bad
step quad-dense-place make quad_dense-place
step floorplan-dense make ci-dense-placed
step equiv-placed make equiv-placed
step early-quad-dense signoff_step "$out/early-quad-dense.txt" signoff/edu_quad_dense.toml \
    --early build/quad_dense/3_place/3_place.def -j 8 --out "$out/so/early-quad-dense"

# Top on its synthesized netlist, the partitions as black boxes
step early-top-dense signoff_step "$out/early-top-dense.txt" signoff/edu_top_dense.toml \
    --early build/synth/ihp-sg13g2/edu_top.v -j 8 --out "$out/so/early-top-dense"

# sky130 reference synthesis
step synth-sky130 make synth-sky130
step sdc-sky130 make sdc-check KIT=sky130
side_step early-sky130 signoff_step "$out/early-sky130.txt" signoff/edu_top_sky130_hs.toml \
    --early build/synth/sky130/edu_top.v -j 4 --out "$out/so/early-sky130"
side_step size-sky130 signoff_step "$out/size-sky130.txt" signoff/edu_top_sky130_hs.toml \
    --only lock,design,size,gatesim -j 4 --out "$out/so/size-sky130"

collect_steps

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed in $((SECONDS / 60)) min $((SECONDS % 60)) s"
[ $failed -eq 0 ]
