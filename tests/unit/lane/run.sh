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
lane_rtl="$rtl/prf_pkg.sv $rtl/prf_clock_gate.sv $rtl/prf_lane.sv"

# Lane builds as the pass schedule uses them: highest weight and unity input
builds="2:1 1:1 0:0"

mkdir -p "$out"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

for build in $builds; do
  weight=${build%:*}
  unity=${build#*:}
  verilator --lint-only -Wall --timescale 1ns/1ps --top-module prf_lane \
    -GMAX_WEIGHT="$weight" -GUNITY="$unity" "$here/lint.vlt" $lane_rtl \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    > "$out/lint_w${weight}_u${unity}.log" 2>&1 || { cat "$out/lint_w${weight}_u${unity}.log"; exit 1; }
  echo "lane lint: weights up to $weight, unity input $unity, clean"
done

# ----------------------------------------------------------------------------
# Lane against the model
# ----------------------------------------------------------------------------

# Extra arguments go to the model. Registers without a reset start random, so
# a result that depends on their power-up value fails.
for build in $builds; do
  weight=${build%:*}
  unity=${build#*:}
  name=lane_w${weight}_u${unity}

  python3 "$here/lane_model.py" --seed "$seed" --max-weight "$weight" --unity "$unity" \
    --out "$out/$name.hex" "$@"

  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -Mdir "$out/${name}_obj" --top-module lane_tb -GMAX_WEIGHT="$weight" -GUNITY="$unity" \
    $lane_rtl "$here/lane_tb.sv" $cells \
    > "$out/${name}_build.log" 2>&1 || { tail -20 "$out/${name}_build.log"; exit 1; }

  "$out/${name}_obj/Vlane_tb" +vectors="$out/$name.hex" +verilator+rand+reset+2 +verilator+seed+"$seed"
done

# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------

# One wrong table entry in the model must make the full lane fail
python3 "$here/lane_model.py" --seed "$seed" --wrong-entry 100 --out "$out/lane_wrong.hex" > /dev/null
if "$out/lane_w2_u1_obj/Vlane_tb" +vectors="$out/lane_wrong.hex" > "$out/lane_wrong.log" 2>&1; then
  echo "lane self test: FAIL, a wrong table entry passed"
  exit 1
fi
grep -q "lane_tb: FAIL" "$out/lane_wrong.log" || { tail -5 "$out/lane_wrong.log"; exit 1; }
echo "lane self test: PASS, a wrong table entry fails ($(grep -o '[0-9]* of [0-9]* cycles differ' "$out/lane_wrong.log"))"

# ----------------------------------------------------------------------------
# Banks and select with the kit's SRAM model
# ----------------------------------------------------------------------------

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -Mdir "$out/bank_obj" --top-module bank_tb \
  "$rtl/prf_pkg.sv" "$rtl/prf_clock_gate.sv" "$rtl/prf_sram_256x32.sv" "$rtl/prf_bank.sv" \
  "$rtl/prf_select.sv" "$here/bank_tb.sv" $cells $sram \
  > "$out/bank_build.log" 2>&1 || { tail -20 "$out/bank_build.log"; exit 1; }

"$out/bank_obj/Vbank_tb" +seed="$seed"
