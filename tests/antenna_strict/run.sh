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

# Each flagged gate with its cumulative metal ratio at the rule's level. A ratio up to 220 against the limit of
# 200 may stand (the kit's diode allowance); a higher one, or a flag of any other rule, fails.
python3 - "$out/antenna.lyrdb" <<'PY'
import re
import sys
import xml.etree.ElementTree as ET

ALLOWED = 220.0
PROPERTY = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
root = ET.parse(sys.argv[1]).getroot()
categories = [item.findtext("name") for item in root.iter("category")]
if not categories:
    print("ANTENNA-STRICT FAIL report: no rule categories in the report")
    sys.exit(1)
worst, over, counts, unparsed = {}, 0, {}, 0
for item in root.iter("item"):
    name = (item.findtext("category") or "").strip("'")
    counts[name] = counts.get(name, 0) + 1
    values = [value.text or "" for value in item.iter("value")]
    shape = values[0] if values else ""
    ratios = dict(re.findall(r"\[#?(\w+)\] float: (\S+)", " ".join(values[1:])))
    level = name.split("_", 1)[1] if name.startswith(("Ant.b_", "Ant.e_")) else ""
    key = PROPERTY.get(level)
    if key is None or key not in ratios:
        unparsed += 1
        print(f"- {name}: {shape[:80]} (no ratio read)")
        continue
    ratio = float(ratios[key])
    if ratio > ALLOWED:
        over += 1
    if ratio > worst.get(name, (0.0, ""))[0]:
        worst[name] = (ratio, shape)
for name in sorted(counts):
    ratio, shape = worst.get(name, (0.0, ""))
    print(f"- {name}: {counts[name]} shapes, worst ratio {ratio:.0f} at {shape[:70]}")
total = sum(counts.values())
verdict = "PASS" if over == 0 and unparsed == 0 else "FAIL"
print(f"ANTENNA-STRICT {verdict} {total} shapes flagged under {len(categories)} rules, {over} over a ratio of "
      f"{ALLOWED:.0f}, {unparsed} without a ratio")
sys.exit(0 if verdict == "PASS" else 1)
PY
