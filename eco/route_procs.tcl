# ECO routing sessions: procedures that the changed nets' route (eco/route.tcl) and the router's
# checker on its result (eco/check.tcl) share. Each session reads the kit's LEFs and a DEF.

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

# Nets with two pins or more and no wires: the nets that the session routes
proc nets_to_route {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# The route stage's layers and adjustments; the global router routes the nets without wires.
proc eco_global_route {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.20
    tee -variable grt_log [list global_route -congestion_iterations 100 -verbose]
}

# The window: the guides of the nets to route, each widened by MARGIN, on a grid of 0.5 um bins.
# Release 1.0's nets that lie wholly in the window keep their wires as ordinary wires (their names
# go into the dictionary that EXTRA_VAR names); the others become special wires, shape by shape.
# The router's time grows with the area that ordinary wires span: with every net that had a
# shape in the window ordinary (9,907 nets), the first ECO route's first iteration went eight
# times slower than with every other net held (3 minutes for its first tenth).
proc hold_outside_window {block to_route margin extra_var {keep {}}} {
    upvar 1 $extra_var extra
    set dbu [$block getDbUnitsPerMicron]
    set ::bin [expr {$dbu / 2}]
    set ::window {}
    foreach net $to_route {
        set guides [$net getGuides]
        if {![llength $guides]} {
            error "eco: the global router left [$net getName] without guides"
        }
        foreach guide $guides {
            set box [$guide getBox]
            for {set bx [expr {([$box xMin] - $margin) / $::bin}]} {$bx <= ([$box xMax] + $margin) / $::bin} {incr bx} {
                for {set by [expr {([$box yMin] - $margin) / $::bin}]} {$by <= ([$box yMax] + $margin) / $::bin} {incr by} {
                    dict set ::window $bx,$by 1
                }
            }
        }
    }
    puts [format "eco: the window covers %.0f um2" [expr {[dict size $::window] * 0.25}]]
    set held 0
    set near 0
    set shapes 0
    set unguided {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set items [wire_shapes $wire]
        set inside [dict exists $keep [$net getName]]
        if {!$inside} {
            set inside 1
            foreach shape $items {
                if {![in_window {*}[lindex $shape end]]} {
                    set inside 0
                    break
                }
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

# Net names in a detailed router's marker report, without the DEF's escapes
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

# While any net has wires, the detailed router routes only the nets without wires in its first
# three iterations and then repairs its markers, ripping up wires next to them. A marker that
# names a held net frees that net (it loses its wires and is routed again) for another round,
# each stopped after its own number of ITERATIONS: the first route of release 1.1 stayed at 13
# shorts with held nets from its 7th iteration on. The freed nets go into EXTRA_VAR's dictionary.
proc route_rounds {block iterations report extra_var} {
    upvar 1 $extra_var extra
    for {set round 0} {1} {incr round} {
        file delete $report
        tee -variable drt_log [list detailed_route -output_drc $report \
            -droute_end_iter [lindex $iterations $round] \
            -drc_report_iter_step 8 -verbose 1]
        set violations [regexp -all -inline -line {^\[INFO DRT-0199\]\s+Number of violations = (\d+)} $drt_log]
        if {![llength $violations]} {
            error "eco: no violation count in the detailed router's log"
        }
        set violations [lindex $violations end]
        puts "eco: round $round, $violations violations"
        if {$violations == 0} {
            return
        }
        set freed 0
        foreach name [marker_nets $report] {
            set net [find_marker_net $block $name]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            $net clearSpecial
            dict set extra [$net getName] 1
            incr freed
        }
        if {$round >= [llength $iterations] - 1 || $freed == 0} {
            error "eco: $violations violations left after round $round, see $report"
        }
        puts "eco: $freed held nets named by the markers are routed again"
        tee -variable grt_log [list global_route -congestion_iterations 100 -verbose]
    }
}

proc write_net_list {path names} {
    set list [open $path w]
    foreach name $names {
        puts $list $name
    }
    close $list
}

# A detailed router's marker report as a list of markers, each {KEY TYPE LAYER BOX NETS}: KEY is
# the type, layer and box, by which two reports' markers are matched. A marker without a box, or
# a report without markers' count lines that the parser reads, stops the session.
proc read_markers {report} {
    set markers {}
    set stream [open $report]
    set type ""
    set nets {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> next]} {
            if {$type ne ""} {
                error "eco: marker '$type' in $report has no box"
            }
            set type $next
            set nets {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend nets $name
            }
        } elseif {[regexp {^\s*bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer\s+(\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} {
                error "eco: box without a marker type in $report: $line"
            }
            set box [list $x0 $y0 $x1 $y1]
            lappend markers [list "$type|$layer|$box" $type $layer $box [lsort -unique $nets]]
            set type ""
        } elseif {[string trim $line] ne "" && ![regexp {^\s*(congestion information|comment):} $line]} {
            error "eco: unparsed line in $report: $line"
        }
    }
    close $stream
    if {$type ne ""} {
        error "eco: marker '$type' in $report has no box"
    }
    return $markers
}

# The guides of every ordinary net that has guides in the session, and of the others those of
# the file PREVIOUS, into PATH, in the format that read_guides reads
proc write_merged_guides {block previous path} {
    set entries {}
    set stream [open $previous]
    set name ""
    while {[gets $stream line] >= 0} {
        if {$name eq ""} {
            set name $line
            set body {}
        } elseif {$line eq ")"} {
            dict set entries $name $body
            set name ""
        } elseif {$line ne "("} {
            lappend body $line
        }
    }
    close $stream
    set from_session 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
        set body {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend body "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        dict set entries [$net getName] $body
        incr from_session
    }
    set stream [open $path w]
    dict for {name body} $entries {
        puts $stream $name
        puts $stream "("
        puts $stream [join $body \n]
        puts $stream ")"
    }
    close $stream
    puts "eco: wrote the guides of [dict size $entries] nets, $from_session from this session, to $path"
}

# A net by a name from a marker report, which may carry the DEF's escapes or not
proc find_marker_net {block name} {
    regsub -all {\\} $name {} plain
    regsub -all {([][/])} $plain {\\\1} escaped
    foreach candidate [list $name $plain $escaped] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}
