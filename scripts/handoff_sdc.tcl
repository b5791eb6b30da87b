# Hand-off SDC, one corner (HANDOFF_CORNER) and one mode (HANDOFF_SDC_MODE) a session.
#
# HANDOFF_SDC_STEP=measure reads the project's SDC, whose port budgets count from the register
# nearest each clock's mean arrival (found by the sign-off installation's at_mean_arrival), and
# writes that register's clock pin for each clock, with the worst setup and hold slacks.
# HANDOFF_SDC_STEP=compare reads the mode's hand-off SDC instead, which names those pins
# and sources nothing, and writes its worst slacks for scripts/handoff_sdc.py to compare.
# One corner is loaded at a time, as sign-off times the block, and one mode, since OpenSTA can't
# replace an input delay that has a reference pin.
source flow/common.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_SDC_STEP)
set out $::env(HANDOFF_SDC_OUT)

read_db $build/final.odb
source $kit/liberty_suppressions.tcl
foreach file [corner_liberty $corner] {
    read_liberty $file
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
set_flow_rc
read_spef $build/final.spef

set mode $::env(HANDOFF_SDC_MODE)
set table [open $out w]
if {$step eq "measure"} {
    read_mode_constraints $mode
    foreach clock {core_clk ctl_clk} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "handoff_sdc: $clock in $mode at $corner has no reference register ($words)"
        }
        puts $table [join [list reference $mode $corner $clock [get_full_name [lindex $words 3]]] "\t"]
    }
} elseif {$step eq "compare"} {
    set ::xde_corner $corner
    set ::SIGNOFF_MODE $mode
    tee -variable sdc_log [list read_sdc $::env(HANDOFF_SDC_DIR)/${top}_$mode.sdc]
    foreach warning [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log] {
        if {![string match "*STA-1062* generated clock ctl_clk source pin ctl_clk missing paths from master clock core_clk*" $warning]} {
            error "handoff_sdc: ${top}_$mode.sdc warns: $warning"
        }
    }
} else {
    error "handoff_sdc: unknown step $step"
}
# The worst slack of the block, and of the paths from the inputs and to the outputs, whose budgets
# the reference registers set.
proc worst_path_slack {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        error "handoff_sdc: no $side path [lindex $args 0] these ports"
    }
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
foreach side {max min} {
    set slacks [list $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
        in_$side [worst_path_slack $side -from [all_inputs]] \
        out_$side [worst_path_slack $side -to [all_outputs]]]
    foreach {name value} $slacks {
        puts $table [join [list slack $mode $corner $name [format %.2f $value]] "\t"]
    }
}
close $table
puts "handoff_sdc: wrote $out"
