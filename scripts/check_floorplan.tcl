# Floorplan and scan targets, held on the placed database
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl (CHECK_ODB overrides the database,
# PIN_TABLE the pin table)

source scripts/pin_order.tcl

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/xde"}]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/place.odb"}]
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "$build/reports/pin_order.txt"}]
foreach file [list $odb $pin_table] {
    if {![file exists $file]} {
        error "check_floorplan: no file $file"
    }
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# utilization, counted as report_design_area does. It is a placement target (54% at RTL freeze).
# A finished database (CHECK_FINISHED=1, as for release 1.1's ECO) holds fill in every gap and the
# tree's and repair's buffers, so there the item is skipped, and says so.
set target 54.0
set tolerance 3.0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {[info exists ::env(CHECK_FINISHED)] && $::env(CHECK_FINISHED)} {
    puts [format "skip utilization %.1f%% with fill: a placement target, held on the release's placed database" $utilization]
} elseif {abs($utilization - $target) > $tolerance} {
    fault [format "utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $tolerance $target]
} else {
    pass [format "utilization %.1f%%" $utilization]
}

# outline: 1.6:1, long edge north
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.6) > 0.02} {
    fault [format "die aspect %.3f, not 1.6" $aspect]
} else {
    pass [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
}

# macros: twelve, unrotated, pins facing a partner across a channel
if {[llength $macros] != 12} {
    fault "[llength $macros] macros, not 12"
}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient eq "MY"} {
        set partner_x [$box xMax]
        set facing R0
    } elseif {$orient eq "R0"} {
        set partner_x [$box xMin]
        set facing MY
    } else {
        fault "macro $name has orientation $orient, not R0 or MY"
        continue
    }
    set partner ""
    foreach other $macros {
        set obox [$other getBBox]
        if {[$other getOrient] ne $facing || [$obox yMin] != [$box yMin]} continue
        set gap [expr {$facing eq "R0" ? [$obox xMin] - $partner_x : $partner_x - [$obox xMax]}]
        if {$gap > 0 && [um $gap] < 20} {
            set partner [$other getName]
        }
    }
    if {$partner eq ""} {
        fault "macro $name ($orient) has no partner facing its pins"
    }
}
set south_row 0
set north_row 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        incr south_row
    } elseif {[um [expr {[$core yMax] - [$box yMax]}]] < 15 && [um [$box xMax]] < [um [$die dx]] * 256 / 388} {
        incr north_row
    }
}
if {$south_row != 8 || $north_row != 4} {
    fault "$south_row macros on the south edge and $north_row under the west seed_data pins, not 8 and 4"
} else {
    pass "macros: 8 along the south edge, 4 under the seed_data pins, all in face-to-face pairs"
}

# keep-outs: no row within the halo of a macro, and a soft strip along its pin edge
set halo [expr {round(1.0 * $dbu)}]
set missing {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
            [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
            lappend missing "[$inst getName]: row [$row getName] inside its halo"
            break
        }
    }
    set pin_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
    set strip 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set bbox [$blockage getBBox]
        if {[$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax] &&
            abs(([$bbox xMin] + [$bbox xMax]) / 2 - $pin_x) < 5 * $dbu && [um [$bbox getDX]] >= 2.0} {
            set strip 1
        }
    }
    if {!$strip} {
        lappend missing "[$inst getName]: no hold-buffer strip along its pin edge"
    }
}
if {[llength $missing]} {
    foreach text $missing {
        fault "keep-out $text"
    }
} else {
    pass "keep-outs: halos clear of rows and hold-buffer strips at every macro"
}

# pins: north order from the west corner, west edge, none south or east
set north {}
set west {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fault "pin [$bterm getName] is not placed"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box yMax] == [$die yMax]} {
        lappend north [list [$box xMin] [$bterm getName]]
    } elseif {[$box xMin] == [$die xMin]} {
        lappend west [$bterm getName]
    } else {
        fault "pin [$bterm getName] is on neither the north nor the west edge"
    }
}
set north_order {}
foreach entry [lsort -integer -index 0 $north] {
    lappend north_order [lindex $entry 1]
}
set expected [xde_north_pins]
if {$north_order ne $expected} {
    for {set index 0} {$index < [llength $expected]} {incr index} {
        if {[lindex $north_order $index] ne [lindex $expected $index]} break
    }
    fault "north pin $index is '[lindex $north_order $index]', expected '[lindex $expected $index]'"
} else {
    pass "north edge: [llength $north_order] pins in the dispatcher's order"
}
if {[lsort $west] ne [lsort [xde_west_pins]]} {
    fault "west edge holds [llength $west] pins, not the AXI, clock, reset and scan pins"
} else {
    pass "west edge: [llength $west] AXI, clock, reset and scan pins"
}

