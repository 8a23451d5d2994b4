# ==============================================================================
# cts.tcl : clock trees of clk and pclk, then timing repair
# ==============================================================================

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports
read_db $build/stitched.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
setup_design
read_constraints $sdc_func

set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set root_buffer   sky130_fd_sc_hd__clkbuf_16
set sram_buffer   sky130_fd_sc_hd__clkbuf_8
set tree_buffer   sky130_fd_sc_hd__clkbuf_16
set delay_buffer  sky130_fd_sc_hd__clkbuf_4
set hold_margin   0.10
set port_window   0.25
set wire_weight   0.001
set trunk_spacing 1000.0
set columns       8
set region_limit  450
set region_gap    150
set delay_step    0.21

# Setup repair cannot close a path that misses by whole nanoseconds: it then
# runs for hours and grows the area. Below the floor the stage leaves setup to
# the logic and repairs hold alone. From -1.47 ns it took 17 minutes on four
# threads (run r13), and from -2.03 ns, on sequencer paths, it reached
# -0.90 ns in a stage of 28 minutes on six threads (run r17).
set setup_floor -3.0
proc repair_setup {} {
    global setup_floor setup_margin macro_reach
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst < $setup_floor} {
        puts [format "repair: setup slack %.3f ns is below %.1f ns, setup repair skipped" $worst $setup_floor]
        return
    }
    repair_setup_paths $setup_margin
    detailed_placement -max_displacement $macro_reach
    size_and_legalize $setup_margin 2 -max_displacement $macro_reach
}

# Repair buffers can land over a macro, farther from a free row than the
# legalizer's default reach, so cells may move up to a macro's size.
set macro_reach {700 500}

# ------------------------------------------------------------------------------
# Netlist tracing and clock arrival
# ------------------------------------------------------------------------------
proc is_buffer {master} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[a-z0-9]*_\d+$} [$master getName]]
}

proc is_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![is_gate $inst]}]
}

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The free row point nearest a place, for a cell of the given width.
proc nearest_row_point {x y width} {
    global block
    set best {}
    set best_distance inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set rx [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($rx - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $rx [$box yMin] [$row getOrient]]
        }
    }
    return $best
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# The port that clocks a net, through buffers and clock gates, and the gate
# on the way, named after the gate that its clones were made from.
proc clock_source {net} {
    global gate_family
    set family ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $family]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            set family [expr {[dict exists $gate_family [$inst getName]] ? [dict get $gate_family [$inst getName]] : [$inst getName]}]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer [$inst getMaster]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $family]
}

# Late arrival of the rising clock at a pin, in ns, over the loaded corners.
proc arrival {iterm} {
    set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

# Clock nets of the tree with their source, gating, driver place and the
# mean arrival at their register sinks (empty for a net without registers).
proc survey_tree {} {
    global block tree register_arrival register_clock register_family
    set tree {}
    set register_arrival {}
    set register_clock {}
    set register_family {}
    report_worst_slack -max
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![llength [$net getBTerms]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || !([is_buffer [[$driver getInst] getMaster]] || [is_gate [$driver getInst]])} {
                continue
            }
        }
        lassign [clock_source $net] clock family
        if {$clock ni {clk pclk}} {
            continue
        }
        set times {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
                set time [arrival $iterm]
                if {$time ne ""} {
                    dict set register_arrival $iterm $time
                    dict set register_clock $iterm $clock
                    dict set register_family $iterm $family
                    lappend times $time
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
            continue
        }
        set driven [arrival $driver]
        lappend tree [list $net $clock $family $driven [expr {[llength $times] ? [mean $times] : ""}] {*}[center $driver]]
    }
}

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked apart
# from the registers. Their pins leave the net here and join the register
# tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend sram_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $sram_pins] / 2}] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
proc place_clock_buffer {name master_name x y input_net net_name} {
    global db block dbu
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [nearest_row_point [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [$master getWidth]] bx by orient
    $inst setOrient $orient
    $inst setLocation $bx $by
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $input_net
    return $net
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# A buffer at each clock pin drives the wire in from the west edge. It is
# found from the port, because insert_buffer may append a number to the
# names it is given. The builder skips a net that such a buffer drives, so
# pclk gets its buffer once its tree is built.
proc buffer_clock_input {clock} {
    global block dbu root_buffer
    set port [$block findBTerm $clock]
    set box [$port getBBox]
    insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell $root_buffer \
        -location [list [expr {[$box xMax] / double($dbu) + 10}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name clock_input_$clock -net_name ${clock}_trunk
    set input [[lindex [[$port getNet] getITerms] 0] getInst]
    [[$input findITerm X] getNet] setSigType CLOCK
    return $input
}
set clk_input [buffer_clock_input clk]
set clk_trunk [[$clk_input findITerm X] getNet]

# The trunk runs east along the middle of the centre channel to the middle of
# the core, where the root buffer and the clock gates take it.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {($core_x0 + $core_x1) / 2}]
set south_top 0
set north_bottom inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] + [$box yMax] < [[$block getDieArea] yMax]} {
            set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
        }
    }
}
set channel_y [expr {($south_top + $north_bottom) / 2}]

set gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        lappend gates $inst
    }
}

set trunk_net $clk_trunk
set trunk_start [lindex [center [$clk_input findITerm X]] 0]
set trunk_stages [expr {int(ceil(($core_middle - $trunk_start / double($dbu)) / $trunk_spacing))}]
for {set stage 1} {$stage < $trunk_stages} {incr stage} {
    set x [expr {$trunk_start / double($dbu) + $stage * ($core_middle - $trunk_start / double($dbu)) / $trunk_stages}]
    set trunk_net [place_clock_buffer cts_trunk_$stage $root_buffer $x $channel_y $trunk_net clk_trunk_$stage]
}


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# The core is cut into columns across the strip and each column into its south
# and north half at the channel. A region in which one clock, free-running or
# gated, still has more sinks than one tree should take is cut again at the
# median of those sinks, across the longer side of their spread. A region of
# 600 sinks over a whole half took 1.7 ns from its tap, three levels of the
# builder's tree, against 1.2 ns for two. A region whose sinks leave a gap of
# more than 150 um from south to north is first cut in that gap: the ingress
# registers under IB, 400 um below the channel, shared a tree with it and
# came 0.24 ns after the mean (run r27).
set column_width [expr {($core_x1 - $core_x0) / $columns}]

proc column_of {iterm} {
    global core_x0 column_width columns dbu
    set x [expr {[lindex [center $iterm] 0] / double($dbu)}]
    return [expr {min($columns - 1, max(0, int(($x - $core_x0) / $column_width)))}]
}

proc centroid {iterms} {
    global dbu
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [center $iterm] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [expr {max(1, [llength $iterms]) * double($dbu)}]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc split_region {name sinks} {
    global region_limit region_gap regions dbu
    set ys [lsort -real [concat {*}[lmap {domain iterms} $sinks {lmap iterm $iterms {lindex [center $iterm] 1}}]]]
    set gap 0
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        if {$high - $low > $gap} {
            set gap [expr {$high - $low}]
            set cut [expr {($low + $high) / 2.0}]
        }
    }
    if {$gap > $region_gap * $dbu} {
        set low {}
        set high {}
        dict for {domain iterms} $sinks {
            foreach iterm $iterms {
                dict lappend [expr {[lindex [center $iterm] 1] < $cut ? "low" : "high"}] $domain $iterm
            }
        }
        split_region ${name}b $low
        split_region ${name}t $high
        return
    }
    dict for {domain iterms} $sinks {
        if {[llength $iterms] <= $region_limit} {
            continue
        }
        set xs [lsort -real [lmap iterm $iterms {lindex [center $iterm] 0}]]
        set ys [lsort -real [lmap iterm $iterms {lindex [center $iterm] 1}]]
        set axis [expr {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0] ? 1 : 0}]
        set cut [lindex [expr {$axis ? $ys : $xs}] [expr {[llength $xs] / 2}]]
        set low {}
        set high {}
        dict for {other list} $sinks {
            foreach iterm $list {
                if {[lindex [center $iterm] $axis] < $cut} {
                    dict lappend low $other $iterm
                } else {
                    dict lappend high $other $iterm
                }
            }
        }
        if {[dict size $low] && [dict size $high]} {
            split_region ${name}[lindex {w s} $axis] $low
            split_region ${name}[lindex {e n} $axis] $high
            return
        }
    }
    lappend regions $name $sinks
}

# Sinks by clock: clk for the free-running one, a gate's name for its own
set domain_sinks [dict create clk {}]
foreach iterm [$clk_trunk getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_gate $inst] && ![string match cts_* [$inst getName]]} {
        dict lappend domain_sinks clk $iterm
    }
}
foreach gate $gates {
    dict set domain_sinks [$gate getName] {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend domain_sinks [$gate getName] $iterm
        }
    }
}

set halves {}
dict for {domain iterms} $domain_sinks {
    foreach iterm $iterms {
        set half [column_of $iterm][expr {[lindex [center $iterm] 1] < $channel_y * $dbu ? "s" : "n"}]
        dict update halves $half sinks {
            dict lappend sinks $domain $iterm
        }
    }
}
set regions {}
foreach half [lsort [dict keys $halves]] {
    split_region $half [dict get $halves $half]
}
set column_regions {}
foreach {region sinks} $regions {
    dict lappend column_regions [regsub {[sn].*$} $region ""] $region $sinks
    puts "cts: region $region [join [lmap {domain iterms} $sinks {format "%s %d" $domain [llength $iterms]}] {, }]"
}
puts "cts: [expr {[llength $regions] / 2}] regions over $columns columns"

