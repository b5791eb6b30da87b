# Synthesis: RTL to a flat ASAP7 netlist at the SS corner
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(BUILD_DIR)
set lib_dir $::env(KIT_DIR)/lib/NLDM
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $out/reports

proc kit_lib {group vt} {
    return [lindex [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib] 0]
}

# libraries
set seq_lib [kit_lib SEQ LVT]
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend logic_libs [kit_lib $group $vt]
    }
}
foreach lib [concat $seq_lib $logic_libs] {
    read_liberty -lib $lib
}

# ABC gets one merged Liberty file. Given several -liberty files, this Yosys cached a library
# that held only one of them, and ABC crashed in &nf. The libraries share their templates.
set merged_lib $out/logic_merged.lib
set merged [open $merged_lib w]
foreach lib $logic_libs {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regexp -indices -line {^\s*cell\s*\(} $text first_cell
    set cells_start [lindex $first_cell 0]
    if {$lib eq [lindex $logic_libs 0]} {
        puts -nonewline $merged [string range $text 0 [expr {$cells_start - 1}]]
    }
    puts -nonewline $merged [string range $text $cells_start [expr {[string last "\}" $text] - 1}]]
}
puts $merged "\}"
close $merged
read_liberty -lib $lib_dir/fakeram_256x64.lib

# Fractional-drive cells are barred as in the platform, and DFFHQx4 because it has no scan twin.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASR* DFFL* SDF* ICG* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# RTL. The clock gate wrapper is read as a black box and becomes the kit's ICG, with its test
# enable on SE, since its latch and AND model is only for simulation.
set include_args {}
foreach folder $::env(RTL_INCLUDES) {
    lappend include_args -I $folder
}
read_slang --ignore-assertions --blackboxed-module xde_clock_gate --top $top {*}$include_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
set map [open $out/clock_gate_map.v w]
puts $map {module xde_clock_gate (input clk, input enable, input test_enable, output gated_clk);
  ICGx2_ASAP7_75t_L icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
endmodule}
close $map
techmap -map $out/clock_gate_map.v t:xde_clock_gate
select -assert-none t:xde_clock_gate
hierarchy -top $top

# Arrays of registers are mapped to flops word by word before generic synthesis, so that each
# flop keeps the RTL's element and bit (stage1[n][b] of the max tree). Left to synth, the
# memory passes first merged the words that are written together into one wide word, and the
# flops came out as stage1[0][0] to stage1[0][245].
yosys proc
memory_collect
memory_map
opt_clean

# generic synthesis
synth -top $top -flatten -run :fine
memory_map
opt -full

# Clock gates. A register whose synchronous reset overrides its enable is first rewritten to
# load on enable or reset, so that its gate also opens for the reset.
simplemap t:\$*dff*
dfflegalize -cell \$_SDFFCE_PP?P_ 01 -cell \$_DFFE_PP_ 01 -cell \$_SDFF_PP?_ 01 -cell \$_DFF_P_ 01
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Inferred gates take their test enable from scan_en, as the wrapper's do.
tee -q -o $out/reports/inferred_gates.txt select -list t:ICGx1_ASAP7_75t_L
set stream [open $out/reports/inferred_gates.txt]
set gates [split [string trim [read $stream]] \n]
close $stream
foreach gate $gates {
    connect -port [lindex [split $gate /] 1] SE scan_en
}
log "synth: [llength $gates] inferred clock gates"

synth -top $top -run fine:check -noabc

# Flops keep the names of the registers they hold.
splitnets
yosys rename -wire t:\$_*DFF*

# mapping
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 5"
close $constr
abc -D $period_ps -liberty $merged_lib -constr $out/abc.constr {*}$dont_use
opt_clean -purge

# ties and buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
splitnets
opt_clean -purge
check -assert -mapped

# reports
tee -o $out/reports/synth_stat.txt stat -liberty $seq_lib -liberty $merged_lib -liberty $lib_dir/fakeram_256x64.lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
