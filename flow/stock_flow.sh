#!/usr/bin/env bash
# Run the stock ORFS flow for one block configuration in a folder named by the
# content of its inputs, so that a fresh checkout reuses a finished run.
# usage: flow/stock_flow.sh CONFIG NAME [MAKE_VAR=VALUE ...]
# TARGET picks the make target (default: the whole flow). BRANCH_FROM names an
# earlier run of the same inputs whose results up to the clock tree are reused,
# so that settings of the later stages can be compared from one placement.
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
config=$(realpath "$1")
name=$2
shift 2
block_dir=$(dirname "$config")
target=${TARGET:-}
branch=${BRANCH_FROM:-}

key=$(
    {
        cat "$config" "$repo/flow/asap7_stock.mk" "$repo"/flow/hooks/*.tcl
        cat "$block_dir"/rtl/*.v "$block_dir"/sdc/* "$block_dir"/*.tcl
        printf '%s\n' "${@//$repo/}" "target=$target"
        for setting in "$@"; do
            case "$setting" in *=*.tcl) cat "${setting#*=}" ;; esac
        done
        [ -n "$branch" ] && readlink "$repo/build/stock/$branch"
        openroad -version
        yosys -V
        git -C "$FLOW_HOME" rev-parse HEAD 2>/dev/null || ls -l --time-style=+%s "$FLOW_HOME/Makefile"
    } | sha256sum | cut -c1-12
)
work=$repo/build/stock/$name-$key
link=$repo/build/stock/$name

if [ -f "$work/done" ]; then
    ln -sfn "$name-$key" "$link"
    echo "stock flow $name: up to date in $work"
    exit 0
fi

rm -rf "$work"
mkdir -p "$work"
keep=()
if [ -n "$branch" ]; then
    base=$(realpath "$repo/build/stock/$branch")
    [ -f "$base/done" ] || { echo "stock flow: $branch has not finished" >&2; exit 1; }
    cp -a "$base/results" "$base/logs" "$base/reports" "$base/objects" "$work/"
    rm -f "$work/done"
    for file in "$work"/results/*/*/*/[1-4]_*; do
        keep+=(-o "$file")
    done
fi

# A make -j above would hand its job slots down, and ORFS's own makefile then
# misses outputs that one rule writes beside another (5_1_grt.sdc).
start=$(date +%s)
env -u MAKEFLAGS -u MFLAGS make -C "$work" -f "$FLOW_HOME/Makefile" "${keep[@]}" \
    DESIGN_CONFIG="$config" WORK_HOME="$work" \
    NUM_CORES="${NUM_CORES:-$(nproc)}" "$@" $target 2>&1 | tee "$work/flow.log"
echo $(( $(date +%s) - start )) > "$work/seconds"
touch "$work/done"
ln -sfn "$name-$key" "$link"
