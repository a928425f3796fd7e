#!/usr/bin/env bash
# The project's test command: each step runs in turn, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

threads=${TEST_THREADS:-8}
logs=build/test
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED after $((SECONDS - start)) s, last lines of $logs/$name.log:"
        tail -25 "$logs/$name.log" | sed 's/^/   /'
    fi
}

# Specification limits, design description and testbench on the RTL
# They read no built file, so they run beside the steps below and are counted at the end.
(
    start=$SECONDS
    if signoff run signoff/issue_queue.toml -j "$threads" --only lock,design,bench,coverage,mutants \
        --out build/signoff/ci_function > "$logs/signoff_function.log" 2>&1; then
        echo passed > "$logs/signoff_function.status"
    else
        echo failed > "$logs/signoff_function.status"
    fi
    echo $((SECONDS - start)) >> "$logs/signoff_function.status"
) &
function_job=$!

# Synthesis and layout through placement, with the flow's own checks
step flow make ci_flow TOOL_THREADS=4

# The placed netlist against the RTL
step equivalence make equivalence EQ_NETLIST=build/layout/3_place.v EQ_NAME=place EQ_LAYOUT=1

# Constraints and taps on the placed layout
step signoff_early signoff run signoff/issue_queue.toml -j "$threads" --early build/layout/3_place.def --out build/signoff/ci_early

# The project's own checks fail on bad inputs
step floorplan_check_fails make check_floorplan_fails
step vt_share_fails make vt_share_fails

# The reset ECO's new bench runs on the patched copy, and on the released RTL, where each must fail
step reset_bench make reset_bench TOOL_THREADS=4
step reset_bench_1_0 make reset_bench_1_0 TOOL_THREADS=4
step reset_request_race make reset_request_race reset_request_race_fails TOOL_THREADS=4

# The 1.0 GHz grade through placement, on the released layouts whose pins it copies, then its
# constraints and taps
step grade_place make grade_place TOOL_THREADS=4
step signoff_early_1ghz signoff run signoff/issue_queue_1ghz.toml -j "$threads" --early build/grade_1ghz/layout/3_place.def --out build/signoff/ci_early_1ghz

echo "== signoff_function"
wait "$function_job"
if [ "$(head -1 "$logs/signoff_function.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
    echo "   passed in $(tail -1 "$logs/signoff_function.status") s"
else
    failed=$((failed + 1))
    failures+=(signoff_function)
    echo "   FAILED, last lines of $logs/signoff_function.log:"
    tail -25 "$logs/signoff_function.log" | sed 's/^/   /'
fi

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
