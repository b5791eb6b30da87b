#!/bin/bash
# The project's own checks, each on a bad input where it must fail
set -uo pipefail

build=${BUILD_DIR:-build/xde}
kit=${KIT_DIR:-/var/cache/xde-kit}
work=$build/selftest
rm -rf "$work"
mkdir -p "$work"
missed=0

# expect NAME PATTERN COMMAND...: the command must fail and its output must match PATTERN
expect() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "MISSED $name: the check passed on a bad input ($work/$name.log)"
        missed=$((missed + 1))
    elif ! grep -q -- "$pattern" "$work/$name.log"; then
        echo "MISSED $name: the check failed, but not with '$pattern' ($work/$name.log)"
        missed=$((missed + 1))
    else
        echo "ok   $name: $(grep -m1 -- "$pattern" "$work/$name.log")"
    fi
}

openroad_run="openroad -exit -no_init -threads 4"

mutate() {
    MUTATION=$1 MUTATED_ODB=$work/$1.odb BUILD_DIR=$build $openroad_run scripts/selftest_mutate.tcl \
        > "$work/$1.mutate.log" 2>&1 || { echo "selftest: mutation $1 failed"; exit 1; }
}

# withdrawn shape: the stock platform, and a netlist that instantiates it
expect withdrawn_kit "names fakeram7_2048x39" scripts/check_withdrawn.py --kit "${KIT_SOURCE:-$FLOW_HOME/platforms/asap7}"
# The bad netlist stays out of the build folder, which check-withdrawn scans.
netlists=$(mktemp -d /tmp/xde-withdrawn.XXXXXX)
sed 's/^endmodule/  fakeram7_2048x39 withdrawn_bank ();\nendmodule/' "$build/synth.v" > "$netlists/synth.v"
expect withdrawn_netlist "names fakeram7_2048x39" scripts/check_withdrawn.py --netlists "$netlists"
rm -rf "$netlists"

# flow checks: a constraint that matches nothing, an unconstrained endpoint
cp "${SDC_FILE:-constraints/xde.sdc}" "$work/nothing.sdc"
echo 'set_output_delay -clock core_clk 100 [get_ports res_dta*]' >> "$work/nothing.sdc"
expect sdc_matches_nothing "read_constraints" \
    env CHECK=constraints CHECK_ODB="$build/place.odb" SDC_FILE="$work/nothing.sdc" $openroad_run scripts/selftest_flow_check.tcl
grep -v 'set_output_delay .*result_out' "${SDC_FILE:-constraints/xde.sdc}" > "$work/unconstrained.sdc"
expect unconstrained_endpoint "unconstrained endpoints" \
    env CHECK=constraints CHECK_ODB="$build/place.odb" SDC_FILE="$work/unconstrained.sdc" $openroad_run scripts/selftest_flow_check.tcl

# flow checks: illegal macros, an unconnected supply pin
for mutation in macro_overlap macro_off_track macro_rotated supply_open; do
    mutate $mutation
done
expect macro_overlap "overlaps" \
    env CHECK=macros CHECK_ODB="$work/macro_overlap.odb" $openroad_run scripts/selftest_flow_check.tcl
expect macro_off_track "off the tracks" \
    env CHECK=macros CHECK_ODB="$work/macro_off_track.odb" $openroad_run scripts/selftest_flow_check.tcl
expect macro_rotated "not R0 or MY" \
    env CHECK=macros CHECK_ODB="$work/macro_rotated.odb" $openroad_run scripts/selftest_flow_check.tcl
expect supply_open "check_supply_pins" \
    env CHECK=supply CHECK_ODB="$work/supply_open.odb" $openroad_run scripts/selftest_flow_check.tcl

# floorplan and scan targets
for mutation in core_shrunk keepouts_removed pins_swapped pin_south chain_broken layers_m9 slvt_share; do
    mutate $mutation
done
expect floorplan_utilization "FAIL utilization" env CHECK_ODB="$work/core_shrunk.odb" $openroad_run scripts/check_floorplan.tcl
expect floorplan_keepouts "hold-buffer strip" env CHECK_ODB="$work/keepouts_removed.odb" $openroad_run scripts/check_floorplan.tcl
expect floorplan_orientation "orientation R90" env CHECK_ODB="$work/macro_rotated.odb" $openroad_run scripts/check_floorplan.tcl
expect floorplan_pin_order "north pin 0" env CHECK_ODB="$work/pins_swapped.odb" $openroad_run scripts/check_floorplan.tcl
expect floorplan_pin_side "neither the north nor the west" env CHECK_ODB="$work/pin_south.odb" $openroad_run scripts/check_floorplan.tcl
expect floorplan_chain "chains hold" env CHECK_ODB="$work/chain_broken.odb" $openroad_run scripts/check_floorplan.tcl
expect floorplan_layers "not M7" env CHECK_ODB="$work/layers_m9.odb" $openroad_run scripts/check_floorplan.tcl
expect floorplan_slvt "SLVT on" env CHECK_ODB="$work/slvt_share.odb" $openroad_run scripts/check_floorplan.tcl

# pin table with two north pins swapped, against the placed database
awk '$3 == "seed_data[0]" { sub(/seed_data\[0\]/, "seed_data[1]"); print; next }
     $3 == "seed_data[1]" { sub(/seed_data\[1\]/, "seed_data[0]"); print; next }
     { print }' "$build/reports/pin_order.txt" > "$work/pin_table_swapped.txt"
expect floorplan_pin_table "pin table: seed_data" \
    env CHECK_ODB="$build/place.odb" PIN_TABLE="$work/pin_table_swapped.txt" $openroad_run scripts/check_floorplan.tcl

if [ $missed -ne 0 ]; then
    echo "check selftest: $missed checks missed their bad input"
    exit 1
fi
echo "check selftest: every check failed on its bad input"
