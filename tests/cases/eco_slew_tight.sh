#!/bin/sh
# the slew swaps must meet the limit on the ECO route of the top and refuse a limit that they cannot meet
set -u
openroad=${OPENROAD:-openroad -exit -no_init}
top=${TOP:-build/rcc_top}
work=$top/slew_cases
status=0
mkdir -p "$work"

stage() {
    name=$1
    shift
    env SPEF_IN="$top/eco_after.spef" SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 STAGE_IN="$top/eco.odb" \
        STAGE_OUT="$work/$name.odb" "$@" $openroad flow/scripts/eco_slew_swaps.tcl > "$work/$name.log" 2>&1
}

if stage intact SDC=flow/rcc_top.func.sdc; then
    echo "ok: stage passed on the ECO route: $(grep 'after slew swaps' "$work/intact.log")"
else
    echo "FAIL: stage failed on the ECO route ($work/intact.log)"
    status=1
fi

if stage tight SDC=tests/cases/rcc_top.func.tight_slew.sdc; then
    echo "FAIL: stage passed with the limit at 200 ps"
    status=1
elif ! grep -q "pins remain over the slew limit" "$work/tight.log"; then
    echo "FAIL: stage failed with the limit at 200 ps without naming the pins left ($work/tight.log)"
    status=1
else
    echo "ok: stage failed with the limit at 200 ps: $(grep 'pins remain over' "$work/tight.log" | head -n 1)"
fi

exit $status
