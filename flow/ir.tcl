# Static IR drop on the placed database, fed at the bump footprints
source flow/common.tcl
read_db $build/place.odb
read_kit_liberty TT
set_flow_dont_use
set_flow_rc
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set supply 0.7

# Assumed feed: the chip's bumps have 16 um pads on a 50 um pitch for each rail, VSS offset
# by 25 um in both directions from VDD, and each pad feeds the M9 straps under it. The array
# is taken to start 12.5 um in from the block's south-west corner, and every pad whose centre
# lies over the block counts. Each pad becomes a point on each M9 strap under it, as in the
# sign-off configuration. Fed over the whole pad area instead, the first grid read 1.3% here
# against sign-off's 3.35%.
set pad 16.0
set pitch 50.0
set toml [open $build/reports/ir_sources.toml w]
puts $toml "\[power\]"
foreach {net x0 y0 volts} [list VDD 12.5 12.5 $supply VSS 37.5 37.5 0.0] {
    set pads {}
    for {set x $x0} {$x < $die_width} {set x [expr {$x + $pitch}]} {
        for {set y $y0} {$y < $die_height} {set y [expr {$y + $pitch}]} {
            lappend pads $x $y
        }
    }

    set points {}
    set sources [open $build/reports/ir_$net.vsrc w]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            foreach {x y} $pads {
                if {abs($strap_x - $x) < $pad / 2 && $y > [$box yMin] / double($dbu) && $y < [$box yMax] / double($dbu)} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
                    puts $sources [format "%.3f,%.3f,1.0,%s" $strap_x $y $volts]
                }
            }
        }
    }
    close $sources
    if {![llength $points]} {
        error "ir: no M9 strap of $net lies under a pad"
    }
    puts $toml "sources.$net = \[[join $points {, }]\]"
    puts "ir: [expr {[llength $pads] / 2}] $net pads over [llength $points] M9 straps"
}
close $toml

# Activity: inputs toggle in 10% of core_clk cycles and the logic propagates it, at the
# functional clocks. The rate is given as a density per ps, because -activity on inputs came
# out a thousand times too high here. Each of the twelve macros draws the plan's 2.5 mW
# (set_pdnsim_inst_power replaces its Liberty power).
set_power_activity -input -density [expr {0.1 / 1250.0}]
# Scan and reset inputs stand still in functional operation.
set_power_activity -input_ports [get_ports {scan_en scan_in[*] core_rst_n ctl_rst_n}] -density 0
# OpenSTA gives a tie cell's output infinite activity, so ties are held still.
set ties [get_cells -quiet -filter "ref_name =~ TIE*"]
if {[llength $ties]} {
    set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] -density 0
}
estimate_parasitics -placement
report_power > $build/reports/ir_power.rpt
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0025
    }
}

set report [open $build/reports/ir.rpt w]
set worst 0.0
foreach net {VDD VSS} {
    tee -variable ir_log [list analyze_power_grid -net $net -vsrc $build/reports/ir_$net.vsrc \
        -voltage_file $build/reports/ir_$net.voltages -error_file $build/reports/ir_$net.errors]
    if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+) V} $ir_log -> drop] ||
        ![regexp {Total power\s*:\s*([0-9.eE+-]+) W} $ir_log -> power]} {
        error "ir: no worst drop or total power in the analysis of $net"
    }
    set percent [expr {100.0 * $drop / $supply}]
    set worst [expr {max($worst, $percent)}]
    puts $report [format "%-4s worst drop %6.2f mV  %5.2f%% of %.2f V  (%.1f mW)" $net [expr {1000 * $drop}] \
        $percent $supply [expr {1000 * $power}]]
}
puts $report [format "limit 2.00%%: %s" [expr {$worst <= 2.0 ? "met" : "missed"}]]
close $report
puts [exec cat $build/reports/ir.rpt]
