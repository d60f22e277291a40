#!/usr/bin/env bash
# Landing checks

set -u
build=${BUILD:-build/lielupe_sbe}
d64_build=${D64_BUILD:-build/lielupe_sbe_d64}
threads=${THREADS:-4}
signoff_out=${SIGNOFF_OUT:-build/signoff}

# Run one step of a chain with its output in a log, and stop the chain at its
# first failure
step() {
    local name=$1
    shift
    local log=$logs/ci_$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name ($*) pass in $((SECONDS - start)) s"
        return
    fi
    failed=$((failed + 1))
    echo "ci: $name ($*) FAIL in $((SECONDS - start)) s, log $log"
    tail -n 20 "$log" | sed 's/^/    /'
    echo "ci: stopped at $name"
    echo "$passed passed, $failed failed"
    exit 1
}

# The chip at D = 32
release_chain() {
    logs=$build/logs
    mkdir -p "$logs"
    passed=0
    failed=0
    local chain_start=$SECONDS

    # Check the function with the sign-off command, on the copy with the
    # bench patches
    step source make source BUILD="$build"
    step function signoff run signoff/lielupe_sbe.toml -j "$threads" \
        --only lock,design,bench,coverage,mutants --out "$signoff_out/ci-function"

    # Start the read-clock switch from every power-up state, and see the
    # bench fail on a select that the delayed reset drops at once
    step powerup make powerup_test BUILD="$build"

    # See the project's TopMetal2 wide-line deck mark a layout that breaks
    # the rule and pass a clean one
    step tm2_wide_space make tm2_wide_space_test BUILD="$build"

    # Build through placement with the scan chains, with the constraint checks of
    # global placement in func and mbist
    step place make gplace place BUILD="$build" THREADS="$threads"

    # Hold the constraints to the specification on the placed database
    # The scan hop bounds match paths only once the chains are stitched, so the
    # early run reads the database after the scan stage.
    step early signoff run signoff/lielupe_sbe.toml -j "$threads" \
        --early "$build/4_place.odb" --out "$signoff_out/ci-early"

    # Check the floorplan and scan targets, and that the check rejects a bad floorplan
    step check_floorplan make check_floorplan BUILD="$build" THREADS="$threads"
    step check_floorplan_test make check_floorplan_test BUILD="$build" THREADS="$threads"
    echo "$passed passed, $failed failed, in $((SECONDS - chain_start)) s"
}

# The D = 64 derivative, on its own copy of the sources and with its outline
d64_chain() {
    logs=$d64_build/logs
    mkdir -p "$logs"
    passed=0
    failed=0
    local chain_start=$SECONDS
    step d64_source make d64_source
    local settings
    read -r -a settings <<<"$(make -s d64_settings)"
    step d64_function signoff run signoff/lielupe_sbe_d64.toml -j "$threads" \
        --only lock,design,bench --out "$signoff_out/ci-d64-function"
    step d64_place make gplace place "${settings[@]}" THREADS="$threads"
    step d64_early signoff run signoff/lielupe_sbe_d64.toml -j "$threads" \
        --early "$d64_build/4_place.odb" --out "$signoff_out/ci-d64-early"
    step d64_check_floorplan make check_floorplan "${settings[@]}" THREADS="$threads"
    step d64_check_floorplan_test make check_floorplan_test "${settings[@]}" THREADS="$threads"
    echo "$passed passed, $failed failed, in $((SECONDS - chain_start)) s"
}

# Run the two chains side by side, since they share no files
mkdir -p "$build" "$d64_build"
start=$SECONDS
(release_chain) >"$build/ci_chain.log" 2>&1 &
release=$!
(d64_chain) >"$d64_build/ci_chain.log" 2>&1 &
d64=$!
status=0
wait $release || status=1
wait $d64 || status=1
echo "ci: the chip at D = 32"
cat "$build/ci_chain.log"
echo "ci: the D = 64 derivative"
cat "$d64_build/ci_chain.log"
echo "ci: both chains done in $((SECONDS - start)) s"
exit $status
