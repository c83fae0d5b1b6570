#!/usr/bin/env bash
# CI parts side by side, one log each under build/ci
set -u
cd "$(dirname "$0")/.."

flow_threads=${1:-8}
signoff_jobs=${2:-6}
check_threads=${3:-2}
logs=build/ci
tail_lines=40

parts=(model-test reset-check reset-check-fault packer-bounds packer-bounds-fault release-run-fault bench-revisions b1-bench-fault bench
       synth floorplan place
       check-floorplan check-floorplan-faults check-placed check-placed-faults scan-sim-placed early)

rm -rf "$logs"
mkdir -p "$logs"
start=$SECONDS
echo "load average at the start: $(cut -d ' ' -f 1-3 /proc/loadavg)"

clock() {
    printf "%d:%02d" $(($1 / 60)) $(($1 % 60))
}

# One make target, its log and a result line: status, start and length in seconds
part() {
    local name=$1
    shift
    local begin=$SECONDS
    echo "[$(clock $((begin - start)))] start $name"
    make --no-print-directory "$@" > "$logs/$name.log" 2>&1
    local status=$?
    local length=$((SECONDS - begin))
    echo "$status $((begin - start)) $length" > "$logs/$name.result"
    echo "[$(clock $((SECONDS - start)))] $([ $status -eq 0 ] && echo pass || echo FAIL) $name after $(clock $length)"
    return $status
}

# Each lane gets a process group of its own, so that an interrupt can stop
# the tools under it as well.
set -m
lanes=()
stop() {
    for lane in "${lanes[@]}"; do
        kill -TERM -- "-$lane" 2>/dev/null
    done
    exit 130
}
trap stop INT TERM

# Source checks, one after another
{
    part model-test model-test
    part reset-check reset-check
    part reset-check-fault reset-check-fault
    part packer-bounds packer-bounds
    part packer-bounds-fault packer-bounds-fault
    part release-run-fault release-run-fault
    part bench-revisions bench-revisions THREADS="$check_threads"
    part b1-bench-fault b1-bench-fault
} &
lanes+=($!)

# Sign-off groups that need only the sources
part bench bench THREADS="$signoff_jobs" &
lanes+=($!)

# Flow through placement, a part for each stage, then the checks on its
# database. The checks name place as a prerequisite, and -o keeps them from
# starting the flow again. The scan simulation and its fault case take two
# to four minutes each in Icarus, so they share one make at -j 2, which
# writes the netlist once.
{
    if part synth synth THREADS="$flow_threads" &&
        part floorplan floorplan THREADS="$flow_threads" &&
        part place place THREADS="$flow_threads"; then
        part check-floorplan -o place check-floorplan &
        part check-floorplan-faults -o place check-floorplan-faults &
        part check-placed -o place check-placed THREADS="$check_threads" &
        part check-placed-faults -o place check-placed-faults THREADS="$check_threads" &
        part scan-sim-placed -j 2 --output-sync=target -o place scan-sim-placed &
        part early -o place early THREADS="$signoff_jobs" &
        wait
    fi
} &
lanes+=($!)

wait
set +m

# Summary
total=$((SECONDS - start))
failed=()
echo
echo "CI parts (logs in $logs)"
printf "%-24s %-8s %7s %7s\n" part result start time
for name in "${parts[@]}"; do
    if [ -f "$logs/$name.result" ]; then
        read -r status offset length < "$logs/$name.result"
        result=$([ "$status" -eq 0 ] && echo pass || echo FAIL)
        printf "%-24s %-8s %7s %7s\n" "$name" "$result" "$(clock "$offset")" "$(clock "$length")"
        [ "$status" -eq 0 ] || failed+=("$name")
    else
        printf "%-24s %-8s %7s %7s\n" "$name" "not run" - -
        failed+=("$name")
    fi
done
echo "total $(clock $total)"
echo "load average at the end: $(cut -d ' ' -f 1-3 /proc/loadavg)"

for name in "${failed[@]}"; do
    if [ -f "$logs/$name.log" ]; then
        echo
        echo "---- last $tail_lines lines of $logs/$name.log"
        tail -n "$tail_lines" "$logs/$name.log"
    fi
done

if [ ${#failed[@]} -ne 0 ]; then
    echo
    echo "CI FAIL: ${failed[*]}"
    exit 1
fi
echo "CI PASS"
