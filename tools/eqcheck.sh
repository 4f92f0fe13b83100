#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : eqcheck proof of a netlist against the RTL
# ============================================================================
# tools/eqcheck.sh LEVEL FILE_LIST NETLIST HINTS_DIR OUT_DIR PLATFORM_DIR CLOCKS [BLACKBOX]
set -euo pipefail

level=$1
file_list=$2
netlist=$3
hints=$4
out_dir=$5
platform_dir=$6
clocks=$7
blackbox=${8:-}

# eqcheck refuses a path through a link and inputs in its working folder
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
lib_dir=$platform_dir/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeregfile_128x64.lib")

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------
# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both sides are compared without them.
ref_args=(--top "$level" -f "$file_list" --remove-port scan_out
          --findings "$work/in/reference.findings" -o "$work/in/reference.v")
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
if [[ -n $blackbox ]]; then
  ref_args+=(--blackbox "$blackbox")
fi
gatesyn ref "${ref_args[@]}"

python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
EOF

cp -r "$hints" "$work/in/hints"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
quoted_libs=$(printf "'%s', " "${libs[@]}")
quoted_clocks=$(printf "'%s', " $clocks)
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [${quoted_libs%, }]"
  echo "mode: replace"
  # An x that the RTL writes may take any value that serves
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  echo "clock: [${quoted_clocks%, }]"
  echo "clock_gates: as_enables"
  echo "constants: {scan_en: 0, test_mode: 0}"
  if [[ $(wc -w <<< "$clocks") -gt 1 ]]; then
    # Crossings and glitches between the clocks are left to sign-off
    echo "control_rule: off"
  fi
  echo "hints: ['in/hints']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
