#!/bin/bash
# ECO rounds on the routed database
set -eo pipefail

: "${BUILD:?}" "${THREADS:?}" "${ROUTE_THREADS:?}"
reports=$BUILD/reports
logs=$BUILD/logs
rounds=${ECO_ROUNDS:-3}
openroad="openroad -no_init -no_splash -exit -threads $THREADS"

input=6_route
mode=func
spef=$BUILD/6_route_func_slow.spef
changes=""
for ((round = 0; round < rounds; round++)); do
    stage=6_eco_round$round
    echo "eco: round $round on $input, setup in $mode, ${changes:+hold changes $changes}"

    # Route every net globally, then repair and route the changes
    INPUT=$input SEGMENTS=$BUILD/$stage.segs \
        $openroad -log $logs/${stage}_groute.log flow/eco_groute.tcl > /dev/null
    ROUND=$round INPUT=$input OUTPUT=$stage MODE=$mode SPEF=$spef SEGMENTS=$BUILD/$stage.segs \
        CHANGES="$changes" SETUP_MARGIN=0.08 \
        $openroad -log $logs/$stage.log flow/eco.tcl > /dev/null
    grep "^eco:" $logs/$stage.log

    # Time every mode and corner on a fresh extraction
    for timed_mode in func mbist shift capture; do
        for corner in slow typ fast; do
            MODE=$timed_mode CORNER=$corner STAGE=$stage \
                $openroad -log $logs/${stage}_${timed_mode}_$corner.log flow/report_tree_timing.tcl > /dev/null
            grep "^timing: $stage $timed_mode\|^electrical:" $logs/${stage}_${timed_mode}_$corner.log
        done
    done
    tclsh flow/eco_summary.tcl $reports $stage $reports/6_route_func_slow.rpt > $reports/${stage}_summary.rpt
    grep "^target:\|^summary:" $reports/${stage}_summary.rpt | sed "s/^/eco: round $round /"
    if ! grep -q "^short:\|^target: no .*: missed" $reports/${stage}_summary.rpt; then
        break
    fi
    if ((round == rounds - 1)); then
        echo "eco: $rounds rounds leave misses, see ${stage}_summary.rpt"
        break
    fi

    # Repair hold one mode and corner a session, for the next round
    # The changes are made in the next round's repair session, so that each
    # round is routed in detail once.
    changes=""
    while read -r kind short_mode corner slack; do
        [[ $kind == hold ]] || continue
        file=$BUILD/${stage}_hold_${short_mode}_$corner.tcl
        MODE=$short_mode CORNER=$corner INPUT=$stage SPEF=$BUILD/${stage}_${short_mode}_$corner.spef \
            CHANGES=$file HOLD_MARGIN=0.05 \
            $openroad -log $logs/${stage}_hold_${short_mode}_$corner.log flow/eco_hold.tcl > /dev/null
        grep "^eco_hold:" $logs/${stage}_hold_${short_mode}_$corner.log
        changes="$changes $file"
    done < <(sed -n 's/^short: //p' $reports/${stage}_summary.rpt)

    # Resize the drivers of slew and capacitance misses one mode and corner a
    # session, since the next round's repair session times only one mode
    while read -r short_mode corner; do
        file=$BUILD/${stage}_electrical_${short_mode}_$corner.tcl
        MODE=$short_mode CORNER=$corner INPUT=$stage SPEF=$BUILD/${stage}_${short_mode}_$corner.spef \
            CHANGES=$file HOLD_MARGIN=0.05 REPAIR=electrical \
            $openroad -log $logs/${stage}_electrical_${short_mode}_$corner.log flow/eco_hold.tcl > /dev/null
        grep "^eco_hold:" $logs/${stage}_electrical_${short_mode}_$corner.log
        changes="$changes $file"
    done < <(awk '$1 ~ /^(func|mbist|shift|capture)$/ && NF == 7 && ($5 > 0 || $6 > 0) {print $1, $2}' \
        $reports/${stage}_summary.rpt)

    # Repair setup next in the functional mode whose slow corner is shortest
    mode=$(awk '$1 ~ /^(func|mbist)$/ && $2 == "slow" {print $3, $1}' $reports/${stage}_summary.rpt \
        | sort -g | head -1 | cut -d' ' -f2)
    spef=$BUILD/${stage}_${mode}_slow.spef
    input=$stage
done

# Keep the last round as the stage's database, reports and extraction
for timed_mode in func mbist shift capture; do
    for corner in slow typ fast; do
        mv $BUILD/${stage}_${timed_mode}_$corner.spef $BUILD/6_eco_${timed_mode}_$corner.spef
    done
done
rm -f $BUILD/6_eco_round*_*.spef $BUILD/6_eco_round*.segs
cp $BUILD/$stage.odb $BUILD/6_eco.odb
for timed_mode in func mbist shift capture; do
    for corner in slow typ fast; do
        cp $reports/${stage}_${timed_mode}_$corner.rpt $reports/6_eco_${timed_mode}_$corner.rpt
    done
done
{
    echo "ECO rounds: $((round + 1)) of at most $rounds"
    for ((done_round = 0; done_round <= round; done_round++)); do
        echo "round $done_round: $(grep "^summary:" $reports/6_eco_round${done_round}_summary.rpt | cut -d' ' -f2-)"
    done
    echo
    tclsh flow/eco_summary.tcl $reports 6_eco $reports/6_route_func_slow.rpt
} > $reports/6_eco_summary.rpt
grep "^target:\|^core clock" $reports/6_eco_summary.rpt | sed "s/^/eco: /"
