# Hold buffers of the clock stage, counted by the endpoint class that each chain serves
source flow/common.tcl
source flow/scenes.tcl
load_corners $build/cts.odb
set ::clock_tree_built 1
use_mode func
estimate_parasitics -placement

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    return [expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Whether a clock pin sits behind a clock gate
proc behind_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc db_instance {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} {
        return NULL
    }
    return [sta::sta_to_db_inst [lindex $cells 0]]
}

proc gate_flag {inst} {
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return -
    }
    return [behind_gate [$inst findITerm CLK]]
}

# Chains: a head is a hold buffer that no hold buffer drives, and its chain is every hold
# buffer downstream of it.
set counts [dict create memory 0 scan 0 crossing 0 input 0 other 0]
set chains [dict create memory 0 scan 0 crossing 0 input 0 other 0]
set gate_pairs [dict create]
set details [open $build/reports/hold_classes.txt w]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [is_hold_buffer $driver]} continue

    set members 0
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending member]
        incr members
        foreach iterm [[[$member findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            }
        }
    }

    # The worst hold path through the head names the chain's launch and capture.
    set class other
    set gates ""
    set route "no path"
    set paths [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        set class unknown
    } else {
        set path [lindex $paths 0]
        set start_name [get_full_name [get_property $path startpoint]]
        set end_name [get_full_name [get_property $path endpoint]]
        set route "$start_name to $end_name"
        set start_inst [db_instance [get_property $path startpoint]]
        set end_inst [db_instance [get_property $path endpoint]]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
            set class memory
        } elseif {[string first / $start_name] < 0} {
            set class input
        } elseif {[file tail $end_name] eq "SI"} {
            set class scan
        } elseif {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
            set class crossing
        } else {
            set gates "[gate_flag $start_inst][gate_flag $end_inst]"
            dict incr gate_pairs $gates $members
        }
    }
    if {![dict exists $counts $class]} {
        dict set counts $class 0
        dict set chains $class 0
    }
    dict incr counts $class $members
    dict incr chains $class
    puts $details "$class $members [$inst getName] $route $gates"
}
close $details

set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $build/reports/hold_classes.rpt w]
puts $report [format "%-10s %8s %8s" class chains buffers]
dict for {class buffers} $counts {
    puts $report [format "%-10s %8d %8d" $class [dict get $chains $class] $buffers]
}
puts $report [format "%-10s %8s %8d" total "" $total]
puts $report "\nother, by launch and capture flop behind a clock gate (1), on the register tree (0), or not a flop (-)"
dict for {pair buffers} $gate_pairs {
    puts $report [format "  launch %s capture %s %8d" [string index $pair 0] [string index $pair 1] $buffers]
}
close $report
puts [exec cat $build/reports/hold_classes.rpt]
