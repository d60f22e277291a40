#!/usr/bin/env bash
# Sign-off run and the project's own checks

set -u
design=${DESIGN:-lielupe_sbe}
config=${CONFIG:-signoff/$design.toml}
build=${BUILD:-build/$design}
threads=${THREADS:-4}
jobs=${SIGNOFF_JOBS:-$threads}
logs=$build/logs
mkdir -p "$logs"

# Pass a part's own make settings, such as the derivative's sources and
# outline, so that make finds its stages up to date
settings=(BUILD="$build" THREADS="$threads" DESIGN="$design")
read -r -a part_settings <<<"${MAKE_SETTINGS:-}"
settings+=("${part_settings[@]}")

passed=()
failed=()

# Run one check with its output in a log, and go on after a failure
check() {
    local name=$1
    shift
    local log=$logs/signoff_$name.log
    local start=$SECONDS
    echo "signoff.sh: $name ($*)"
    if "$@" >"$log" 2>&1; then
        passed+=("$name")
        echo "signoff.sh: $name pass in $((SECONDS - start)) s"
    else
        failed+=("$name")
        echo "signoff.sh: $name FAIL in $((SECONDS - start)) s, log $log"
        tail -n 8 "$log" | sed 's/^/    /'
    fi
}

# The sign-off command, whose verdict is its last line
check command signoff run "$config" -j "$jobs" -D build="$build" --record
grep -E "^SIGNOFF " "$logs/signoff_command.log" | tail -n 1

# The project's own checks on the final netlist and layout
check scan_shift make scan_shift_test "${settings[@]}"
check mbist_netlist make mbist_sim_test "${settings[@]}"
check xcheck make xcheck_test "${settings[@]}"
check clock_tree make clock_tree_test "${settings[@]}"
check ir_em make grid_check grid_check_test "${settings[@]}" GRID_CHECK_IR="build/signoff/$design/ir"
check floorplan make check_floorplan_final check_floorplan_final_test "${settings[@]}"
check views make views_check views_check_test "${settings[@]}" VIEWS_CHECK_SIGNOFF="build/signoff/$design"
check antennas make antennas pad_list "${settings[@]}"
check base_digest make base_digest "${settings[@]}"
grep "^base_digest:" "$logs/signoff_base_digest.log" || true

echo "signoff.sh: ${#passed[@]} passed (${passed[*]:-none}), ${#failed[@]} failed (${failed[*]:-none})"
[ ${#failed[@]} -eq 0 ]
