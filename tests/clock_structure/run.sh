#!/bin/bash
# Clock arrivals of the top at the tree stage, with the partitions' own latencies:
# run.sh TOP_ODB PARTITION_RESULTS_DIR OUT_DIR
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/clock_structure
[ $# = 3 ] || { echo "usage: $0 TOP_ODB PARTITION_RESULTS_DIR OUT_DIR"; exit 2; }
odb=$(realpath -m -- "$1")
partition=$(realpath -m -- "$2")
out=$(realpath -m -- "$3")
instances="u_chan_l1c_data u_chan_l1c_pilot u_chan_l5_i u_chan_l5_q"
corners="slow typ fast"

fail() {
  echo "FAIL $1"
  exit 1
}

for tool in openroad sta make python3 timeout; do
  command -v $tool > /dev/null || fail "tools: $tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "files: FLOW_HOME is not set"
rc=$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl

# The flow's Liberty list of a level at a corner, with this partition's views
flow_libs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$1/config.mk" \
    CHANNEL_RESULTS="$partition" print-$2_LIB_FILES | sed -n "s/^$2_LIB_FILES: //p"
}

# Every input before any session starts
inputs="$odb $partition/6_final.odb $rc $root/constraints/acq_engine_func.sdc $root/constraints/acq_channel_func.sdc"
for corner in $corners; do
  inputs="$inputs $partition/6_view_$corner.spef"
  for level in acq_engine acq_channel; do
    libs=$(flow_libs $level ${corner^^})
    [ -n "$libs" ] || fail "files: no ${corner^^}_LIB_FILES for $level from the flow"
    inputs="$inputs $libs"
  done
done
for file in $inputs; do
  [ -s "$file" ] || fail "files: $file is missing or empty"
done

# One session a level and corner. The partition's SPEF keeps slashes inside names and divides by '|';
# the timer reads the flat netlist's slashes as escaped ones, so it gets a copy in that form.
mkdir -p "$out"
rm -f "$out/report.txt"

# The partition's netlist with every instance of its final database: the flow's 6_final.v leaves out the
# antenna diodes, and a clock net with a diode on it was then left without parasitics
netlist=$out/acq_channel.v
echo "read_db $partition/6_final.odb
write_verilog $netlist" > "$out/netlist.tcl"
rm -f "$netlist"
timeout 600 openroad -no_init -no_splash -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1
[ -s "$netlist" ] || fail "netlist: no netlist written from $partition/6_final.odb, see $out/netlist.log"
for corner in $corners; do
  folder=$out/$corner
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "- $corner: top"
  CLOCK_RECORDS=$folder/top.txt CLOCK_INSTANCES=$instances CLOCK_LIBS=$(flow_libs acq_engine ${corner^^}) \
    CLOCK_ODB=$odb CLOCK_RC=$rc CLOCK_SDC=$root/constraints/acq_engine_func.sdc \
    timeout 1800 openroad -no_init -no_splash -threads 4 -exit "$here/top.tcl" > "$folder/top.log" 2>&1
  grep -q '^CLOCK-DONE' "$folder/top.log" || fail "top at $corner: $(grep -m1 '^CLOCK-FAIL' "$folder/top.log"), see $folder/top.log"

  echo "- $corner: partition"
  spef=$folder/acq_channel.spef
  source=$partition/6_view_$corner.spef
  if grep -m1 -q '^\*DIVIDER |' "$source"; then
    sed -e '1,/^\*DIVIDER/{/^\*DIVIDER/s/|/\//;b}' -e 's#/#\\/#g' "$source" > "$spef" || fail "files: cannot copy $source"
  else
    ln -s "$source" "$spef"
  fi
  CLOCK_RECORDS=$folder/partition.txt CLOCK_LIBS=$(flow_libs acq_channel ${corner^^}) CLOCK_NETLIST=$netlist \
    CLOCK_SPEF=$spef CLOCK_SDC=$root/constraints/acq_channel_func.sdc \
    timeout 1800 sta -no_init -no_splash -threads 4 -exit "$here/partition.tcl" > "$folder/partition.log" 2>&1
  rm -f "$spef"
  grep -q '^CLOCK-DONE' "$folder/partition.log" || \
    fail "partition at $corner: $(grep -m1 '^CLOCK-FAIL' "$folder/partition.log"), see $folder/partition.log"
  # Every SPEF line is read; any warning is a fault
  unread=$(grep -cE '^(Warning|Error)' "$folder/partition.log")
  [ "$unread" = 0 ] || fail "partition at $corner: $unread warnings, see $folder/partition.log"
done

title="Clock arrivals of $odb at the tree stage on placement estimates, with the partition's own latencies from
$partition on its extraction, an estimate that is not sign-off"
python3 "$here/tables.py" "$out" "$title" "$instances" $corners
