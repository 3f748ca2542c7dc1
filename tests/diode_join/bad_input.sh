#!/bin/bash
# The diode join check on the two databases of tests/diode_join/bad_input.py: bad_input.sh OUT_DIR. Passes when
# the check fails bad.odb on its one gate, joined high, and passes good.odb.
set -euo pipefail
root=$(realpath "$(dirname "$0")/../..")
[ $# = 1 ] || { echo "usage: $0 OUT_DIR"; exit 2; }
out=$(realpath -m -- "$1")
mkdir -p "$out"
DIODE_JOIN_BAD_DIR=$out openroad -python -no_splash -exit "$root/tests/diode_join/bad_input.py" > "$out/bad_input.log" 2>&1
grep -q '^DIODE-JOIN-BAD wrote' "$out/bad_input.log" || { echo "FAIL the databases were not written, see $out/bad_input.log"; exit 1; }
if bash "$root/tests/diode_join/run.sh" "$out/bad.odb" "$out/bad"; then
  echo "FAIL the check passed the bad database"; exit 1
fi
grep -q '^DIODE-JOIN FAIL level=partition gates=1 protected=0 higher=1 ' "$out/bad/diode_join.rpt" || \
  { echo "FAIL the bad database failed for another reason, see $out/bad/diode_join.rpt"; exit 1; }
bash "$root/tests/diode_join/run.sh" "$out/good.odb" "$out/good" || { echo "FAIL the check failed the good database"; exit 1; }
echo "PASS the diode join check fails the diode joined through Metal5 and passes the one joined on Metal2"
