#!/bin/sh
set -u
openroad=${OPENROAD:-openroad -exit -no_init}
top=${TOP:-build/rcc_top}
work=$top/damaged
status=0
mkdir -p "$work"

# the check must pass on the undamaged top, or every refusal below means nothing
if ! $openroad -python flow/scripts/check_top_floorplan.py --odb "$top/place.odb" > "$work/intact.log" 2>&1; then
    echo "FAIL: check refused the undamaged top"
    status=1
fi

# each damage with a phrase that the check's refusal must contain
while read -r damage phrase; do
    if ! $openroad -python tests/cases/top_floorplan_damage.py --odb "$top/place.odb" --damage "$damage" \
            --out "$work/$damage.odb" > "$work/$damage.damage.log" 2>&1; then
        echo "FAIL: could not damage the top with $damage"
        status=1
        continue
    fi
    if $openroad -python flow/scripts/check_top_floorplan.py --odb "$work/$damage.odb" > "$work/$damage.log" 2>&1; then
        echo "FAIL: check passed on $damage"
        status=1
    elif ! grep -q "$phrase" "$work/$damage.log"; then
        echo "FAIL: check failed on $damage without '$phrase'"
        status=1
    else
        echo "ok: check failed on $damage: $(grep "$phrase" "$work/$damage.log" | head -n 1)"
    fi
done <<LIST
tile_orient u_tile_ne in R0, not MY
halo_cell cells in the phy halo
phy_grid is not a multiple of 0.192 um
keepout no M3 obstruction over the phy
channel between u_tile_nw and u_tile_sw
pin_side pin host_cfg_valid not on the south edge
station first-stage station cells below the band
wide_strap strap 2.400 um wide on M9
lockup scan chain 5 leaves u_tile_ne without a lockup latch
scan_in not u_tile_ne scan_in
LIST
exit $status
