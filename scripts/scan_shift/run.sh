#!/usr/bin/env bash
# Scan shift simulation of a netlist

set -eo pipefail
if [ $# -lt 3 ]; then
    echo "usage: $0 NETLIST CHAIN_REPORT WORK_DIR [CHAIN:OFFSET]" >&2
    exit 2
fi
netlist=$1
chains=$2
work=$3
offset=${4:-}
here=$(dirname "$0")
threads=${THREADS:-3}

if [ -z "$LIB_SLOW" ]; then
    echo "scan_shift: FAIL, LIB_SLOW names no Liberty files"
    exit 1
fi
for file in "$netlist" "$chains" $LIB_SLOW; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: FAIL, $file does not exist"
        exit 1
    fi
done
mkdir -p "$work"

# Read the chain lengths
plusargs=()
count=0
while read -r word chain _ _ _ _ _ flops _ lockups; do
    case $word in
        chain) ;;
        left_off | order | flop | lockup) continue ;;
        *)
            echo "scan_shift: FAIL, $chains has a line that starts with '$word'"
            exit 1
            ;;
    esac
    if ! [[ $chain =~ ^[0-7]$ && $flops =~ ^[0-9]+$ && $lockups =~ ^[0-9]+$ ]]; then
        echo "scan_shift: FAIL, $chains has an unreadable line for chain $chain"
        exit 1
    fi
    length=$flops
    if [ -n "$offset" ] && [ "${offset%%:*}" = "$chain" ]; then
        length=$((flops + ${offset#*:}))
        echo "scan_shift: expecting chain $chain after $length cycles instead of $flops"
    fi
    plusargs+=("+length$chain=$length" "+lockups$chain=$lockups")
    count=$((count + 1))
done <"$chains"
if [ "$count" -ne 8 ]; then
    echo "scan_shift: FAIL, $chains lists $count chains, not 8"
    exit 1
fi
echo "scan_shift: chain lengths ${plusargs[*]}"

# Build the cell models from the kit's Liberty
set -- $LIB_SLOW
stdcell=$1
io=$2
sram=$3
models=$work/liberty_cells.v
echo "scan_shift: cell models from $(basename "$stdcell") and $(basename "$io")"
yosys -q -p "read_liberty -ignore_miss_func $stdcell; read_liberty -ignore_miss_func $io; write_verilog -noattr $models.tmp" \
    >"$work/models.log" 2>&1 &&
    yosys -q -p "read_liberty -lib $sram; write_verilog -noattr -blackboxes $work/sram_ports.v" >>"$work/models.log" 2>&1 || {
    tail -n 20 "$work/models.log"
    echo "scan_shift: FAIL, the cell models could not be written"
    exit 1
}
mv "$models.tmp" "$models"

# Compile once for each netlist and model set
chip=${TOP:-lielupe_sbe}
stamp=$( (cat "$netlist" "$models" "$work/sram_ports.v" "$here/cells.v" "$here/scan_shift_tb.sv"; echo "$chip") | sha256sum | cut -c1-16)
binary=$work/obj/Vscan_shift_tb
if [ ! -x "$binary" ] || [ "$(cat "$work/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
    echo "scan_shift: compiling $netlist with Verilator, top $chip"
    start=$SECONDS
    rm -rf "$work/obj"
    verilator --binary --timing -j "$threads" --Mdir "$work/obj" --top-module scan_shift_tb -DCHIP="$chip" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        --timescale 1ns/1ps -O1 -CFLAGS -O1 \
        "$here/scan_shift_tb.sv" "$netlist" "$models" "$work/sram_ports.v" "$here/cells.v" \
        >"$work/compile.log" 2>&1 || {
        tail -n 20 "$work/compile.log"
        echo "scan_shift: FAIL, the netlist does not compile"
        exit 1
    }
    echo "$stamp" >"$work/obj/stamp"
    echo "scan_shift: compiled in $((SECONDS - start)) s"
fi

# Run and take the verdict from the last line
start=$SECONDS
"$binary" "${plusargs[@]}" | tee "$work/run.log"
echo "scan_shift: simulated in $((SECONDS - start)) s"
verdict=$(grep -E '^scan_shift: (PASS|FAIL)' "$work/run.log" | tail -n 1 || true)
echo "${verdict:-scan_shift: FAIL, the simulation gave no verdict}"
[ "$verdict" = "scan_shift: PASS" ]