# ------------------------------------------------------------------------------
# Branches and region taps
# ------------------------------------------------------------------------------
# The trunk ends at the middle of the core. From there a binary tree of
# buffers on the centre channel halves the span at each level down to the
# columns, so that every column is reached through the same depth and nearly
# the same wire. Each branch gets its own buffer at the node it leaves, which
# drives one wire to the next node: a buffer driving both directions of a
# 964 um split took 0.86 ns with a 0.71 ns slew at ss. At a column, a buffer
# for each region drives that region's taps, each beside its own sinks: a
# buffer for clk, and for a gated clock the gate itself or a clone of it on
# the same enable and test enable. The gate then leads its registers by one
# region's tree. A column of more than eight regions gets a column buffer for
# each eight: with 16 feeds on one column wire, the taps of column 3 started
# 0.27 ns after the others.
set feed_limit 8
proc place_cell {inst x y} {
    global dbu
    lassign [nearest_row_point [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [[$inst getMaster] getWidth]] bx by orient
    $inst setOrient $orient
    $inst setLocation $bx $by
    $inst setPlacementStatus PLACED
}

proc build_taps {net region sinks} {
    global block tree_buffer tap_nets gate_family
    dict for {domain iterms} $sinks {
        if {![llength $iterms]} {
            continue
        }
        lassign [centroid $iterms] x y
        if {$domain eq "clk"} {
            set tap [place_clock_buffer cts_clk_$region $tree_buffer $x $y $net clk_$region]
        } else {
            set gate [$block findInst $domain]
            if {[dict exists $gate_family $domain]} {
                set cell [odb::dbInst_create $block [$gate getMaster] ${domain}_$region]
                foreach pin {GATE SCE} {
                    [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set tap [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$region]
                $tap setSigType CLOCK
                [$cell findITerm GCLK] connect $tap
            } else {
                set cell $gate
                set tap [[$gate findITerm GCLK] getNet]
            }
            dict set gate_family [$cell getName] $domain
            place_cell $cell $x $y
            move_load [$cell findITerm CLK] $net
        }
        foreach iterm $iterms {
            move_load $iterm $tap
        }
        lappend tap_nets [$tap getName]
    }
}

proc build_branch {net x first last {regions {}}} {
    global column_regions core_x0 column_width channel_y tree_buffer trunk_spacing feed_limit
    if {$first == $last} {
        foreach {region sinks} $regions {
            build_taps [place_clock_buffer cts_clk_${region}_feed $tree_buffer $x $channel_y $net clk_${region}_feed] $region $sinks
        }
        return
    }
    set middle [expr {($first + $last) / 2}]
    foreach {from to} [list $first $middle [expr {$middle + 1}] $last] {
        set count 0
        for {set column $from} {$column <= $to} {incr column} {
            incr count [dict exists $column_regions $column]
        }
        if {!$count} {
            continue
        }
        set next [expr {$core_x0 + ($from + $to + 1) / 2.0 * $column_width}]
        set groups [list {}]
        if {$from == $to} {
            set column [dict get $column_regions $from]
            set groups {}
            for {set index 0} {$index < [llength $column]} {incr index [expr {2 * $feed_limit}]} {
                lappend groups [lrange $column $index [expr {$index + 2 * $feed_limit - 1}]]
            }
        }
        foreach group $groups {
            set name [expr {$from == $to ? "clk_column$from" : "clk_${from}_$to"}]
            if {[set part [lsearch -exact $groups $group]] > 0} {
                append name _[incr part]
            }
            set feed [place_clock_buffer cts_$name $tree_buffer $x $channel_y $net $name]
            set repeaters [expr {int(ceil(abs($next - $x) / $trunk_spacing)) - 1}]
            for {set index 1} {$index <= $repeaters} {incr index} {
                set feed [place_clock_buffer cts_${name}_repeater$index $tree_buffer \
                              [expr {$x + $index * ($next - $x) / ($repeaters + 1)}] $channel_y $feed ${name}_repeater$index]
            }
            build_branch $feed $next $from $to $group
        }
    }
}

set tap_nets {}
set gate_family {}
build_branch $trunk_net $core_middle 0 [expr {$columns - 1}]
global_connect
puts "cts: [llength $tap_nets] region taps, [expr {[dict size $gate_family] - [llength $gates]}] gate clones"

# ------------------------------------------------------------------------------
# Region trees
# ------------------------------------------------------------------------------
# Double spacing is kept for the root nets alone. With it on every level,
# global routing spends its rounds taking the rule off one clock net after
# another once the channels crowd.
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -clk_nets [concat $tap_nets pclk] -root_buf $root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -dont_use_dummy_load -apply_ndr root_only
buffer_clock_input pclk
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The gate clones load the enable and test enable nets along the strip. Each
# mode holds scan_en constant, and repair_design leaves a constant net alone,
# so the case analysis is lifted for the repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------------------
# Regions differ in their sink count and spread, and a gate is slower than a
# buffer, so the taps' trees differ in depth. A tap whose registers arrive
# early gets delay buffers ahead of it, as many as its lead over the latest
# tap holds.
proc tap_input {name} {
    global block
    set tap [[[$block findNet $name] getFirstOutput] getInst]
    return [$tap findITerm [expr {[is_gate $tap] ? "CLK" : "A"}]]
}

proc tap_mean {net} {
    set times {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    set time [arrival $iterm]
                    if {$time ne ""} {
                        lappend times $time
                    }
                } elseif {[is_buffer [$inst getMaster]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set front $next
    }
    return [expr {[llength $times] ? [mean $times] : ""}]
}

proc tap_means {} {
    global tap_nets block
    report_worst_slack -max
    set means {}
    foreach name $tap_nets {
        set time [tap_mean [$block findNet $name]]
        if {$time ne ""} {
            dict set means $name $time
        }
    }
    return $means
}

proc report_taps {label means} {
    global block
    dict for {name time} $means {
        puts [format "cts: %s tap %-24s input %.3f ns, registers %.3f ns" $label $name [arrival [tap_input $name]] $time]
    }
    puts [format "cts: %s taps %.3f to %.3f ns" $label [tcl::mathfunc::min {*}[dict values $means]] \
              [tcl::mathfunc::max {*}[dict values $means]]]
}

set means [tap_means]
set built_means $means
report_taps built $means

set latest [tcl::mathfunc::max {*}[dict values $means]]
set delayed 0
dict for {name time} $means {
    set count [expr {int(floor(($latest - $time) / $delay_step + 0.5))}]
    set input [tap_input $name]
    lassign [center $input] x y
    for {set index 1} {$index <= $count} {incr index} {
        set net [place_clock_buffer delaybuf_${name}_$index $delay_buffer [expr {$x / double($dbu)}] \
                     [expr {$y / double($dbu)}] [$input getNet] ${name}_delay$index]
        move_load $input $net
        incr delayed
    }
}
estimate_parasitics -placement
set means [tap_means]
report_taps balanced $means

# Tap trim
# A delay buffer's delay depends on the slew that it receives and the load it
# drives, so one pass at the nominal step misses by up to 0.28 ns, and the
# first buffer of a chain, which takes the slow edge off the feed wire, may
# take twice the step. Two rounds correct the chains against the measured
# error, first by whole buffers, then by the size of each buffer, which moves
# a tap by -0.2 to +0.17 ns from clkbuf_16 to clkbuf_2. A size is judged at
# the tap's output, because a slow edge from a small buffer also slows the
# tap. The clkbuf_1 is left out for its edge.
proc delay_chain {name} {
    set chain {}
    set input [tap_input $name]
    while {[set driver [[$input getNet] getFirstOutput]] ne "NULL" && [string match delaybuf_${name}_* [[$driver getInst] getName]]} {
        lappend chain [$driver getInst]
        set input [[$driver getInst] findITerm A]
    }
    return $chain
}

# The arrival proc reads the last full update. Trials of a size read the
# arrival through the pin property, which updates the fan-in of the pin alone.
# A new master drops the estimated parasitics of the cell's nets, which would
# time them as bare pins, so they are estimated again at once.
proc current_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc resize_cell {inst master} {
    global db
    $inst swapMaster [$db findMaster $master]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
        }
    }
}

set steps {}
set reference {}
dict for {name time} $means {
    set chain [delay_chain $name]
    if {![llength $chain]} {
        lappend reference $time
    }
    foreach inst [lrange $chain 0 end-1] {
        lappend steps [expr {[arrival [$inst findITerm X]] - [arrival [$inst findITerm A]]}]
    }
}
set step [expr {[llength $steps] ? [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]] : $delay_step}]
set target [tcl::mathfunc::max {*}$reference]
puts [format "cts: tap target %.3f ns, delay step %.3f ns after the first buffer" $target $step]

set sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set added 0
set removed 0
set resized 0
proc trim_taps {round means} {
    global target step built_means delay_buffer dbu block sizes added removed resized
    dict for {name time} $means {
        set error [expr {$target - $time}]
        set chain [delay_chain $name]
        set input [tap_input $name]
        if {$error > 0.6 * $step} {
            lassign [center $input] x y
            for {set index 1} {$index <= max(1, int(floor($error / $step + 0.5)))} {incr index} {
                set net [place_clock_buffer delaybuf_${name}_trim${round}_$index $delay_buffer [expr {$x / double($dbu)}] \
                             [expr {$y / double($dbu)}] [$input getNet] ${name}_trim${round}_$index]
                move_load $input $net
                incr added
            }
        }

        # The last buffer of a chain goes only if the tap then lies nearer the
        # target, and the first buffer's share is measured, not the step.
        while {[llength $chain] && $error < -0.6 * $step} {
            set share [expr {[llength $chain] > 1 ? $step : $time - [dict get $built_means $name]}]
            if {abs($error + $share) >= abs($error)} {
                break
            }
            set inst [lindex $chain 0]
            set chain [lrange $chain 1 end]
            set output [[$inst findITerm X] getNet]
            move_load $input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set error [expr {$error + $share}]
            incr removed
        }
    }
    estimate_parasitics -placement
    set means [tap_means]

    dict for {name time} $means {
        set output [[$block findNet $name] getFirstOutput]
        set goal [expr {[current_arrival $output] + $target - $time}]
        foreach inst [delay_chain $name] {
            set before [[$inst getMaster] getName]
            set best $before
            set best_error [expr {abs([current_arrival $output] - $goal)}]
            foreach size $sizes {
                resize_cell $inst $size
                set error [expr {abs([current_arrival $output] - $goal)}]
                if {$error < $best_error - 0.002} {
                    set best $size
                    set best_error $error
                }
            }
            resize_cell $inst $best
            incr resized [expr {$best ne $before}]
        }
    }
    estimate_parasitics -placement
    set means [tap_means]
    report_taps "trim $round" $means
    return $means
}

set means [trim_taps 1 $means]
set means [trim_taps 2 $means]
puts "cts: [expr {$delayed + $added - $removed}] delay buffers ahead of the taps, $added added and $removed removed in the trim, $resized resized"
survey_tree

# ------------------------------------------------------------------------------
# Outlying registers
# ------------------------------------------------------------------------------
# The tree net and number of delay buffers whose arrival lies closest to the
# target, with the wire to the new load charged at one picosecond per micron:
# the arrival at a net's driver for a new buffer, or at a leaf's registers for
# a moved register. A net takes a few such loads at most, so that no leaf is
# overloaded, and only nets of the load's own clock and gate qualify.
# A new load goes on a net of the builder's trees only. On a tap's own net
# or its delay chain it shifts the whole tap after the trim: clk_3swsw came
# 0.43 ns late with GR0 port 1 on its chain.
proc inside_tap_tree {net} {
    return [string match clkbuf_* [[[$net getFirstOutput] getInst] getName]]
}

proc best_tap {clock x y target {leaf_only 0} {family ""} {max_delays 0}} {
    global tree dbu wire_weight tap_loads tap_limit delay_step
    set best ""
    set best_count 0
    set best_cost inf
    foreach entry $tree {
        lassign $entry net net_clock net_family driven sinks nx ny
        if {$net_clock ne $clock || $net_family ne $family || $driven eq "" || ($leaf_only && $sinks eq "")} {
            continue
        }
        if {$clock eq "clk" && ![inside_tap_tree $net]} {
            continue
        }
        if {[dict exists $tap_loads $net] && [dict get $tap_loads $net] >= $tap_limit} {
            continue
        }
        set time [expr {$leaf_only ? $sinks : $driven}]
        set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
        set count [expr {min($max_delays, max(0, int(floor(($target - $time) / $delay_step + 0.5))))}]
        set cost [expr {$wire_weight * $distance + abs($time + $count * $delay_step - $target)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
            set best_count $count
        }
    }
    if {$best ne ""} {
        dict incr tap_loads $best
    }
    return [list $best $best_count $best_cost]
}
set tap_loads {}
set tap_limit 4

# The builder gives scattered sinks, spare flops above all, leaves of their
# own that arrive well off their tap's mean: a leaf of 490 um at +0.29 ns and
# a register on the second level at -0.47 ns in run r21. A register farther
# than the window from its clock's mean moves to the leaf of its own clock and
# gate nearest the mean, wire charged, where that gains at least 50 ps.
set outlier_window 0.17
survey_tree
set clock_mean {}
foreach clock {clk pclk} {
    dict set clock_mean $clock [mean [lmap {iterm name} $register_clock {
        expr {$name eq $clock ? [dict get $register_arrival $iterm] : [continue]}
    }]]
}
set outliers 0
set moved 0
dict for {iterm time} $register_arrival {
    set clock [dict get $register_clock $iterm]
    if {abs($time - [dict get $clock_mean $clock]) <= $outlier_window} {
        continue
    }
    incr outliers
    lassign [best_tap $clock {*}[center $iterm] [dict get $clock_mean $clock] 1 [dict get $register_family $iterm]] tap count cost
    if {$tap eq "" || $tap eq [$iterm getNet]} {
        continue
    }
    if {$cost > abs($time - [dict get $clock_mean $clock]) - 0.05} {
        dict incr tap_loads $tap -1
        continue
    }
    move_load $iterm $tap
    incr moved
}
estimate_parasitics -placement
puts [format "cts: %d registers beyond %.2f ns of their clock's mean, %d moved" $outliers $outlier_window $moved]
survey_tree

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each pin gets a buffer of its own beside it, fed from an ungated clk net
# through as many delay buffers as bring the pin closest to the mean arrival
# at the registers that capture its read data, because a late SRAM clock
# shortens the half-cycle read. A pin whose port reads nothing is held to the
# mean of all clk registers. Nets far from the pin are charged their wire.
# The search goes 32 cells deep, because repair buffers on long wires put some
# capture registers of the factor macros 17 cells past their pins.
proc capture_registers {macro port} {
    set found {}
    set visited {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[regexp "^dout$port" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $visited $inst]} {
                    continue
                }
                dict set visited $inst 1
                if {[is_register $inst]} {
                    lappend found [$inst findITerm CLK]
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

set clock_mean {}
foreach clock {clk pclk} {
    set times {}
    dict for {iterm name} $register_clock {
        if {$name eq $clock} {
            lappend times [dict get $register_arrival $iterm]
        }
    }
    dict set clock_mean $clock [mean $times]
    puts [format "cts: %s mean arrival %.3f ns over %d registers" $clock [mean $times] [llength $times]]
}

# One SRAM buffer stage: its input to the macro pin, taken as a leaf stage
# until the pins are measured.
set stages {}
foreach entry $tree {
    lassign $entry net clock family driven sinks
    if {$sinks ne "" && $family eq "" && $clock eq "clk"} {
        set input [[[$net getFirstOutput] getInst] findITerm A]
        set time [arrival $input]
        if {$time ne ""} {
            lappend stages [expr {$sinks - $time}]
        }
    }
}
set stage [expr {[llength $stages] ? [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]] : 0.4}]
puts [format "cts: leaf stage %.3f ns" $stage]

# A pin's feed: its buffer's input on the tap net, or on a chain of delay
# buffers from it, which is rebuilt on every call.
proc feed_sram_buffer {buffer name tap count} {
    global block delay_buffer dbu
    set input [$buffer findITerm A]
    set chain {}
    set net [$input getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_${name}_* [[$driver getInst] getName]]} {
            break
        }
        lappend chain [$driver getInst] $net
        set net [[[$driver getInst] findITerm A] getNet]
    }
    $input disconnect
    foreach {inst net} $chain {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    lassign [center $input] x y
    set feed $tap
    for {set index 1} {$index <= $count} {incr index} {
        set feed [place_clock_buffer delaybuf_${name}_$index $delay_buffer [expr {$x / double($dbu)}] \
                      [expr {$y / double($dbu)}] $feed ${name}_delay$index]
    }
    $input connect $feed
}

set sram_report {}
set sram_delays 4
foreach {iterm old_net} $sram_pins {
    set macro [$iterm getInst]
    set port  [string index [[$iterm getMTerm] getName] end]
    set capture [capture_registers $macro $port]
    set capture [lmap pin $capture {expr {[dict exists $register_arrival $pin] ? $pin : [continue]}}]
    if {[llength $capture]} {
        set target [mean [lmap pin $capture {dict get $register_arrival $pin}]]
    } else {
        set target [dict get $clock_mean clk]
    }
    lassign [center $iterm] x y
    set name sram_clock_[regsub -all {[/.]} [$macro getName] _]_[[$iterm getMTerm] getName]
    set master [$db findMaster $sram_buffer]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    place_cell $buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    lassign [best_tap clk $x $y [expr {$target - $stage}] 0 "" $sram_delays] tap count
    feed_sram_buffer $buffer $name [expr {$tap eq "" ? $old_net : $tap}] $count
    lappend sram_report $iterm $buffer $name $target $capture
}
global_connect
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement -max_displacement $macro_reach
estimate_parasitics -placement
report_worst_slack -max

# The estimate that chose a feed misses by the wire and slew of the new
# branch, which differ from net to net, and rounds of correction against it
# swung pins between two nets (GR0 port 1 at -0.34 ns). A pin more than
# 0.08 ns off its target therefore tries the twelve feeds and delay counts
# that the estimate ranks best, each timed on its own parasitics, and keeps
# the one that lands nearest.
proc feed_candidates {x y target} {
    global tree dbu wire_weight tap_loads tap_limit delay_step sram_delays
    set ranked {}
    foreach entry $tree {
        lassign $entry net clock family driven sinks nx ny
        if {$clock ne "clk" || $family ne "" || $driven eq "" || ![inside_tap_tree $net]} {
            continue
        }
        if {[dict exists $tap_loads $net] && [dict get $tap_loads $net] >= $tap_limit} {
            continue
        }
        set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
        for {set count 0} {$count <= $sram_delays} {incr count} {
            lappend ranked [list [expr {$wire_weight * $distance + abs($driven + $count * $delay_step - $target)}] $net $count]
        }
    }
    return [lrange [lsort -real -index 0 $ranked] 0 11]
}

proc estimate_feed {buffer} {
    set input [$buffer findITerm A]
    while {1} {
        set net [$input getNet]
        est::estimate_parasitic_net [get_nets [$net getName]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_sram_* [[$driver getInst] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
    }
    est::estimate_parasitic_net [get_nets [[[$buffer findITerm X] getNet] getName]]
}

proc feed_net {buffer name} {
    set net [[$buffer findITerm A] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match delaybuf_${name}_* [[$driver getInst] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set sram_tolerance 0.08
set searched 0
foreach {iterm buffer name target capture} $sram_report {
    if {abs([arrival $iterm] - $target) <= $sram_tolerance} {
        continue
    }
    incr searched
    set present [feed_net $buffer $name]
    if {[dict exists $tap_loads $present]} {
        dict incr tap_loads $present -1
    }
    set best ""
    set best_error inf
    foreach candidate [feed_candidates {*}[center $iterm] [expr {$target - $stage}]] {
        lassign $candidate cost tap delays
        feed_sram_buffer $buffer $name $tap $delays
        estimate_feed $buffer
        set error [expr {abs([current_arrival $iterm] - $target)}]
        if {$error < $best_error} {
            set best [list $tap $delays]
            set best_error $error
        }
    }
    feed_sram_buffer $buffer $name {*}$best
    estimate_feed $buffer
    dict incr tap_loads [lindex $best 0]
}
puts "cts: SRAM clock pins, $searched feeds chosen by timing"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement -max_displacement $macro_reach
estimate_parasitics -placement
report_worst_slack -max

# A pin still off its target takes the buffer sizes that bring it closest,
# in two passes.
set resized 0
foreach {iterm buffer name target capture} [concat $sram_report $sram_report] {
    if {abs([current_arrival $iterm] - $target) <= $sram_tolerance} {
        continue
    }
    set chain [list $buffer]
    set input [$buffer findITerm A]
    while {[set driver [[$input getNet] getFirstOutput]] ne "NULL" && [string match delaybuf_${name}_* [[$driver getInst] getName]]} {
        lappend chain [$driver getInst]
        set input [[$driver getInst] findITerm A]
    }
    foreach inst $chain {
        set before [[$inst getMaster] getName]
        set best $before
        set best_error [expr {abs([current_arrival $iterm] - $target)}]
        foreach size $sizes {
            resize_cell $inst $size
            set error [expr {abs([current_arrival $iterm] - $target)}]
            if {$error < $best_error - 0.002} {
                set best $size
                set best_error $error
            }
        }
        resize_cell $inst $best
        incr resized [expr {$best ne $before}]
    }
}
puts "cts: SRAM clock pins, $resized buffers sized"


# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival. A port register that arrives
# farther than the window from it moves to the leaf of its own clock and gate
# nearest the mean, wire charged, and a second round takes what the first
# left beyond the margin under the specification's limit.
proc port_registers {} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(clk|pclk|rst_n|presetn|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set front [list [$bterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] != $input} {
                        continue
                    }
                    if {[is_register $inst] && [[$iterm getMTerm] getName] in {D Q}} {
                        lappend found [$inst findITerm CLK]
                    } elseif {[is_buffer [$inst getMaster]]} {
                        foreach other [$inst getITerms] {
                            if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other isOutputSignal] == $input} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set front $next
        }
    }
    return [lsort -unique $found]
}

set port_margin 0.45
set port_pins [port_registers]
for {set round 1} {$round <= 2} {incr round} {
    survey_tree
    foreach clock {clk pclk} {
        dict set clock_mean $clock [mean [lmap {iterm name} $register_clock {
            expr {$name eq $clock ? [dict get $register_arrival $iterm] : [continue]}
        }]]
    }
    set window [expr {$round == 1 ? $port_window : $port_margin - 0.1}]
    set moved 0
    set worst 0
    foreach iterm $port_pins {
        if {![dict exists $register_arrival $iterm]} {
            continue
        }
        set clock  [dict get $register_clock $iterm]
        set offset [expr {[dict get $register_arrival $iterm] - [dict get $clock_mean $clock]}]
        set worst  [expr {max($worst, abs($offset))}]
        if {abs($offset) > $window} {
            set tap [lindex [best_tap $clock {*}[center $iterm] [dict get $clock_mean $clock] 1 [dict get $register_family $iterm]] 0]
            if {$tap ne "" && $tap ne [$iterm getNet]} {
                move_load $iterm $tap
                incr moved
            }
        }
    }
    estimate_parasitics -placement
    report_worst_slack -max
    set after 0
    foreach iterm $port_pins {
        if {[dict exists $register_clock $iterm]} {
            set clock [dict get $register_clock $iterm]
            set after [expr {max($after, abs([arrival $iterm] - [dict get $clock_mean $clock]))}]
        }
    }
    puts [format "cts: %d port registers within %.3f ns of the mean, %.3f ns after %d moves" [llength $port_pins] $worst $after $moved]
}

# ------------------------------------------------------------------------------
# Final tap trim
# ------------------------------------------------------------------------------
# The register moves and the SRAM branches load the trees after the trim, and
# a tap moved by up to 0.25 ns (clk_4s after outlying registers left it), so
# the taps are trimmed once more. A tap without a delay chain cannot be made
# earlier, so the target rises to the latest of those: the port register
# moves once took the vectors gate's own region 0.39 ns past it (run r27).
set means [tap_means]
dict for {name time} $means {
    if {![llength [delay_chain $name]] && $time > $target} {
        set target $time
    }
}
puts [format "cts: final tap target %.3f ns" $target]
set means [trim_taps 3 $means]
puts "cts: [expr {$delayed + $added - $removed}] delay buffers ahead of the taps after the final trim"

# The trim moves the SRAM pins with their taps. A pin that left its target
# keeps its feed net, so that no tree net changes its load, and takes the
# delay count that brings it nearest its capture registers' new mean.
survey_tree
set clk_mean [mean [lmap {iterm name} $register_clock {expr {$name eq "clk" ? [dict get $register_arrival $iterm] : [continue]}}]]
set recounted 0
set report {}
foreach {iterm buffer name target capture} $sram_report {
    set times [lmap pin $capture {expr {[dict exists $register_arrival $pin] ? [dict get $register_arrival $pin] : [continue]}}]
    set target [expr {[llength $times] ? [mean $times] : $clk_mean}]
    lappend report $iterm $buffer $name $target $capture
    if {abs([current_arrival $iterm] - $target) <= $sram_tolerance} {
        continue
    }
    set feed [feed_net $buffer $name]
    set best 0
    set best_error inf
    for {set count 0} {$count <= $sram_delays} {incr count} {
        feed_sram_buffer $buffer $name $feed $count
        estimate_feed $buffer
        set error [expr {abs([current_arrival $iterm] - $target)}]
        if {$error < $best_error} {
            set best $count
            set best_error $error
        }
    }
    feed_sram_buffer $buffer $name $feed $best
    estimate_feed $buffer
    incr recounted
}
set sram_report $report
puts "cts: SRAM clock pins, $recounted off their targets after the final trim, delay counts chosen again"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement -max_displacement $macro_reach
estimate_parasitics -placement
report_worst_slack -max

set out [open $reports/cts_sram_clock.rpt w]
puts $out [format "%-56s %9s %9s %9s %s" pin arrival capture offset registers]
foreach {iterm buffer name target capture} $sram_report {
    set time [current_arrival $iterm]
    puts $out [format "%-56s %9.3f %9.3f %+9.3f %d" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                   $time $target [expr {$time - $target}] [llength $capture]]
}
close $out
puts "cts: SRAM clock pins against their capture registers, see [file tail $reports/cts_sram_clock.rpt]"

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------
# A register that drives a gate's enable through buffers alone leaves its leaf
# for an earlier free-running net, by the gate's lead or as much of it as the
# register's own inputs can give up, less a margin of their setup slack. A
# port register keeps its leaf, because the port budget counts from the mean.
proc enable_register {gate} {
    set net [[$gate findITerm GATE] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {![is_buffer [$inst getMaster]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set enable_margin 0.3
survey_tree
set enable_registers {}
foreach gate [lmap name [dict keys $gate_family] {$block findInst $name}] {
    set register [enable_register $gate]
    if {$register eq ""} {
        puts "cts: gate [$gate getName] is enabled by logic"
        continue
    }
    dict lappend enable_registers $register [arrival [$gate findITerm CLK]]
}
dict for {register gate_times} $enable_registers {
    set clock_pin [$register findITerm CLK]
    set time [arrival $clock_pin]
    if {$clock_pin in $port_pins} {
        puts [format "cts: enable register %s is a port register and keeps its leaf at %.3f ns" [$register getName] $time]
        continue
    }
    set lead [expr {$time - [tcl::mathfunc::min {*}$gate_times]}]
    set paths [find_timing_paths -to [get_pins [$register getName]/D] -path_delay max]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 0.0}]
    set shift [expr {min($lead, $slack - $enable_margin)}]
    set tap ""
    if {$shift > 0.1} {
        set tap [lindex [best_tap clk {*}[center $clock_pin] [expr {$time - $shift}]] 0]
    }
    if {$tap ne "" && $tap ne [$clock_pin getNet]} {
        move_load $clock_pin $tap
    }
    estimate_parasitics -placement
    report_worst_slack -max
    puts [format "cts: enable register %s, gate lead %.3f ns, input slack %.3f ns, clock %.3f ns to %.3f ns" \
              [$register getName] $lead $slack $time [arrival $clock_pin]]
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Port delays refer to the mean arrival once the tree exists, so the SDC is
# read again with the tree marked as built. Scan shift holds scan_en high,
# which functional mode holds low, so the shift paths get their own hold pass.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_setup
repair_timing -hold -hold_margin $hold_margin
read_constraints $sdc_shift
repair_timing -hold -hold_margin $hold_margin
read_constraints $sdc_func

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement -max_displacement $macro_reach
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_worst_slack -max -digits 3 > $reports/cts_summary.rpt
report_worst_slack -min -digits 3 >> $reports/cts_summary.rpt
report_tns -digits 3 >> $reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_summary.rpt
report_design_area
puts [exec cat $reports/cts_summary.rpt]

write_db $build/cts.odb
