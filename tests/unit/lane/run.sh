#!/bin/sh
# ============================================================================
# run.sh - build and run the lane and bank unit checks
# ============================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit/lane}
seed=${SEED:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
rtl=$root/rtl

mkdir -p "$out"

# Lane against the model; extra arguments go to the model (--wrong-entry M)
python3 "$here/lane_model.py" --seed "$seed" --out "$out/lane.hex" "$@"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$out/lane_obj" --top-module lane_tb \
  "$rtl/prf_pkg.sv" "$rtl/prf_clock_gate.sv" "$rtl/prf_lane.sv" "$here/lane_tb.sv" $cells \
  > "$out/lane_build.log" 2>&1 || { tail -20 "$out/lane_build.log"; exit 1; }

"$out/lane_obj/Vlane_tb" +vectors="$out/lane.hex"

# Banks and select with the kit's SRAM model
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -Mdir "$out/bank_obj" --top-module bank_tb \
  "$rtl/prf_pkg.sv" "$rtl/prf_clock_gate.sv" "$rtl/prf_sram_256x32.sv" "$rtl/prf_bank.sv" \
  "$rtl/prf_select.sv" "$here/bank_tb.sv" $cells $sram \
  > "$out/bank_build.log" 2>&1 || { tail -20 "$out/bank_build.log"; exit 1; }

"$out/bank_obj/Vbank_tb" +seed="$seed"
