# ==============================================================================
# handoff.tcl : parasitics, timing model and abstract of one corner
# ==============================================================================
# openroad -exit -no_init flow/handoff.tcl  (env CORNER, and optionally ODB, OUT)

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Corners and their RC
set rc_of_corner {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {![dict exists $rc_of_corner $corner]} {
    error "handoff: CORNER must be one of [dict keys $rc_of_corner]"
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/unmix.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/handoff"}]
file mkdir $out

# ------------------------------------------------------------------------------
# Views of the corner
# ------------------------------------------------------------------------------
# One corner is loaded in each session. With several, OpenSTA gives the fast
# model the slow corner's clock-to-output delays.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $odb

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The platform's rcx_patterns.rules holds a single corner, close to nominal.
# The kit's OpenRCX rules have one file for each of minimum, nominal and
# maximum RC, and sign-off extracts with the same files.
set rc    [dict get $rc_of_corner $corner]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

# Cut resistances are set in ohms per cut, because the technology LEF gives
# none and extraction would otherwise take every via as a short.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The SDC's driving cells are ignored here, because write_timing_model would
# add the driver's delay to every arc and the chip times its own drivers.
rename ::set_driving_cell {}
rename ::sta::set_driving_cell {}
proc ::set_driving_cell {args} {}

# The SDC measures the mean clock arrival for its port delays, so it is read
# after the parasitics.
set ::clock_tree_built 1
read_constraints $sdc_func
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The abstract and the constraints are written in the typical session only.
# write_abstract_lef blocks every layer that holds a shape over the whole
# block, met5 and the wells included. Its obstructions are cut back to li1 to
# met4 and, on met5, to the straps east of the core edge, because the strap
# ends west of it are the supply pins and the grid is fed there alone.
set typical [expr {$corner eq "tt_025C_1v80"}]
if {$typical} {
    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # met5 straps inside the core
    set block     [ord::get_db_block]
    set met5      [[ord::get_db_tech] findLayer met5]
    set core_west [[$block getCoreArea] xMin]
    set straps    {}
    foreach net_name [list $supply_net $ground_net] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
                    continue
                }
                lappend straps [format "     RECT  %g %g %g %g ;" [um [expr {max([$wire xMin], $core_west)}]] \
                    [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
            }
        }
    }

    # Obstructions rewritten
    set file [open $lef]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set blocked_layers {li1 met1 met2 met3 met4}
    set kept        {}
    set obstruction 0
    set keep        1
    foreach line $lines {
        if {$line eq "  OBS"} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            set keep [expr {$layer in $blocked_layers}]
        } elseif {$obstruction && $line eq "  END"} {
            lappend kept "    LAYER met5 ;" {*}$straps
            set obstruction 0
            set keep 1
        }
        if {$keep} {
            lappend kept $line
        }
    }
    set file [open $lef w]
    puts $file [join $kept \n]
    close $file
    puts "handoff: [file tail $lef], [llength $straps] met5 straps blocked"
}

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------
# Each mode's SDC is read on the final layout, so that a name it no longer
# matches stops the run, and is then copied with its comments.
if {$typical} {
    read_constraints $sdc_shift
    file copy -force $sdc_func  $out/${design}_func.sdc
    file copy -force $sdc_shift $out/${design}_shift.sdc
}

# ------------------------------------------------------------------------------
# Netlist with supplies
# ------------------------------------------------------------------------------
# The plain netlist comes from the finish stage. This one keeps VPWR and VGND
# on every cell, taps and fill aside, for the chip's LVS and power checks.
if {$typical} {
    set skipped [list $tap_cell sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 \
        sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1]
    write_verilog -include_pwr_gnd -remove_cells $skipped $out/${design}_supplies.v
}
