#!/usr/bin/env bash
# ============================================================================
# synth.sh : gatesyn run of one level, with its log and summary
# ============================================================================
# tools/synth.sh LEVEL FILE_LIST SDC OUT_DIR PLATFORM_DIR [BLACKBOX [VIEW ..]]
set -euo pipefail

out_dir=$4
mkdir -p "$out_dir"

gatesyn tools/synth.tcl "$@" 2> "$out_dir/synth.log"

# The estimate of the layout behind the netlist, as the run closes it
grep -E '\[(FLOW-040|FLOW-042|FLOW-044|FLOW-046)\]' "$out_dir/synth.log" \
  | sed 's/^Note: //' >> "$out_dir/summary.txt" || true
cat "$out_dir/summary.txt"
