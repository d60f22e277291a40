#!/usr/bin/env bash
# Power-up bench of the read-clock switch
# usage: scripts/powerup/run.sh RTL_DIR WORK_DIR
set -euo pipefail
rtl=${1:?usage: run.sh RTL_DIR WORK_DIR}
work=${2:?usage: run.sh RTL_DIR WORK_DIR}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
command -v iverilog >/dev/null || { echo "powerup: iverilog is not installed"; exit 1; }
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    test -f "$file" || { echo "powerup: no kit model $file"; exit 1; }
done
mkdir -p "$work"
echo "powerup: building the switch of $rtl in $work"

# Icarus forces no enum variable, so the bench compiles a copy of
# sbe_clock_reset whose state register is declared as a plain 3-bit vector;
# its states and logic are unchanged
sed 's/^\( *\)switch_state_t switch_state;/\1logic [2:0] switch_state;/' \
    "$rtl/sbe_clock_reset.sv" > "$work/sbe_clock_reset.sv"
if [ "$(diff "$rtl/sbe_clock_reset.sv" "$work/sbe_clock_reset.sv" | grep -c '^>')" != 1 ]; then
    echo "powerup: the state register's declaration was not found once in $rtl/sbe_clock_reset.sv"
    exit 1
fi

# Build the clock and reset RTL with the kit's cell models
iverilog -g2012 -o "$work/powerup.vvp" -s powerup_tb \
    "$(dirname "$0")/powerup_tb.sv" \
    "$work/sbe_clock_reset.sv" "$rtl/sbe_sync.sv" "$rtl/sbe_reset_sync.sv" \
    "$rtl/sbe_clock_gate.sv" "$rtl/sbe_clock_mux.sv" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" 2> "$work/compile.log" || {
    grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log"
    echo "powerup: the bench did not compile"
    exit 1
}

# Run every start and take the verdict from the last verdict line
vvp -n "$work/powerup.vvp" | tee "$work/powerup.log"
test "$(grep -E "^POWERUP (PASS|FAIL)$" "$work/powerup.log" | tail -n 1)" = "POWERUP PASS"
