#!/bin/bash
# Copy of the frozen sources with revision 1.2's patches applied: apply.sh OUT
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: apply.sh OUT}

rm -rf "$out"
mkdir -p "$out/tests"
cp -r "$root/rtl" "$root/model" "$root/tb" "$out/"
cp -r "$root/tests/unit" "$root/tests/cases" "$out/tests/"

shopt -s nullglob
patches=("$root"/eco/fix/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "apply.sh: no patch in eco/fix" >&2
  exit 1
fi
for patch in "${patches[@]}"; do
  if ! patch -p1 -s --forward --no-backup-if-mismatch -r - -d "$out" < "$patch"; then
    echo "apply.sh: $(basename "$patch") does not apply" >&2
    exit 1
  fi
done
echo "apply.sh: ${#patches[@]} patches applied in $out"
