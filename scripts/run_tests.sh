#!/usr/bin/env bash
# The project's test command: independent lanes of steps run side by side, and the summary line counts the steps.
set -u
cd "$(dirname "$0")/.."

cores=${TEST_CORES:-$(nproc)}
threads=${TEST_THREADS:-4}
logs=build/test
mkdir -p "$logs"
rm -f "$logs"/*.status

# Each step writes its log and a status file with its result, its time and its start.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name started at $start s"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "passed $((SECONDS - start)) $start" > "$logs/$name.status"
        echo "== $name passed in $((SECONDS - start)) s"
    else
        echo "failed $((SECONDS - start)) $start" > "$logs/$name.status"
        echo "== $name FAILED after $((SECONDS - start)) s"
    fi
}

# Job shares
# The flow lane takes TEST_THREADS, and so does the frozen layout's early run beside it. The
# sign-off command's RTL checks go in three runs because one run builds its simulation models
# one after another, some eight minutes each on one core. The mutants' runs start only once
# their model is built, when the early run and the bench lane are done, so their share leaves
# those two out.
bench_jobs=2
coverage_jobs=2
mutant_jobs=$((cores - threads - bench_jobs - coverage_jobs))
[ "$mutant_jobs" -ge 1 ] || mutant_jobs=1

# The patched copies of the reset, port-reset and edge ECOs, which several lanes read, made once first
step reset_sources make reset_sources port_edge_sources

# Specification limits, design description and testbench on the RTL
# They read no built file: the netlist and layout folders point at an empty one, so that
# layouts that the flow lane writes meanwhile are never read half-written.
no_build=build/signoff/ci_none
mkdir -p "$no_build"
function_run() {
    signoff run signoff/issue_queue.toml -j "$1" --only "$2" --out "build/signoff/ci_$3" \
        -D synth_dir="$no_build" -D layout_dir="$no_build"
}
step signoff_bench function_run "$bench_jobs" lock,design,bench bench &
step signoff_coverage function_run "$coverage_jobs" coverage coverage &
step signoff_mutants function_run "$mutant_jobs" mutants mutants &

# Flow lane
# Every step here that make runs reads the frozen layout's stamps, whose script is not safe
# to run twice at once on one stamp, so they stay in one lane.
(
    # Synthesis and layout through placement, with the flow's own checks
    step flow make ci_flow TOOL_THREADS="$threads"

    # Constraints and taps on the placed layout
    step signoff_early signoff run signoff/issue_queue.toml -j "$threads" --early build/layout/3_place.def \
        --out build/signoff/ci_early &

    # The placed netlist against the RTL
    step equivalence make equivalence EQ_NETLIST=build/layout/3_place.v EQ_NAME=place EQ_LAYOUT=1 TOOL_THREADS="$threads"

    step floorplan_check_fails make check_floorplan_fails

    # The 1.0 GHz grade through placement, on the released layouts whose pins it copies, then
    # its constraints and taps
    step grade_place make grade_place TOOL_THREADS="$threads"
    step signoff_early_1ghz signoff run signoff/issue_queue_1ghz.toml -j "$threads" \
        --early build/grade_1ghz/layout/3_place.def --out build/signoff/ci_early_1ghz
    wait
) &

# Bench lane
(
    # The project's own checks fail on bad inputs
    step vt_share_fails make vt_share_fails
    step released_md5_fails make released_md5_fails

    # The reset ECO's new bench runs on the patched copy, and on the released RTL, where each must fail
    step reset_bench make reset_bench TOOL_THREADS=2
    step reset_bench_1_0 make reset_bench_1_0 TOOL_THREADS=2
    step reset_request_race make reset_request_race reset_request_race_fails TOOL_THREADS=2

    # The port-reset ECO's bench runs, on its patched copy and on the 1.1 RTL, the earlier runs on
    # its patched copy, and its unit bench
    step port_reset_bench make port_reset_bench port_reset_bench_1_1 port_reset_bench_kept TOOL_THREADS=2
    step port_reset_unit make port_reset_unit port_reset_unit_fails TOOL_THREADS=2
) &

# Edge ECO lane
(
    # The 1.4 bench runs on its patched copy and on the 1.3 RTL, where each must fail, and the
    # earlier runs on the 1.4 copy
    step port_edge_bench make port_edge_bench port_edge_bench_1_3 port_edge_bench_kept TOOL_THREADS=2

    # The unit bench of the register file and the AXI side, on 1.4 and on the RTL where each of
    # its races must fail, and the reset edges in gates with delays, on 1.4 and on 1.3
    step port_edge_unit make port_edge_race port_edge_unit port_edge_unit_1_3 TOOL_THREADS=2
) &

wait

# Summary
# A step with no status file did not run to its end, and counts as failed.
order=(reset_sources flow signoff_early equivalence floorplan_check_fails grade_place signoff_early_1ghz
    vt_share_fails released_md5_fails reset_bench reset_bench_1_0 reset_request_race port_reset_bench
    port_reset_unit port_edge_bench port_edge_unit signoff_bench signoff_coverage signoff_mutants)
passed=0
failed=0
failures=()
echo
for name in "${order[@]}"; do
    result=missing
    seconds=-
    start=-
    [ -f "$logs/$name.status" ] && read -r result seconds start < "$logs/$name.status"
    printf '%-24s %-7s %5s s from %5s s\n' "$name" "$result" "$seconds" "$start"
    if [ "$result" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

for name in ${failures[@]+"${failures[@]}"}; do
    echo
    echo "== $name FAILED, last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log" 2>/dev/null | sed 's/^/   /'
done

echo
echo "all steps in $SECONDS s on $cores cores"
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
