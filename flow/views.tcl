# Hand-off views of the final database. VIEW_CORNER names the one corner whose Liberty this
# session writes. Left empty, the session writes the corner-free views instead: netlist, scan
# chains, SPEF (the finishing stage's extraction) and LEF abstract.
source flow/common.tcl
set ::clock_tree_built 1
set views $build/views
file mkdir $views
set corner $::env(VIEW_CORNER)

read_db $build/final.odb

if {$corner eq ""} {
    write_verilog -remove_cells {FILLER* TAPCELL*} $views/$top.v

    # Scan chains, traced from each scan_in through the SI pins in shift order, each with the
    # clock port of its flops. A chain must end on its own scan_out.
    source flow/scan_stitch.tcl
    set block [ord::get_db_block]
    set chains [open $views/${top}_scan_chains.txt w]
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        while {1} {
            set next ""
            set ports {}
            set pending [list $net]
            while {[llength $pending] && $next eq ""} {
                set pending [lassign $pending hop]
                foreach bterm [$hop getBTerms] {
                    lappend ports [$bterm getName]
                }
                foreach iterm [$hop getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set next $inst
                    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                        lappend pending [[$inst findITerm Y] getNet]
                    }
                }
            }
            if {$next eq ""} break
            lappend members $next
            set net [[$next findITerm QN] getNet]
        }
        if {![llength $members]} {
            error "views: scan chain $chain has no flops"
        }
        if {"scan_out\[$chain\]" ni $ports} {
            error "views: scan chain $chain ends on [[lindex $members end] getName], not on scan_out\[$chain\]"
        }
        set clocks [lsort -unique [lmap inst $members {clock_port [$inst findITerm CLK]}]]
        if {[llength $clocks] != 1 || $clocks eq ""} {
            error "views: scan chain $chain is clocked from '$clocks', not from one clock port"
        }
        puts $chains "chain $chain $clocks [llength $members]"
        foreach inst $members {
            puts $chains "  [$inst getName]"
        }
    }
    close $chains

    file copy -force $build/final.spef $views/$top.spef

    # LEF abstract. The chip joins its own M8 and M9 straps to the block's, so those straps
    # become the ports of VDD and VSS in place of the edge stubs that pdngen left. The abstract
    # writer blocks every layer that holds a special wire or a via onto it, so the M8 and M9
    # shapes and the vias up to them are taken off the special wiring first (in this session
    # only), which leaves the blockages on M1 to M7.
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        set straps 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {[[$via getTopLayer] getName] in {M8 M9}} {
                        odb::dbSBox_destroy $box
                    }
                } elseif {[[$box getTechLayer] getName] in {M8 M9}} {
                    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    odb::dbSBox_destroy $box
                    incr straps
                }
            }
        }
        if {$straps == 0} {
            error "views: $name has no M8 or M9 straps for its LEF pin"
        }
        $bpin setPlacementStatus FIRM
        puts "views: $name pin on $straps M8 and M9 straps"
    }
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    exit
}

# Timing model. write_timing_model counts a port's driving cell into every arc, which would
# hide hold at the top, so the model is written from a copy of the SDC without
# set_driving_cell.
source flow/scenes.tcl
source $kit/liberty_suppressions.tcl
foreach file [corner_liberty $corner] {
    read_liberty $file
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
set_flow_rc
read_spef $build/final.spef

set sdc [open $::env(SDC_FILE)]
set text [read $sdc]
close $sdc
set drivers [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$drivers != 1} {
    error "views: expected one set_driving_cell in $::env(SDC_FILE), found $drivers"
}
set model_sdc $views/${top}_model.sdc
set copy [open $model_sdc w]
puts $copy $text
close $copy
set ::SIGNOFF_MODE func
read_sdc $model_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "views: wrote $views/${top}_$corner.lib"
