#!/bin/bash
# Landing checks, run by .ci/run and by hand with `make ci`.
set -uo pipefail
cd "$(dirname "$0")/.."

# Two lanes run side by side, each within its share of the cores: the flow
# lane (placement, equivalence, scan, floorplan targets and the early runs,
# with the partition's route for the top's views) and the function lane
# (model, unit benches, the block bench with its RTL probes, function runs
# of both levels, reset check). Every tool takes its thread count from its
# lane's share, so the lanes never ask for more than CI_CORES between them.
cores=${CI_CORES:-14}
flow_cores=${CI_FLOW_CORES:-$(( (cores + 1) / 2 ))}
function_cores=$(( cores > flow_cores ? cores - flow_cores : 1 ))

# Above three cores the flow lane runs two make jobs, each with half its
# share, so that the partition's early run goes beside its route.
flow_jobs=1
if [ "$flow_cores" -ge 4 ]; then
    flow_jobs=2
fi
flow_threads=$(( flow_cores / flow_jobs ))
reset_threads=$(( function_cores < 2 ? function_cores : 2 ))

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# A step's output goes to its own log, printed whole once both lanes end
step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=passed
    echo "=== $name: $*" > "$logs/$name.log"
    if ! "$@" >> "$logs/$name.log" 2>&1; then
        verdict=FAILED
    fi
    echo "$name $verdict $((SECONDS - start))" > "$logs/$name.result"
    echo "=== $name: $verdict in $((SECONDS - start)) s"
}

flow_lane() {
    step flow make -k -j "$flow_jobs" ci-flow THREADS="$flow_threads" EARLY_CORES="$flow_threads"
}

function_lane() {
    step model python3 -m pytest -q tests/model
    step unit make unit
    step bench-rtl make bench-rtl
    step signoff-port signoff run signoff/udf_port.toml --only lock,design,bench,mutants,coverage \
        -j "$function_cores" --out build/signoff/ci-port
    step signoff-top signoff run signoff/udf_top.toml --only lock,design,bench,mutants,coverage \
        -j "$function_cores" --out build/signoff/ci-top
    step reset make reset-check RESET_THREADS="$reset_threads"
}

echo "ci: $cores cores, flow lane $flow_cores ($flow_jobs jobs of $flow_threads threads), function lane $function_cores"
start=$SECONDS
flow_lane &
flow_pid=$!
function_lane
wait "$flow_pid"

# Logs and verdicts
steps=(model unit bench-rtl signoff-port signoff-top reset flow)
for name in "${steps[@]}"; do
    cat "$logs/$name.log"
    echo
done

passed=0
failed=0
for name in "${steps[@]}"; do
    if [ ! -f "$logs/$name.result" ]; then
        echo "$name FAILED 0" > "$logs/$name.result"
    fi
    read -r _ verdict seconds < "$logs/$name.result"
    echo "=== $name: $verdict in $seconds s"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
test "$failed" -eq 0
