#!/bin/sh
# the flat timing must pass on its intact inputs and refuse each bad one with the reason named
set -u
work=${CASES_DIR:-build/flat/cases}
status=0
mkdir -p "$work"

run() {
    name=$1
    shift
    rm -f "$work/$name.summary"
    env MODE=shift CORNER=slow SDC=flow/rcc_top.shift.sdc "$@" SUMMARY="$work/$name.summary" REPORT_DIR="$work/$name" \
        $STA flow/scripts/flat_timing.tcl > "$work/$name.log" 2>&1
}

expect_fail() {
    name=$1
    phrase=$2
    shift 2
    if run "$name" "$@"; then
        echo "FAIL: flat timing passed on $name"
        status=1
    elif ! grep -q -F "$phrase" "$work/$name.summary" 2>/dev/null; then
        echo "FAIL: flat timing failed on $name without '$phrase'"
        status=1
    else
        echo "ok: flat timing failed on $name: $(cat "$work/$name.summary")"
    fi
}

if run intact; then
    echo "ok: flat timing passed on the intact inputs"
else
    echo "FAIL: flat timing failed on the intact inputs, so no refusal below means anything"
    status=1
fi

expect_fail missing_spef "$work/absent.spef (TILE_SPEF)" TILE_SPEF="$work/absent.spef"

expect_fail short_period "setup slack -" SDC=tests/cases/rcc_top.shift.short_period.sdc

# the first net of the tile's SPEF removed, in every copy
awk '/^\*D_NET/ { net++ } net == 1 { if (/^\*END/) net++; next } { print }' "$TILE_SPEF" > "$work/one_net_less.spef"
expect_fail one_net_less "unannotated nets" TILE_SPEF="$work/one_net_less.spef"

{ cat flow/rcc_top.shift.sdc; echo "set_load 5.0 [get_ports host_cfg_valid_q]"; } > "$work/missing_port.sdc"
expect_fail missing_port "read_sdc" SDC="$work/missing_port.sdc"

# u_tile_se's clock tree twice as slow, early and late, which moves its registers' mean past what its output pins allow
{
    cat flow/rcc_top.func.sdc
    echo "set_timing_derate -early -cell_delay 2.0 [get_cells {u_tile_se/clkbuf_* u_tile_se/delaybuf_*}]"
    echo "set_timing_derate -late -cell_delay 2.0 [get_cells {u_tile_se/clkbuf_* u_tile_se/delaybuf_*}]"
} > "$work/slow_tile_tree.sdc"
expect_fail slow_tile_tree "u_tile_se cfg_ready output budget broken by" MODE=func SDC="$work/slow_tile_tree.sdc"

exit $status
