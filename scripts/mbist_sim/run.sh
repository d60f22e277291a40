#!/usr/bin/env bash
# MBIST simulation of a netlist

set -eo pipefail
if [ $# -lt 2 ]; then
    echo "usage: $0 NETLIST WORK_DIR [MACRO:ADDRESS:PORT:BIT:LEVEL]" >&2
    exit 2
fi
netlist=$1
work=$2
fault=${3:-}
here=$(dirname "$0")
threads=${THREADS:-3}
macro_cell=RM_IHPSG13_2P_256x32_c2_bm_bist
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Check the inputs
if [ -z "$LIB_SLOW" ]; then
    echo "mbist_sim: FAIL, LIB_SLOW names no Liberty files"
    exit 1
fi
for file in "$netlist" $LIB_SLOW "$sram_models/$macro_cell.v" \
    "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$here/../scan_shift/cells.v"; do
    if [ ! -f "$file" ]; then
        echo "mbist_sim: FAIL, $file does not exist"
        exit 1
    fi
done
mkdir -p "$work"

# Turn the fault into plusargs
plusargs=()
if [ -n "$fault" ]; then
    IFS=: read -r macro address port bit level <<<"$fault"
    if ! [[ $macro =~ ^[0-8]$ && $address =~ ^(0x[0-9a-fA-F]+|[0-9]+)$ && $port =~ ^[AB]$ &&
        $bit =~ ^[0-9]+$ && $level =~ ^[01]$ ]] || [ $((address)) -gt 255 ] || [ "$bit" -gt 31 ]; then
        echo "mbist_sim: FAIL, cannot read the fault '$fault'"
        exit 1
    fi
    port_number=0
    [ "$port" = B ] && port_number=1
    plusargs=("+fault_macro=$macro" "+fault_address=$((address))" "+fault_port=$port_number"
        "+fault_bit=$bit" "+fault_level=$level")
fi

# Build the cell models from the kit's Liberty
set -- $LIB_SLOW
stdcell=$1
io=$2
models=$work/liberty_cells.v
echo "mbist_sim: cell models from $(basename "$stdcell") and $(basename "$io")"
yosys -q -p "read_liberty -ignore_miss_func $stdcell; read_liberty -ignore_miss_func $io; write_verilog -noattr $models.tmp" \
    >"$work/models.log" 2>&1 || {
    tail -n 20 "$work/models.log"
    echo "mbist_sim: FAIL, the cell models could not be written"
    exit 1
}
mv "$models.tmp" "$models"

# Put the fault wrapper around each macro, numbered as the MBIST_FAIL registers
mapped=$work/netlist_mapped.v
sed -E \
    -e "s/^( *)$macro_cell (\\\\core\\.bank\\[([0-7])\\]\\.layer_bank\\.memory\\.macro )/\\1sram_model #(.MACRO(\\3)) \\2/" \
    -e "s/^( *)$macro_cell (\\\\core\\.out_fifo\\.sram\\.macro )/\\1sram_model #(.MACRO(8)) \\2/" \
    "$netlist" >"$mapped"
left=$(grep -c "^ *$macro_cell " "$mapped" || true)
numbers=$(grep -oE '^ *sram_model #\(\.MACRO\([0-8]\)\)' "$mapped" | grep -oE '[0-8]' | sort | tr -d '\n')
if [ "$left" -ne 0 ] || [ "$numbers" != "012345678" ]; then
    echo "mbist_sim: FAIL, expected the eight bank macros and the output FIFO macro, found macros '$numbers' and $left others"
    exit 1
fi
echo "mbist_sim: nine macros in $netlist"

# Compile once for each netlist and model set
sources=("$here/mbist_sim_tb.sv" "$mapped" "$models" "$here/../scan_shift/cells.v" "$here/sram_model.sv"
    "$sram_models/$macro_cell.v" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
chip=${TOP:-lielupe_sbe}
stamp=$( (cat "${sources[@]}"; echo "$chip") | sha256sum | cut -c1-16)
binary=$work/obj/Vmbist_sim_tb
if [ ! -x "$binary" ] || [ "$(cat "$work/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
    echo "mbist_sim: compiling $netlist with Verilator, top $chip"
    start=$SECONDS
    rm -rf "$work/obj"
    verilator --binary --timing -j "$threads" --Mdir "$work/obj" --top-module mbist_sim_tb -DCHIP="$chip" \
        -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        --timescale 1ns/1ps -O1 -CFLAGS -O1 "${sources[@]}" \
        >"$work/compile.log" 2>&1 || {
        tail -n 20 "$work/compile.log"
        echo "mbist_sim: FAIL, the netlist does not compile"
        exit 1
    }
    echo "$stamp" >"$work/obj/stamp"
    echo "mbist_sim: compiled in $((SECONDS - start)) s"
fi

# Run from random flop and memory contents, so that only the reset and the
# March writes can make the result right
start=$SECONDS
log=$work/run${fault:+_fault}.log
status=0
"$binary" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} +sort_depth=${SORT_DEPTH:-32} "${plusargs[@]}" \
    | tee "$log" || status=$?
echo "mbist_sim: simulated in $((SECONDS - start)) s"

# Take the verdict
if [ "$status" -ne 0 ]; then
    echo "mbist_sim: FAIL, the simulation exited with status $status"
    exit 1
fi
verdict=$(grep -E '^mbist_sim: (PASS|FAIL)' "$log" | tail -n 1 || true)
echo "${verdict:-mbist_sim: FAIL, the simulation gave no verdict}"
[[ $verdict == "mbist_sim: PASS"* ]]
