#!/bin/bash
# The kit's antenna deck with a diode counted only where it joins the gate's net at the metal level judged or
# below: run.sh GDS TOPCELL OUT_DIR [THREADS]. Writes OUT_DIR/antenna.lyrdb, prints its summary and fails when a
# gate shape stands over a ratio of 220 (tests/antenna_strict/summary.py).
set -euo pipefail
root=$(realpath "$(dirname "$0")/../..")
[ $# = 3 ] || [ $# = 4 ] || { echo "usage: $0 GDS TOPCELL OUT_DIR [THREADS]"; exit 2; }
gds=$(realpath -- "$1")
top=$2
out=$(realpath -m -- "$3")
threads=${4:-4}
[ -f "$gds" ] || { echo "FAIL missing $gds"; exit 1; }
command -v klayout > /dev/null || { echo "FAIL klayout not found"; exit 1; }
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "FAIL missing $decks/antenna.drc"; exit 1; }
mkdir -p "$out"

# The stock deck sets has_diode for any diode on the net, which a higher metal may join; here the diode counts
# only in the per-layer ratio that it shares a net with
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
  grep -qF "$edit" "$out/strict.drc" || { echo "FAIL the deck no longer takes the edit: $edit"; exit 1; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" -rd threads="$threads" \
  > "$out/klayout.log" 2>&1 || { echo "FAIL klayout stopped, see $out/klayout.log"; exit 1; }
python3 "$root/tests/antenna_strict/summary.py" "$out/antenna.lyrdb"
