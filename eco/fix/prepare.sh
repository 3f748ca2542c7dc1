#!/bin/bash
# Patched cones for the metal-only ECO: prepare.sh FIX_SYNTH ROUTED_NETLIST CHANNEL_LIB OUT
set -euo pipefail
fix_synth=$(realpath "$1")
routed=$(realpath "$2")
channel_lib=$(realpath "$3")
out=$4
here=$(cd "$(dirname "$0")" && pwd)
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

# Flat netlist of the patched synthesis, with the routed design's hierarchy separator
{
  echo "read_liberty -lib $cells"
  for sram in "$libs"/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib; do
    echo "read_liberty -lib $sram"
  done
  echo "read_liberty -lib $channel_lib"
  echo "read_verilog $fix_synth"
  echo "hierarchy -top acq_engine"
  echo "setattr -mod -unset keep_hierarchy *"
  echo "flatten -separator /"
  echo "opt_clean -purge"
  echo "write_verilog -noattr -noexpr $out/flat_fix.v"
} > "$out/flatten.ys"
yosys -q -l "$out/flatten.log" -s "$out/flatten.ys" > /dev/null

python3 "$here/cone.py" cone --fix "$out/flat_fix.v" --routed "$routed" --out "$out"

# The cones mapped again onto the gates that a spare group holds. The ECO may put a NAND2 or NOR2 on an AOI21
# or OAI21 with one input tied, and an inverter on an XOR2, so that the groups' cells are used evenly.
spare_gates="sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_inv_2 sg13g2_buf_2"
dont_use=$(sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[a-z0-9_]*\)"\{0,1\} *).*/\1/p' "$cells" | sort -u |
  grep -v -x -F "$(tr ' ' '\n' <<< "$spare_gates")" | sed 's/^/-dont_use /' | tr '\n' ' ')
if [ -z "$dont_use" ]; then
  echo "prepare.sh: no cell read from $cells" >&2
  exit 1
fi
cat > "$out/remap.ys" <<EOF
read_liberty -ignore_miss_func $cells
read_verilog $out/cone.v
hierarchy -top fix_cone
flatten
synth -top fix_cone -flatten -run coarse
opt -full
abc -liberty $cells $dont_use
opt_clean -purge
stat
write_verilog -noattr -noexpr $out/mapped.v
EOF
yosys -q -l "$out/remap.log" -s "$out/remap.ys" > /dev/null
python3 "$here/cone.py" cells --mapped "$out/mapped.v" --out "$out"
