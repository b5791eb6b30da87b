# ECO, the router's own checker on a DEF, against release 1.0's final DEF (the baseline): a marker
# that the baseline lacks, by type, layer and box, is the ECO's. The bare checker reports markers
# that are not real (606 on release 1.0's final DEF, which sign-off passes), and the baseline takes
# those out.
# CHECK_DEF is "base" (check release 1.0's final DEF, reports/eco_check_base.rpt) or the DEF to
# check; CHECK_TAG names its reports: reports/eco_check_<TAG>.rpt (the checker's markers) and
# reports/eco_check_<TAG>.txt (the ECO's own, counted by type and layer, and listed).
# With ECO_KEEP and ECO_KEEP_NEXT, the release 1.0 nets that the ECO's markers name and that the
# routing session held as special wires (those in none of ECO_ROUTED, the lists of the nets that
# it routed or kept as ordinary wires) are added to the list ECO_KEEP, written as ECO_KEEP_NEXT if
# there are any: the next routing session keeps them as ordinary wires, so that its router weighs
# every rule against them. The router weighs no corner spacing against a held net's wires.
source flow/common.tcl
source eco/route_procs.tcl
set reports $build/reports
foreach lef [kit_lefs] {
    read_lef $lef
}
if {$::env(CHECK_DEF) eq "base"} {
    read_def $::env(BASE_DIR)/final.def
    drt::check_drc -output_file $reports/eco_check_base.rpt
    puts "eco: [llength [read_markers $reports/eco_check_base.rpt]] markers on release 1.0's final DEF"
    exit 0
}
set tag $::env(CHECK_TAG)
read_def $::env(CHECK_DEF)
drt::check_drc -output_file $reports/eco_check_$tag.rpt
set baseline {}
foreach marker [read_markers $reports/eco_check_base.rpt] {
    dict set baseline [lindex $marker 0] 1
}
set new {}
set counts {}
set names {}
foreach marker [read_markers $reports/eco_check_$tag.rpt] {
    lassign $marker key type layer box nets
    if {[dict exists $baseline $key]} continue
    lappend new $marker
    dict incr counts "$type $layer"
    foreach name $nets {
        regsub -all {\\} $name {} name
        dict set names $name 1
    }
}
# The checker works in tiles of 7 by 7 global routing cells (3.99 um here), and 603 of the 606
# markers that it finds on release 1.0's final DEF, which sign-off's routing check passes, lie
# within 40 nm of a tile edge (run 021). A marker there is listed as such; sign-off judges it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set edges {}
foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
    for {set i 0} {$i < [llength $lines]} {incr i 7} {
        lappend edges $axis [lindex $lines $i]
    }
}
proc at_tile_edge {box} {
    lassign $box x0 y0 x1 y1
    foreach {axis line} $::edges {
        foreach value [expr {$axis eq "x" ? [list $x0 $x1] : [list $y0 $y1]}] {
            if {abs(round($value * $::dbu) - $line) <= 40} {
                return 1
            }
        }
    }
    return 0
}
set at_edges 0
foreach marker $new {
    incr at_edges [at_tile_edge [lindex $marker 3]]
}
set summary [open $reports/eco_check_$tag.txt w]
puts $summary "ECO check $tag (eco/check.tcl): [llength $new] markers of the router's checker on [file tail $::env(CHECK_DEF)] that release 1.0's final DEF lacks, $at_edges of them within 40 nm of the checker's tile edges"
dict for {what count} $counts {
    puts $summary "  $what: $count"
}
foreach marker $new {
    lassign $marker key type layer box nets
    puts $summary "marker $type $layer ($box) [join $nets { }][expr {[at_tile_edge $box] ? { (tile edge)} : {}}]"
}
close $summary
puts "eco: check $tag, [llength $new] markers that release 1.0 lacks ($at_edges at tile edges), on [dict size $names] nets: $counts"

proc read_names {path} {
    set names {}
    set stream [open $path]
    foreach name [split [read $stream] \n] {
        regsub -all {\\} [string trim $name] {} name
        if {$name ne "" && [string index $name 0] ne "#"} {
            dict set names $name 1
        }
    }
    close $stream
    return $names
}
if {[info exists ::env(ECO_KEEP_NEXT)]} {
    set keep [read_names $::env(ECO_KEEP)]
    set routed {}
    foreach list $::env(ECO_ROUTED) {
        set routed [dict merge $routed [read_names $list]]
    }
    set added {}
    foreach name [dict keys $names] {
        if {![dict exists $routed $name] && ![dict exists $keep $name]} {
            lappend added $name
            dict set keep $name 1
        }
    }
    # no list when nothing is added: the rounds end
    file delete $::env(ECO_KEEP_NEXT)
    if {[llength $added]} {
        write_net_list $::env(ECO_KEEP_NEXT) [lsort [dict keys $keep]]
    }
    puts "eco: check $tag, [llength $added] held nets at the ECO's markers are kept as ordinary wires next: [lsort $added]"
}
exit 0
