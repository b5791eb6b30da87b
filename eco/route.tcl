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

# Shapes of a net's wires, each as {via VIA X Y BOTTOM_LAYER_NAME BOX} or {box LAYER LAYER_NAME BOX}
proc wire_shapes {wire} {
    set shapes {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via $x $y [[$via getBottomLayer] getName] $rect]
            } else {
                lappend shapes [list box [$shape getTechLayer] [[$shape getTechLayer] getName] $rect]
            }
        }
    }
    return $shapes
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
set to_route {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend to_route $net
    }
}
puts "eco: [dict size $extra] of release 1.0's nets over new cells lose their wires; [llength $to_route] nets to route"

# Layers and adjustments of the route stage. The global router routes the nets without wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
tee -variable grt_log [list global_route -congestion_iterations 100 -verbose]

# The window: the guides of the nets to route, each widened by 1 um, on a grid of 0.5 um bins.
# Release 1.0's nets that lie wholly in the window keep their wires as ordinary wires; the others
# become special wires, shape by shape. The router's time grows with the area that ordinary wires
# span: with every net that had a shape in the window ordinary (9,907 nets), its first iteration
# went eight times slower than with every other net held (3 minutes for its first tenth).
set bin [expr {$dbu / 2}]
set margin $dbu
set window {}
foreach net $to_route {
    set guides [$net getGuides]
    if {![llength $guides]} {
        error "eco: the global router left [$net getName] without guides"
    }
    foreach guide $guides {
        set box [$guide getBox]
        for {set bx [expr {([$box xMin] - $margin) / $bin}]} {$bx <= ([$box xMax] + $margin) / $bin} {incr bx} {
            for {set by [expr {([$box yMin] - $margin) / $bin}]} {$by <= ([$box yMax] + $margin) / $bin} {incr by} {
                dict set window $bx,$by 1
            }
        }
    }
}
proc in_window {x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            if {[dict exists $::window $bx,$by]} {
                return 1
            }
        }
    }
    return 0
}
puts [format "eco: the window covers %.0f um2" [expr {[dict size $window] * 0.25}]]
set held 0
set near 0
set shapes 0
set unguided {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set items [wire_shapes $wire]
    set inside 1
    foreach shape $items {
        if {![in_window {*}[lindex $shape end]]} {
            set inside 0
            break
        }
    }
    if {$inside} {
        if {![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
        dict set extra [$net getName] 1
        incr near
        continue
    }
    odb::dbWire_destroy $wire
    # the router reads a special net's guides too, and finds them cut off from its pins (DRT-0218)
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $items {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape -> via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape -> layer name rect
            odb::dbSBox_create $swire $layer {*}$rect NONE
        }
        incr shapes
    }
    $net setSpecial
    incr held
}
if {[llength $unguided]} {
    error "eco: [llength $unguided] nets in the window have wires but no guides: [lrange $unguided 0 9]"
}
puts "eco: $held nets held as special wires ($shapes shapes), $near kept as wires in the window"

# While any net has wires, the detailed router routes only the nets without wires in its first
# three iterations and then repairs its markers, ripping up wires next to them. A marker that
# names a held net frees that net (it loses its wires and is routed again) for another round, of
# up to three, each stopped after its own number of iterations: the first route of release 1.1
# stayed at 13 shorts with held nets from its 7th iteration on.
proc marker_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
                regsub -all {\\} $name {} name
                dict set names $name 1
            }
        }
    }
    close $stream
    return [dict keys $names]
}
set round_iterations {12 20 64}
for {set round 0} {1} {incr round} {
    file delete $reports/eco_route_drc.rpt
    tee -variable drt_log [list detailed_route -output_drc $reports/eco_route_drc.rpt \
        -droute_end_iter [lindex $round_iterations $round] \
        -drc_report_iter_step 8 -verbose 1]
    set violations [regexp -all -inline -line {^\[INFO DRT-0199\]\s+Number of violations = (\d+)} $drt_log]
    if {![llength $violations]} {
        error "eco: no violation count in the detailed router's log"
    }
    set violations [lindex $violations end]
    puts "eco: round $round, $violations violations"
    if {$violations == 0} {
        break
    }
    set freed 0
    foreach name [marker_nets $reports/eco_route_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        dict set extra $name 1
        incr freed
    }
    if {$round >= 2 || $freed == 0} {
        error "eco: $violations violations left after round $round, see $reports/eco_route_drc.rpt"
    }
    puts "eco: $freed held nets named by the markers are routed again"
    tee -variable grt_log [list global_route -congestion_iterations 100 -verbose]
}
set list [open $reports/eco_reroute_extra.txt w]
foreach name [dict keys $extra] {
    puts $list $name
}
close $list
puts "eco: [dict size $extra] of release 1.0's nets routed again or kept as wires in the window"
write_def $build/eco_routed_nets.def
puts "eco: wrote $build/eco_routed_nets.def"
