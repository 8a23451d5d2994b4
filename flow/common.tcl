# ==============================================================================
# common.tcl : procedures shared by the OpenROAD stages
# ==============================================================================

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ------------------------------------------------------------------------------
# Views, corners and wire models
# ------------------------------------------------------------------------------
proc read_views {} {
    global tech_lef cell_lef sram_lefs slow_lib sram_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_liberty $slow_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
}

# Cells the resizer must not use, and layer resistance (ohm/um) and
# capacitance (pF/um) for estimates before extraction at the slow corner.
proc setup_design {} {
    global signal_layers clock_layers dont_use_cells
    set_dont_use $dont_use_cells
    set layers {
        li1  7.176e-02 1.499e-04
        met1 8.929e-04 1.724e-04
        met2 8.929e-04 1.362e-04
        met3 1.567e-04 2.150e-04
        met4 1.567e-04 1.481e-04
        met5 1.781e-05 1.541e-04
    }
    foreach {layer resistance capacitance} $layers {
        set_layer_rc -layer $layer -resistance [expr {1.1 * $resistance}] -capacitance [expr {1.1 * $capacitance}]
    }
    set vias {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}
    foreach {via resistance} $vias {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -layer met2
    set_wire_rc -clock  -layer met3
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A constraint whose object is not found is only a warning in OpenSTA, so the
# messages of read_sdc are kept and a missing name stops the stage.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    set missing [regexp -all -inline -line {^.*(?:not found|no valid objects|matched no).*$} $messages]
    if {[llength $missing]} {
        error "constraints: $file names objects that match nothing:\n[join $missing \n]"
    }
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    if {[regexp -line {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $messages -> count] && $count > 0} {
        error "constraints: $count unconstrained endpoints"
    }
    if {[regexp -line {^Warning: There (?:is|are) (\d+) unclocked register} $messages -> count] && $count > 0} {
        error "constraints: $count unclocked registers"
    }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The configuration is not kept in the database, so each stage that replaces
# or stitches flops sets it again. The chains use the RTL's scan ports, and a
# length limit spreads the flops evenly over all of them.
proc configure_scan {} {
    global scan_chains
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[[$inst getMaster] getLib] getName] ne "" && [regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    set length [expr {max(1, ($flops + $scan_chains - 1) / $scan_chains)}]
    set_dft_config -max_chains $scan_chains -max_length $length -clock_mixing clock_mix \
        -scan_enable_name_pattern scan_en \
        -scan_in_name_pattern {scan_in[{}]} \
        -scan_out_name_pattern {scan_out[{}]}
}

# ------------------------------------------------------------------------------
# Macros and supplies
# ------------------------------------------------------------------------------
proc check_macro_legality {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box  [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed legally"
}

proc connect_supplies {} {
    global supply_net ground_net
    add_global_connection -net $supply_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
    puts "supplies: every supply pin connected"
}

# ------------------------------------------------------------------------------
# SRAM reads
# ------------------------------------------------------------------------------
# Each read port launches its data after the falling edge, so its capture has
# half a cycle. The report lists, for each read port, the bit whose capturing
# register lies farthest from its pin, and times that bit and the worst one.
proc report_sram_reads {file} {
    set ports {
        FA0 u_solver*u_factor0*u_macro dout1
        FA1 u_solver*u_factor1*u_macro dout1
        FA2 u_solver*u_factor2*u_macro dout1
        FA3 u_solver*u_factor3*u_macro dout1
        GR0 u_solver*u_gram0*u_macro   dout0
        GR1 u_solver*u_gram1*u_macro   dout0
        SP0 u_projection*u_spectra0*u_macro dout0
        SP1 u_projection*u_spectra1*u_macro dout0
        IB  u_ingress*u_buffer*u_macro dout1
    }
    set out [open $file w]
    puts $out [format "%-4s %-10s %8s %9s  %-10s %8s  %s" macro farthest um slack_ns worst slack_ns capture]
    set farthest_all {}
    set farthest_um  -1
    foreach {label pattern port} $ports {
        set macro [get_cells $pattern]
        set best_um -1
        set worst_slack 1e9
        foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
            set name [get_property $pin lib_pin_name]
            if {![string match $port* $name]} {
                continue
            }
            set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
            if {![llength $ends]} {
                continue
            }
            set end   [lindex $ends 0]
            set slack [sta::time_sta_ui [$end slack]]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
            lassign [[sta::sta_to_db_pin [$end pin]] getAvgXY] ok ex ey
            set distance [um [expr {abs($px - $ex) + abs($py - $ey)}]]
            if {$distance > $best_um} {
                set best_um $distance
                set best [list $name $slack [get_full_name [$end pin]] $pin]
            }
            if {$slack < $worst_slack} {
                set worst_slack $slack
                set worst $name
            }
        }
        if {$best_um < 0} {
            puts $out [format "%-4s no timed read path" $label]
            continue
        }
        lassign $best bit slack capture pin
        puts $out [format "%-4s %-10s %8.1f %9.3f  %-10s %8.3f  %s" $label $bit $best_um $slack $worst $worst_slack $capture]
        if {$best_um > $farthest_um} {
            set farthest_um  $best_um
            set farthest_all $pin
        }
    }
    close $out
    if {$farthest_all ne ""} {
        report_checks -through $farthest_all -path_delay max -format full_clock_expanded \
            -fields {capacitance slew fanout input_pin} -digits 3 >> $file
    }
    puts "sram reads: [file tail $file]"
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# repair_timing can string dozens of rebuffer cells in series on one path and
# leave it seven nanoseconds longer (a chain of 35 after placement in run r12).
# Chains of four or more are taken out again, and the paths they held are
# repaired by sizing alone.
proc rebuffer_chains {min_length} {
    set next     [dict create]
    set has_prev [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [[$load getInst] getName]
                }
            }
            if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
                dict set next $name [lindex $loads 0]
                dict set has_prev [lindex $loads 0] 1
            }
        }
    }
    set names {}
    dict for {first second} $next {
        if {[dict exists $has_prev $first]} continue
        set chain [list $first]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $min_length} {
            lappend names {*}$chain
        }
    }
    return $names
}

proc repair_setup_paths {margin} {
    repair_timing -setup -setup_margin $margin
    set chained [rebuffer_chains 4]
    puts "repair: [llength $chained] buffers in rebuffer chains removed"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        repair_timing -setup -setup_margin $margin -skip_buffering
    }
}

# Each legalization after a repair moves the resized cells' neighbours and
# gave back 0.5 ns of the repair (run r13). Sizing again and legalizing
# again converges within a round or two.
proc size_and_legalize {margin rounds args} {
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $margin -skip_buffering
        detailed_placement {*}$args
    }
}

