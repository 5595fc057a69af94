#!/bin/bash
# Antenna check of a GDS with a stricter copy of the kit's deck: a diode
# counts only where the gate's own lower metal joins it, not through a
# higher metal that is drawn later. The copy is written at run time.
set -euo pipefail

gds=$(realpath "$1")
top=$2
mkdir -p "$3"
out=$(realpath "$3")

decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict_antenna.drc"
if cmp -s "$decks/antenna.drc" "$out/strict_antenna.drc"; then
    echo "FAIL the kit's antenna deck did not take the stricter rules"
    exit 1
fi

klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1

python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import klayout.rdb as rdb

database = rdb.ReportDatabase("")
try:
    database.load(sys.argv[1])
except RuntimeError as error:
    print(f"FAIL no antenna report: {error}")
    sys.exit(2)
total = 0
for category in database.each_category():
    count = category.num_items()
    if count:
        print(f"  {category.name()}: {count}")
        total += count
print(f"strict antenna: {total} markers")
sys.exit(1 if total else 0)
PY
