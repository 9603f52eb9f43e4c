#!/bin/sh
set -u
work=build/views/damaged
python=${PYTHON_EXE:-python3}
status=0

damage() {
    rm -rf "$work"
    mkdir -p "$work"
    cp views/hdr_rx_phy.lef views/hdr_rx_phy_ss.lib views/hdr_rx_phy_ff.lib views/hdr_rx_phy.v views/hdr_rx_phy.cdl "$work"
    sed -i "$2" "$work/$1"
    if "$python" tests/check_phy_views.py "$work" > "$work.log" 2>&1; then
        echo "FAIL: check passed on $1 with $2"
        status=1
    else
        echo "ok: check failed on $1 with $2"
    fi
}

damage hdr_rx_phy.lef 's/SIZE 160.000 BY/SIZE 161.000 BY/'
damage hdr_rx_phy.lef '0,/LAYER M5 ;/s//LAYER M6 ;/'
damage hdr_rx_phy_ss.lib 's/values ( "420.0/values ( "400.0/'
damage hdr_rx_phy_ff.lib 's/values ("50.0")/values ("40.0")/'
damage hdr_rx_phy.cdl 's/ VDDA//'
exit $status
