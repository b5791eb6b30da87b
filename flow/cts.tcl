# Clock trees, macro clocks, tree balance and timing repair at SS and FF in both modes
source flow/common.tcl
source flow/scenes.tcl
load_corners $build/place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# macro clock pins
# The tree builder gives macros a tree of their own, which clocked them well ahead of their
# registers. Their pins come off the clock nets here and go back onto the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [[$pin getNet] getName]
    $pin disconnect
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins set aside"

# Clock gate clones. One gate loads the query rows' shadow registers of all 24 PEs (1,272
# flops), and the tree builder gave it one subtree across the array, whose registers arrived
# over 80 ps at SS. Each PE copies its shadow row into its working row behind a gate of its own
# (53 flops), so the copies between the two branches took about 1,750 hold buffers. A gate with
# more than gate_cluster registers is split by location, by halving the longer side of its
# registers' bounding box, into clones that share its enable and test enable. Each clone sits
# among its registers and becomes a sink of the register tree beside the PE's own gates.
set gate_cluster 64

proc split_by_location {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
    set high [lmap point [lrange $sorted $half end] {lindex $point 2}]
    return [concat [split_by_location $low $limit] [split_by_location $high $limit]]
}

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set gate_clones 0
set split_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] <= $gate_cluster} continue
    set groups [split_by_location $sinks $gate_cluster]
    set index 0
    foreach group $groups {
        lassign [centre_of $group] x y
        if {$index == 0} {
            $inst setLocation $x $y
        } else {
            set clone [odb::dbInst_create $block $master [$inst getName]_clone_$index]
            set clone_net [odb::dbNet_create $block [$inst getName]_clone_${index}_net]
            $clone_net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $clone_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $clone_net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr gate_clones
        }
        incr index
    }
    incr split_gates
}
detailed_placement
puts "cts: $split_gates clock gates split into $gate_clones more clones of at most $gate_cluster registers"

# Tree. Wires are estimated on M5, the middle of the clock layers M4 to M7. A leaf BUFx4 with
# 20 clock pins (10 fF) and 30 um of wire (5 fF) gives about 55 ps of slew at SS and 40 ps at
# TT, within the 60 ps limit at the registers. Clock buffers are LVT. The builder's dummy
# loads stop it here (CTS-0118, no physical master for INVx3_ASAP7_75t_R), so they stay off.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 30 \
    -dont_use_dummy_load \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# Leaf buffers. Below a clock gate the builder placed some leaf buffers at branch points of
# the gate's subtree rather than among their registers: one BUFx12f stood 60 um from its ten
# flops, which saw 84 ps of clock slew at TT against sign-off's 60. A buffer that drives only
# registers and gates moves to their centre when it stands more than leaf_reach from it.
set leaf_reach 15
set leaves_moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ni {CLK clk}} {
            set sinks {}
            break
        }
        lappend sinks $iterm
    }
    if {![llength $sinks]} continue
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [$inst getLocation] buffer_x buffer_y
    if {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu) <= $leaf_reach} continue
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    incr leaves_moved
}
detailed_placement
estimate_parasitics -placement
puts "cts: $leaves_moved leaf buffers moved to their registers"

# Buffers of the tree below a clock net, with the net that each one drives.
proc tree_buffers {net_name} {
    set found {}
    set pending [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend found $inst $output
            lappend pending $output
        }
    }
    return $found
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# A clock buffer at (x, y) between a net and some of its loads, made in the database, since the
# resizer's insert_buffer stopped here on its parasitics (EST-0104).
proc add_clock_buffer {name net loads x y {cell BUFx4_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $buffer
}

# Root buffers. The SDC drives every port from a BUFx2, clocks too, and the tree builder puts its
# root buffer at the middle of the sinks, far from the west edge. That long net gave 110 ps and
# 200 ps of slew at the core_clk port, so each clock gets a BUFx12f right at its pin.
foreach clock {core_clk ctl_clk} {
    set bterm [$block findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], ([$box xMin] + [$box xMax]) / 2)}]
    set y [expr {min(max([$core yMin], ([$box yMin] + [$box yMax]) / 2), [$core yMax] - 1)}]
    set port_net [$bterm getNet]
    add_clock_buffer ${clock}_root_buffer $port_net [$port_net getITerms] $x $y BUFx12f_ASAP7_75t_L
}
detailed_placement
estimate_parasitics -placement

