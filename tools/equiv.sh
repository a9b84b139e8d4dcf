#!/bin/bash
# ============================================================================
# equiv.sh - eqcheck proofs from the RTL to the placed netlist
# ============================================================================

set -euo pipefail

step=$1
work=$(realpath -m "${@: -1}")
libraries="['$CELL_LIB_SLOW', '$SRAM_LIB_SLOW']"

# The checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work"

# Writes a job file: folder, golden files, candidate files, golden top,
# candidate top, then the lines that set the claim
write_job() {
  local folder=$1 golden=$2 candidate=$3 golden_top=$4 candidate_top=$5
  shift 5
  {
    echo "input_paths:"
    echo "  - [$golden]"
    echo "  - [$candidate]"
    echo "verilog_design1_top: '$golden_top'"
    echo "verilog_design2_top: '$candidate_top'"
    echo "liberty_files: $libraries"
    echo "golden_x: ${GOLDEN_X:-free}"
    echo "control_rule: off"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
    printf '%s\n' "$@"
  } > "$folder/job.yaml"
}

# Runs one job; only exit 0 is a proof, 1 is a difference, 2 and above no answer
run_job() {
  local folder=$1 status=0
  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  if [ "$status" -ne 0 ]; then
    echo "equivalence: $(basename "$folder") not proved (exit $status), see $folder/run.log"
    grep -v "search is at work" "$folder/run.log" | tail -2
    return 1
  fi
  echo "equivalence: $(basename "$folder") proved"
}

case "$step" in

  # --------------------------------------------------------------------------
  # RTL against the hierarchical netlist, unit by unit
  # --------------------------------------------------------------------------

  rtl)
    netlist=$2
    stages=$3

    # Top level with every unit as a box, then each kept unit module alone.
    # Registers are free, since synthesis stores the complement of registers
    # that reset to 1 and drops bits that nothing reads. The resets are held
    # for four clocks before the comparison starts.
    boxes=""
    for unit in $SYNTH_UNITS; do
      boxes="$boxes --blackbox $unit"
    done
    mkdir -p "$work/top/in"
    gatesyn ref --top "$DESIGN" --lib "$CELL_LIB_SLOW" --lib "$SRAM_LIB_SLOW" $boxes \
      --boxes-by-parameters -o "$work/top/in/ref.v" $SYNTH_FILES > "$work/top/ref.log" 2>&1 \
      || { tail -20 "$work/top/ref.log"; exit 1; }
    python3 tools/equiv_split.py "$netlist" "$work/top/in/ref.v" "$work/top/in/ref.v.boxes" \
      "$DESIGN" "$work/top/in"
    cp -r "$stages" "$work/top/in/stages"
    write_job "$work/top" "'in/ref.v', 'in/ref.v.boxes'" "'in/top.v', 'in/ref.v.boxes'" \
      "$DESIGN" "$DESIGN" "mode: replace" "coarse_cells: true" \
      "clock: ['clk_core', 'clk_reg']" "reset: {rst_core_n: 0, rst_reg_n: 0}" "reset_cycles: 4" \
      "constants: {scan_en: 0}" "hints: ['in/stages']"

    while read -r variant module parameters; do
      folder="$work/$variant"
      mkdir -p "$folder/in"
      settings=""
      for parameter in $parameters; do
        settings="$settings -G $parameter"
      done
      gatesyn ref --top "$module" $settings --lib "$CELL_LIB_SLOW" --lib "$SRAM_LIB_SLOW" \
        -o "$folder/in/ref.v" $SYNTH_FILES > "$folder/ref.log" 2>&1 \
        || { tail -20 "$folder/ref.log"; exit 1; }
      cp "$netlist" "$folder/in/net.v"
      cp -r "$stages" "$folder/in/stages"
      ports=$(sed -n "s/^module $module(\(.*\));/\1/p" "$folder/in/ref.v" | tr -d ' ' | tr ',' ' ')
      clocks=""
      resets=""
      for port in $ports; do
        case "$port" in
          clk*) clocks="$clocks${clocks:+, }'$port'" ;;
          rst*) resets="$resets${resets:+, }$port: 0" ;;
        esac
      done
      # The zoom's lane counter, open under test_enable, counts past the
      # last lane, and the RTL's part select of res_i and res_q beyond the
      # lanes is x there: that x may be any value. Every other unit keeps an
      # x of the RTL as a free input that the netlist must match.
      case "$module" in
        prf_zoom) golden_x=dont_care ;;
        *)        golden_x=free ;;
      esac
      GOLDEN_X=$golden_x write_job "$folder" "'in/ref.v', 'in/ref.v.boxes'" "'in/net.v', 'in/ref.v.boxes'" \
        "$module" "$variant" "mode: replace" "coarse_cells: true" "clock: [$clocks]" \
        "reset: {$resets}" "reset_cycles: 4" "hints: ['in/stages']"
    done < "$work/top/in/units.txt"

    # Jobs run side by side within the thread count of one run
    export -f run_job
    folders=$(ls -d "$work"/*/)
    if ! printf '%s\n' $folders | xargs -P "$EQUIV_JOBS" -I {} bash -c 'run_job "${1%/}"' _ {}; then
      echo "equivalence (rtl): not proved"
      exit 1
    fi
    ;;

  # --------------------------------------------------------------------------
  # One netlist against another, register by register
  # --------------------------------------------------------------------------

  netlists)
    mkdir -p "$work/job/in"
    cp "$2" "$work/job/in/golden.v"
    cp "$3" "$work/job/in/candidate.v"
    write_job "$work/job" "'in/golden.v'" "'in/candidate.v'" "$DESIGN" "$DESIGN" \
      "registers: paired" "clock: ['clk_core', 'clk_reg']" "constants: {scan_en: 0}"
    run_job "$work/job"
    ;;

  *)
    echo "equiv.sh: unknown step $step"
    exit 2
    ;;
esac

touch "$work/proved"
echo "equivalence ($step): proved"
