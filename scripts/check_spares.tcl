# ==============================================================================
# check_spares.tcl : spare-cell share and reach on a layout
# ==============================================================================
# openroad -exit -no_init scripts/check_spares.tcl  (env ODB)

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/unmix"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/unmix.odb"}]
read_db $odb_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Revision B takes up to 30 gates and two flops. Until it is applied, that use
# is held in reserve on top of the share.
set spare_share 0.03
set revb_gates  30
set revb_flops  2
set reach       150.0
set sample_step 10.0

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Spare cells and their use
# ------------------------------------------------------------------------------
# A spare is in use once any input leaves its group's tie net, or a gate's
# output drives anything.
set cell_area 0.0
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|decap)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $inst]}]
    if {![regexp {^spare_(.+)_(nand2_\d|nor2_\d|inv_\d|mux2|flop_\d)$} [$inst getName] -> group cell]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCD SCE}} {
            if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
                set used 1
            }
        } elseif {[$iterm isOutputSignal] && ![string match flop* $cell] && $net ne "NULL" && [$net getITermCount] > 1} {
            set used 1
        }
    }
    dict set groups $group $cell [list $inst $used]
}

set gate_area  0.0
set flop_area  0.0
set gate_count 0
set flop_count 0
set free_area  0.0
set used_area  0.0
dict for {group cells} $groups {
    dict for {cell entry} $cells {
        lassign $entry inst used
        if {[string match flop* $cell]} {
            set flop_area [expr {$flop_area + [area $inst]}]
            incr flop_count
        } else {
            set gate_area [expr {$gate_area + [area $inst]}]
            incr gate_count
        }
        if {$used} {
            set used_area [expr {$used_area + [area $inst]}]
        } else {
            set free_area [expr {$free_area + [area $inst]}]
        }
    }
}
if {$gate_count == 0 || $flop_count == 0} {
    puts "FAIL  no spare cells in $odb_file"
    exit 1
}
set reserve [expr {max(0.0, $revb_gates * $gate_area / $gate_count + $revb_flops * $flop_area / $flop_count - $used_area)}]
set share   [expr {($free_area - $reserve) / $cell_area}]
set misses  0
set verdict [expr {$share >= $spare_share ? "ok  " : "FAIL"}]
if {$share < $spare_share} {
    incr misses
}
puts [format "%s  free spares %.0f um2 less %.0f um2 reserved for revision B = %.2f%% of %.0f um2 of cells (%.0f um2 in use)" \
          $verdict $free_area $reserve [expr {100.0 * $share}] $cell_area $used_area]

# ------------------------------------------------------------------------------
# Reach of every row
# ------------------------------------------------------------------------------
# Every row point, sampled along the rows, must lie within the reach of the
# centre of a complete group, Manhattan distance.
set centres {}
set complete 0
dict for {group cells} $groups {
    if {[dict size $cells] != 9} {
        continue
    }
    set whole 1
    set sum_x 0
    set sum_y 0
    dict for {cell entry} $cells {
        lassign $entry inst used
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        if {$used} {
            set whole 0
        }
    }
    if {$whole} {
        set x [expr {$sum_x / 9}]
        set y [expr {$sum_y / 9}]
        dict lappend centres [expr {int($x / ($reach * $dbu))}],[expr {int($y / ($reach * $dbu))}] [list $x $y]
        incr complete
    }
}

set farthest 0.0
set farthest_at {}
set step [expr {$sample_step * $dbu}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {set x [expr {min($x + $step, [$box xMax] + ($x == [$box xMax]))}]} {
        set i [expr {int($x / ($reach * $dbu))}]
        set j [expr {int($y / ($reach * $dbu))}]
        set nearest inf
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
                set key [expr {$i + $di}],[expr {$j + $dj}]
                if {![dict exists $centres $key]} {
                    continue
                }
                foreach centre [dict get $centres $key] {
                    lassign $centre gx gy
                    set nearest [expr {min($nearest, abs($gx - $x) + abs($gy - $y))}]
                }
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}
set farthest_um [expr {$farthest / $dbu}]
if {$farthest_um > $reach} {
    incr misses
    puts [format "FAIL  row point (%.1f, %.1f) um lies %s um from the nearest of %d complete groups" \
              {*}$farthest_at [expr {$farthest == inf ? "inf" : [format %.1f $farthest_um]}] $complete]
} else {
    puts [format "ok    every row point within %.1f um of one of %d complete groups (farthest at %.1f, %.1f um)" \
              $farthest_um $complete {*}$farthest_at]
}
puts "spares: [dict size $groups] groups, $gate_count gates, $flop_count flops"
exit [expr {$misses ? 1 : 0}]
