#!/usr/bin/env bash
# TopMetal2 wide-line deck test
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=$(realpath -m "${1:-build/tm2_wide_space_test}")
deck=$here/tm2_wide_space.drc
mkdir -p "$work"

# Draw two layouts that break the rule and one that keeps it
"${PYTHON_EXE:-python3}" - "$work" <<'PY' || { echo "tm2_wide_space_test: FAIL, no test layouts"; exit 1; }
import sys
import klayout.db as db

cases = {
    "wide_pair": [(0, 0, 100, 10), (0, 14, 100, 24)],
    "wide_narrow": [(0, 0, 80, 10), (0, 13, 80, 17)],
    "clean": [
        (0, 0, 100, 10), (0, 15, 100, 25),        # 5 um apart
        (0, 100, 40, 110), (0, 114, 40, 124),     # 4 um apart over 40 um
        (200, 0, 300, 10), (248, 10, 252, 60),    # strap ending on a wide line
        (400, 0, 500, 4), (400, 6, 500, 10),      # narrow lines 2 um apart
    ],
}
for name, boxes in cases.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_test")
    layer = layout.layer(134, 0)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(f"{sys.argv[1]}/{name}.gds")
PY

# Run the deck on one layout and print its marker count
markers() {
    local name=$1
    rm -f "$work/$name.lyrdb"
    klayout -b -r "$deck" -rd input="$work/$name.gds" -rd top_cell=tm2_test \
        -rd report="$work/$name.lyrdb" >"$work/$name.log" 2>&1 || return 1
    "${PYTHON_EXE:-python3}" - "$work/$name.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
rules = [c.findtext("name") for c in root.iterfind(".//categories/category")]
if "TM2.bR" not in rules:
    sys.exit("the report has no rule TM2.bR")
print(sum(1 for item in root.iterfind("items/item")))
PY
}

# Expect a stop on a missing GDS, markers on the bad layouts and none on
# the clean one
status=0
if markers missing >"$work/missing.out" 2>&1; then
    echo "tm2_wide_space_test: FAIL, a missing GDS passed"; status=1
else
    echo "tm2_wide_space_test: pass, a missing GDS stops the deck"
fi
for name in wide_pair wide_narrow; do
    if ! count=$(markers $name); then
        echo "tm2_wide_space_test: FAIL, the deck did not run on $name"; tail -n 5 "$work/$name.log"; status=1
    elif [ "$count" -lt 1 ]; then
        echo "tm2_wide_space_test: FAIL, $name gave no marker"; status=1
    else
        echo "tm2_wide_space_test: pass, $name gives $count markers"
    fi
done
if ! count=$(markers clean); then
    echo "tm2_wide_space_test: FAIL, the deck did not run on the clean layout"; tail -n 5 "$work/clean.log"; status=1
elif [ "$count" -ne 0 ]; then
    echo "tm2_wide_space_test: FAIL, the clean layout gave $count markers"; status=1
else
    echo "tm2_wide_space_test: pass, the clean layout gives no marker"
fi
exit $status
