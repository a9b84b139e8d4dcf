#!/bin/bash
# ============================================================================
# eco_points.sh - eqcheck points that differ between two netlists
# ============================================================================

set -euo pipefail

golden=$1
candidate=$2
points=$3
work=$(realpath -m "$4")
libraries="['$CELL_LIB_SLOW', '$SRAM_LIB_SLOW']"

# The checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# One sweep over the points, registers paired by name, every point listed
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: $libraries
golden_x: free
control_rule: off
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'equiv.log'
registers: paired
search: points
max_reported_differences: 100000
clock: ['clk_core', 'clk_reg']
constants: {scan_en: 0}
EOF

# Exit 1 (a difference) or 2 (points resting on new registers) is expected;
# the list is taken only from a report that names every failing point
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
if [ "$status" -gt 2 ] || [ ! -s "$work/report.json" ]; then
  echo "eco points: the checker gave no report (exit $status), see $work/run.log"
  exit 1
fi

python3 - "$work/report.json" "$points" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing", [])
if len(failing) != diagnosis.get("failing_found", -1):
    sys.exit(f"eco points: {diagnosis.get('failing_found')} points differ and {len(failing)} are listed")
if diagnosis.get("open"):
    sys.exit(f"eco points: {len(diagnosis['open'])} points were left open")
lines = []
for point in failing:
    name = point["candidate"]
    if ":" in name:
        register, kind = name.rsplit(":", 1)
        lines.append(f"pin {register} {'D' if kind == 'data' else kind}")
    else:
        lines.append(f"port {name}")
for entry in diagnosis.get("unmatched", []):
    if entry["design"] == "candidate" and entry["cause"] == "no partner":
        lines.append(f"register {entry['register']}")
    elif entry["cause"] != "dead":
        sys.exit(f"eco points: {entry['design']} register {entry['register']} has no partner")
with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"eco points: {len(failing)} points differ, "
      f"{sum(line.startswith('register') for line in lines)} registers are new")
EOF