# Far sinks. The builder's clusters can keep a register that placement put away from the rest:
# in run 014, u_pe_array.g_pe[23].u_pe.row_valid sat 64 um from its BUFx16f leaf buffer among
# 18 loads and saw 67 ps of clock slew at TT after routing, against sign-off's 60 (the next
# pins, 45 to 55 um out on lighter nets, stayed under 54 ps at SS). A clock pin more than
# sink_reach from its driver gets a BUFx4 of its own halfway along, which splits the wire in
# two. This runs ahead of the tree's balance and of timing repair, which then allow for it.
set sink_reach 40
set sink_report [open $reports/cts_far_sinks.txt w]
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} continue
    lassign [pin_location [lindex $drivers 0]] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni {CLK clk}} continue
        lassign [pin_location $iterm] x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {$distance > $sink_reach} {
            lappend far_sinks [list $net $iterm $driver_x $driver_y $x $y $distance]
        }
    }
}
set sink_buffers 0
foreach far $far_sinks {
    lassign $far net iterm driver_x driver_y x y distance
    add_clock_buffer far_sink_buffer_$sink_buffers $net [list $iterm] \
        [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
    puts $sink_report [format "%s/%s %.1f um from the driver of %s, split by far_sink_buffer_%d" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance [$net getName] $sink_buffers]
    incr sink_buffers
}
close $sink_report
detailed_placement
estimate_parasitics -placement
puts "cts: $sink_buffers clock pins over $sink_reach um from their driver split by a buffer halfway"

# Gated branches. The tree builder takes each clock gate's CLK pin as one sink and allows for
# the gate and its subtree only roughly: the registers behind the 164 gates arrived 430 to
# 511 ps at SS against a mean of 439 ps for all core_clk registers, and the paths between
# branches took about 3,000 of the 5,900 hold buffers. Each gate whose registers' mean is off
# their clock's mean by more than gate_tolerance moves. An early one gets BUFx4 stages ahead of
# its CLK pin, and a late one takes its clock from a nearby net of the tree that is earlier by
# the difference.
source flow/scan_stitch.tcl

proc sta_pin {iterm} {
    set name [string map {[ \[ ] \]} [[$iterm getInst] getName]]
    return [get_pins $name/[[$iterm getMTerm] getName]]
}

proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending hop]
        if {$hop eq "NULL"} continue
        foreach iterm [$hop getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
    }
    return [expr {$total / [llength $iterms]}]
}

set gate_tolerance 12

