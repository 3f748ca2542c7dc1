#!/bin/bash
# Flat timing of acq_engine and its four partitions from the sign-off layouts and parasitics
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/flat_timing
out=$root/build/flat_timing
channel_out=$root/build/signoff/acq_channel
engine_out=$root/build/signoff/acq_engine
results=$root/build/flow/results/ihp-sg13g2
variant=base
modes="func shift"
from_flow=0
# The last two cores of the machine unless told otherwise
cores=$(nproc)
cpus=${FLAT_TIMING_CPUS:-$((cores > 1 ? cores - 2 : 0)),$((cores - 1))}
instances="u_chan_l1c_data u_chan_l1c_pilot u_chan_l5_i u_chan_l5_q"
# Loaded drivers allowed without parasitics; a driver without a load is not counted
max_unannotated=20

while [ $# -gt 0 ]; do
  case $1 in
    --channel) channel_out=$(realpath -m -- "$2"); shift 2 ;;
    --engine) engine_out=$(realpath -m -- "$2"); shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --flow) from_flow=1; shift ;;
    --variant) variant=$2; shift 2 ;;
    *) echo "usage: $0 [--channel OUT] [--engine OUT] [--modes 'func shift'] [--flow [--variant NAME]]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL $1"
  exit 1
}

for tool in sta openroad python3 taskset timeout; do
  command -v $tool > /dev/null || fail "tools: $tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "files: PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "files: FLOW_HOME is not set"
first_cpu=${cpus%%,*}
second_cpu=${cpus##*,}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
srams="RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Stand-in for the sign-off folders, from the flow's routed databases with the same extraction
if [ $from_flow = 1 ]; then
  rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  for file in "$rules" $results/acq_channel/$variant/6_final.odb $results/acq_engine/$variant/6_final.odb; do
    [ -f "$file" ] || fail "files: $file is missing"
  done
  for level in acq_channel acq_engine; do
    odb=$results/$level/$variant/6_final.odb
    folder=$out/flow/$level
    rm -rf "$folder"
    mkdir -p "$folder/layout" "$folder/parasitics"
    pids=()
    cpu=$first_cpu
    for corner in slow_1p08V_125C:1.12 fast_1p32V_m40C:0.88; do
      name=${corner%%:*}
      verilog=
      [ $cpu = $first_cpu ] && verilog=$folder/layout/final.v
      (
        cd "$folder/parasitics"
        EXTRACT_ODB=$odb EXTRACT_RULES=$rules EXTRACT_SPEF=$folder/parasitics/$name.spef \
          EXTRACT_CAPACITANCE_UNIT=${corner##*:} EXTRACT_TECH_LEF=$platform/lef/sg13g2_tech.lef \
          EXTRACT_VERILOG=$verilog timeout 3600 taskset -c $cpu openroad -no_init -no_splash -threads 1 -exit \
          "$root/tests/scaled_rc/extract.tcl" > $name.log 2>&1
        grep -q '^EXTRACT-DONE' $name.log
      ) &
      pids+=($!)
      cpu=$second_cpu
    done
    for pid in "${pids[@]}"; do
      wait $pid || fail "extraction: $level did not finish, see $folder/parasitics"
    done
  done
  channel_out=$out/flow/acq_channel
  engine_out=$out/flow/acq_engine
fi

# Every input before any session starts
inputs="$channel_out/layout/final.v $engine_out/layout/final.v"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  inputs="$inputs $channel_out/parasitics/$corner.spef $engine_out/parasitics/$corner.spef $platform/lib/sg13g2_stdcell_$corner.lib"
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
for level in acq_channel acq_engine; do
  level_out=$channel_out
  [ $level = acq_engine ] && level_out=$engine_out
  run=$(python3 "$here/level_run.py" "$level_out" $level) || fail "files: $run"
  echo "- $level: $run"
done

# The sign-off SPEF of a flat layout keeps the slashes in names and divides by '|'. The timer reads a
# flat netlist's slashes as escaped ones, and a net that crosses a partition pin as one net, so the two
# levels' SPEFs become one in that form, each such net joined across the pin (stitch_spef.py).
mkdir -p "$out/spef"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  for level_out in "$channel_out" "$engine_out"; do
    grep -m1 -q '^\*DIVIDER |' "$level_out/parasitics/$corner.spef" || fail "files: $level_out/parasitics/$corner.spef does not divide names by '|'"
  done
  python3 "$here/stitch_spef.py" "$engine_out/parasitics/$corner.spef" "$channel_out/parasitics/$corner.spef" \
    "$out/spef/flat_$corner.spef" $instances > "$out/spef/flat_$corner.log" 2>&1
  grep -q '^STITCH-DONE' "$out/spef/flat_$corner.log" || fail "parasitics: $(tail -1 "$out/spef/flat_$corner.log")"
  sed -n 's/^STITCH-DONE/- flat parasitics at '"$corner"':/p' "$out/spef/flat_$corner.log"
done

# One session a mode and corner, two at a time, one core each
run_session() {
  local mode=$1 corner=$2 check=$3 cpu=$4
  local folder=$out/$mode/$corner
  local sram_corner=slow_1p08V_125C
  [ $corner = fast_1p32V_m40C ] && sram_corner=fast_1p32V_m55C
  local libs=$platform/lib/sg13g2_stdcell_$corner.lib
  for sram in $srams; do
    libs="$libs $sram_libs/${sram}_$sram_corner.lib"
  done
  rm -rf "$folder"
  mkdir -p "$folder"
  cd "$folder"
  FLAT_REPORT_DIR=$folder FLAT_CHECK=$check FLAT_INSTANCES=$instances FLAT_MAX_UNANNOTATED=$max_unannotated \
    FLAT_LIBS=$libs FLAT_SDC=$root/constraints/acq_engine_$mode.sdc \
    FLAT_CHANNEL_VERILOG=$channel_out/layout/final.v FLAT_ENGINE_VERILOG=$engine_out/layout/final.v \
    FLAT_SPEF=$out/spef/flat_$corner.spef \
    timeout 3600 taskset -c $cpu sta -no_init -no_splash -threads 1 -exit "$here/flat_timing.tcl" > sta.log 2>&1
  grep -q '^FLAT-DONE' sta.log
}

sessions=()
for mode in $modes; do
  sessions+=("$mode slow_1p08V_125C setup" "$mode fast_1p32V_m40C hold")
done
status=0
for ((index = 0; index < ${#sessions[@]}; index += 2)); do
  pids=()
  cpu=$first_cpu
  for session in "${sessions[@]:index:2}"; do
    run_session $session $cpu &
    pids+=($!)
    cpu=$second_cpu
  done
  for pid in "${pids[@]}"; do
    wait $pid || status=1
  done
done

# Results
python3 "$here/summary.py" "$out" "${sessions[@]}"
summary=$?
[ $status = 0 ] && [ $summary = 0 ] && exit 0
exit 1
