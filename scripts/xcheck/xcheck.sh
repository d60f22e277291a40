#!/usr/bin/env bash
# Four-state reset check in Icarus
set -eu -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/xcheck}
shift || true
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Simulate the RTL, or the netlist given in NETLIST
if [ -n "${NETLIST:-}" ]; then
    [ -f "$NETLIST" ] || { echo "xcheck: FAIL, $NETLIST does not exist"; exit 1; }
    files="$NETLIST $root/scripts/xcheck/bondpad.v"
else
    files=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root")
fi

# Build the chip with the kit's cell, pad and SRAM models
chip=${TOP:-lielupe_sbe}
echo "xcheck: building $chip in $out from ${NETLIST:-the RTL}"
iverilog -g2012 -DFUNCTIONAL -DCHIP="$chip" -o "$out/xcheck.vvp" -s xcheck_tb \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $files "$root/scripts/xcheck/xcheck_tb.sv" > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; echo "xcheck: FAIL, the model does not build"; exit 1; }

# Run it and take the verdict from its last line
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
grep -q "^xcheck: PASS$" "$out/run.log"
