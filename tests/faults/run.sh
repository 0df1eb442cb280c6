#!/usr/bin/env bash
# Plants each fault of the table in a copy of the project and runs its check
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
table=${FAULTS_TABLE:-$here/table.tsv}
work=$root/build/faults
export TMPDIR=/tmp
unit_file_timeout=${UNIT_FILE_TIMEOUT:-300}
unit_timeout=${FAULTS_UNIT_TIMEOUT:-1200}
signoff_timeout=${FAULTS_SIGNOFF_TIMEOUT:-900}

if ! rows=$(tclsh "$here/plant.tcl" rows "$table"); then
    echo "0 passed, 1 failed"
    exit 1
fi
if [ -z "$rows" ]; then
    echo "faults: $table has no rows"
    echo "0 passed, 1 failed"
    exit 1
fi

# files of the copies
# FAULTS_UNTRACKED=1 adds files that are not yet committed, for a run before
# the commit. CI copies exactly what is committed.
mkdir -p "$work"
list=$work/files.txt
listing=(git -C "$root" ls-files)
[ "${FAULTS_UNTRACKED:-0}" = 1 ] && listing+=(--cached --others --exclude-standard)
if ! "${listing[@]}" > "$list.all"; then
    echo "faults: git ls-files failed in $root"
    echo "0 passed, 1 failed"
    exit 1
fi
while IFS= read -r path; do
    [ -f "$root/$path" ] && [ "${path%%/*}" != build ] && echo "$path"
done < "$list.all" > "$list"

# A copy reads the start database and the platform through a relative build
# link, so that nothing it writes lands in the real checkout.
make_copy() {
    local tree=$1
    rm -rf "$tree"
    mkdir -p "$tree"
    tar -C "$root" -cf - --no-recursion -T "$list" | tar -C "$tree" -xf - || return 1
    ln -s "$(realpath --relative-to="$(realpath "$tree")" "$(realpath "$root/build")")" "$tree/build"
}

# checks
# Each sets outcome (pass, fail, unbuilt or error) and detail. A fail names
# the test cases or signoff items that failed.

