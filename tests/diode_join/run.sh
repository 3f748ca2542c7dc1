#!/bin/bash
# Metal at which each boundary diode joins the gate that it protects (tests/diode_join/check.py):
# run.sh ODB OUT_DIR. Writes OUT_DIR/diode_join.rpt and fails unless the check ends with DIODE-JOIN PASS.
set -euo pipefail
root=$(realpath "$(dirname "$0")/../..")
[ $# = 2 ] || { echo "usage: $0 ODB OUT_DIR"; exit 2; }
odb=$(realpath -m -- "$1")
out=$(realpath -m -- "$2")
[ -f "$odb" ] || { echo "FAIL missing $odb"; exit 1; }
command -v openroad > /dev/null || { echo "FAIL openroad not found"; exit 1; }
mkdir -p "$out"
rm -f "$out/diode_join.rpt"
status=0
DIODE_JOIN_ODB=$odb DIODE_JOIN_OUT=$out/diode_join.rpt openroad -python -no_splash -exit "$root/tests/diode_join/check.py" \
  > "$out/check.log" 2>&1 || status=$?
grep -v '^\[WARNING ORD-0039\]' "$out/check.log" | tail -20
summary=$(grep '^DIODE-JOIN \(PASS\|FAIL\) ' "$out/check.log" || true)
[ -n "$summary" ] || { echo "FAIL the check wrote no verdict, see $out/check.log"; exit 1; }
[ -f "$out/diode_join.rpt" ] || { echo "FAIL no report $out/diode_join.rpt"; exit 1; }
case $summary in
  "DIODE-JOIN PASS "*) [ $status = 0 ] || { echo "FAIL the check passed but exited with $status"; exit 1; } ;;
  *) exit 1 ;;
esac
