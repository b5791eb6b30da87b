# Hold ECO on the routed database, first step: the cells to swap, from extracted timing
source flow/common.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
load_corners $build/route.odb
set reports $build/reports
set block [ord::get_db_block]
set db [ord::get_db]

# Extracted parasitics, as the finishing stage takes them, so that the ECO sees the hold that
# sign-off will see. The one set of extraction rules serves both corners. Extraction drops the
# router's patches from the database, so this session only writes the list of swaps, and the
# second step applies it to route.odb as routed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/eco_routed.spef
read_spef -corner SS $build/eco_routed.spef
read_spef -corner FF $build/eco_routed.spef
file delete $reports/eco_timing.rpt
foreach mode {func shift} {
    use_mode $mode
    corner_slacks $reports/eco_timing.rpt
}

# LVT and RVT cells of one function share their layout, so a data cell on a short path is
# swapped to RVT to slow it. The wiring stays as routed and only the GDS changes. Flops,
# clock gates and clock buffers keep their flavour.
set eco_hold_margin 3
set swapped {}
proc swap_to_rvt {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        return 0
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER)} $base]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    set rvt [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$rvt eq "NULL"} {
        return 0
    }
    $inst swapMaster $rvt
    return 1
}

foreach mode {shift func} {
    use_mode $mode
    for {set round 0} {$round < 4} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100 \
            -endpoint_path_count 1]
        if {![llength $ends]} break
        set count 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set name [get_full_name [get_property $point pin]]
                set slash [string last / $name]
                if {$slash < 0} continue
                set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
                if {$inst ne "NULL" && [lsearch -exact $swapped [$inst getName]] < 0 && [swap_to_rvt $inst]} {
                    lappend swapped [$inst getName]
                    incr count
                }
            }
        }
        puts "eco: $mode round $round, [llength $ends] short paths, $count cells swapped to RVT"
        if {!$count} break
    }
}

# Register clock pins over the slew limit (60 ps at TT, judged here at SS, which bounds it). The
# clock stage leaves a register that placement put far from its leaf buffer on a long wire: in
# run 014, u_pe_array.g_pe[23].u_pe.row_valid sat 57 um from the rest of its leaf net and took
# 67 ps at TT. Each such pin is listed for the second step, which puts a buffer halfway along.
set eco_clock_slew 58.0
set splits {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $eco_clock_slew} {
        # the database's name escapes the brackets that the timer's name shows plain
        regsub -all {([][])} [get_full_name [get_cells -of_objects $pin]] {\\\1} name
        lappend splits [list $name [get_property $pin lib_pin_name] [format %.1f $slew]]
    }
}
set table [open $reports/eco_clock_splits.txt w]
foreach split $splits {
    puts $table $split
}
close $table
puts "eco: [llength $splits] register clock pins over $eco_clock_slew ps at SS, listed in $reports/eco_clock_splits.txt"

# results
set table [open $reports/eco_swaps.txt w]
foreach name $swapped {
    puts $table "$name [[[$block findInst $name] getMaster] getName]"
}
close $table
puts "eco: [llength $swapped] cells swapped to RVT, listed in $reports/eco_swaps.txt"
foreach mode {func shift} {
    use_mode $mode
    corner_slacks $reports/eco_timing.rpt
}
