# ==============================================================================
# projection_fence.tcl : projection unit held east of the solver
# ==============================================================================
# Sourced by the placement stages on the loaded database, before global
# placement, with flow/settings.tcl read. It leaves $region and $group.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Box
# ------------------------------------------------------------------------------
# The centre channel from the east edge of the solver bay, where the macros
# after the bay begin, up to the core's east edge.
proc row_macro {row label} {
    foreach entry $row {
        lassign $entry entry_label master pattern
        if {$entry_label ne $label} {
            continue
        }
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "projection fence: [llength $found] instances match $label ($pattern)"
        }
        return [lindex $found 0]
    }
    error "projection fence: no macro $label in the plan"
}

set halo [expr {round($macro_halo * $dbu)}]
# A turned macro rises into the channel, so only the upright ones set its
# bottom.
set south_top 0
foreach entry $south_row {
    if {[lindex $entry 3] in {R90 R270}} {
        continue
    }
    set south_top [expr {max($south_top, [[[row_macro $south_row [lindex $entry 0]] getBBox] yMax])}]
}
set north_bottom [[$block getCoreArea] yMax]
foreach entry $north_row {
    set north_bottom [expr {min($north_bottom, [[[row_macro $north_row [lindex $entry 0]] getBBox] yMin])}]
}
set fence_x0 0
foreach row [list $south_row $north_row] {
    set labels [lmap entry $row {lindex $entry 0}]
    foreach label $bay_after {
        set position [lsearch $labels $label]
        if {$position >= 0} {
            set after [row_macro $row [lindex $labels [expr {$position + 1}]]]
            set fence_x0 [expr {max($fence_x0, [[$after getBBox] xMin])}]
        }
    }
}
set fence_y0 [expr {$south_top + $halo}]
set fence_x1 [[$block getCoreArea] xMax]
set fence_y1 [expr {$north_bottom - $halo}]

# ------------------------------------------------------------------------------
# Members
# ------------------------------------------------------------------------------
# Registers named u_projection.*, less the SP0 capture registers, which stay
# free beside SP0's read port so that its read keeps its half cycle.
# Logic joins when every load of its outputs is a member, a fenced register or
# an input of SP0 or SP1, so logic that other units share is left free.
set register_masters [dict create]
foreach cell [all_registers -cells] {
    dict set register_masters [get_name [get_lib_cells -of_objects $cell]] 1
}
set targets {}
set capture 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || ![dict exists $register_masters [$master getName]] || ![string match u_projection.* $name]} {
        continue
    }
    if {[regexp {^u_projection\.lower_(data|read)\M} $name]} {
        incr capture
        continue
    }
    lappend targets $inst
}
set fenced_registers [llength $targets]
foreach label {SP0 SP1} {
    lappend targets [row_macro $south_row $label]
}

# Loads still to be confirmed for each free logic cell
set pending [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [list $tie_cell $tap_cell] \
            || [dict exists $register_masters [$master getName]] || [string match *dlclkp* [$master getName]]} {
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

set members {}
while {[llength $targets]} {
    set inst    [lindex $targets end]
    set targets [lrange $targets 0 end-1]
    if {[dict exists $pending $inst] || ![[$inst getMaster] isBlock]} {
        lappend members $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set source [$driver getInst]
            if {[$driver getIoType] ne "OUTPUT" || ![dict exists $pending $source]} {
                continue
            }
            set loads [expr {[dict get $pending $source] - 1}]
            dict set pending $source $loads
            if {$loads == 0} {
                lappend targets $source
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Region and group
# ------------------------------------------------------------------------------
# The region is inclusive for the global placer. The legalizer treats every
# region as a fence, so the caller releases it after global placement.
set region [odb::dbRegion_create $block projection]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $region projection]
set member_file [open $reports/projection_fence.txt w]
set member_area 0.0
foreach inst $members {
    $group addInst $inst
    puts $member_file [$inst getName]
    set master [$inst getMaster]
    set member_area [expr {$member_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

close $member_file

# ------------------------------------------------------------------------------
# Share of the box
# ------------------------------------------------------------------------------
# The members and the taps inside the box must leave room for the repair
# buffers added there later, so a share above the limit stops the stage.
set fence_limit 0.60
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set width  [expr {min([$box xMax], $fence_x1) - max([$box xMin], $fence_x0)}]
    set height [expr {min([$box yMax], $fence_y1) - max([$box yMin], $fence_y0)}]
    if {$width > 0 && $height > 0} {
        set row_area [expr {$row_area + [um $width] * [um $height]}]
    }
}
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $fence_x0 && [$box xMax] <= $fence_x1 && [$box yMin] >= $fence_y0 && [$box yMax] <= $fence_y1} {
        set tap_area [expr {$tap_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
if {$row_area <= 0.0} {
    error "projection fence: no rows inside the box"
}
set share [expr {($member_area + $tap_area) / $row_area}]
puts [format "projection fence: box (%.2f %.2f) to (%.2f %.2f) um" \
    [um $fence_x0] [um $fence_y0] [um $fence_x1] [um $fence_y1]]
puts [format "projection fence: %d registers, %d logic cells, %d capture registers left free" \
    $fenced_registers [expr {[llength $members] - $fenced_registers}] $capture]
puts [format "projection fence: members %.0f um2, taps %.0f um2, rows %.0f um2, share %.1f %%" \
    $member_area $tap_area $row_area [expr {100.0 * $share}]]
if {$fenced_registers == 0 || $capture == 0} {
    error "projection fence: $fenced_registers registers and $capture capture registers found"
}
if {$share > $fence_limit} {
    error [format "projection fence: share %.1f %% exceeds %.0f %%" [expr {100.0 * $share}] [expr {100.0 * $fence_limit}]]
}
