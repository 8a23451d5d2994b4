# ==============================================================================
# synth.tcl : Yosys synthesis of unmix to sky130hd at the slow corner
# ==============================================================================

yosys -import
source flow/settings.tcl

# With SYNTH_HIERARCHY set, the run keeps the module boundaries and writes only
# a cell count by module. The netlist of the flow comes from the flat run.
set keep_hierarchy [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
file mkdir $build/synth

# ------------------------------------------------------------------------------
# Kit cells, macros and RTL
# ------------------------------------------------------------------------------
read_liberty -lib -ignore_miss_dir -setattr blackbox $slow_lib
foreach lib $sram_libs {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
read_verilog -sv -defer {*}$rtl_files
hierarchy -check -top $design

# A module pattern of the settings that matches nothing would leave that
# module on the area mapping without a word, so each must match.
foreach pattern [lsort -unique [concat $fast_adder_modules $fast_modules]] {
    select -assert-min 1 $pattern
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
# Carry chains are Brent-Kung prefix adders (the default map), except in the
# modules whose long sums set the clock: the lanes' products and the reduction
# of the lanes get Kogge-Stone adders.
synth -top $design -booth -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v {*}$fast_adder_modules
synth -top $design -run fine:check -noabc

# Flip-flops are named after the register bit they hold before the modules are
# flattened, so they keep the RTL path (u_apb.hold_wdata[3]) that the
# constraints, equivalence and scan use.
splitnets
yosys rename -wire t:*DFF*

# Enables become multiplexers in front of plain flops, which have scan twins.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt -purge

set abc_constr $build/synth/abc_[expr {$keep_hierarchy ? "hierarchy" : "flat"}].constr
set constraints [open $abc_constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 0.01"
close $constraints

# Each module is mapped on its own and flattened afterwards. Mapped flat, ABC
# shares logic across the units, and the placement then drew those cones
# across the solver's window: 242,283 of global-route overflow against
# 156,888 mapped by module (run r20). The modules with the long sums are
# mapped for delay at about half the period, then buffered and sized, since
# ABC's own delays leave out the wires. Every other module is mapped for area
# within the period, and the resizer repairs the paths that remain.
set other_modules [list *]
foreach module $fast_modules {
    lappend other_modules $module %d
}
set abc_script $build/synth/abc_fast.script
set script [open $abc_script w]
# topo orders the mapped network before buffering, because without it ABC
# stops on a node without fanout in the lanes that carry the feedback.
foreach command [list strash dch balance "map -D $abc_fast_ps" topo "buffer -p" "upsize -D $abc_fast_ps" "dnsize -D $abc_fast_ps"] {
    puts $script $command
}
close $script
abc -script $abc_script -liberty $slow_lib -constr $abc_constr {*}$dont_use_args {*}$fast_modules
abc -D $abc_delay_ps -liberty $slow_lib -constr $abc_constr {*}$dont_use_args {*}$other_modules
opt_clean -purge

if {!$keep_hierarchy} {
    flatten
}
opt -purge

setundef -zero
hilomap -hicell {*}[list $tie_cell HI] -locell {*}[list $tie_cell LO]
insbuf -buf {*}[list $buffer_cell A X]
opt_clean -purge
check

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------
set stat_args [list -liberty $slow_lib]
foreach lib $sram_libs {
    lappend stat_args -liberty $lib
}
if {$keep_hierarchy} {
    tee -o $build/synth/hierarchy.rpt stat {*}$stat_args -top $design
} else {
    tee -o $build/synth/flat.rpt stat {*}$stat_args
    write_verilog -noattr -noexpr -nohex -nodec $synth_netlist
}
