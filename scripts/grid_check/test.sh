#!/usr/bin/env bash
# Grid check on good and bad inputs

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
case_dir=$here/../../tests/cases/grid_check
work=${BUILD:-build/lielupe_sbe}/grid_check_test
lef=${LEF:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
passed=0
failed=0

# Copy the small case for one run
fresh() {
    rm -rf "$work/$1"
    mkdir -p "$work/$1"
    cp "$case_dir"/*.csv "$case_dir"/shapes.tsv "$work/$1"/
    cp "$lef" "$work/$1/tech.lef"
}

# Write a case's power reports of three corners and its ir logs
powers() {
    local name=$1 solved=$2
    for corner in slow:8.00 typ:10.00 fast:12.00; do
        echo "workload_power: ${corner%:*}, 99.00 mW in all, 1.00 mW in the pad cells, ${corner#*:} mW in the core" \
            > "$work/$name/power_${corner%:*}.rpt"
    done
    for net in VDD VSS; do
        printf 'Net              : %s\nTotal power      : %s W\n' $net "$solved" > "$work/$name/$net.log"
    done
}

# Run the check on a case and hold its exit code and a line of its output
expect() {
    local name=$1 status=$2 pattern=$3
    local log=$work/$name.log
    local power=()
    if [ -f "$work/$name/power_typ.rpt" ]; then
        power=(--power "$work/$name"/power_{slow,typ,fast}.rpt --power-base typ)
    fi
    python3 "$here/grid_check.py" --shapes "$work/$name/shapes.tsv" --lef "$work/$name/tech.lef" \
        --ir "$work/$name" "${power[@]}" > "$log" 2>&1
    local code=$?
    if { [ "$status" = pass ] && [ $code -eq 0 ]; } || { [ "$status" = fail ] && [ $code -ne 0 ]; }; then
        if grep -qE "$pattern" "$log"; then
            echo "grid_check_test: $name gives $status, as it must"
            passed=$((passed + 1))
            return
        fi
        echo "grid_check_test: $name gives $status, but no line matches '$pattern'"
    else
        echo "grid_check_test: $name exits with $code, where it must $status"
    fi
    tail -n 5 "$log"
    failed=$((failed + 1))
}

mkdir -p "$work"

fresh good
expect good pass "^grid_check: PASS"

# Multiply the TopVia1 current of VDD by 100
fresh via_current
awk -F, -v OFS=, '$1 == "Metal5" && $4 == "TopMetal1" { $7 = $7 * 100 } 1' "$case_dir/VDD.current.csv" \
    > "$work/via_current/VDD.current.csv"
expect via_current fail "VDD +TopVia1 .*FAIL$"

# Lower the TopMetal2 limit from 16 to 2 mA per um
fresh lef_limit
awk '/^LAYER TopMetal2/ { inside = 1 } inside && /DCCURRENTDENSITY/ { sub(/AVERAGE [0-9.]+/, "AVERAGE 2") }
    /^END TopMetal2/ { inside = 0 } 1' "$lef" > "$work/lef_limit/tech.lef"
expect lef_limit fail "VSS +TopMetal2 .*FAIL$"

# Take the TopVia2 limit out of the LEF
fresh lef_missing
awk '/^LAYER TopVia2/ { inside = 1 } inside && /DCCURRENTDENSITY/ { next } /^END TopVia2/ { inside = 0 } 1' \
    "$lef" > "$work/lef_missing/tech.lef"
expect lef_missing fail "TopVia2 has no DCCURRENTDENSITY"

# Drop the VSS rail by 30 mV more
fresh drop
sed -i 's/0\.010000$/0.040000/' "$work/drop/VSS.voltage.csv"
expect drop fail "VSS +drop .*FAIL$"

# Move a Metal5 segment off its strap
fresh no_wire
sed -i 's/Metal5,102.0000,49.0000,Metal5,150.0000,49.0000/Metal5,102.0000,60.0000,Metal5,150.0000,60.0000/' \
    "$work/no_wire/VDD.current.csv"
expect no_wire fail "VDD: 1 rows .* lie on no wire or via"

# Remove the current column
fresh no_column
sed -i '1s/,Current$/,Amperes/' "$work/no_column/VSS.current.csv"
expect no_column fail "has no column Current"

# Leave out the VSS voltage file
fresh no_file
rm "$work/no_file/VSS.voltage.csv"
expect no_file fail "cannot read .*VSS.voltage.csv"

# Give the power net a voltage above the supply
fresh wrong_supply
sed -i 's/1\.192000$/1.320000/' "$work/wrong_supply/VDD.voltage.csv"
expect wrong_supply fail "lies above the 1.2 V supply"

# Scale the currents to the fast corner's power, 1.2 times the ir run's
fresh power
powers power 1.00e-02
expect power pass "^grid_check: highest power at the fast corner, 1.2000 times the ir run's"

# Give the ir run another power than the typical corner's
fresh power_mismatch
powers power_mismatch 2.00e-02
expect power_mismatch fail "solved VDD at 20 mW, the typ corner's core draws 10.00 mW"

echo "grid_check_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
