# Global route, repair on its parasitics, detailed route and antenna check
source flow/common.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
load_corners $build/cts.odb
set reports $build/reports

# Layers. Signals stay on M2 to M7 (M1 only inside the cells), clocks on M4 to M7, as in
# placement. M8 and M9 belong to the chip grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# M2 carries the cells' pin access beside the M1 and M2 rails, and M3 the escapes from it.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Global route. Congestion is allowed through here only so that its report gets written, and
# any overflow then stops the stage.
proc route_overflow {log} {
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
        error "route: no overflow total in the global router's report"
    }
    return $overflow
}
pin_access
tee -variable grt_log [list global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $reports/grt_congestion.rpt -verbose]
set overflow [route_overflow $grt_log]
puts "route: global route overflow $overflow"
if {$overflow > 0} {
    write_db $build/grt_failed.odb
    error "route: global route overflows by $overflow, see $reports/grt_congestion.rpt"
}

# Hold on the crossings. From global route to extraction, FF hold fell from at least 9 ps to
# -0.4 and -2.1 ps on two paths between the two trees (run 008), while every path within one
# tree kept 6.9 ps or more. Hold repair here therefore sees the SDC's inter-clock hold
# uncertainty (the clocks' 8 ps plus ctl_skew) grown by crossing_hold_extra.
set crossing_hold_extra 12
proc widen_crossing_hold {} {
    if {![info exists ::ctl_skew]} {
        error "route: the SDC no longer sets ctl_skew"
    }
    set hold [expr {8 + $::ctl_skew + $::crossing_hold_extra}]
    foreach {from to} {core_clk ctl_clk ctl_clk core_clk} {
        set_clock_uncertainty -hold $hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

proc reroute_changes {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
}

# Repair on global-route parasitics, functional mode first, then shift. The port budgets are
# taken again once the parasitics are in.
estimate_parasitics -global_routing
use_mode func
file delete $reports/grt_timing.rpt
corner_slacks $reports/grt_timing.rpt
widen_crossing_hold
set hold_margin 10
# Slew is repaired here to 65% of the limit (208 ps at SS against 320). On run 015's database,
# extraction read up to 1.44 times the global-route estimate on nets estimated above 180 ps
# (two SDFHx1 outputs on long wires: 261 to 375.5 ps and 243.5 to 330.9 ps), while the
# median was 1.0; the margin of 10 repaired nothing over 288 ps and left those two over the
# limit at sign-off. 208 ps times 1.44 is 300 ps.
repair_design -slew_margin 35 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
reroute_changes $reports/grt_congestion_func.rpt

use_mode shift
widen_crossing_hold
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
reroute_changes $reports/grt_congestion_shift.rpt

# back to functional for what the shift buffers cost
use_mode func
widen_crossing_hold
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
reroute_changes $reports/grt_congestion_final.rpt
check_placement -verbose
global_connect
check_supply_pins

# shift timing as the SDC has it
use_mode shift
estimate_parasitics -global_routing
set shift_slacks [corner_slacks $reports/grt_timing.rpt]
use_mode func

# Detailed routing starts only on a clean global route with timing about met: setup within
# grt_setup_allowance at SS (extraction usually gives some back) and no hold miss.
estimate_parasitics -global_routing
set slacks [corner_slacks $reports/grt_timing.rpt]
report_clock_tree $reports/grt_clocks.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/grt_hold_paths.rpt
set grt_setup_allowance -20
set misses {}
dict for {scene row} $slacks {
    lassign $row setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns < $grt_setup_allowance} {
        lappend misses [format "func %s setup %.1f ps" $scene $setup_wns]
    }
    if {$hold_wns < 0} {
        lappend misses [format "func %s hold %.1f ps" $scene $hold_wns]
    }
}
dict for {scene row} $shift_slacks {
    lassign $row setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns < 0 || $hold_wns < 0} {
        lappend misses [format "shift %s setup %.1f ps, hold %.1f ps" $scene $setup_wns $hold_wns]
    }
}
write_guides $build/route.guide
write_db $build/grt.odb
if {[llength $misses]} {
    error "route: timing at global route is not close enough for detailed routing: [join $misses {, }]"
}

# Detailed route. The router takes its layers from set_routing_layers above (M2 to M7, with M1
# for pin access), so nothing is routed on M8 or M9.
tee -variable drt_log [list detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 \
    -drc_report_iter_step 8 -verbose 1]
write_db $build/drt.odb
set violations [regexp -all -inline -line {^\[INFO DRT-0199\]\s+Number of violations = (\d+)} $drt_log]
if {![llength $violations]} {
    error "route: no violation count in the detailed router's log"
}
set violations [lindex $violations end]
puts "route: $violations violations after detailed routing"

# ASAP7's technology LEF has no antenna rules, so this check can only come back empty.
check_antennas -report_file $reports/route_antennas.rpt

set summary [open $reports/route_summary.rpt w]
puts $summary "global route overflow       $overflow"
puts $summary "detailed route violations   $violations"
close $summary
if {$violations > 0} {
    write_db $build/route_failed.odb
    error "route: $violations violations left after detailed routing, see $reports/route_drc.rpt"
}
save_stage route
