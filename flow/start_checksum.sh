#!/usr/bin/env bash
# SHA-256 of a start's content: its DEF, Verilog and SPEF, the SPEF without
# its *DATE line. The .odb is not used, because it keeps the checkout's path
# in the cells' source attributes and the order of freed object ids, which
# differ between two builds of the same layout.
# usage: flow/start_checksum.sh RESULTS_DIR
set -euo pipefail
dir=$1
for file in 6_final.def 6_final.v 6_final.spef; do
    [ -s "$dir/$file" ] || { echo "start_checksum: missing $dir/$file" >&2; exit 1; }
done
{
    sha256sum < "$dir/6_final.def"
    sha256sum < "$dir/6_final.v"
    grep -v '^\*DATE' "$dir/6_final.spef" | sha256sum
} | sha256sum | cut -c1-64
