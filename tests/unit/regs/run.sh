#!/bin/sh
# ============================================================================
# run.sh - build and run the register file unit bench
# ============================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit/regs}
seed=${SEED:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
rtl=$root/rtl

mkdir -p "$out"

# Build a bench around one copy of prf_regs
build() {
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -Mdir "$out/$1_obj" --top-module regs_tb \
    "$rtl/prf_pkg.sv" "$rtl/prf_sync.sv" "$rtl/prf_clock_gate.sv" "$2" "$here/regs_tb.sv" $cells \
    > "$out/$1_build.log" 2>&1 || { tail -20 "$out/$1_build.log"; exit 1; }
}

# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------

# Counts cleared at the reset's assertion must fail when the reset state
# synchronizer resolves one edge after the counts
if [ "${1:-}" = selftest ]; then
  mkdir -p "$out/selftest"
  patch -s -o "$out/selftest/prf_regs.sv" "$rtl/prf_regs.sv" "$here/counts_cleared_at_reset.patch"
  build selftest "$out/selftest/prf_regs.sv"
  if "$out/selftest_obj/Vregs_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      > "$out/selftest.log" 2>&1; then
    echo "regs self test: FAIL, counts cleared at the reset passed"
    exit 1
  fi
  grep -q "regs_tb: FAIL" "$out/selftest.log" || { tail -5 "$out/selftest.log"; exit 1; }
  grep -q "regs_tb: order A.*: PEAKS 8, expected 5" "$out/selftest.log" || { tail -5 "$out/selftest.log"; exit 1; }
  echo "regs self test: PASS, counts cleared at the reset fail in order A ($(grep -c '^regs_tb: order' "$out/selftest.log") wrong reads)"
  exit 0
fi

# ----------------------------------------------------------------------------
# Counters across core resets
# ----------------------------------------------------------------------------

build regs "${RTL_REGS:-$rtl/prf_regs.sv}"
"$out/regs_obj/Vregs_tb" +verilator+rand+reset+2 +verilator+seed+"$seed"
