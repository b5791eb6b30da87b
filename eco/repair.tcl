# ECO, repair rounds after the changed nets' route. The router's own checker runs on the spliced
# DEF and on release 1.0's final DEF (the baseline); a marker that the baseline lacks, by type,
# layer and box, is the ECO's. The nets that such markers name lose their wires and are routed
# again in a session like the first route's, with the nets that lie wholly near them as ordinary
# wires and the rest held. The first route of run 019 left 40 corner-spacing markers, each
# between a changed net and one of release 1.0's held nets, against which the router weighs no
# corner spacing; here both nets of each marker are ordinary wires.
# The bare checker also reports markers at its tiles' edges that are not real (606 on release
# 1.0's final DEF, which sign-off passes): the baseline takes those out.
# REPAIR_ROUND is "base" (check release 1.0's final DEF) or N from 1. With REPAIR_STEP=check, the
# session checks eco_repair_<N-1>.def and lists the nets of the markers of its own in
# reports/eco_repair_<N>.seeds; with REPAIR_STEP=route, a session of its own routes those nets
# and writes eco_repair_routed_<N>.def, the list of nets to splice, reports/eco_repair_<N>.nets,
# and the merged guides eco_repair_<N>.guide. The two steps have sessions of their own: after the
# check in the same session, the detailed router stopped with DRT-1231 (a pin without access
# point) at 32 GB, in release 1.1's first repair round.
source flow/common.tcl
source eco/route_procs.tcl
set round $::env(REPAIR_ROUND)
set reports $build/reports
foreach lef [kit_lefs] {
    read_lef $lef
}
if {$round eq "base"} {
    read_def $::env(BASE_DIR)/final.def
    drt::check_drc -output_file $reports/eco_repair_check_base.rpt
    puts "eco: [llength [read_markers $reports/eco_repair_check_base.rpt]] markers on release 1.0's final DEF"
    exit 0
}
set previous [expr {$round - 1}]
set seeds $reports/eco_repair_$round.seeds
read_def $build/eco_repair_$previous.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$::env(REPAIR_STEP) eq "check"} {
    drt::check_drc -output_file $reports/eco_repair_check_$round.rpt
    set baseline {}
    foreach marker [read_markers $reports/eco_repair_check_base.rpt] {
        dict set baseline [lindex $marker 0] 1
    }
    set new {}
    set counts {}
    set names {}
    foreach marker [read_markers $reports/eco_repair_check_$round.rpt] {
        lassign $marker key type layer box nets
        if {[dict exists $baseline $key]} continue
        lappend new $marker
        dict incr counts "$type $layer"
        foreach name $nets {
            dict set names $name 1
        }
    }
    set summary [open $reports/eco_repair_$round.txt w]
    puts $summary "ECO repair round $round (eco/repair.tcl): [llength $new] markers of the router's checker on eco_repair_$previous.def that release 1.0's final DEF lacks"
    dict for {what count} $counts {
        puts $summary "  $what: $count"
    }
    foreach marker $new {
        lassign $marker key type layer box nets
        puts $summary "marker $type $layer ($box) [join $nets { }]"
    }
    close $summary
    write_net_list $seeds [dict keys $names]
    puts "eco: repair round $round, [llength $new] markers that release 1.0 lacks, on [dict size $names] nets: $counts"
    exit 0
}
if {$::env(REPAIR_STEP) ne "route"} {
    error "eco: REPAIR_STEP is check or route, not $::env(REPAIR_STEP)"
}

# The markers' nets lose their wires; supply nets and nets that the DEF holds as special stay.
read_guides $build/eco_repair_$previous.guide
set extra {}
set stream [open $seeds]
set names [split [string trim [read $stream]] \n]
close $stream
foreach name $names {
    set net [find_marker_net $block $name]
    if {$net eq "NULL"} {
        error "eco: marker net $name is not in eco_repair_$previous.def"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    dict set extra [$net getName] 1
}
if {![dict size $extra]} {
    error "eco: repair round $round: the markers' nets in $seeds name no signal net with wires"
}
set to_route [nets_to_route $block]
puts "eco: repair round $round, [dict size $extra] nets lose their wires, [llength $to_route] nets to route"

# A held net's M1 or M2 wire or its V1 or V2 via over a pin to be routed leaves that pin no access
# point, since the router treats held wires as fixed: the first repair round stopped with DRT-1231
# at a flop's D and SI pins. So the nets with such shapes over those pins stay ordinary wires: their
# guides widen the window like the nets to route. (Freeing the nets with such shapes over the pins'
# whole cells, three steps out, would have routed 31,103 nets.)
set low_layers {M1 M2}
set bin_size $dbu
set low_bins {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            set layer [lindex $shape 4]
        } else {
            set layer [lindex $shape 2]
        }
        if {$layer ni $low_layers} continue
        lassign [lindex $shape end] x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                dict lappend low_bins $bx,$by [list $net $x0 $y0 $x1 $y1]
            }
        }
    }
}
set keep {}
foreach net $to_route {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set box [$iterm getBBox]
        set px0 [$box xMin]
        set py0 [$box yMin]
        set px1 [$box xMax]
        set py1 [$box yMax]
        for {set bx [expr {$px0 / $bin_size}]} {$bx <= $px1 / $bin_size} {incr bx} {
            for {set by [expr {$py0 / $bin_size}]} {$by <= $py1 / $bin_size} {incr by} {
                if {![dict exists $low_bins $bx,$by]} continue
                foreach entry [dict get $low_bins $bx,$by] {
                    lassign $entry other x0 y0 x1 y1
                    if {$x1 <= $px0 || $x0 >= $px1 || $y1 <= $py0 || $y0 >= $py1} continue
                    if {$other in $to_route} continue
                    dict set keep $other 1
                }
            }
        }
    }
}
puts "eco: repair round $round, [dict size $keep] nets with M1 or M2 shapes over the pins of the nets to route stay ordinary wires"
eco_global_route
hold_outside_window $block [concat $to_route [dict keys $keep]] $dbu extra
route_rounds $block {12 20 64} $reports/eco_repair_drc_$round.rpt extra
write_net_list $reports/eco_repair_$round.nets [dict keys $extra]
write_merged_guides $block $build/eco_repair_$previous.guide $build/eco_repair_$round.guide
write_def $build/eco_repair_routed_$round.def
puts "eco: repair round $round, wrote $build/eco_repair_routed_$round.def with [dict size $extra] nets to splice"
