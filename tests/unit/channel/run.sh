#!/bin/sh
# Unit test of the acq_channel partition, printing PASS or FAIL
#
# Modules are found in rtl/ by name. FFT_ENGINE may name other files for the transform engine.

cd "$(dirname "$0")/../../.." || exit 1
KIT="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
BUILD=build/channel/unit
LOG="$BUILD/run.log"
mkdir -p "$BUILD/data"

if ! python3 tests/unit/channel/golden.py "$BUILD/data"; then
  echo "FAIL: golden generator"
  exit 1
fi

ENGINE="${FFT_ENGINE:-rtl/acq_fft_engine.sv}"
if ! ls $ENGINE >/dev/null 2>&1; then
  echo "FAIL: no transform engine at $ENGINE"
  exit 1
fi

verilator --binary --timing -j 2 -Wno-fatal --x-initial unique \
  -DFUNCTIONAL -DUNIT_DELAY= \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -y rtl +libext+.sv \
  rtl/acq_pkg.sv \
  $ENGINE \
  tests/unit/channel/acq_channel_tb.sv \
  --top-module acq_channel_tb -Mdir "$BUILD/obj" -o acq_channel_tb >"$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$BUILD/build.log"
  echo "FAIL: build"
  exit 1
fi

# random start values in every flop and memory the design leaves uninitialised
"$BUILD/obj/acq_channel_tb" +verilator+rand+reset+2 +verilator+seed+7 +data="$BUILD/data" >"$LOG" 2>&1
cat "$LOG"
if grep -q "^BENCH PASS$" "$LOG" && ! grep -q "BENCH FAIL\|%Error" "$LOG"; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
