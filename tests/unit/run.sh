#!/usr/bin/env bash
# Unit tests of the reclaim package
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
export TMPDIR=/tmp
export UNIT_WORK=${UNIT_WORK:-$root/build/unit/work}
export UNIT_START=${UNIT_START:-$root/build/stock/compute_tile_reduced/results/asap7/compute_tile_reduced/base}
# SKIP_DB=1 skips the cases that need the reduced start, for quick checks only
export SKIP_DB=${SKIP_DB:-0}
jobs=${UNIT_JOBS:-3}
file_timeout=${UNIT_FILE_TIMEOUT:-900}

# test files and the interpreter of each, longest first
tests=(
    "tclsh reroute_stop.tcl"
    "openroad upsize_steps.tcl"
    "openroad hold_all.tcl"
    "openroad start_repair.tcl"
    "openroad mend.tcl"
    "openroad promote.tcl"
    "tclsh outputs.tcl"
    "tclsh time_budget.tcl"
    "tclsh inputs_spef.tcl"
    "tclsh inputs_liberty.tcl"
    "tclsh inputs_timing.tcl"
    "tclsh replay.tcl"
    "tclsh inputs_database.tcl"
    "tclsh inputs_declarations.tcl"
    "openroad protected_nets.tcl"
    "openroad round.tcl"
    "openroad removal.tcl"
    "openroad footprint_margin.tcl"
    "openroad screen_margin.tcl"
    "openroad repair_order.tcl"
    "openroad vt_targets.tcl"
    "openroad undo_cone.tcl"
    "openroad size_probe.tcl"
    "openroad protect.tcl"
    "openroad replay_masters.tcl"
    "openroad cells.tcl"
    "openroad fingerprint.tcl"
    "openroad buffers.tcl"
    "openroad marker_passes.tcl"
    "openroad marker_blame.tcl"
    "tclsh floors.tcl"
    "tclsh rebase.tcl"
    "tclsh hold_scenes.tcl"
    "tclsh settings.tcl"
    "tclsh vt_batches.tcl"
    "tclsh endpoint_mend.tcl"
    "tclsh budget_shares.tcl"
    "tclsh revert_budget.tcl"
    "tclsh liberty.tcl"
    "tclsh spef.tcl"
    "tclsh changes.tcl"
    "tclsh reroute.tcl"
    "tclsh markers.tcl"
    "tclsh area.tcl"
)

rm -rf "$UNIT_WORK"
mkdir -p "$UNIT_WORK/results"

# Each file runs in its own session, so that a time-out also ends the runs of
# bin/reclaim below it, which sit in process groups of their own.
run_one() {
    local interpreter=$1 file=$2
    local label=${file%.tcl}
    local results=$UNIT_WORK/results/$label
    : > "$results.txt"
    if ! command -v "$interpreter" >/dev/null; then
        echo "FAIL $label: $interpreter is not installed" > "$results.txt"
        echo 127 > "$results.status"
        return
    fi
    local command=(tclsh)
    [ "$interpreter" = openroad ] && command=(openroad -no_init -no_splash -exit)
    UNIT_LABEL=$label UNIT_RESULTS=$results.txt \
        setsid "${command[@]}" "$here/$file" > "$results.log" 2>&1 &
    local session=$!
    echo $session > "$results.session"
    local waited=0
    while kill -0 $session 2>/dev/null; do
        if [ $waited -ge "$file_timeout" ]; then
            pkill -TERM -s $session
            sleep 2
            pkill -KILL -s $session
            wait $session 2>/dev/null
            echo 124 > "$results.status"
            return
        fi
        sleep 1
        waited=$((waited + 1))
    done
    wait $session
    echo $? > "$results.status"
}

stop_all() {
    for path in "$UNIT_WORK"/results/*.session; do
        [ -f "$path" ] && pkill -TERM -s "$(cat "$path")"
    done
    kill $(jobs -p) 2>/dev/null
    exit 1
}

# every test file must be listed, so that none is left out unnoticed
unlisted=()
for path in "$here"/*.tcl; do
    name=$(basename "$path")
    listed=0
    for entry in "${tests[@]}"; do
        [ "${entry#* }" = "$name" ] && listed=1
    done
    [ $listed = 1 ] || unlisted+=("$name")
done

trap stop_all INT TERM

running=0
for entry in "${tests[@]}"; do
    run_one $entry &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# A case listed in misses.tsv is a known failure with its reason (see the
# README's known issues). It is reported as MISS and does not fail the run,
# but a listed case that passes does, so that the list stays true.
misses=$here/misses.tsv
listed_reason() {
    [ -f "$misses" ] && awk -F'\t' -v label="$1" '$1 == label { print $2; found = 1 } END { exit !found }' "$misses"
}

passed=0
failed=0
skipped=0
missed=0
report() {
    local label=${1#* }
    label=${label%%:*}
    label=${label%% *}
    local reason
    case $1 in
        PASS*)
            if reason=$(listed_reason "$label"); then
                echo "FAIL $label: listed as a miss ($reason) but passes"
                failed=$((failed + 1))
            else
                echo "$1"
                passed=$((passed + 1))
            fi ;;
        SKIP*) echo "$1"; skipped=$((skipped + 1)) ;;
        *)
            if reason=$(listed_reason "$label"); then
                echo "MISS $label: listed ($reason): ${1#*: }"
                missed=$((missed + 1))
            else
                echo "$1"
                failed=$((failed + 1))
            fi ;;
    esac
}

for name in "${unlisted[@]}"; do
    report "FAIL ${name%.tcl}: test file is not in the runner's list"
done

for entry in "${tests[@]}"; do
    file=${entry#* }
    label=${file%.tcl}
    results=$UNIT_WORK/results/$label
    status=$(cat "$results.status" 2>/dev/null || echo none)
    cases=0
    ended=0
    while IFS= read -r line; do
        if [[ $line =~ ^(PASS|FAIL)\ [A-Za-z0-9_.]+(:\ .*)?$ ]]; then
            [[ $line == PASS* && $line == *:* ]] && line="FAIL ${line#PASS } (a pass with a reason)"
            report "$line"
            cases=$((cases + 1))
        elif [[ $line =~ ^SKIP\ [A-Za-z0-9_.]+(:\ .*)?$ ]]; then
            if [ "$SKIP_DB" = 1 ]; then
                report "$line"
            else
                report "FAIL ${line#SKIP } (skipped without SKIP_DB=1)"
            fi
            cases=$((cases + 1))
        elif [ "$line" = "END $label" ]; then
            ended=1
        else
            report "FAIL $label: unparsed result line: $line"
        fi
    done < "$results.txt"
    if [ "$status" = 124 ]; then
        report "FAIL $label: timed out after $file_timeout s, see $results.log"
    elif [ $ended = 0 ]; then
        report "FAIL $label: ended early with exit status $status, see $results.log"
    elif [ "$status" != 0 ]; then
        report "FAIL $label: exit status $status, see $results.log"
    elif [ $cases = 0 ]; then
        report "FAIL $label: no test case ran"
    fi
done

[ $missed = 0 ] || echo "$missed listed misses (tests/unit/misses.tsv)"
if [ "$SKIP_DB" = 1 ]; then
    echo "$passed passed, $failed failed, $skipped skipped"
else
    echo "$passed passed, $failed failed"
fi
[ $failed = 0 ] && [ $skipped = 0 -o "$SKIP_DB" = 1 ]
