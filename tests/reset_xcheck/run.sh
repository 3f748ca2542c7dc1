#!/bin/bash
# Four-state reset check of acq_engine under Icarus; --replace FILE swaps in a changed copy of one RTL file
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks/reset_xcheck
seeds="1 2 3"
replacements=()

while [ $# -gt 0 ]; do
  case $1 in
    --replace) replacements+=("$(realpath -- "$2")"); shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *) echo "usage: $0 [--replace FILE]... [--seeds \"1 2 3\"]"; exit 2 ;;
  esac
done

fail_setup() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail_setup "tools: $tool not found"
done

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven, which breaks every clock gate and mux
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ "${version:-0}" -ge 13 ] || fail_setup "tools: $(command -v iverilog) is Icarus ${version:-unknown}, 13 or later is needed"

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
for file in $kit "${sources[@]}" "$root/tests/reset_xcheck/reset_xcheck_tb.sv"; do
  [ -f "$file" ] || fail_setup "files: $file is missing"
done

# Icarus cannot evaluate concurrent assertions, so -gsupported-assertions skips them and keeps immediate ones
mkdir -p "$out"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
  $kit "${sources[@]}" "$root/tests/reset_xcheck/reset_xcheck_tb.sv" > "$out/build.log" 2>&1 \
  || fail_setup "build: iverilog failed, see $out/build.log ($(grep -m1 -i 'error' "$out/build.log"))"

passed=0
failed=0
for seed in $seeds; do
  log=$out/seed$seed.log
  timeout 100 vvp -n "$out/reset_xcheck.vvp" +seed=$seed > "$log" 2>&1
  sed -n "s/^\(PASS\|FAIL\) /\1 seed $seed, /p" "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL seed $seed: the simulation ended without a verdict, see $log"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
