#!/bin/sh
# each damaged netlist must be refused by its check, with the phrase given
set -u
make=${MAKE:-make}
python=${PYTHON_EXE:-python3}
build=${GATESIM_BUILD:-build/gatesim}
tile=${GATESIM_TILE_NETLIST:-build/rcc_tile/final.v}
top=${GATESIM_TOP_NETLIST:-build/rcc_top/final.v}
top_tile=${GATESIM_TOP_TILE_NETLIST:-build/rcc_tile/final.v}
work=$build/cases
status=0
mkdir -p "$work"

while IFS='|' read -r name target damage phrase; do
    case $target in
        *-tile) module=rcc_tile source=$tile ;;
        *) module=rcc_top source=$top ;;
    esac
    if ! $python tests/cases/gatesim_damage.py --netlist "$source" --module "$module" $damage \
            --out "$work/$name.v" > "$work/$name.damage.log" 2>&1; then
        echo "FAIL: could not write $name: $(tail -n 1 "$work/$name.damage.log")"
        status=1
        continue
    fi
    if [ "$module" = rcc_tile ]; then
        netlists="GATESIM_TILE_NETLIST=$work/$name.v"
    else
        netlists="GATESIM_TOP_NETLIST=$work/$name.v GATESIM_TOP_TILE_NETLIST=$top_tile"
    fi
    if $make --no-print-directory "$target" GATESIM_BUILD="$work/$name" $netlists > "$work/$name.log" 2>&1; then
        echo "FAIL: $target passed on $name"
        status=1
    elif ! grep -q "$phrase" "$work/$name.log"; then
        echo "FAIL: $target failed on $name without '$phrase'"
        status=1
    else
        echo "ok: $target refused $name ($(cat "$work/$name.damage.log")): $(grep -m 1 "$phrase" "$work/$name.log")"
    fi
done <<LIST
tile_si_skip|scan-flush-tile|--damage si_skip --chain 1|forks at net
tile_se_low|scan-flush-tile|--damage se_low --chain 2|scan flush FAIL
tile_no_reset|reset-x-tile|--damage no_reset --port cfg_ready|reset x FAIL
top_no_lockup|scan-flush-top|--damage no_lockup --chain 5|without a lockup latch
top_no_reset|reset-x-top|--damage no_reset --port host_cfg_ready|reset x FAIL
LIST
exit $status
