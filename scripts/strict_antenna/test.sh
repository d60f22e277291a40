#!/usr/bin/env bash
# The strict antenna run must count markers: an inverter whose input carries
# a long Metal1 strip and no diode must give Ant.b markers, and the bare
# inverter none. A missing GDS must stop the run.
set -uo pipefail
here=$(dirname "$0")
work=${1:-build/strict_antenna_test}
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
"${PYTHON_EXE:-python3}" - "$cells" "$work/bad.gds" <<'PY' || { echo "strict_antenna_test: FAIL, no test layout"; exit 1; }
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_test")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
metal1 = layout.layer(8, 0)
# A Metal1 strip from the input pin A (0.31 to 0.625 um, 1.52 to 1.85 um)
# 400 um to the left, into a 20 by 20 um plate: over 2,000 times the gate
top.shapes(metal1).insert(db.DBox(-400.0, 1.55, 0.5, 1.80))
top.shapes(metal1).insert(db.DBox(-420.0, -10.0, -400.0, 10.0))
layout.write(sys.argv[2])
PY
status=0
if "$here/run.sh" "$work/missing.gds" antenna_test "$work/missing" >"$work/missing.out" 2>&1; then
    echo "strict_antenna_test: FAIL, a missing GDS passed"; status=1
else
    echo "strict_antenna_test: pass, a missing GDS stops the run"
fi
if ! "$here/run.sh" "$cells" sg13g2_inv_1 "$work/clean" >"$work/clean.out" 2>&1; then
    echo "strict_antenna_test: FAIL, the bare inverter did not run"; cat "$work/clean.out"; status=1
elif ! grep -q "^strict_antenna: 0 markers in all" "$work/clean.out"; then
    echo "strict_antenna_test: FAIL, the bare inverter has markers"; cat "$work/clean.out"; status=1
else
    echo "strict_antenna_test: pass, the bare inverter has no marker"
fi
if ! "$here/run.sh" "$work/bad.gds" antenna_test "$work/bad" >"$work/bad.out" 2>&1; then
    echo "strict_antenna_test: FAIL, the long strip did not run"; cat "$work/bad.out"; status=1
elif ! grep -q "^strict_antenna: Ant.b_Metal1: [1-9]" "$work/bad.out"; then
    echo "strict_antenna_test: FAIL, the long strip gave no Ant.b_Metal1 marker"; cat "$work/bad.out"; status=1
else
    echo "strict_antenna_test: pass, the long strip gives $(grep -c ': Ant' "$work/bad.out") rules with markers"
fi
exit $status
