# Diagnostic, not part of the build: slew of every pin over 150 ps at SS in functional mode on
# a finished run's databases, from global-route estimates, placement estimates and the routed
# extraction, each written to its own list under $BUILD_DIR/reports/slew_estimates/. The global
# route is run again on grt.odb with the route stage's layers, since a read of the guides
# gives no parasitics. eco_routed.spef is the extraction that the ECO stage wrote from
# route.odb, whose netlist is grt.odb's. Run from the top of the checkout:
#   openroad -exit -no_init -threads 8 scripts/slew_estimates.tcl
# with KIT_DIR, BUILD_DIR, DESIGN_TOP and SDC_FILE set as the Makefile sets them.
source flow/common.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
foreach file {grt.odb eco_routed.spef} {
    if {![file exists $build/$file]} {
        error "slew_estimates: no $build/$file"
    }
}
load_corners $build/grt.odb
use_mode func
set out $build/reports/slew_estimates
file mkdir $out
proc slews {tag} {
    report_check_types -max_slew -violators -digits 1 > $::out/slew_$tag.txt
}
set_max_transition 150 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
slews grt
estimate_parasitics -placement
slews placement
read_spef -corner SS $build/eco_routed.spef
read_spef -corner FF $build/eco_routed.spef
slews extracted
puts "slew_estimates: lists in $out"
