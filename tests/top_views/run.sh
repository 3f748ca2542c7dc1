#!/bin/bash
# A level's timing views against its netlist as sign-off times it, on every port path, mode and corner
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/top_views
level=acq_engine
signoff_out=$root/build/signoff/acq_engine
views=$root/build/flow/results/ihp-sg13g2/acq_engine/base
channel_views=$root/build/flow/results/ihp-sg13g2/acq_channel/base
out=$root/build/top_views/frozen
modes="func shift"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
jobs=3
# Drivers with a load that the SPEF may leave unannotated, as in tests/flat_timing
max_unannotated=20

while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --signoff) signoff_out=$(realpath -m -- "$2"); shift 2 ;;
    --views) views=$(realpath -m -- "$2"); shift 2 ;;
    --channel-views) channel_views=$(realpath -m -- "$2"); shift 2 ;;
    --out) out=$(realpath -m -- "$2"); shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "usage: $0 [--level acq_engine|acq_channel] [--signoff OUT] [--views RESULTS] [--channel-views RESULTS] [--out DIR] [--modes 'func shift'] [--corners '...'] [--jobs N]"; exit 2 ;;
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

sram_corner() {
  case $1 in fast_*) echo fast_1p32V_m55C ;; typ_*) echo typ_1p20V_25C ;; *) echo slow_1p08V_125C ;; esac
}

# Every input before any session starts
inputs="$signoff_out/layout/final.v"
for corner in $corners; do
  role=${corner%%_*}
  inputs="$inputs $signoff_out/parasitics/$corner.spef $platform/lib/sg13g2_stdcell_$corner.lib"
  inputs="$inputs $views/${level}_$role.lib"
  [ $level = acq_engine ] && inputs="$inputs $channel_views/acq_channel_$role.lib"
  for sram in $srams; do
    inputs="$inputs $sram_libs/${sram}_$(sram_corner $corner).lib"
  done
done
for mode in $modes; do
  inputs="$inputs $root/constraints/${level}_$mode.sdc"
done
for file in $inputs; do
  [ -s "$file" ] || fail "files: $file is missing or empty"
done
run=$(python3 "$root/tests/flat_timing/level_run.py" "$signoff_out" $level) || fail "files: $run"
echo "- netlist and parasitics: $run"
echo "- views: $views"
[ $level = acq_engine ] && echo "- partition's views: $channel_views"

# The view in a netlist of one instance, with the top's own ports. The SPEF in the timer's form, as in
# tests/view_agreement.
mkdir -p "$out/spef"
python3 "$here/wrapper.py" "$signoff_out/layout/final.v" $level "$out/wrapper.v" > /dev/null || fail "netlist: no wrapper for the view"
for corner in $corners; do
  source=$signoff_out/parasitics/$corner.spef
  target=$out/spef/${level}_$corner.spef
  grep -m1 -q '^\*DIVIDER |' "$source" || fail "files: $source does not divide names by '|'"
  sed -e '1,/^\*DIVIDER/{/^\*DIVIDER/s/|/\//;b}' -e 's#/#\\/#g' "$source" > "$target" || fail "files: cannot copy $source"
done

run_session() {
  local model=$1 mode=$2 corner=$3
  local folder=$out/$mode/$corner/$model
  local role=${corner%%_*}
  local libs=$platform/lib/sg13g2_stdcell_$corner.lib
  local verilog=$out/wrapper.v
  if [ $model = views ]; then
    libs="$libs $views/${level}_$role.lib"
  else
    for sram in $srams; do
      libs="$libs $sram_libs/${sram}_$(sram_corner $corner).lib"
    done
    [ $level = acq_engine ] && libs="$libs $channel_views/acq_channel_$role.lib"
    verilog=$signoff_out/layout/final.v
  fi
  rm -rf "$folder"
  mkdir -p "$folder"
  cd "$folder"
  PORTS_MODEL=$model PORTS_LEVEL=$level PORTS_REPORT_DIR=$folder PORTS_LIBS=$libs PORTS_VERILOG=$verilog \
    PORTS_SPEF=$out/spef/${level}_$corner.spef PORTS_SDC=$root/constraints/${level}_$mode.sdc \
    PORTS_MAX_UNANNOTATED=$max_unannotated \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit "$here/ports.tcl" > sta.log 2>&1
  grep -q '^PORTS-DONE' sta.log
}

sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode $corner")
  done
done
status=0
pids=()
for session in "${sessions[@]}"; do
  for model in signoff views; do
    while [ $(jobs -rp | wc -l) -ge $jobs ]; do
      sleep 2
    done
    run_session $model $session &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait $pid || status=1
done

python3 "$here/compare.py" "$out" "${sessions[@]}"
compared=$?
[ $status = 0 ] && [ $compared = 0 ] && exit 0
exit 1
