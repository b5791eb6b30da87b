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

# Held nets: wires to special wires, shape by shape
set held 0
set shapes 0
set unrouted {}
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
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have neither wires nor a place in the reroute list: [lrange $unrouted 0 9]"
}
puts "eco: $held nets held as special wires ($shapes shapes), [dict size $reroute] to route"

# Layers and adjustments of the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
tee -variable grt_log [list global_route -congestion_iterations 100 -verbose]
# A changed net can find its way blocked by a held wire. The held nets that the router's
# markers name then lose their wires and are routed again with the changed nets, in up to
# three rounds, and are listed for the splice.
set extra {}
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
for {set round 0} {1} {incr round} {
    file delete $reports/eco_route_drc.rpt
    tee -variable drt_log [list detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 \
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
