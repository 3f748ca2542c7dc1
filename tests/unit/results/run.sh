#!/bin/sh
# Unit test of the results path: golden files, Verilator build, one run. Prints PASS or FAIL.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/results/unit}
if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  echo FAIL
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

if ! python3 "$root/tests/unit/results/golden.py" "$build/case"; then
  echo FAIL
  exit 1
fi

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= \
    "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$root/rtl/acq_pkg.sv" "$root/rtl/acq_clock_gate.sv" "$root/rtl/acq_sram_1p_1024x32.sv" \
    "$root/rtl/acq_readout_request.sv" "$root/rtl/acq_combiner.sv" "$root/rtl/acq_surface.sv" \
    "$root/rtl/acq_plane_reader.sv" "$root/rtl/acq_peak_tracker.sv" "$root/rtl/acq_report.sv" \
    "$root/rtl/acq_results.sv" "$root/tests/unit/results/acq_results_tb.sv" \
    --top-module acq_results_tb --Mdir "$build/obj" -o acq_results_tb > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo FAIL
  exit 1
fi

status=PASS
"$build/obj/acq_results_tb" +data="$build/case" > "$build/run.log" 2>&1
cat "$build/run.log"
if ! grep -q "^PASS" "$build/run.log" || grep -qi "fail\|assert\|error" "$build/run.log"; then
  status=FAIL
fi

# lag mapping of the readout requests, every J0 and R
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    "$root/rtl/acq_pkg.sv" "$root/rtl/acq_readout_request.sv" "$root/tests/unit/results/acq_readout_request_tb.sv" \
    --top-module acq_readout_request_tb --Mdir "$build/request_obj" -o acq_readout_request_tb \
    > "$build/request_build.log" 2>&1; then
  tail -20 "$build/request_build.log"
  echo FAIL
  exit 1
fi
"$build/request_obj/acq_readout_request_tb" > "$build/request.log" 2>&1
grep -v '^- ' "$build/request.log"
if ! grep -q "^BENCH PASS$" "$build/request.log" || grep -q "BENCH FAIL\|%Error" "$build/request.log"; then
  status=FAIL
fi

echo $status
[ $status = PASS ]
