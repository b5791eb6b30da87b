# ECO, second step: the listed swaps on route.odb as routed, then the listed clock pin splits
source flow/common.tcl
read_db $build/route.odb
set block [ord::get_db_block]
set swaps [open $build/reports/eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: cannot apply '$line'"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "eco: $count swaps applied"

# Each listed register clock pin gets a BUFx4 halfway between its leaf buffer and the pin, which
# splits the long wire in two. The new buffers alone are legalised, with every other cell held,
# and the changed nets are routed again: global route incrementally, then the detailed router,
# which keeps every other wire.
set splits {}
set list [open $build/reports/eco_clock_splits.txt]
while {[gets $list line] >= 0} {
    lappend splits $line
}
close $list
if {[llength $splits]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.20
    global_route -start_incremental
    set buffers {}
    foreach split $splits {
        lassign $split name mterm slew
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [set load [$inst findITerm $mterm]] eq "NULL"} {
            error "eco: cannot find clock pin $name/$mterm"
        }
        set net [$load getNet]
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            error "eco: net [$net getName] of $name/$mterm has [llength $drivers] drivers"
        }
        lassign [[lindex $drivers 0] getAvgXY] ok dx dy
        lassign [$load getAvgXY] ok lx ly
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] eco_clock_split_[llength $buffers]]
        $buffer setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block [$buffer getName]_net]
        $output setSigType CLOCK
        $load disconnect
        $load connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend buffers $buffer
        puts "eco: $name/$mterm ($slew ps at SS) split from [$net getName] by [$buffer getName]"
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect
    foreach buffer $buffers {
        foreach supply {VDD VSS} {
            if {[[$buffer findITerm $supply] getNet] eq "NULL"} {
                error "eco: [$buffer getName] has no $supply"
            }
        }
    }
    global_route -end_incremental
    # On a routed database the router can stop with DRT-1231 (a pin without an access point) on a
    # net that was not touched. That net's wires are destroyed too, its guides stay, and the
    # router runs again, up to eight times.
    set rerouted {}
    for {set attempt 1} {1} {incr attempt} {
        set drt_log ""
        set failed [catch {tee -variable drt_log [list detailed_route -output_drc $build/reports/eco_drc.rpt \
            -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1]} message]
        if {!$failed} break
        # The error carries only its number; tee keeps the router's output, with the pin.
        if {$attempt >= 8 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $drt_log -> name mterm]} {
            error "eco: detailed routing stopped: $message"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $mterm]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            error "eco: detailed routing stopped at $name/$mterm, which is not in the database: $message"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
        puts "eco: attempt $attempt stopped at $name/$mterm without an access point; net [$net getName] routed again"
    }
    puts "eco: detailed routing done at attempt $attempt; nets routed again after DRT-1231: [llength $rerouted] $rerouted"
    set violations [regexp -all -inline -line {^\[INFO DRT-0199\]\s+Number of violations = (\d+)} $drt_log]
    if {![llength $violations] || [lindex $violations end] != 0} {
        write_db $build/eco_failed.odb
        error "eco: detailed routing after the clock splits ended with [lindex $violations end] violations"
    }
}
puts "eco: [llength $splits] clock pins split"
check_placement -verbose
write_db $build/eco.odb