# Each PE copies its shadow row into its working row with no logic between, so that copy
# needs the whole hold margin (8 ps of uncertainty and 12 of repair margin) from the clocks
# alone, and took about 1,400 hold buffers with the gates balanced. The working row's gates
# run copy_lead ps ahead of the mean instead. The row's own paths into the PE's loop then
# start earlier, which only adds setup slack, and they hold through the scoring logic.
set copy_lead 15
set copy_registers {*.u_pe.row_sub\[* *.u_pe.row_index\[* *.u_pe.row_valid*}
# A gate only moves to a net of the tree's lower levels (at most gate_loads pins) within
# gate_reach, since a gate hung on a trunk or a far net got over 90 ps of clock slew at TT.
set gate_reach 20
set gate_loads 16
set gate_stage 24
set clock_means [dict create core_clk [mean_clock_arrival core_clk SS] ctl_clk [mean_clock_arrival ctl_clk SS]]
set gate_report [open $reports/cts_gates.txt w]
set gates_delayed 0
set gates_moved 0
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set clock_pin [$inst findITerm CLK]
    set clock [clock_port $clock_pin]
    if {$clock eq ""} {
        puts $gate_report "[$inst getName] no clock port found, left as built"
        continue
    }
    set lead 0
    foreach iterm $sinks {
        set name [[$iterm getInst] getName]
        foreach pattern $copy_registers {
            if {[string match $pattern $name]} {
                set lead $copy_lead
            }
        }
    }
    set offset [expr {[mean_arrival $sinks] - [dict get $clock_means $clock] + $lead}]
    set action none
    if {$offset < -$gate_tolerance} {
        set stages [expr {max(1, round(-$offset / double($gate_stage)))}]
        lassign [pin_location $clock_pin] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            add_clock_buffer gate_delay_$gate_buffers [$clock_pin getNet] [list $clock_pin] $x $y
            incr gate_buffers
        }
        incr gates_delayed
        set action "$stages stages"
    } elseif {$offset > $gate_tolerance} {
        set want [expr {[get_property [sta_pin $clock_pin] arrival_max_rise] - $offset}]
        lassign [pin_location $clock_pin] pin_x pin_y
        set best ""
        set best_cost 1e9
        foreach {buffer net} [tree_buffers [[[$block findBTerm $clock] getNet] getName]] {
            lassign [pin_location [$buffer findITerm Y]] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > $gate_reach || [llength [$net getITerms]] > $gate_loads} continue
            set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
            set cost [expr {abs($arrival - $want) + 0.5 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
        if {$best ne "" && $best ne [$clock_pin getNet]} {
            $clock_pin disconnect
            $clock_pin connect $best
            incr gates_moved
            set action "to [$best getName]"
        }
    }
    puts $gate_report [format "%s %s %d sinks, lead %d ps, %+.1f ps, %s" [$inst getName] $clock [llength $sinks] $lead $offset $action]
}
close $gate_report
detailed_placement
estimate_parasitics -placement
puts "cts: $gates_delayed clock gates delayed by $gate_buffers buffers, $gates_moved moved to earlier nets"
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Macros on the register tree. Each macro gets a BUFx8 of its own beside its clock pin, fed from
# the nearby tree net whose arrival comes closest to the registers' mean less macro_lead. The
# macro inputs need 50 ps of hold, and the lead covers most of it, while the read data (218 ps
# out of the macro) keeps its own hold margin against the later registers.
set macro_lead 80
set macro_reach 40
set macro_buffer_delay 30
set core_mean [mean_clock_arrival core_clk SS]
set target [expr {$core_mean - $macro_lead - $macro_buffer_delay}]
set macro_count 0
foreach {pin net_name} $macro_clocks {
    set macro [[$pin getInst] getName]
    lassign [pin_location $pin] pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach {buffer net} [tree_buffers $net_name] {
        lassign [pin_location [$buffer findITerm Y]] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $macro_reach} continue
        set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best eq ""} {
        error "cts: no tree buffer of $net_name within $macro_reach um of $macro"
    }
    add_clock_buffer macro_clock_buffer_$macro_count $best [list $pin] $pin_x $pin_y BUFx8_ASAP7_75t_L
    incr macro_count
}
detailed_placement
estimate_parasitics -placement

# Tree balance. ctl_clk has a few hundred registers against core_clk's thousands, so its tree
# is shallower. Transfers between the two are single-cycle paths, so the earlier tree gets
# BUFx4 stages at its root, about 24 ps each at SS, until the means meet within
# balance_tolerance.
set balance_tolerance 12
set balance_stage 24
set balance_buffers 0
for {set round 0} {$round < 4} {incr round} {
    set core_mean [mean_clock_arrival core_clk SS]
    set ctl_mean [mean_clock_arrival ctl_clk SS]
    set gap [expr {$core_mean - $ctl_mean}]
    puts [format "cts: mean arrival at SS core_clk %.1f ps, ctl_clk %.1f ps" $core_mean $ctl_mean]
    if {abs($gap) <= $balance_tolerance} break
    set early [expr {$gap > 0 ? "ctl_clk" : "core_clk"}]
    set stages [expr {max(1, round(abs($gap) / double($balance_stage)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set port_net [[$block findBTerm $early] getNet]
        set loads [$port_net getITerms]
        lassign [pin_location [lindex $loads 0]] x y
        add_clock_buffer ${early}_delay_$balance_buffers $port_net $loads $x $y
        incr balance_buffers
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $balance_buffers buffers at the roots for balance"

# Scan order by clock leaf. The chains were stitched by location before the tree, so three in
# four neighbours hang on different leaf nets, up to 50 ps apart at FF, and their QN-to-SI paths
# took 3,800 hold buffer chains. Neighbours on one leaf net were never short of hold. Each chain
# keeps its flops, its first and its last, and the flops between are grouped by the net at
# their CLK pins, the groups in the order of their mean position along the old chain.
proc scan_chain {block number} {
    set pending [list [[$block findBTerm "scan_in\[$number\]"] getNet]]
    set first ""
    while {[llength $pending] && $first eq ""} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set first $inst
            } elseif {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {$first eq ""} {
        error "cts: scan chain $number reaches no SI pin"
    }
    set members [list $first]
    while {1} {
        set next ""
        set pending [list [[[lindex $members end] findITerm QN] getNet]]
        while {[llength $pending] && $next eq ""} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend ::chain_buffers $inst
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} break
        lappend members $next
    }
    return $members
}

# Placement repair can buffer a flop's output ahead of the next SI pin. Once the chains are
# rewired, such a buffer may drive nothing, and it goes.
proc remove_idle_buffers {buffers} {
    set removed 0
    set pending [lsort -unique $buffers]
    while {[llength $pending]} {
        set kept {}
        foreach inst $pending {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
        if {[llength $kept] == [llength $pending]} break
        set pending $kept
    }
    return $removed
}
set chain_buffers {}

proc scan_length {members} {
    set length 0
    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
        lassign [$from getLocation] x0 y0
        lassign [$to getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc leaf_order {members} {
    set head [[[lindex $members 0] findITerm CLK] getNet]
    set tail [[[lindex $members end] findITerm CLK] getNet]
    set groups {}
    set index 1
    foreach inst [lrange $members 1 end-1] {
        dict lappend groups [[$inst findITerm CLK] getNet] $index $inst
        incr index
    }
    set ranked {}
    dict for {net entries} $groups {
        set positions [dict keys $entries]
        set rank [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}]
        if {$net eq $head} {
            set rank -1
        } elseif {$net eq $tail} {
            set rank 1e9
        }
        lappend ranked [list $rank [dict values $entries]]
    }
    set order [list [lindex $members 0]]
    foreach group [lsort -real -index 0 $ranked] {
        lappend order {*}[lindex $group 1]
    }
    lappend order [lindex $members end]
    return $order
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chain_report [open $reports/cts_scan_chains.txt w]
set chained 0
set length_before 0
set length_after 0
for {set number 0} {$number < 8} {incr number} {
    set members [scan_chain $block $number]
    set order [leaf_order $members]
    incr chained [llength $order]
    incr length_before [scan_length $members]
    incr length_after [scan_length $order]
    set previous [[[lindex $order 0] findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    puts $chain_report "chain $number [clock_port [[lindex $order 0] findITerm CLK]] [llength $order]"
    foreach inst $order {
        puts $chain_report "  [$inst getName]"
    }
}
close $chain_report
puts "cts: [remove_idle_buffers $chain_buffers] buffers left idle by the new chain order removed"
if {$chained != $scan_flops} {
    error "cts: the scan chains hold $chained of $scan_flops scan flops"
}
puts [format "cts: scan chains regrouped by clock leaf, %d flops, scan wiring %.0f um before, %.0f um after" \
    $chained [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
estimate_parasitics -placement

# port budgets against the built tree
set ::clock_tree_built 1
use_mode func
estimate_parasitics -placement
file delete $reports/cts_timing.rpt
corner_slacks $reports/cts_timing.rpt

# Repair, functional mode first. The hold margin covers the gap between placement parasitics
# and sign-off's extraction at FF.
set hold_margin 12
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
detailed_placement
estimate_parasitics -placement
corner_slacks $reports/cts_timing.rpt

# Shift mode: scan_en is timed, both clocks run at 10 ns, and the chains' hold binds. In func
# scan_en is held at 0, so only here does repair see the slew of its nets, which the clock
# gate clones' test enables lengthen (0.56 ns at a clone's SE pin in the closing run).
use_mode shift
estimate_parasitics -placement
corner_slacks $reports/cts_timing.rpt
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
estimate_parasitics -placement
corner_slacks $reports/cts_timing.rpt

# back to functional for what the shift buffers cost
use_mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# reports
estimate_parasitics -placement
corner_slacks $reports/cts_timing.rpt
puts [exec cat $reports/cts_timing.rpt]
report_clock_tree $reports/cts_clocks.rpt
report_cts -out_file $reports/cts_tree.rpt
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_cell_usage -file $reports/cts_cells.rpt
report_design_area
save_stage cts