parse_unit_lines() {
    local results=$1 label=$2 status=$3
    local cases=0 ended=0 failed=() skipped=0 unparsed=""
    passed_cases=()
    while IFS= read -r line; do
        if [[ $line =~ ^PASS\ ([A-Za-z0-9_]+\.[A-Za-z0-9_.]+)$ ]]; then
            passed_cases+=("${BASH_REMATCH[1]}")
            cases=$((cases + 1))
        elif [[ $line =~ ^FAIL\ ([A-Za-z0-9_]+\.[A-Za-z0-9_.]+) ]]; then
            failed+=("${BASH_REMATCH[1]}")
            cases=$((cases + 1))
        elif [[ $line =~ ^SKIP\  ]]; then
            skipped=$((skipped + 1))
            cases=$((cases + 1))
        elif [ -z "$label" ] && [[ $line =~ ^NOT\ RUN\ [A-Za-z0-9_]+:\  ]]; then
            :
        elif [ -n "$label" ] && [ "$line" = "END $label" ]; then
            ended=1
        elif [ -z "$label" ] && [[ $line =~ ^FAIL\ [A-Za-z0-9_]+:\  ]]; then
            unparsed="$line"
        elif [ -z "$label" ] && [[ $line =~ ^[0-9]+\ passed,\ [0-9]+\ failed ]]; then
            ended=1
        else
            [ -z "$unparsed" ] && unparsed="unparsed line: $line"
        fi
    done < "$results"
    failed_cases=("${failed[@]}")
    if [ ${#failed[@]} -gt 0 ]; then
        outcome=fail
        detail="${failed[*]:0:4}"
        [ ${#failed[@]} -gt 4 ] && detail="$detail and $((${#failed[@]} - 4)) more"
    elif [ "$status" = 124 ]; then
        outcome=error; detail="timed out"
    elif [ -n "$unparsed" ]; then
        outcome=error; detail=$unparsed
    elif [ $ended = 0 ] || [ "$status" != 0 ]; then
        outcome=error; detail="ended early with exit status $status"
    elif [ $skipped -gt 0 ]; then
        outcome=error; detail="$skipped cases skipped"
    elif [ $cases = 0 ]; then
        outcome=error; detail="no test case ran"
    else
        outcome=pass; detail="$cases cases"
    fi
}

check_unit_file() {
    local tree=$1 out=$2 name=$3
    local file=$tree/tests/unit/$name.tcl
    passed_cases=()
    failed_cases=()
    if [ ! -f "$file" ] || [ ! -f "$tree/tests/unit/run.sh" ]; then
        outcome=error; detail="the copy has no tests/unit/$name.tcl or tests/unit/run.sh"; return
    fi
    local interpreter
    interpreter=$(grep -oE "\"(tclsh|openroad) $name\.tcl\"" "$tree/tests/unit/run.sh" | head -1 | tr -d '"' | cut -d' ' -f1)
    if [ -z "$interpreter" ]; then
        outcome=error; detail="$name.tcl is not in the unit runner's list"; return
    fi
    if ! command -v "$interpreter" > /dev/null; then
        outcome=error; detail="$interpreter is not installed"; return
    fi
    local command=(tclsh)
    [ "$interpreter" = openroad ] && command=(openroad -no_init -no_splash -exit)
    : > "$out/results.txt"
    (cd "$tree" && UNIT_WORK=$out/unit UNIT_LABEL=$name UNIT_RESULTS=$out/results.txt SKIP_DB=0 \
        timeout "$unit_file_timeout" "${command[@]}" "$file" > "$out/check.log" 2>&1)
    parse_unit_lines "$out/results.txt" "$name" $?
}

check_unit() {
    local tree=$1 out=$2
    passed_cases=()
    failed_cases=()
    if [ ! -x "$tree/tests/unit/run.sh" ]; then
        outcome=error; detail="the copy has no tests/unit/run.sh"; return
    fi
    (cd "$tree" && UNIT_WORK=$out/unit UNIT_JOBS=2 SKIP_DB=0 UNIT_FILE_TIMEOUT=$unit_file_timeout \
        timeout "$unit_timeout" tests/unit/run.sh > "$out/check.log" 2>&1)
    local status=$?
    parse_unit_lines "$out/check.log" "" $status
    if [ "$outcome" = pass ] && ! tail -1 "$out/check.log" | grep -qE '^[1-9][0-9]* passed, 0 failed$'; then
        outcome=error; detail="last line: $(tail -1 "$out/check.log")"
    fi
}

check_signoff_sdc() {
    local tree=$1 out=$2 relative=$3
    passed_cases=()
    failed_cases=()
    if ! command -v signoff > /dev/null; then
        outcome=error; detail="signoff is not installed"; return
    fi
    if [ ! -f "$tree/signoff/compute_tile.toml" ]; then
        outcome=error; detail="the copy has no signoff/compute_tile.toml"; return
    fi
    (cd "$tree" && timeout "$signoff_timeout" signoff run signoff/compute_tile.toml -D variant=reduced_start \
        --only sdc --out "$relative/signoff" -j 2 > "$out/check.log" 2>&1)
    local status=$?
    local verdict report
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$out/check.log" | tail -1)
    report=$(tclsh "$here/plant.tcl" sdc_report "$out/signoff/report.json" 2>&1)
    # An SDC that no longer reads stops the check before it judges anything.
    if [ $status = 124 ]; then
        outcome=error; detail="timed out"
    elif [[ $report =~ Error:\ [^\ ]+\.(sdc|tcl):[0-9]+ ]]; then
        outcome=unbuilt; detail="${report#error }"
    elif [ $status = 0 ] && [[ $verdict == "SIGNOFF PARTIAL"* ]] && [[ $report == pass* ]]; then
        outcome=pass; detail="sdc check: ${report#pass }"
    elif [ $status = 1 ] && [[ $verdict == "SIGNOFF FAIL"* ]] && [[ $report == fail* ]]; then
        outcome=fail; detail="${report#fail }"
        failed_cases=(sdc)
    else
        outcome=error; detail="exit status $status, '${verdict:-no verdict}', ${report#error }"
    fi
}

# Runs one check in a tree; out is the row's folder, given also relative to
# the tree for the tools that take project paths.
run_check() {
    local check=$1 tree=$2 out=$3 relative=$4
    mkdir -p "$out"
    case $check in
        unit) check_unit "$tree" "$out" ;;
        unit/*) check_unit_file "$tree" "$out" "${check#unit/}" ;;
        signoff-sdc) check_signoff_sdc "$tree" "$out" "$relative" ;;
        *) outcome=error; detail="unknown check $check" ;;
    esac
}

# clean runs
# Every check runs once on an unmodified copy and must pass there, because a
# check that fails without the fault catches nothing.
declare -A clean_outcome clean_detail clean_cases
checks=$(printf '%s\n' "$rows" | awk -F'\t' '$3 == "live" { print $2 }' | sort -u)
for check in $checks; do
    slug=${check//\//-}
    out=$work/clean/$slug
    rm -rf "$out"
    started=$(date +%s)
    if make_copy "$out/tree"; then
        run_check "$check" "$out/tree" "$out" "build/faults/clean/$slug" < /dev/null
    else
        outcome=error; detail="the copy could not be made"
    fi
    clean_outcome[$check]=$outcome
    clean_detail[$check]=$detail
    clean_cases[$check]=" ${passed_cases[*]:-} "
    echo "clean $check: $outcome, $detail ($(( $(date +%s) - started )) s)"
done

# faults
passed=0
failed=0
while IFS=$'\t' read -r id check state extra; do
    if [ "$state" = equivalent ]; then
        echo "EQUIVALENT $id: not run, $extra"
        continue
    fi
    out=$work/$id
    rm -rf "$out"
    mkdir -p "$out"
    started=$(date +%s)
    verdict=""
    if [ "${clean_outcome[$check]}" != pass ]; then
        verdict="NOT JUDGED $id $check: the clean run does not pass (${clean_detail[$check]})"
    elif ! make_copy "$out/tree"; then
        verdict="NOT JUDGED $id $check: the copy could not be made"
    else
        planted=$(tclsh "$here/plant.tcl" apply "$table" "$id" "$out/tree" 2>&1 < /dev/null)
        status=$?
        if [ $status = 3 ]; then
            verdict="LINE GONE $id: ${planted#line gone: }"
        elif [ $status != 0 ]; then
            verdict="NOT JUDGED $id: $planted"
        else
            diff -u "$root/$extra" "$out/tree/$extra" > "$out/fault.diff"
            run_check "$check" "$out/tree" "$out" "build/faults/$id" < /dev/null
            if [ "$outcome" = fail ]; then
                # a catch needs a case that passed on the clean copy
                turned=()
                for name in "${failed_cases[@]}"; do
                    if [ "$check" = signoff-sdc ] || [[ ${clean_cases[$check]} == *" $name "* ]]; then
                        turned+=("$name")
                    fi
                done
                if [ ${#turned[@]} -gt 0 ]; then
                    verdict="CAUGHT $id $check ($planted): $detail"
                else
                    verdict="NOT JUDGED $id $check: only cases that did not pass clean failed ($detail)"
                fi
            elif [ "$outcome" = pass ]; then
                verdict="MISSED $id $check ($planted): $detail"
            elif [ "$outcome" = unbuilt ]; then
                verdict="DOES NOT BUILD $id $check ($planted): $detail"
            else
                verdict="NOT JUDGED $id $check ($planted): the check could not run, $detail"
            fi
        fi
    fi
    seconds=$(( $(date +%s) - started ))
    echo "$verdict ($seconds s)"
    if [[ $verdict == CAUGHT* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done <<< "$rows"

echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ $passed -gt 0 ]
