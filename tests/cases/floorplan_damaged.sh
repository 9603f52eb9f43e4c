#!/bin/sh
# each damaged copy of the tile's settings or layout must fail the floorplan check
set -u
work=build/rcc_tile/damaged
openroad="openroad -exit -no_init"
check="flow/scripts/check_floorplan.py"
status=0
passed=0
rm -rf "$work"
mkdir -p "$work"

expect_fail() {
    name=$1
    expected=$2
    shift 2
    if $openroad -python $check "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL: check passed on $name"
        status=$((status + 1))
    elif ! grep -q "$expected" "$work/$name.log"; then
        echo "FAIL: check failed on $name without '$expected'"
        status=$((status + 1))
    else
        echo "ok: check failed on $name"
        passed=$((passed + 1))
    fi
}

# settings
sed 's/^export MAX_ROUTING_LAYER = M6$/export MAX_ROUTING_LAYER = M7/' flow/rcc_tile/config.mk > "$work/config_m7.mk"
expect_fail config_m7 "MAX_ROUTING_LAYER is 'M7'" --settings "$work/config_m7.mk"
sed 's/^export CORNER = WC$/export CORNER = BC/' flow/rcc_tile/config.mk > "$work/config_bc.mk"
expect_fail config_bc "CORNER is 'BC'" --settings "$work/config_bc.mk"

# layout
for damage in macro_r0:floorplan:"not MY" macro_order:floorplan:"by lane and bank" macro_removed:floorplan:"5 macros" \
    pin_order:placed:"out of group order" chain_broken:placed:"chain" enable_off:placed:"SE off scan_en" \
    cell_in_keepout:placed:"inside the macro keep-out"; do
    kind=${damage%%:*}
    rest=${damage#*:}
    stage=${rest%%:*}
    expected=${rest#*:}
    floorplan=build/rcc_tile/floorplan.odb
    placed=build/rcc_tile/place.odb
    if [ "$stage" = floorplan ]; then
        floorplan=$work/$kind.odb
        source=build/rcc_tile/floorplan.odb
    else
        placed=$work/$kind.odb
        source=build/rcc_tile/place.odb
    fi
    if ! $openroad -python tests/cases/damage_layout.py "$kind" "$source" "$work/$kind.odb" > "$work/$kind.damage.log" 2>&1; then
        echo "FAIL: could not damage $source with $kind"
        status=$((status + 1))
        continue
    fi
    expect_fail "$kind" "$expected" --settings flow/rcc_tile/config.mk --floorplan "$floorplan" --placed "$placed"
done
echo "$passed passed, $status failed"
[ "$status" -eq 0 ]
