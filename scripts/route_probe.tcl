# ==============================================================================
# route_probe.tcl : global-route probe of a clock-tree database
# ==============================================================================

source flow/settings.tcl
source flow/common.tcl
set threads [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 2}]
set_thread_count $threads
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/cts.odb"}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/probe"}]
file mkdir $out_dir

read_views
read_db $odb
setup_design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Wire in the solver's window
# ------------------------------------------------------------------------------
# Half-perimeter of every signal net from its pin centres. The window share
# clips the net to x = 1.0 to 2.5 mm and counts its height in proportion.
set window_x0 [expr {1000 * $dbu}]
set window_x1 [expr {2500 * $dbu}]
set total_hpwl  0.0
set window_hpwl 0.0
set long_nets   0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set width  [expr {$x1 - $x0}]
    set total_hpwl [expr {$total_hpwl + $width + $height}]
    set overlap [expr {max(0, min($x1, $window_x1) - max($x0, $window_x0))}]
    if {$width > 0} {
        set window_hpwl [expr {$window_hpwl + $overlap + $height * double($overlap) / $width}]
    } elseif {$x0 >= $window_x0 && $x0 <= $window_x1} {
        set window_hpwl [expr {$window_hpwl + $height}]
    }
    if {$width + $height > 300 * $dbu} {
        incr long_nets
    }
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# One congestion round without pin access, as the probes of run r15, unless
# ROUNDS asks for more.
set rounds [expr {[info exists ::env(ROUNDS)] ? $::env(ROUNDS) : 1}]
# While a net keeps a non-default rule the router begins a new set of rounds
# after each set that ends with overflow, releasing a few clock nets each time.
# With NDR=none the rules are taken off first, so the route ends after ROUNDS.
if {[info exists ::env(NDR)] && $::env(NDR) eq "none"} {
    set released 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr released
        }
    }
    puts "probe: non-default rule taken off $released nets"
}
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1
set start [clock seconds]
utl::teeFileBegin $out_dir/route_probe.rpt
global_route -allow_congestion -congestion_iterations $rounds -verbose \
    -congestion_report_file $out_dir/congestion.drc
utl::teeFileEnd
set seconds [expr {[clock seconds] - $start}]

set overflow ""
set usage ""
set report [open $out_dir/route_probe.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage overflow]} {
        break
    }
}
close $report
if {$overflow eq ""} {
    error "route_probe: no Total line in the router's report"
}

# ------------------------------------------------------------------------------
# Listed overflow by placement region
# ------------------------------------------------------------------------------
# The congestion report lists the overflowing cells of the routing grid up to
# the router's cap, so the share of each region is a share of the listed cells.
set boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lappend boxes [list window $window_x0 [[$block getDieArea] yMin] $window_x1 [[$block getDieArea] yMax]]
set listed 0
set in_box [dict create]
set markers [open $out_dir/congestion.drc]
set amount 0
foreach line [split [read $markers] \n] {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
        continue
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> bx0 by0 bx1 by1]} {
        set cx [expr {($bx0 + $bx1) / 2.0 * $dbu}]
        set cy [expr {($by0 + $by1) / 2.0 * $dbu}]
        incr listed $amount
        foreach box $boxes {
            lassign $box name x0 y0 x1 y1
            if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
                dict incr in_box $name $amount
            }
        }
    }
}
close $markers

set summary [open $out_dir/route_probe_summary.rpt w]
foreach channel [list stdout $summary] {
    puts $channel [format "probe: overflow %s, usage %s%%, %d s on %d threads" $overflow $usage $seconds $threads]
    puts $channel [format "probe: signal HPWL %.3f m, %.3f m in x = 1.0 to 2.5 mm, %d nets over 300 um" \
        [expr {$total_hpwl / $dbu / 1e6}] [expr {$window_hpwl / $dbu / 1e6}] $long_nets]
    puts $channel [format "probe: %d overflow listed in the congestion report" $listed]
    foreach box $boxes {
        set name [lindex $box 0]
        set amount [expr {[dict exists $in_box $name] ? [dict get $in_box $name] : 0}]
        puts $channel [format "probe: %-24s listed overflow %8d (%5.1f%%)" $name $amount \
            [expr {$listed ? 100.0 * $amount / $listed : 0.0}]]
    }
}
close $summary
