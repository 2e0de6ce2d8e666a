#!/bin/bash
# Whole sign-off of both levels and both steppings, then the project's own
# checks. Run by `make signoff` once every level has its GDS.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-6}
# SIGNOFF_ARGS=--record renews runs/signoff.csv; --release applies the
# release bars
read -r -a extra <<< "${SIGNOFF_ARGS:-}"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# The sign-off command, partition first
step signoff-port signoff run signoff/udf_port.toml -j "$cores" "${extra[@]}"
step signoff-top signoff run signoff/udf_top.toml -j "$cores" "${extra[@]}"
step signoff-port-b signoff run signoff/udf_port_b.toml -j "$cores" "${extra[@]}"
step signoff-top-b signoff run signoff/udf_top_b.toml -j "$cores" "${extra[@]}"

# Own checks
step flat-timing make flat-timing
step flat-timing-b make flat-timing-b
step reset make reset-check
step latency make latency-check
step scan-flush make scan-flush
step scan-flush-top make scan-flush-top
step floorplan make check-floorplan
step vt-port python3 scripts/check_vt_share.py build/udf_port/hold/hold.v
step vt-top python3 scripts/check_vt_share.py build/udf_top/hold/hold.v --macro udf_port
step vt-port-b python3 scripts/check_vt_share.py build/udf_port/eco/eco.v
step vt-top-b python3 scripts/check_vt_share.py build/udf_top/eco/eco.v --macro udf_port
step ir-sum python3 scripts/check_ir_sum.py build/signoff/udf_port/report.json build/signoff/udf_top/report.json
step ir-sum-b python3 scripts/check_ir_sum.py build/signoff/udf_port_b/report.json build/signoff/udf_top_b/report.json

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
test "$failed" -eq 0
