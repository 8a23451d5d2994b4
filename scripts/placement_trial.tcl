# ==============================================================================
# placement_trial.tcl : global placement trial with unit regions
# ==============================================================================
# openroad -no_init -exit scripts/placement_trial.tcl, with BUILD, SCAN_ODB,
# TRIAL (an entry of the trials file, runs/r23_trials.tcl or TRIALS) and
# THREADS in the environment. A trial may set density, regions, free and
# routability.

source flow/settings.tcl
source flow/common.tcl
source flow/unit_regions.tcl
source [expr {[info exists ::env(TRIALS)] ? $::env(TRIALS) : "runs/r23_trials.tcl"}]
set_thread_count $threads
file mkdir $build

read_views
read_db $::env(SCAN_ODB)
setup_design
read_constraints $sdc_func

if {![dict exists $trials $::env(TRIAL)]} {
    error "placement trial: no trial $::env(TRIAL) in runs/r23_trials.tcl"
}
set trial [dict get $trials $::env(TRIAL)]
set density [expr {[dict exists $trial density] ? [dict get $trial density] : $place_density}]
set regions [expr {[dict exists $trial regions] ? [dict get $trial regions] : {}}]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# The global placer charges every region with the soft blockages of the whole
# core (137,954 um2 here), so a region in the centre channel seems full. The
# blockages are lifted for a trial with regions and put back before
# legalization.
set blockages {}
set created {}
if {[dict exists $trial regions]} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
    set free [expr {[dict exists $trial free] ? [dict get $trial free] : {u_projection.lower_}}]
    set created [create_unit_regions $regions $free 0.65]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set_placement_padding -masters $tie_cell -left 1 -right 1
if {[dict exists $trial routability]} {
    global_placement -density $density -routability_driven
} else {
    global_placement -density $density
}
release_unit_regions $created
foreach box $blockages {
    [odb::dbBlockage_create $block {*}$box] setSoft
}
detailed_placement
write_db $build/trial.odb

# ------------------------------------------------------------------------------
# Nets by unit
# ------------------------------------------------------------------------------
# One line for each signal net: its pin box in um, the driver's unit and the
# loads' units, for scripts/cut_count.py.
set units {}
foreach lane {0 1 2 3} {
    lappend units [list lane$lane [list "u_solver.lanes\[$lane\]."]]
}
foreach bank {0 1 2 3} {
    lappend units [list bank$bank [list "u_solver.u_vectors.banks\[$bank\]."]]
}
lappend units {vectors u_solver.u_vectors.} {reduce u_solver.u_reduce.} {sequencer u_solver.u_sequencer.} \
    {rsqrt u_solver.u_rsqrt.} {stores {u_solver.u_factor_store. u_solver.u_gram_store.}} {solver u_solver.} \
    {projection u_projection.} {output u_output.} {ingress u_ingress.} {regs {u_regs. u_apb.}} {spare spare_}
set label [unit_labels $units {}]
set dbu [$block getDbUnitsPerMicron]
set out [open $build/trial_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set xs {}
    set ys {}
    set driver port
    set loads {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set inst [$iterm getInst]
        set unit [expr {[dict exists $label $inst] ? [dict get $label $inst] : ""}]
        set unit [expr {$unit eq "" ? "top" : [string map {" " :} $unit]}]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $unit
        } else {
            lappend loads $unit
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$bterm getIoType] ne "INPUT"} {
            lappend loads port
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    puts $out [format "%.1f %.1f %.1f %.1f %s %s" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $driver [join [lsort -unique $loads] ,]]
}
close $out
