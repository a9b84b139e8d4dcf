#!/usr/bin/env bash
# ============================================================================
# run.sh - lint, table check and unit bench for LANES 3, 4 and 6
# ============================================================================

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/fit}
JOBS=${JOBS:-3}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL=(rtl/prf_pkg.sv rtl/prf_zoom.sv rtl/prf_fit.sv rtl/prf_fit_mac.sv rtl/prf_fit_div.sv
     rtl/prf_fit_convert.sv rtl/prf_fit_to_int.sv rtl/prf_clock_gate.sv)

cd "$ROOT"
mkdir -p "$BUILD"

# Microprogram against the model
python3 tests/unit/fit/check_table.py

# Lint, with the clock gate cell reduced to its ports
for lanes in 3 4 6; do
  for top in prf_zoom prf_fit; do
    verilator --lint-only -Wall -GLANES=$lanes --top-module $top \
      tests/unit/fit/lint.vlt "${RTL[@]}" tests/unit/fit/cell_ports.sv | { grep -v '^- ' || true; }
  done
done
echo "lint clean for LANES 3, 4 and 6"

# Vectors from the shared cases
python3 tests/unit/fit/gen_vectors.py --out "$BUILD/vectors.hex"

# Bench, with the PDK's model of the clock gate cell
status=0
for lanes in 3 4 6; do
  verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes \
    --top-module prf_fit_unit_tb -Mdir "$BUILD/lanes$lanes" -o sim \
    tests/unit/fit/prf_fit_unit_tb.sv "${RTL[@]}" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    > "$BUILD/lanes$lanes.build.log" 2>&1
  "$BUILD/lanes$lanes/sim" +vectors="$BUILD/vectors.hex" > "$BUILD/lanes$lanes.log"
  grep -v '^- ' "$BUILD/lanes$lanes.log"
  grep -q '^UNIT PASS' "$BUILD/lanes$lanes.log" || status=1
done
exit $status
