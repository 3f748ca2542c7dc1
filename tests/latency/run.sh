#!/bin/bash
# Latency of the peak updates under Verilator; --replace FILE swaps in a changed copy of one RTL file
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks/latency
case_name=doppler
replacements=()

while [ $# -gt 0 ]; do
  case $1 in
    --replace) replacements+=("$(realpath -- "$2")"); shift 2 ;;
    --case) case_name=$2; shift 2 ;;
    *) echo "usage: $0 [--replace FILE]... [--case NAME]"; exit 2 ;;
  esac
done

fail_setup() {
  echo "FAIL $1"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail_setup "tools: $tool not found"
done

# kit models
[ -n "${PDK_ROOT:-}" ] || fail_setup "files: PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit="$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_udp.v
  $cells/sg13g2_stdcell.v"

# RTL in the order of the design file, with replacements by file name
rtl=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$root/designs/acq_engine.json") || fail_setup "files: cannot read designs/acq_engine.json"
sources=()
for file in $rtl; do
  path=$root/$file
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      path=$replacement
    fi
  done
  sources+=("$path")
done
for replacement in "${replacements[@]}"; do
  case " ${sources[*]} " in
    *" $replacement "*) echo "- $(basename "$replacement") replaced by $replacement" ;;
    *) fail_setup "files: $replacement replaces no RTL file of the design" ;;
  esac
done
for file in $kit "${sources[@]}" "$root/tests/latency/latency_tb.sv" \
    "$root/tests/cases/$case_name/fe.hex" "$root/tests/cases/$case_name/script.hex" \
    "$root/tests/cases/$case_name/rpt.hex"; do
  [ -f "$file" ] || fail_setup "files: $file is missing"
done

# a build with replaced files keeps its own folder, so the next plain run does not rebuild
objects=$out/obj
[ ${#replacements[@]} -gt 0 ] && objects=$out/obj_replaced
mkdir -p "$out"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-SPECIFYIGN -Wno-TICKCOUNT -DFUNCTIONAL -DUNIT_DELAY= \
  $kit "${sources[@]}" "$root/tests/latency/latency_tb.sv" \
  --top-module latency_tb --Mdir "$objects" -o latency > "$out/build.log" 2>&1 \
  || fail_setup "build: verilator failed, see $out/build.log ($(grep -m1 '%Error' "$out/build.log"))"

# The design's own assertions are reported without stopping the run, so the measurement always comes out
cd "$root"
timeout 50 "$objects/latency" "+case=tests/cases/$case_name" +verilator+error+limit+100000 > "$out/run.log" 2>&1
assertions=$(grep -c 'Assertion failed' "$out/run.log")
grep -v -E '^- (S i m u l|Verilator:|.*\$finish)' "$out/run.log" | grep -v -e 'Assertion failed' -e '^-Info:' -e '^$'
if [ "$assertions" -gt 0 ]; then
  echo "- $assertions assertion failures of the design, first: $(grep -m1 'Assertion failed' "$out/run.log")"
fi
verdict=$(grep -x -e PASS -e FAIL "$out/run.log" | tail -1)
if [ "$verdict" = PASS ] && [ "$assertions" -eq 0 ]; then
  exit 0
fi
if [ -z "$verdict" ]; then
  echo "FAIL the simulation ended without a verdict, see $out/run.log"
elif [ "$verdict" = PASS ]; then
  echo "FAIL design assertions failed"
fi
exit 1
