# ==============================================================================
# stitch.tcl : scan chains stitched by location
# ==============================================================================

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
read_db $build/spares.odb

source flow/scan_chains.tcl

# ------------------------------------------------------------------------------
# Enable and port nets
# ------------------------------------------------------------------------------
# The enable now reaches every register, and the scan ports run to the west
# edge, so their nets are buffered before the tree is built.
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
setup_design
read_constraints $sdc_func

# ------------------------------------------------------------------------------
# Reset and scan enable trees
# ------------------------------------------------------------------------------
# repair_design buffers a net of thousands of loads as a chain, which took
# the core reset through 26 buffers to 15.9 ns once the spare flops had
# joined it (run r13). Both nets get a tree by recursive bisection of their
# loads instead, 16 loads a buffer, and repair_design then repeats only its
# long wires.
set tree_nets   {core_rst_n scan_en}
set tree_fanout 16
set tree_buffer sky130_fd_sc_hd__buf_8

proc is_plain_buffer {inst} {
    return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

proc tree_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_plain_buffer $inst] || [string match spare* [$inst getName]]} {
                continue
            }
            lappend found $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bisect {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [lindex $load 1] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [list 1 [expr {$width >= $height ? 0 : 1}]] $loads]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

foreach net_name $tree_nets {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "stitch: no net $net_name"
    }
    set removed [tree_buffers $net]
    if {[llength $removed]} {
        remove_buffers {*}[lmap inst $removed {$inst getName}]
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        lappend loads [list $pin [centre_of [[sta::sta_to_db_pin $pin] getInst]]]
    }
    set sinks [llength $loads]
    set level 0
    set added 0
    while {[llength $loads] > $tree_fanout} {
        set next {}
        foreach group [bisect $loads $tree_fanout] {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lappend pins [lindex $load 0]
                lassign [lindex $load 1] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set location [list [expr {$sum_x / [llength $group] / 1000.0}] [expr {$sum_y / [llength $group] / 1000.0}]]
            set name   ${net_name}_tree_${level}_[llength $next]
            set buffer [insert_buffer -buffer_cell $tree_buffer -load_pins $pins -location $location \
                            -buffer_name ${name}_buffer -net_name $name]
            lappend next [list [get_pins -of_objects $buffer -filter "direction == input"] \
                              [centre_of [sta::sta_to_db_inst $buffer]]]
        }
        incr added [llength $next]
        set loads $next
        incr level
    }
    puts "stitch: $net_name, $sinks loads, [llength $removed] buffers removed, $added in $level levels"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Each mode holds scan_en and scan_mode constant, and repair_design leaves a
# constant net alone, so the case analysis is lifted while their trees are
# built.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

# Repair buffers can land over a macro, farther from a free row than the
# legalizer's default reach, so cells may move up to a macro's size.
set macro_reach {700 500}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement -max_displacement $macro_reach
check_placement -verbose

write_db $build/stitched.odb
