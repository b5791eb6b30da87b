# ECO, second step: route the changed nets alone. In a session of its own, read from the DEF,
# every other net's wires become special wires, which the routers treat as fixed shapes, so the
# release's routing stays as it is and only the changed nets are routed.
source flow/common.tcl
foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $build/eco_placed.def
set block [ord::get_db_block]
set reports $build/reports

set reroute {}
set list [open $reports/eco_reroute.txt]
while {[gets $list name] >= 0} {
    dict set reroute $name 1
}
close $list

# The new cells stand where fillers stood, under the release's M2 wires, which then block their
# pins (release 1.1's first route: 13 shorts on M2 at new cells after 8 iterations, each with a
# held net). So a net whose wire has an M1 or M2 shape over a new cell is routed again rather
# than held. The new cells are those that eco/eco.tcl lists as added.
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
    set row [expr {[$box yMin] / $row_height}]
    dict lappend new_boxes $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $changes
if {![dict size $new_boxes]} {
    error "eco: no added cell in $reports/eco_cells.txt"
}
proc over_new_cell {x0 y0 x1 y1} {
    for {set row [expr {$y0 / $::row_height - 1}]} {$row <= $y1 / $::row_height} {incr row} {
        if {![dict exists $::new_boxes $row]} continue
        foreach box [dict get $::new_boxes $row] {
            lassign $box bx0 by0 bx1 by1
            if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
                return 1
            }
        }
    }
    return 0
}
set low_layers {M1 M2 V1}

# Held nets: wires to special wires, shape by shape
set held 0
set shapes 0
set unrouted {}
set extra {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    set boxes {}
    set blocking 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend boxes [list via $via $x $y]
                set layer [[$via getBottomLayer] getName]
            } else {
                lappend boxes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in $low_layers && [over_new_cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                set blocking 1
            }
        }
    }
    odb::dbWire_destroy $wire
    if {$blocking} {
        dict set extra [$net getName] 1
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $boxes {
        if {[lindex $item 0] eq "via"} {
            lassign $item -> via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $item -> layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
        incr shapes
    }
    $net setSpecial
    incr held
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have neither wires nor a place in the reroute list: [lrange $unrouted 0 9]"
}
puts "eco: $held nets held as special wires ($shapes shapes), [dict size $reroute] to route and [dict size $extra] more over new cells"

# Layers and adjustments of the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
tee -variable grt_log [list global_route -congestion_iterations 100 -verbose]
# A changed net can find its way blocked by a held wire. The held nets that the router's
# markers name then lose their wires and are routed again with the changed nets, in up to
# three rounds, and are listed for the splice. Each round stops after its own number of
# iterations: the first route of release 1.1 stayed at 13 shorts with held nets from its 7th
# iteration on.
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
    puts "eco: round $round, $violations violations after routing the changed nets"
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
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    tee -variable grt_log [list global_route -congestion_iterations 100 -verbose]
}
set list [open $reports/eco_reroute_extra.txt w]
foreach name [dict keys $extra] {
    puts $list $name
}
close $list
puts "eco: [dict size $extra] held nets routed again"
write_def $build/eco_routed_nets.def
puts "eco: wrote $build/eco_routed_nets.def"
