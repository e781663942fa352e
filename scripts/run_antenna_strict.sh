#!/usr/bin/env bash
# usage: scripts/run_antenna_strict.sh GDS OUT
set -euo pipefail
cd "$(dirname "$0")/.."
gds=$1
out=$2
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$gds" "$decks/antenna.drc"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

# The kit's deck passes a gate whose net reaches a diffusion only through a higher metal. This copy
# judges the ratio on every layer and excuses it only where the net carries a diode of over 0.16 um2.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
if cmp -s "$out/strict.drc" "$decks/antenna.drc"; then
  echo "FAIL: the kit's antenna deck did not take the stricter edits"
  exit 1
fi

start=$(date +%s)
timeout 7200 klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell=modulation_engine \
  -rd report="$(realpath "$out")/antenna.lyrdb" > "$out/klayout.log" 2>&1 || {
  echo "FAIL: klayout returned $? on the strict antenna deck (log in $out/klayout.log)"
  exit 1
}
echo "strict antenna deck on $gds: $(( $(date +%s) - start )) s"
python3 scripts/count_markers.py "$out/antenna.lyrdb"
