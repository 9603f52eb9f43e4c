#!/bin/sh
set -u
openroad=${OPENROAD:-openroad -exit -no_init}
python=${PYTHON_EXE:-python3}
floorplan=${TILE_FLOORPLAN:-build/rcc_tile/floorplan.odb}
tile=${TILE_PLACED:-build/rcc_tile/place.odb}
top=${TOP_PLACED:-build/rcc_top/place.odb}
work=${WORK:-build/targets_cases}
cases=tests/cases/targets
scripts=flow/scripts
status=0
rm -rf "$work"
mkdir -p "$work"

# a phrase of - means the check must pass, on an intact input or an allowed one
expect() {
    name=$1
    phrase=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        if [ "$phrase" = - ]; then
            echo "ok: check passed on $name"
        else
            echo "FAIL: check passed on $name"
            status=1
        fi
    elif [ "$phrase" = - ]; then
        echo "FAIL: check refused $name: $(tail -n 1 "$work/$name.log")"
        status=1
    elif grep -q Traceback "$work/$name.log"; then
        echo "FAIL: check crashed on $name"
        status=1
    elif ! grep -q "$phrase" "$work/$name.log"; then
        echo "FAIL: check failed on $name without '$phrase'"
        status=1
    else
        echo "ok: check failed on $name: $(grep "$phrase" "$work/$name.log" | head -n 1)"
    fi
}

# the damages are those of the floorplan checks' cases
damage() {
    source=$1
    kind=$2
    case $source in
    "$top") made=$($openroad -python tests/cases/top_floorplan_damage.py --odb "$source" --damage "$kind" --out "$work/$kind.odb" 2>&1) ;;
    *) made=$($openroad -python tests/cases/damage_layout.py "$kind" "$source" "$work/$kind.odb" 2>&1) ;;
    esac
    if [ $? -ne 0 ]; then
        echo "FAIL: could not damage $source with $kind: $(echo "$made" | tail -n 1)"
        status=1
    fi
}

# utilization
expect utilization_intact - $openroad -python $scripts/check_utilization.py --floorplan "$floorplan" --final "$tile"
damage "$floorplan" thin_floorplan
expect thin_floorplan "starting utilization" $openroad -python $scripts/check_utilization.py --floorplan "$work/thin_floorplan.odb" --final "$tile"
expect final_missing "no database at" $openroad -python $scripts/check_utilization.py --floorplan "$floorplan" --final "$work/final.odb"

# channel
expect channel_intact - $openroad -python $scripts/check_channel.py --odb "$top"
damage "$top" channel
expect channel "channel of .* between u_tile_nw and u_tile_sw" $openroad -python $scripts/check_channel.py --odb "$work/channel.odb"

# slvt share
expect slvt_intact - $openroad -python $scripts/check_slvt.py --odb "$tile" --odb "$top"
damage "$tile" slvt_swap
expect slvt_swap "rcc_tile has .* SLVT cells, over 25%" $openroad -python $scripts/check_slvt.py --odb "$work/slvt_swap.odb" --odb "$top"

# phy halo and keep-out, with made-up wires until the top is routed
expect keepout_placed - $openroad -python $scripts/check_phy_keepout.py --odb "$top" --placed
expect keepout_unrouted "cannot be judged" $openroad -python $scripts/check_phy_keepout.py --odb "$top"
damage "$top" halo_cell
expect halo_cell "cells within 5 um of the phy" $openroad -python $scripts/check_phy_keepout.py --odb "$work/halo_cell.odb" --placed
for kind in pin_wire wire_over special_over; do
    damage "$top" $kind
done
expect pin_wire - $openroad -python $scripts/check_phy_keepout.py --odb "$work/pin_wire.odb"
expect wire_over "signal shapes on M1 to M7 over the phy" $openroad -python $scripts/check_phy_keepout.py --odb "$work/wire_over.odb"
expect special_over "signal shapes on M1 to M7 over the phy" $openroad -python $scripts/check_phy_keepout.py --odb "$work/special_over.odb"

# ir drop and header latency, on made-up reports
expect ir_intact - $python $scripts/check_ir.py --tile $cases/ir/rcc_tile --top $cases/ir/rcc_top --supply 0.63
expect latency_intact - $python $scripts/check_latency.py --run $cases/bench
while read -r kind phrase; do
    if ! $python tests/cases/targets_damage_reports.py --cases $cases --damage "$kind" --out "$work/$kind" > "$work/$kind.damage.log" 2>&1; then
        echo "FAIL: could not damage the reports with $kind"
        status=1
        continue
    fi
    case $kind in
    ir_*) expect "$kind" "$phrase" $python $scripts/check_ir.py --tile "$work/$kind/ir/rcc_tile" --top "$work/$kind/ir/rcc_top" --supply 0.63 ;;
    *) expect "$kind" "$phrase" $python $scripts/check_latency.py --run "$work/$kind/bench" ;;
    esac
done <<LIST
ir_over VDD drop of .* over both levels, over 3%
ir_no_phy has no voltage at u_phy
ir_error gives no drop on VSS
ir_unread line 6 is not read
ir_corner was not taken at 0.63 V
ir_not_run has no ir check
latency_over header latency of 11 cycles, over 10
latency_mismatch the logs give 11 cycles
latency_none prints header_latency_cycles
latency_unread unread figure
latency_failed did not pass
latency_log_missing 2 run logs
LIST
exit $status
