# ECO, second step: the changed nets routed in a session of their own among release 1.0's wires.
# Release 1.0's nets near the changed ones keep their wires as ordinary wires, with their guides,
# so the detailed router weighs every rule against them and may rip them up next to its markers;
# the nets farther off become special wires, which the routers treat as fixed shapes, so that the
# session stays small. The session's DEF then goes into the placed DEF for the changed and the
# nearby nets. Release 1.1's first release run held every other net as special wires, and against
# those the router weighed neither corner spacing nor minimum area: sign-off found 54 such markers
# (run 018), each between a rerouted and a held net.
# The session reads the DEF and the guides that eco/eco.tcl wrote: from the placed database, the
# router crashed once it had routed, as it wrote its access points back (dbITerm::setAccessPoint,
# signal 11, release 1.1's third ECO build).
source flow/common.tcl
source eco/route_procs.tcl
foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $build/eco_placed.def
read_guides $build/eco_placed.guide
set block [ord::get_db_block]
set reports $build/reports
set dbu [$block getDbUnitsPerMicron]

# The new cells stand where fillers stood, under release 1.0's M2 wires, which then block their
# pins (release 1.1's first route: 13 shorts on M2 at new cells, each with a held net). So a net
# with an M1 or M2 shape or a V1 via over a new cell loses its wires and is routed again.
set new_boxes {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set changes [open $reports/eco_cells.txt]
while {[gets $changes line] >= 0} {
    lassign $line what name
    if {$what ne "added"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: added cell $name is not in the placed DEF"
    }
    set box [$inst getBBox]
    dict lappend new_boxes [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $changes
if {![dict size $new_boxes]} {
    error "eco: no added cell in $reports/eco_cells.txt"
}
proc over_new_cell {x0 y0 x1 y1} {
    for {set row [expr {$y0 / $::row_height - 1}]} {$row <= $y1 / $::row_height} {incr row} {
        if {![dict exists $::new_boxes $row]} continue
        foreach cell [dict get $::new_boxes $row] {
            lassign $cell cx0 cy0 cx1 cy1
            if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
                return 1
            }
        }
    }
    return 0
}

# Release 1.0's nets with an M1 or M2 shape or a V1 via over a new cell lose their wires.
set low_layers {M1 M2 V1}
set extra {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            set layer [lindex $shape 4]
        } else {
            set layer [lindex $shape 2]
        }
        if {$layer in $low_layers && [over_new_cell {*}[lindex $shape end]]} {
            odb::dbWire_destroy $wire
            dict set extra [$net getName] 1
            break
        }
    }
}
set to_route [nets_to_route $block]
puts "eco: [dict size $extra] of release 1.0's nets over new cells lose their wires; [llength $to_route] nets to route"

# Release 1.0's nets that a previous round's check named at a marker of the ECO's stay ordinary
# wires, with their guides, wherever they run (ECO_KEEP names the list; see eco/eco.mk).
set keep {}
if {[info exists ::env(ECO_KEEP)] && $::env(ECO_KEEP) ne ""} {
    set stream [open $::env(ECO_KEEP)]
    foreach name [split [string trim [read $stream]] \n] {
        if {$name eq "" || [string index $name 0] eq "#"} continue
        set net [find_marker_net $block $name]
        if {$net eq "NULL"} {
            error "eco: net $name of $::env(ECO_KEEP) is not in the placed DEF"
        }
        dict set keep [$net getName] 1
    }
    close $stream
}
puts "eco: [dict size $keep] of release 1.0's nets named by earlier markers stay ordinary wires"
eco_global_route
hold_outside_window $block $to_route $dbu extra $keep
route_rounds $block {12 20 64} $reports/eco_route_drc.rpt extra
write_net_list $reports/eco_reroute_extra.txt [dict keys $extra]
puts "eco: [dict size $extra] of release 1.0's nets routed again or kept as wires in the window"
write_def $build/eco_routed_nets.def
puts "eco: wrote $build/eco_routed_nets.def"
write_merged_guides $block $build/eco_placed.guide $build/eco_routed.guide
