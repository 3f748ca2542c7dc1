#!/bin/sh
# Unit test of acq_sample_path: builds the golden data and the bench, runs it, prints PASS or FAIL.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/sample_path"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
mkdir -p "$work"

python3 "$root/tests/unit/sample_path/golden.py" "$work/data" || { echo FAIL; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$root/rtl/acq_pkg.sv" \
  "$root/rtl/acq_bit_sync.sv" \
  "$root/rtl/acq_reset_sync.sv" \
  "$root/rtl/acq_clock_gate.sv" \
  "$root/rtl/acq_sram_2p_1024x32.sv" \
  "$root/rtl/acq_sram_1p_1024x16.sv" \
  "$root/rtl/acq_sample_fifo.sv" \
  "$root/rtl/acq_decimator.sv" \
  "$root/rtl/acq_ring_writer.sv" \
  "$root/rtl/acq_ring_reader.sv" \
  "$root/rtl/acq_legendre_stream.sv" \
  "$root/rtl/acq_legendre_server.sv" \
  "$root/rtl/acq_sample_path.sv" \
  "$root/tests/unit/sample_path/acq_sample_path_tb.sv" \
  --top-module acq_sample_path_tb --Mdir "$work/obj" -o sim > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo FAIL; exit 1; }

cd "$root"
status=PASS
for period in 48.917 48.851; do
  log="$work/sim_$period.log"
  "$work/obj/sim" "+data=$work/data" "+fe_period=$period" > "$log" 2>&1
  grep -v '^- ' "$log"
  if [ "$(grep -c '^BENCH PASS' "$log")" -ne 1 ] || grep -q 'BENCH FAIL\|ERROR\|%Error' "$log"; then
    status=FAIL
  fi
done
echo $status
[ $status = PASS ]
