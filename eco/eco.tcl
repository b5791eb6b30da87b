# ECO, first step: the patched cones into release 1.0's final database, placed among locked cells
source flow/common.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$::env(BASE_DIR)/final.odb"}]
load_corners $start
set reports $build/reports
set block [ord::get_db_block]
set db [ord::get_db]
source $build/cones.tcl

proc odb_name {name} {
    regsub -all {([][])} $name {\\\1} escaped
    return $escaped
}

proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $name"
    }
    return $iterm
}

# Registers of the database by the names they have in the netlists
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
        regsub -all {\\} $name {} plain
        regsub {\$_[A-Z0-9_]+_$} $plain {} register
        if {[dict exists $registers $register]} {
            error "eco: two flops hold register $register"
        }
        dict set registers $register $inst
    }
}
proc register_inst {register} {
    if {![dict exists $::registers $register]} {
        error "eco: no flop holds register $register"
    }
    return [dict get $::registers $register]
}

# Nets of the plan: cone nets are new, boundary nets are the release's
set created_insts {}
set created_nets {}
set boundary_nets {}
set nets {}
set new_outputs {}
foreach entry $eco_nets {
    lassign $entry index kind register pin
    switch $kind {
        cone {
            set net [odb::dbNet_create $block eco_r24_net_$index]
            lappend created_nets $net
        }
        new_register {
            set net [odb::dbNet_create $block eco_r24_net_$index]
            lappend created_nets $net
            dict set new_outputs $register $net
        }
        register {
            set iterm [pin_of [register_inst $register] $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_r24_net_$index]
                $iterm connect $net
                lappend created_nets $net
            } else {
                lappend boundary_nets $net
            }
        }
        port {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                error "eco: no port $pin"
            }
            set net [$bterm getNet]
            lappend boundary_nets $net
        }
        default {
            error "eco: net $index of unknown kind $kind"
        }
    }
    dict set nets $index $net
}

# Cone cells
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set inst [odb::dbInst_create $block [master $master_name] $name]
    lappend created_insts $inst
    foreach {pin index} $pins {
        [pin_of $inst $pin] connect [dict get $nets $index]
    }
}

# New registers, named as in the patched netlist. Their clocks are chosen after placement.
set new_flops {}
foreach entry $eco_new_registers {
    lassign $entry name register master_name output_pin index siblings
    # The release's scan stage makes every flop its SDFH twin (same QN), and so does the ECO.
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        error "eco: new register $name is a $master_name, which has no SDFH twin"
    }
    set inst [odb::dbInst_create $block [master SDFHx${drive}_ASAP7_75t_$vt] [odb_name $name]]
    lappend created_insts $inst
    [pin_of $inst $output_pin] connect [dict get $new_outputs $register]
    dict set registers $register $inst
    dict set new_flops $inst $siblings
}

# Roots: D pins and clock gate enables move to the new cones; the old nets are swept below.
set swept_from {}
set moved_clocks {}
foreach root $eco_roots {
    lassign $root kind register index siblings
    set flop [register_inst $register]
    switch $kind {
        D {
            set iterm [pin_of $flop D]
        }
        ENA {
            set net [[pin_of $flop CLK] getNet]
            set gate ""
            for {set hop 0} {$hop < 16 && $gate eq ""} {incr hop} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    error "eco: clock of $register has no driver at [$net getName]"
                }
                set inst [$driver getInst]
                set master_name [[$inst getMaster] getName]
                if {[string match ICG* $master_name]} {
                    set gate $inst
                } elseif {[regexp {^(BUF|CKBUF|HB)} $master_name]} {
                    set net [[pin_of $inst A] getNet]
                } else {
                    error "eco: clock of $register passes $master_name [$inst getName]"
                }
            }
            puts "eco: clock gate [$gate getName] of $register takes the new enable"
            set iterm [pin_of $gate ENA]
        }
        CLK {
            dict set moved_clocks $flop $siblings
            continue
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend swept_from $old
    }
    $iterm connect [dict get $nets $index]
}
puts "eco: [llength $created_insts] cells and [llength $created_nets] nets added, [llength $eco_roots] roots"

