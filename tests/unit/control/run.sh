#!/bin/bash
# Unit tests of the control units; prints PASS or FAIL for each test and clk_axi phase
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/control/unit
mkdir -p "$out"
cd "$root"

sources="rtl/acq_pkg.sv rtl/acq_bit_sync.sv rtl/acq_reset_sync.sv rtl/acq_clock_mux.sv rtl/acq_axi_slave.sv
  rtl/acq_register_file.sv rtl/acq_command_request.sv rtl/acq_command_decoder.sv rtl/acq_scheduler.sv
  tests/unit/control/control_tb.sv"

cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $sources \
    --top-module control_tb -Mdir "$out/obj" -o control_tb > "$out/build.log" 2>&1; then
  echo "FAIL build (see $out/build.log)"
  exit 1
fi

status=0
for test in axi slverr handshake scheduler capture reset_edge; do
  for phase in 0 1; do
    log=$out/$test.phase$phase.log
    "$out/obj/control_tb" +test=$test +phase=$phase > "$log" 2>&1
    if tail -n 5 "$log" | grep -q "^TEST $test phase $phase PASS$"; then
      echo "PASS $test phase $phase"
    else
      echo "FAIL $test phase $phase (see $log)"
      status=1
    fi
  done
done
if [ $status -eq 0 ]; then
  echo PASS
else
  echo FAIL
fi
exit $status
