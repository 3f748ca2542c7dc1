#!/bin/bash
# Antenna check with the kit's deck made stricter: a diode counts for a gate only where it joins the gate's net
# at the metal level being judged or below, so that a net whose diode only a higher metal reaches is judged as
# one without a diode. The kit's own deck counts such a diode at every level, and sign-off reads the kit's
# deck. The stricter deck is written into the build folder from the installed kit on each run.
# usage: tests/antenna_strict/run.sh GDS TOPCELL OUT
set -u
[ $# = 3 ] || { echo "usage: $0 GDS TOPCELL OUT"; exit 2; }
gds=$(realpath -m -- "$1")
top=$2
out=$(realpath -m -- "$3")
fail() {
  echo "ANTENNA-STRICT FAIL $1"
  exit 1
}
command -v klayout > /dev/null || fail "tools: klayout not found"
[ -n "${PDK_ROOT:-}" ] || fail "files: PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "files: $decks/antenna.drc is missing"
[ -s "$gds" ] || fail "files: $gds is missing or empty"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

# The three edits must each take, or the deck is not the stricter one
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$edit" "$out/strict.drc" || fail "deck: the edit '$edit' did not take in $out/strict.drc"
done

timeout 5400 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  > "$out/klayout.log" 2>&1
status=$?
[ $status = 124 ] && fail "run: klayout timed out after 90 minutes, see $out/klayout.log"
[ $status = 0 ] || fail "run: klayout exited with $status, see $out/klayout.log"
[ -s "$out/antenna.lyrdb" ] || fail "run: no report $out/antenna.lyrdb"

python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
categories = [item.findtext("name") for item in root.iter("category")]
counts = {}
for item in root.iter("item"):
    name = (item.findtext("category") or "").strip("'")
    counts[name] = counts.get(name, 0) + 1
if not categories:
    print("ANTENNA-STRICT FAIL report: no rule categories in the report")
    sys.exit(1)
for name in sorted(counts):
    print(f"- {name}: {counts[name]}")
total = sum(counts.values())
print(f"ANTENNA-STRICT {'PASS' if total == 0 else 'FAIL'} {total} violations under {len(categories)} rules")
sys.exit(0 if total == 0 else 1)
PY