# Sweep the gates that drive nothing now
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set removed_cells {}
set removed_nets 0
set gone {}
set pending $swept_from
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $gone $net] || [has_loads $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(S?DFF|SDF|ICG|DHL|DLL|fakeram)} $master_name]} {
        continue
    }
    set dead 1
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
            if {[has_loads $pin_net]} {
                set dead 0
            }
        } else {
            lappend inputs $pin_net
        }
    }
    if {!$dead} {
        continue
    }
    lappend removed_cells "[$inst getName] $master_name"
    odb::dbInst_destroy $inst
    foreach output $outputs {
        dict set gone $output 1
        odb::dbNet_destroy $output
        incr removed_nets
    }
    lappend pending {*}$inputs
}
set swept {}
foreach net $swept_from {
    if {![dict exists $gone $net]} {
        lappend swept $net
    }
}
puts "eco: [llength $removed_cells] cells and $removed_nets nets of the old cones removed"

# Initial places: the mean of the placed cells on each new cell's nets, in rounds, so that cells
# fed only by other new cells follow them
set placed_new {}
proc neighbour_mean {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[lsearch -exact $::created_insts $neighbour] >= 0 && ![dict exists $::placed_new $neighbour]} continue
            lassign [$other getAvgXY] ok x y
            if {$ok} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set round 0} {$round < 12 && [dict size $placed_new] < [llength $created_insts]} {incr round} {
    set found {}
    foreach inst $created_insts {
        if {[dict exists $placed_new $inst]} continue
        set xy [neighbour_mean $inst]
        if {[llength $xy]} {
            dict set found $inst $xy
        }
    }
    dict for {inst xy} $found {
        $inst setLocation {*}$xy
        $inst setPlacementStatus PLACED
        dict set placed_new $inst 1
    }
}
if {[dict size $placed_new] < [llength $created_insts]} {
    error "eco: [expr {[llength $created_insts] - [dict size $placed_new]}] new cells have no placed neighbour"
}

# Clocks of the new registers and of the registers that change clock: the clock net of the
# nearest register that shares the clock in the patched netlist
proc nearest_sibling {inst siblings} {
    lassign [$inst getLocation] x y
    set best ""
    foreach register $siblings {
        set sibling [register_inst $register]
        if {$sibling eq $inst} continue
        lassign [$sibling getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no clock sibling for [$inst getName]"
    }
    return $best
}
proc nearest_clock {inst siblings} {
    return [[pin_of [nearest_sibling $inst $siblings] CLK] getNet]
}
# A new register also goes on its sibling's scan chain, just ahead of the sibling: it takes the
# sibling's scan input and its scan enable, and feeds the sibling's SI. The chain keeps one clock
# leaf at that link and gains one flop.
set clock_nets {}
set scan_siblings {}
dict for {flop siblings} $new_flops {
    set sibling [nearest_sibling $flop $siblings]
    set net [[pin_of $sibling CLK] getNet]
    [pin_of $flop CLK] connect $net
    lappend clock_nets $net
    [pin_of $flop SE] connect [[pin_of $sibling SE] getNet]
    set sibling_si [pin_of $sibling SI]
    set link [$sibling_si getNet]
    if {$link eq "NULL"} {
        error "eco: [$sibling getName] has no scan input"
    }
    $sibling_si disconnect
    [pin_of $flop SI] connect $link
    $sibling_si connect [[pin_of $flop QN] getNet]
    lappend scan_siblings $sibling
    puts "eco: [$flop getName] clocked by [$net getName], on the scan chain ahead of [$sibling getName]"
}
dict for {flop siblings} $moved_clocks {
    set iterm [pin_of $flop CLK]
    lappend clock_nets [$iterm getNet]
    set net [nearest_clock $flop $siblings]
    $iterm disconnect
    $iterm connect $net
    lappend clock_nets $net
    puts "eco: [$flop getName] moved to clock net [$net getName]"
}

# Room for new cells: the fillers around each one's place give way, and the new cells alone are
# legalised, with every other cell locked.
set fill_masters {}
foreach vt {L R SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set fillers {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        set box [$inst getBBox]
        lappend fillers [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set room_x [expr {4 * $dbu}]
set room_y [expr {2 * $row_height}]
set removed_fillers 0
proc make_room {insts} {
    set windows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend windows [list [expr {$x - $::room_x}] [expr {$y - $::room_y}] [expr {$x + $::room_x}] [expr {$y + $::room_y}]]
    }
    set kept {}
    foreach filler $::fillers {
        lassign $filler inst x0 y0 x1 y1
        set hit 0
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
                set hit 1
                break
            }
        }
        if {$hit} {
            odb::dbInst_destroy $inst
            incr ::removed_fillers
        } else {
            lappend kept $filler
        }
    }
    set ::fillers $kept
}
proc legalise {insts} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
make_room $created_insts
legalise $created_insts
puts "eco: $removed_fillers fillers gave way to [llength $created_insts] new cells"

# Slew, capacitance and hold on the nets that the ECO touched, on placement estimates. Every
# other cell and net is held as routed. Setup is left to the extracted timing of finishing, since
# the new cones are short and the estimates of the routed nets read worse than extraction.
set before {}
set held_before {}
foreach inst [$block getInsts] {
    dict set before $inst 1
    if {[$inst isDoNotTouch]} {
        lappend held_before $inst
    }
    $inst setDoNotTouch [expr {[lsearch -exact $created_insts $inst] < 0}]
}
set touchable [concat $created_nets $boundary_nets]
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_before $net
    }
    $net setDoNotTouch [expr {[lsearch -exact $touchable $net] < 0}]
}
estimate_parasitics -placement
file delete $reports/eco_timing.rpt
corner_slacks $reports/eco_timing.rpt
repair_design -slew_margin 35 -cap_margin 10