# Pin table of the hand-off against the database: every signal pin once, on the edge, layer and
# centre that the table gives, and each edge's rows in order along it.
set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} continue
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } else {
        set edge other
    }
    dict set placed [$bterm getName] [list $edge [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set table_faults {}
set listed {}
set last {}
set file [open $pin_table]
foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq "" || [lindex $line 0] eq "edge"} continue
    if {[llength $line] != 6} {
        lappend table_faults "row '$line' does not have 6 fields"
        continue
    }
    lassign $line edge index pin layer x y
    if {[dict exists $listed $pin]} {
        lappend table_faults "$pin is listed twice"
        continue
    }
    dict set listed $pin 1
    set row [list $edge $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {![dict exists $placed $pin]} {
        lappend table_faults "$pin is not a placed pin of the database"
    } elseif {[dict get $placed $pin] ne $row} {
        lassign [dict get $placed $pin] db_edge db_layer db_x db_y
        lappend table_faults [format "%s is %s %s (%.3f, %.3f) in the database, %s %s (%.3f, %.3f) in the table" \
            $pin $db_edge $db_layer [um $db_x] [um $db_y] $edge $layer $x $y]
    }
    set along [expr {$edge eq "north" ? $x : -$y}]
    if {[dict exists $last $edge]} {
        lassign [dict get $last $edge] last_index last_along
        set in_order [expr {$index == $last_index + 1 && $along > $last_along}]
    } else {
        set in_order [expr {$index == 0}]
    }
    if {!$in_order} {
        lappend table_faults "$edge row $index ($pin) is out of order"
    }
    dict set last $edge [list $index $along]
}
close $file
dict for {pin row} $placed {
    if {![dict exists $listed $pin]} {
        lappend table_faults "$pin is missing from the table"
    }
}
if {[llength $table_faults]} {
    foreach text [lrange $table_faults 0 9] {
        fault "pin table: $text"
    }
    if {[llength $table_faults] > 10} {
        fault "pin table: [expr {[llength $table_faults] - 10}] more differences"
    }
} else {
    pass "pin table: [dict size $listed] pins as placed ($pin_table)"
}

# scan chains: traced from each scan_in, every flop on exactly one chain of one clock
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set driver [$pin getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    } elseif {[string match DFF* [[$inst getMaster] getName]]} {
        fault "flop [$inst getName] is not a scan flop"
    }
}
# Loads of a net, through the buffers that repair put on it: {pins ports}
proc logical_loads {net} {
    set pins {}
    set ports [$net getBTerms]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lassign [logical_loads [[$inst findITerm Y] getNet]] more_pins more_ports
            lappend pins {*}$more_pins
            lappend ports {*}$more_ports
        } else {
            lappend pins $pin
        }
    }
    return [list $pins $ports]
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain < 6 ? "core_clk" : "ctl_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || $out eq "NULL"} {
        fault "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    while {1} {
        lassign [logical_loads $net] pins ports
        set next {}
        foreach pin $pins {
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend next [$pin getInst]
            }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            fault "chain $chain forks after $length flops"
            break
        }
        incr length
        dict incr clocks [clock_of $next]
        set net [[$next findITerm QN] getNet]
        if {$length > $flops} {
            fault "chain $chain loops"
            break
        }
    }
    incr stitched $length
    if {$out ni $ports} {
        fault "chain $chain does not end on scan_out\[$chain\]"
    }
    if {[dict keys $clocks] ne [list $want]} {
        fault "chain $chain ($length flops) has clocks [dict keys $clocks], not only $want"
    } else {
        pass "chain $chain: $length flops on $want"
    }
}
if {$stitched != $flops} {
    fault "chains hold $stitched of $flops scan flops"
}

# threshold voltage: SLVT on at most 25% of cells, never on flops, clock gates or buffers
set cells 0
set slvt 0
set slvt_banned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
        if {[regexp {^(SDF|DFF|ICG|BUF|INV|DHL|DLL)} [$master getName]]} {
            lappend slvt_banned [$inst getName]
        }
    }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if {$slvt_share > 25.0} {
    fault [format "SLVT on %.1f%% of %d cells, above 25%%" $slvt_share $cells]
} else {
    pass [format "SLVT on %.1f%% of %d cells" $slvt_share $cells]
}
if {[llength $slvt_banned]} {
    fault "SLVT flops, clock gates or buffers: [lrange $slvt_banned 0 4]"
}

# routing layers
set tech [[ord::get_db] getTech]
set top_layer [$block getMaxRoutingLayer]
set top_name [expr {$top_layer > 0 ? [[$tech findRoutingLayer $top_layer] getName] : "unset"}]
set clock_top [$block getMaxLayerForClock]
set clock_name [expr {$clock_top > 0 ? [[$tech findRoutingLayer $clock_top] getName] : "unset"}]
if {$top_name ne "M7" || $clock_name ne "M7"} {
    fault "routing layers end on $top_name (signals) and $clock_name (clocks), not M7"
} else {
    pass "signals and clocks routed on M7 at most"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > 7 && [$bterm getSigType] ni {POWER GROUND}} {
                fault "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: all targets held"
