# ==============================================================================
# timing_eco.tcl : hold and setup repair on the routed database
# ==============================================================================

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports

# ------------------------------------------------------------------------------
# Routed database and corners
# ------------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $build/route.odb
if {!$timing_eco} {
    puts "timing eco: off for level $level, the routed database is taken as it is"
    write_db $build/timing_eco.odb
    exit
}
setup_design
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# Extraction with the kit's rules, one model for both corners
set rcx_rules $platform/rcx_patterns.rules
proc extract {} {
    global rcx_rules build
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/timing_eco.spef
    read_spef -corner slow $build/timing_eco.spef
    read_spef -corner fast $build/timing_eco.spef
}
extract

proc report_state {label} {
    global sdc_func sdc_shift
    set lines {}
    foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
        read_constraints $sdc
        set_propagated_clock [all_clocks]
        lappend lines [format "timing eco: %-7s %-5s setup %.3f ns, hold %.3f ns" $label $mode \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
    read_constraints $sdc_func
    set_propagated_clock [all_clocks]
    puts [join $lines \n]
    return $lines
}
set before [report_state before]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every placed cell is locked, so that only new and resized cells move when
# the repair is legalized.
set hold_margin  0.02
set setup_margin 0.0
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
set old_nets [dict create]
foreach net [$block getNets] {
    dict set old_nets [$net getName] [llength [$net getITerms]]
}
set old_masters [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion

# Slew and capacitance first: the global route skips its own repair while it
# overflows, and the detoured nets that it leaves slow also make the setup
# misses.
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
}
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# A setup miss of whole nanoseconds is no ECO's work: repair would run for
# hours and move the route, so it is left to the flow's earlier stages.
set setup_floor -0.5
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst >= $setup_floor} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
} else {
    puts [format "timing eco: setup slack %.3f ns is below %.1f ns, setup repair skipped" $worst $setup_floor]
}

foreach inst $placed {
    if {[$inst isValid] && [dict exists $old_masters [$inst getName]] &&
        [[$inst getMaster] getName] eq [dict get $old_masters [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $placed {
    if {[$inst isValid] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed lose their wires and are routed again.
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] != [llength [$net getITerms]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    if {![dict exists $old_masters [$inst getName]]} {
        incr added
    } elseif {[[$inst getMaster] getName] ne [dict get $old_masters [$inst getName]]} {
        incr resized
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr changed
            }
        }
    }
}
# The detailed router reads a stored wire with a wire extension at a point
# as a diagonal segment and stops (DRT-1010, "Unsupported non-orthogonal
# wire"), so such nets lose their wires too and are routed again.
set extended 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set has_extension 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
            set has_extension 1
            break
        }
    }
    if {$has_extension} {
        odb::dbWire_destroy [$net getWire]
        incr extended
    }
}
puts "timing eco: $added cells added, $resized resized, $changed nets routed again, and $extended nets with wire extensions"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/timing_eco_drc.rpt -droute_end_iter $drt_iterations -verbose 1
global_connect

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
extract
set after [report_state after]
set out [open $reports/timing_eco.rpt w]
puts $out [join [concat $before $after] \n]
puts $out "timing eco: $added cells added, $resized resized, $changed nets routed again, and $extended nets with wire extensions"
close $out
write_db $build/timing_eco.odb