# Hold on the ECO's own endpoints. repair_timing -hold works on every endpoint of the block and
# stops at the first held net it would buffer (RSZ-3009), so each endpoint under the margin gets
# BUFx2 ahead of its pin instead, one at a time, until it meets the margin.
set hold_margin 10
# insert_buffer takes one cell by name; get_lib_cells gives one a corner
set hold_buffer BUFx2_ASAP7_75t_L
set endpoints {}
foreach root $eco_roots {
    lassign $root kind register
    if {$kind eq "D"} {
        lappend endpoints "[[register_inst $register] getName]/D"
    }
}
# A register that changed clock, or a new one, also captures on its other data pins at a new
# clock arrival: ending_last left the gated above_from clock for the ungated one, 83 ps later at
# SS, and the scan link into its SI then missed hold by 36.2 ps at SS in release 1.1's first
# extracted timing, since only its D pin had been checked here.
foreach flop [concat [dict keys $new_flops] [dict keys $moved_clocks] $scan_siblings] {
    foreach pin_name {D SI} {
        set iterm [$flop findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set endpoint "[$flop getName]/$pin_name"
            if {[lsearch -exact $endpoints $endpoint] < 0} {
                lappend endpoints $endpoint
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm ENA] getNet] ne "NULL"
        && [string match eco_r24_net_* [[[$inst findITerm ENA] getNet] getName]]} {
        lappend endpoints "[$inst getName]/ENA"
    }
}
proc hold_slack {pin} {
    set worst 1e9
    foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
# The nets into these pins may be release 1.0's own (the scan link into SI), held as untouchable
# above: a hold buffer ahead of the pin changes them, and they are then routed again with the
# buffer's. The buffer goes in only if the pin's own cell is touchable too (RSZ-3017 otherwise);
# repair_design has run already, so the cell is not resized.
foreach endpoint $endpoints {
    set iterm [$block findITerm $endpoint]
    [$iterm getNet] setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
}
# A pin whose register changed clock gets a wider margin: at ending_last's SI, three buffers
# gave 14.7 ps on placement estimates, about -13.5 ps before them, where extraction had read
# -36.2 ps at SS without them, so the estimate there reads some 23 ps high; 40 ps covers that
# with the usual 10 to spare. Each BUFx2 adds about 9 ps there. The scan links that the new
# registers make (into their SI and into their siblings' SI) take the same margin, since their
# clock nets gain a load and are routed again.
set moved_margin 40
set moved_pins {}
foreach flop [concat [dict keys $moved_clocks] [dict keys $new_flops] $scan_siblings] {
    lappend moved_pins "[$flop getName]/SI"
}
set hold_buffers 0
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set margin [expr {$endpoint in $moved_pins ? $moved_margin : $hold_margin}]
    for {set count 0} {$count < 8} {incr count} {
        set slack [hold_slack $pin]
        if {$slack >= $margin} break
        lassign [[$block findITerm $endpoint] getAvgXY] ok x y
        set um_x [expr {$x / double($dbu)}]
        set um_y [expr {$y / double($dbu)}]
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location [list $um_x $um_y] \
            -buffer_name eco_r24_hold_$hold_buffers -net_name eco_r24_hold_net_$hold_buffers
        incr hold_buffers
        estimate_parasitics -placement
    }
    puts [format "eco: hold at %s %.1f ps after %d buffers" $endpoint [hold_slack $pin] $count]
}
set repair_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
        lappend repair_insts $inst
    }
}
puts "eco: repair added [llength $repair_insts] cells"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach object $held_before {
    $object setDoNotTouch 1
}
# Fillers give way to the repair's cells only now: an untouchable filler or supply net cannot be
# removed (ODB-0362, ODB-0372 in release 1.1's second ECO build, whose hold buffers at the new scan
# links stood where no filler had given way yet).
if {[llength $repair_insts]} {
    make_room $repair_insts
    legalise $repair_insts
}

