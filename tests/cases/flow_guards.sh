#!/bin/sh
# the flow must stop on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro and an unconnected supply
set -u
work=build/rcc_tile/guards
openroad="openroad -exit -no_init"
status=0
passed=0
rm -rf "$work"
mkdir -p "$work"

expect_fail() {
    name=$1
    expected=$2
    script=$3
    shift 3
    if env "$@" $openroad "flow/scripts/$script" > "$work/$name.log" 2>&1; then
        echo "FAIL: $script passed on $name"
        status=$((status + 1))
    elif ! grep -q "$expected" "$work/$name.log"; then
        echo "FAIL: $script failed on $name without '$expected'"
        status=$((status + 1))
    else
        echo "ok: $script failed on $name"
        passed=$((passed + 1))
    fi
}

damage() {
    if ! $openroad -python tests/cases/damage_layout.py "$1" "$2" "$work/$1.odb" > "$work/$1.damage.log" 2>&1; then
        echo "FAIL: could not damage $2 with $1"
        status=$((status + 1))
    fi
}

# constraints
# a damaged copy that equals the original is a fault of this script
changed() {
    if cmp -s "$SDC" "$work/$1.sdc"; then
        echo "FAIL: $1 left the constraints unchanged"
        status=$((status + 1))
    fi
}

sed '/^budget {evt_valid evt_data\*}/d' "$SDC" > "$work/no_event_budget.sdc"
changed no_event_budget
expect_fail no_event_budget "unconstrained endpoints" check_constraints.tcl SDC="$work/no_event_budget.sdc" STAGE_IN=build/rcc_tile/scan.odb
sed 's/^budget {cfg_ready}/budget {config_ready}/' "$SDC" > "$work/renamed_budget.sdc"
changed renamed_budget
expect_fail renamed_budget "no port matches" check_constraints.tcl SDC="$work/renamed_budget.sdc" STAGE_IN=build/rcc_tile/scan.odb
{ cat "$SDC"; echo "set_load 5.0 [get_ports evt_valid_q]"; } > "$work/missing_port.sdc"
expect_fail missing_port "not found" check_constraints.tcl SDC="$work/missing_port.sdc" STAGE_IN=build/rcc_tile/scan.odb

# macros and supplies
damage macro_overlap build/rcc_tile/floorplan.odb
expect_fail macro_overlap "overlaps" check_macros.tcl STAGE_IN="$work/macro_overlap.odb"
damage macro_r0 build/rcc_tile/place.odb
expect_fail macro_r0 "not MY" check_macros.tcl STAGE_IN="$work/macro_r0.odb"
damage supply_open build/rcc_tile/pdn.odb
expect_fail supply_open "supply pins on no net" check_supplies.tcl STAGE_IN="$work/supply_open.odb"
echo "$passed passed, $status failed"
[ "$status" -eq 0 ]
