# ==============================================================================
# unit_regions.tcl : unit labels and placement regions of cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Unit labels
# ------------------------------------------------------------------------------
# Registers take the unit of the first prefix that their name starts with, and
# a logic cell takes a unit when every load of its outputs carries that unit.
# Logic that units share is labelled "shared", logic that drives a port stays
# unlabelled, and every macro is a unit of its own. Each entry of units is
# {name prefixes}. Names are compared without their escapes (lanes[0]).
proc unit_labels {units free_prefixes} {
    global tap_cell
    set block [ord::get_db_block]
    set register_masters [dict create]
    foreach cell [all_registers -cells] {
        dict set register_masters [get_name [get_lib_cells -of_objects $cell]] 1
    }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] {
        dict set register_masters [get_name [get_lib_cells -of_objects $cell]] 1
    }

    set label   [dict create]
    set pending [dict create]
    set resolved {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set label $inst "macro [$inst getName]"
            lappend resolved $inst
            continue
        }
        if {[$master getName] eq $tap_cell} {
            continue
        }
        if {[dict exists $register_masters [$master getName]]} {
            dict set label $inst [unit_of_register [$inst getName] $units $free_prefixes]
            lappend resolved $inst
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                set loads -1
                break
            }
            foreach load [$net getITerms] {
                if {[$load getIoType] eq "INPUT"} {
                    incr loads
                }
            }
        }
        if {$loads > 0} {
            dict set pending $inst $loads
        }
    }

    # Backwards from the registers and macros, one load at a time
    set candidate [dict create]
    set next 0
    while {$next < [llength $resolved]} {
        set inst [lindex $resolved $next]
        incr next
        set unit [dict get $label $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver getIoType] ne "OUTPUT" || ![dict exists $pending $source]} {
                    continue
                }
                if {![dict exists $candidate $source]} {
                    dict set candidate $source $unit
                } elseif {[dict get $candidate $source] ne $unit} {
                    dict set candidate $source shared
                }
                set loads [expr {[dict get $pending $source] - 1}]
                dict set pending $source $loads
                if {$loads == 0} {
                    dict unset pending $source
                    dict set label $source [dict get $candidate $source]
                    lappend resolved $source
                }
            }
        }
    }
    return $label
}

proc unit_of_register {name units free_prefixes} {
    set name [string map {\\ ""} $name]
    foreach prefix $free_prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            return ""
        }
    }
    foreach entry $units {
        lassign $entry unit prefixes
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                return $unit
            }
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Each entry of regions is {name boxes prefixes}, with boxes in um as
# x0 y0 x1 y1 ... A region holds its unit's registers and the logic that only
# they load. The regions are inclusive for the global placer, and the
# legalizer treats every region as a fence and keeps repair buffers out, so
# the caller releases them after global placement. Returns each region with
# its group.
proc create_unit_regions {regions free_prefixes limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set units {}
    foreach entry $regions {
        lassign $entry unit boxes prefixes
        lappend units [list $unit $prefixes]
    }
    set members [dict create]
    dict for {inst unit} [unit_labels $units $free_prefixes] {
        if {$unit ne "" && $unit ne "shared" && ![string match "macro *" $unit]} {
            dict lappend members $unit $inst
        }
    }

    set created {}
    foreach entry $regions {
        lassign $entry unit boxes prefixes
        if {![dict exists $members $unit]} {
            error "unit regions: no cell of $unit ($prefixes)"
        }
        set region [odb::dbRegion_create $block $unit]
        $region setRegionType INCLUSIVE
        set box_list {}
        foreach {x0 y0 x1 y1} $boxes {
            set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                         [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
            odb::dbBox_create $region {*}$box
            lappend box_list $box
        }
        set group [odb::dbGroup_create $region $unit]
        set area 0.0
        foreach inst [dict get $members $unit] {
            $group addInst $inst
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }

        # Rows inside the boxes
        set row_area 0.0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            foreach box $box_list {
                lassign $box x0 y0 x1 y1
                set width  [expr {min([$row_box xMax], $x1) - max([$row_box xMin], $x0)}]
                set height [expr {min([$row_box yMax], $y1) - max([$row_box yMin], $y0)}]
                if {$width > 0 && $height > 0} {
                    set row_area [expr {$row_area + [um $width] * [um $height]}]
                }
            }
        }
        if {$row_area <= 0.0} {
            error "unit regions: no rows inside the boxes of $unit"
        }
        set share [expr {$area / $row_area}]
        puts [format "unit regions: %-12s %6d cells %9.0f um2 in %9.0f um2 of rows, %5.1f %%" \
            $unit [llength [dict get $members $unit]] $area $row_area [expr {100.0 * $share}]]
        if {$share > $limit} {
            error [format "unit regions: %s takes %.1f %% of its rows, more than %.0f %%" \
                $unit [expr {100.0 * $share}] [expr {100.0 * $limit}]]
        }
        lappend created [list $region $group]
    }
    return $created
}

proc release_unit_regions {created} {
    foreach pair $created {
        lassign $pair region group
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}
