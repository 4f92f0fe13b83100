#!/usr/bin/env bash
# ============================================================================
# port_gate.sh : proof that the reset's rise never reaches a port gate
# ============================================================================
set -euo pipefail

variant=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

# Inputs beside the job file
rm -rf "$out"
mkdir -p "$out"
cp "$root"/rtl/tsort_pkg.sv "$root"/rtl/tsort_clock_gate.sv "$root"/rtl/tsort_reset_sync.sv \
   "$root"/rtl/tsort_reset_ctrl.sv "$root"/rtl/lane_bin_control.sv "$root"/rtl/lane_output_stage.sv "$out"/
cp "$root"/tb/models/INVx1_ASAP7_75t_R.sv "$root"/tb/models/AO22x1_ASAP7_75t_R.sv \
   "$root"/tb/models/ICGx1_ASAP7_75t_R.sv "$out"/
cp "$here"/port_gate.sby "$here"/port_gate_harness.sv "$out"/

# The design, or a copy whose ready register or output stage lacks its reset
case $variant in
  design)
    ;;
  no-ready-reset)
    python3 - "$out"/lane_bin_control.sv <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "    if (!rst_n)\n      enq_ready <= 1'b0;\n    else\n      enq_ready <="
if text.count(old) != 1:
    sys.exit("no-ready-reset: the ready register's reset was not found")
open(path, "w").write(text.replace(old, "    enq_ready <="))
PY
    ;;
  no-stage-reset)
    python3 - "$out"/lane_output_stage.sv <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "    if (!rst_n)\n      stage_valid <= '0;\n    else\n      stage_valid <="
if text.count(old) != 1:
    sys.exit("no-stage-reset: the output stage's reset was not found")
open(path, "w").write(text.replace(old, "    stage_valid <="))
PY
    ;;
  *)
    echo "unknown variant $variant"
    exit 2
    ;;
esac

# Exit 1 means a counterexample, 2 a proof that did not finish
cd "$out"
sby -f port_gate.sby > sby.log 2>&1 || true
if [ ! -f port_gate/status ]; then
  echo "port_gate left no status"
  exit 2
fi
read -r status code seconds < port_gate/status
echo "port_gate $variant: $status (${seconds} s)"
case $status in
  PASS) exit 0 ;;
  FAIL) exit 1 ;;
  *)    exit 2 ;;
esac
