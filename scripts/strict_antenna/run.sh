#!/usr/bin/env bash
# The stricter copy of the kit's antenna deck, on the final GDS
#
# The sign-off notes give this copy for nets that cross the edge of a macro
# whose abstract has no antenna values. The kit's deck counts a gate as
# protected when any contacted diffusion of over 0.16 um2 (a driver's too)
# is on its finished net, so a driver that only a higher metal reaches hides
# the charge collected below it. The copy gives every net the ratio limit
# without a diode (Ant.b), and drops a layer's ratio only where such a
# diffusion has joined the net at that layer or below. The copy is made at
# run time in the work folder, from the installed kit.
#
# Usage: run.sh GDS TOP WORK
# Writes WORK/strict_antenna.lyrdb and prints one line for each rule with
# markers, then a total. It stops with an error if the deck's text has
# changed so that an edit does not apply, or if KLayout or the report fails.

set -euo pipefail
# KLayout takes a relative report path from the input's folder
gds=$(realpath -m "$1")
top=$2
work=$(realpath -m "$3")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$work/strict_antenna.drc
report=$work/strict_antenna.lyrdb

[ -f "$gds" ] || { echo "strict_antenna: no GDS at $gds" >&2; exit 1; }
[ -f "$decks/antenna.drc" ] || { echo "strict_antenna: no antenna deck in $decks" >&2; exit 1; }
mkdir -p "$work"
rm -f "$report"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"

# Each of the four edits must have applied exactly once
for pattern in "'has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    count=$(grep -cF -- "$pattern" "$deck" || true)
    if [ "$count" != 1 ]; then
        echo "strict_antenna: edit '$pattern' applied $count times, not once" >&2
        exit 1
    fi
done

start=$SECONDS
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    > "$work/strict_antenna.log" 2>&1 || {
    echo "strict_antenna: KLayout failed, log $work/strict_antenna.log" >&2
    tail -n 5 "$work/strict_antenna.log" >&2
    exit 1
}
[ -s "$report" ] || { echo "strict_antenna: KLayout wrote no report" >&2; exit 1; }
echo "strict_antenna: deck ran in $((SECONDS - start)) s"

"${PYTHON_EXE:-python3}" - "$report" <<'PY'
import re
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit("strict_antenna: the report has no categories or items")
counts = {}
for category in categories.iter("category"):
    counts[category.findtext("name")] = 0
places = {}
worst = {}
for item in items.iter("item"):
    name = item.findtext("category").strip("'")
    if name not in counts:
        sys.exit(f"strict_antenna: marker of unknown rule {name}")
    counts[name] += 1
    # The first corner of the marker's shape, in um
    text = " ".join(v.text or "" for v in item.iter("value"))
    corner = re.search(r"\(([-0-9.]+),([-0-9.]+)", text)
    if not corner:
        sys.exit(f"strict_antenna: a marker of {name} has no shape: {text[:80]}")
    places.setdefault(name, []).append(f"({corner.group(1)}, {corner.group(2)})")
    # The net's cumulative ratio, metal for Ant.b and Ant.e, via for Ant.d and Ant.f
    values = dict(re.findall(r"\[#(\w+)\] float: ([-0-9.e+]+)", text))
    kind = {"b": "m", "e": "m", "d": "v", "f": "v"}.get(name[4:5]) if name.startswith("Ant.") else None
    if kind:
        ratios = [float(v) for k, v in values.items()
                  if k.startswith(f"sum_{kind}") or k == f"{kind}1_ratio"]
        if not ratios:
            sys.exit(f"strict_antenna: a marker of {name} has no ratio: {text[:80]}")
        worst[name] = max(worst.get(name, 0.0), max(ratios))
if not counts:
    sys.exit("strict_antenna: the report names no rule")
for name, count in counts.items():
    if count:
        shown = " ".join(places[name][:10])
        more = f" and {count - 10} more" if count > 10 else ""
        ratio = f", worst cumulative ratio {worst[name]:.1f}" if name in worst else ""
        print(f"strict_antenna: {name}: {count} markers{ratio}, at {shown}{more}")
print(f"strict_antenna: {sum(counts.values())} markers in all, {len(counts)} rules run")
PY
