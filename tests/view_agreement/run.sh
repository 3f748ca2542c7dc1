#!/bin/bash
# Top on the partition's timing views against flat timing, on the worst paths across the partition boundaries
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/view_agreement
out=$root/build/view_agreement
channel_out=$root/build/signoff/acq_channel
engine_out=$root/build/signoff/acq_engine
views=$root/build/flow/results/ihp-sg13g2/acq_channel/base
modes="func shift"
# With --trace, a file of rows 'mode corner check direction pin outside' (the comparison's own rows): those
# paths are written in full by both models and split into their terms (terms.py), and nothing is compared
trace=""
threads=1
# Drivers with a load that the SPEF may leave unannotated, as in tests/flat_timing
max_unannotated=20
instances="u_chan_l1c_data u_chan_l1c_pilot u_chan_l5_i u_chan_l5_q"

while [ $# -gt 0 ]; do
  case $1 in
    --channel) channel_out=$(realpath -m -- "$2"); shift 2 ;;
    --engine) engine_out=$(realpath -m -- "$2"); shift 2 ;;
    --views) views=$(realpath -m -- "$2"); shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --out) out=$(realpath -m -- "$2"); shift 2 ;;
    --trace) trace=$(realpath -m -- "$2"); shift 2 ;;
    *) echo "usage: $0 [--channel OUT] [--engine OUT] [--views RESULTS] [--modes 'func shift'] [--out DIR] [--trace ROWS]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL $1"
  exit 1
}

for tool in sta python3 timeout; do
  command -v $tool > /dev/null || fail "tools: $tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "files: PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "files: FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
srams="RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist"
corners="slow_1p08V_125C fast_1p32V_m40C"

# Every input before any session starts
inputs="$channel_out/layout/final.v $engine_out/layout/final.v"
for corner in $corners; do
  inputs="$inputs $channel_out/parasitics/$corner.spef $engine_out/parasitics/$corner.spef"
  inputs="$inputs $platform/lib/sg13g2_stdcell_$corner.lib $views/acq_channel_${corner%%_*}.lib"
done
for sram in $srams; do
  inputs="$inputs $sram_libs/${sram}_slow_1p08V_125C.lib $sram_libs/${sram}_fast_1p32V_m55C.lib"
done
for mode in $modes; do
  inputs="$inputs $root/constraints/acq_engine_$mode.sdc"
done
for file in $inputs; do
  [ -s "$file" ] || fail "files: $file is missing or empty"
done
echo "- views: $views"
echo "- netlists and parasitics: $channel_out, $engine_out"

# Flat layouts' SPEF names keep their slashes and divide by '|', as in tests/flat_timing. The views session
# reads the top's SPEF in the timer's form, and the flat session one SPEF in which each net that crosses a
# partition pin is joined across it (tests/flat_timing/stitch_spef.py).
mkdir -p "$out/spef"
for corner in $corners; do
  source=$engine_out/parasitics/$corner.spef
  target=$out/spef/acq_engine_$corner.spef
  rm -f "$target"
  grep -m1 -q '^\*DIVIDER |' "$source" || fail "files: $source does not divide names by '|'"
  sed -e '1,/^\*DIVIDER/{/^\*DIVIDER/s/|/\//;b}' -e 's#/#\\/#g' "$source" > "$target" || fail "files: cannot copy $source"
  python3 "$root/tests/flat_timing/stitch_spef.py" "$source" "$channel_out/parasitics/$corner.spef" \
    "$out/spef/flat_$corner.spef" $instances > "$out/spef/flat_$corner.log" 2>&1
  grep -q '^STITCH-DONE' "$out/spef/flat_$corner.log" || fail "parasitics: $(tail -1 "$out/spef/flat_$corner.log")"
  sed -n 's/^STITCH-DONE/- flat parasitics at '"$corner"':/p' "$out/spef/flat_$corner.log"
done

# One session a model, mode and corner. The flat session takes its reference registers from the views
# session, so the views sessions of every mode and corner run first, side by side, and then the flat ones.
run_session() {
  local model=$1 mode=$2 corner=$3 checks=$4
  local folder=$out/$mode/$corner/$model
  local sram_corner=slow_1p08V_125C
  [ $corner = fast_1p32V_m40C ] && sram_corner=fast_1p32V_m55C
  local libs=$platform/lib/sg13g2_stdcell_$corner.lib
  for sram in $srams; do
    libs="$libs $sram_libs/${sram}_$sram_corner.lib"
  done
  [ $model = views ] && libs="$libs $views/acq_channel_${corner%%_*}.lib"
  rm -rf "$folder"
  mkdir -p "$folder"
  cd "$folder"
  AGREEMENT_MODEL=$model AGREEMENT_CHECKS=$checks AGREEMENT_INSTANCES=$instances AGREEMENT_REPORT_DIR=$folder \
    AGREEMENT_LIBS=$libs AGREEMENT_SDC=$root/constraints/acq_engine_$mode.sdc \
    AGREEMENT_CHANNEL_VERILOG=$channel_out/layout/final.v AGREEMENT_ENGINE_VERILOG=$engine_out/layout/final.v \
    AGREEMENT_FLAT_SPEF=$out/spef/flat_$corner.spef AGREEMENT_ENGINE_SPEF=$out/spef/acq_engine_$corner.spef \
    AGREEMENT_REFERENCES=$out/$mode/$corner/views/references.txt AGREEMENT_HERE=$here \
    AGREEMENT_MAX_UNANNOTATED=$max_unannotated AGREEMENT_TRACE="$(trace_rows $mode $corner)" \
    timeout 3600 sta -no_init -no_splash -threads $threads -exit "$here/boundary_paths.tcl" > sta.log 2>&1
  grep -q '^AGREEMENT-DONE' sta.log
}

trace_rows() {
  [ -n "$trace" ] && awk -v mode=$1 -v corner=$2 '$1 == mode && $2 == corner {print $3, $4, $5, $6}' "$trace"
}
if [ -n "$trace" ]; then
  [ -s "$trace" ] || fail "files: $trace is missing or empty"
  awk 'NF && $1 !~ /^#/ && (NF != 6 || ($3 != "setup" && $3 != "hold") || ($4 != "in" && $4 != "out")) {exit 1}' "$trace" || \
    fail "trace: $trace has a row that is not 'mode corner setup|hold in|out pin outside'"
  modes=$(awk 'NF && $1 !~ /^#/ {print $1}' "$trace" | sort -u | tr '\n' ' ')
  corners=$(awk 'NF && $1 !~ /^#/ {print $2}' "$trace" | sort -u | tr '\n' ' ')
fi

sessions=()
status=0
for model in views flat; do
  pids=()
  for mode in $modes; do
    for corner in $corners; do
      checks=hold
      [ $corner = slow_1p08V_125C ] && checks="setup hold"
      [ -n "$trace" ] && [ -z "$(trace_rows $mode $corner)" ] && continue
      run_session $model $mode $corner "$checks" &
      pids+=($!)
      if [ $model = flat ]; then
        for check in $checks; do
          sessions+=("$mode $corner $check")
        done
      fi
    done
  done
  for pid in "${pids[@]}"; do
    wait $pid || status=1
  done
done

if [ -n "$trace" ]; then
  [ $status = 0 ] || fail "sessions: a trace session did not finish, see $out/*/*/*/sta.log"
  python3 "$here/terms.py" "$out" "$trace" $instances
  exit $?
fi
python3 "$here/compare.py" "$out" "${sessions[@]}"
compared=$?
[ $status = 0 ] && [ $compared = 0 ] && exit 0
exit 1