# Fill the gaps again. The filler placer fills over fillers that are only PLACED (on release
# 1.0's filled database it put a second full set over the first, 407,345 fillers), and keeps
# clear of fixed ones. So every filler is fixed first and stays fixed, also for the release's
# own finishing step, whose fill then finds every row full.
proc fix_fillers {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0} {
            $inst setPlacementStatus LOCKED
            incr count
        }
    }
    return $count
}
set old_fillers [fix_fillers]
filler_placement -prefix ECO_FILL_ $fill_masters
set eco_fillers [expr {[fix_fillers] - $old_fillers}]
puts "eco: $old_fillers fillers kept, $eco_fillers placed in the gaps"
if {$eco_fillers > 20 * $removed_fillers + 1000} {
    error "eco: $eco_fillers new fillers for $removed_fillers removed: the placer filled over the old ones"
}
check_placement -verbose
global_connect
check_supply_pins

# Nets to route again: every net on a new cell, the nets that lost a pin, and the clock nets
# that gained or lost a register
set reroute {}
foreach inst [concat $created_insts $repair_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute $net 1
        }
    }
}
foreach net [concat $swept $clock_nets] {
    dict set reroute $net 1
}
set list [open $reports/eco_reroute.txt w]
set wired 0
foreach net [dict keys $reroute] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
    puts $list [$net getName]
}
close $list
puts "eco: [dict size $reroute] nets to route, $wired of them had wires"

# Cell changes for the run record
set changes [open $reports/eco_cells.txt w]
foreach inst $created_insts {
    puts $changes "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $repair_insts {
    puts $changes "added [$inst getName] [[$inst getMaster] getName] repair"
}
foreach line $removed_cells {
    puts $changes "removed $line"
}
close $changes
puts "eco: [llength $created_insts] cells of the cones, [llength $repair_insts] of repair, [llength $removed_cells] removed, $removed_fillers fillers replaced"

# Timing on placement estimates, for the record
estimate_parasitics -placement
corner_slacks $reports/eco_timing.rpt
use_mode shift
estimate_parasitics -placement
corner_slacks $reports/eco_timing.rpt
use_mode func
write_db $build/eco_placed.odb
write_def $build/eco_placed.def
# The guides of every net that keeps its wires, for the routing session, which reads the DEF
set guides [open $build/eco_placed.guide w]
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
    puts $guides [$net getName]
    puts $guides "("
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $guides ")"
    incr guided
}
close $guides
puts "eco: wrote $build/eco_placed.odb, $build/eco_placed.def and the guides of $guided nets"
