# ==============================================================================
# route.tcl : global route with antenna repair, then detailed route
# ==============================================================================
# openroad -exit -no_init flow/route.tcl  (env ROUTE_STEP = global or detailed)

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports

set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
read_db $build/[expr {$step eq "global" ? "cts" : "grt"}].odb

if {$step eq "global"} {
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner fast $fast_lib
    foreach lib $sram_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
    setup_design
    set ::clock_tree_built 1
    read_constraints $sdc_func
}

set diode_cell   sky130_fd_sc_hd__diode_2
set hold_margin  0.10

# Setup repair cannot close a path that misses by whole nanoseconds: it then
# runs for hours and grows the area. Below the floor the stage leaves setup to
# the logic and repairs hold alone.
set setup_floor -1.0
proc repair_setup {} {
    global setup_floor setup_margin
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst < $setup_floor} {
        puts [format "repair: setup slack %.3f ns is below %.1f ns, setup repair skipped" $worst $setup_floor]
        return
    }
    repair_setup_paths $setup_margin
}

# Repair buffers can land over a macro, farther from a free row than the
# legalizer's default reach, so cells may move up to a macro's size.
set macro_reach {700 500}

proc report_timing_summary {file} {
    report_worst_slack -max -digits 3 > $file
    report_worst_slack -min -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts [exec cat $file]
}

if {$step eq "global"} {

    # --------------------------------------------------------------------------
    # Global route
    # --------------------------------------------------------------------------
    # Unless route_with_overflow is set, an overflow ends the run here: the
    # database is written for inspection with the congestion report, and no
    # detailed route is started.
    foreach {layer adjustment} $layer_adjust {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    pin_access
    set congestion [expr {$route_with_overflow ? "-allow_congestion" : ""}]
    # The overflow is read back from the router's congestion report.
    proc route_globally {} {
        global build reports grt_iterations congestion
        utl::teeStringBegin
        set failed [catch {global_route -verbose -congestion_iterations $grt_iterations {*}$congestion \
                               -congestion_report_file $reports/grt_congestion.drc} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            write_db $build/grt_failed.odb
            error "route: global route overflows, see grt_congestion.drc: $message"
        }
        if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
            error "route: no overflow figure in the global router's report"
        }
        puts "route: global route overflow $overflow"
        return $overflow
    }
    set overflow [route_globally]
    estimate_parasitics -global_routing
    report_timing_summary $reports/grt_before_repair.rpt

    # --------------------------------------------------------------------------
    # Repair on global-route parasitics
    # --------------------------------------------------------------------------
    # An overflowing route carries detours that the detailed route
    # need not take, and repair on them would buffer those detours (run r15), so
    # the repair runs only on a route without overflow.
    if {$overflow == 0 || !$route_with_overflow} {
        global_route -start_incremental
        repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
        repair_setup
        repair_timing -hold -hold_margin $hold_margin
        read_constraints $sdc_shift
        repair_timing -hold -hold_margin $hold_margin
        read_constraints $sdc_func
        detailed_placement -max_displacement $macro_reach
        global_route -end_incremental -allow_congestion

        # The incremental route may leave a few crowded edges, so the whole
        # design is routed again and judged.
        set overflow [route_globally]
    } else {
        puts "route: global route overflows, repair on its parasitics skipped"
    }

    # --------------------------------------------------------------------------
    # Antennas
    # --------------------------------------------------------------------------
    # The SRAM pins carry gate areas from the run-time LEF, so nets into the
    # macros are judged as well.
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30 {*}$congestion
    check_placement -verbose
    check_antennas -report_file $reports/grt_antennas.rpt
    global_connect

    estimate_parasitics -global_routing
    report_timing_summary $reports/grt_summary.rpt
    write_guides $build/route.guide
    write_db $build/grt.odb

} else {

    # --------------------------------------------------------------------------
    # Detailed route
    # --------------------------------------------------------------------------
    if {![grt::have_routes]} {
        error "route: grt.odb holds no global route"
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
        -drc_report_iter_step 5 -droute_end_iter $drt_iterations -verbose 1

    global_connect
    write_db $build/route.odb

    set report [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "route: $violations violations after the detailed route"

    # Antennas left by the detailed route get diodes and a second route of the
    # nets they touch. A diode that finds no free site within the legalizer's
    # reach (beside a macro pin far from any row) is removed again, and the
    # rest are routed. On a route that still has violations the second route
    # would take as long as the first, so the antennas are only reported.
    set rounds [expr {$violations == 0 ? 3 : 0}]
    for {set round 0} {$round < $rounds && [check_antennas -report_file $reports/route_antennas.rpt]} {incr round} {
        set failed [catch {repair_antennas $diode_cell -iterations 1 -ratio_margin 10} message]
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $diode_cell && ![$inst isPlaced]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $drt_iterations -verbose 1
        if {$failed} {
            puts "route: $removed diodes found no site ($message)"
            break
        }
    }
    check_antennas -report_file $reports/route_antennas.rpt
    global_connect
    write_db $build/route.odb
}
