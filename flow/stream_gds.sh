#!/usr/bin/env bash
# Stream a result's DEF to GDS the way the stock flow streams its own, with
# the start's KLayout technology file.
# usage: flow/stream_gds.sh START_WORK_DIR RESULT_DIR
set -euo pipefail

start_work=$(realpath "$1")
result=$(realpath "$2")
start_results=$(ls -d "$start_work"/results/asap7/*/base)

# The technology file names its LEFs relative to the DEF's folder, so a copy
# with absolute paths is made for a DEF that lies elsewhere.
tech=$result/klayout.lyt
python3 - "$(ls "$start_work"/objects/asap7/*/base/klayout.lyt)" "$start_results" "$tech" <<'PY'
import os, re, sys
source, base, target = sys.argv[1:]
text = open(source).read()
text = re.sub(r"<lef-files>([^<]+)</lef-files>",
              lambda m: "<lef-files>%s</lef-files>" % os.path.normpath(os.path.join(base, m.group(1))), text)
open(target, "w").write(text)
PY
platform=$FLOW_HOME/platforms/asap7
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"

GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=compute_tile \
    -rd in_def="$result/result.def" \
    -rd in_files="$cells" \
    -rd seal_file="" \
    -rd out_file="$result/result.gds" \
    -rd tech_file="$tech" \
    -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py" > "$result/stream_gds.log" 2>&1
[ -s "$result/result.gds" ] || { echo "stream_gds: no GDS written, see $result/stream_gds.log" >&2; exit 1; }
