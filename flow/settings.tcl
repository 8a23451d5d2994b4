# ==============================================================================
# settings.tcl : flow settings of the unmix block by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
set design          unmix
set level           [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "unmix"}]
set build           [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set threads         [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set reports         $build/reports

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
set platform        $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef        $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef        $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_lib        $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib        $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The SRAM views are used from run-time copies (flow/views.tcl): their Liberty
# without the 0.04 ns pin slew limit, their LEF with antenna gate areas.
set views           $build/views
set sram_lefs       {}
set sram_libs       {}
foreach master $sram_masters {
    lappend sram_lefs $views/$master.lef
    lappend sram_libs $views/${master}_TT_1p8V_25C.lib
}

set dont_use_cells  {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}
set tie_cell        sky130_fd_sc_hd__conb_1
set buffer_cell     sky130_fd_sc_hd__buf_2
set tap_cell        sky130_fd_sc_hd__tapvpwrvgnd_1
set site            unithd

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
package require json
set design_file     [open design.json]
set rtl_files       [dict get [json::json2dict [read $design_file]] files]
close $design_file
set synth_netlist   $build/synth/unmix.v
set fast_adder_modules {*unmix_reduce* *unmix_lane*}
set fast_modules    {*unmix_reduce* *unmix_lane* *unmix_sequencer* *unmix_rsqrt*}
set abc_fast_ps     7000
# Period of 13,333 ps less 400 ps of setup uncertainty and about 900 ps of
# clock-to-output and setup at the slow corner.
set abc_delay_ps    12000
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set sdc_func        constraints/unmix_func.sdc
set sdc_shift       constraints/unmix_shift.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die is a 3:1 strip whose rows, less the halos and channels, hold the
# frozen scan-inserted netlist with its spares and taps at 45% utilization
# (unmix Specification, section 9.1). The core sits one site-aligned margin
# inside it.
set die_height      1289.0
set die_width       [expr {3.0 * $die_height}]
set core_margin_x   10.12
set core_margin_y   10.88

set macro_halo      10.0
set macro_channel   40.0
# The width that the south row leaves over on the core stands as the solver
# bay between GR1 and SP0 and, above it, between FA2 and FA1, so that the
# lanes have room on both sides of the centre channel beside every factor and
# Gram read port (unmix Design Review, L2). Both Gram macros stand west of the
# bay, so that SP0, IB and SP1 lie together east of it with projection
# (run r28). FA2 stands west of the bay and FA1 east of it, so that each lane
# finds its own factor macro and its partner's on one side (run r30).
set bay_after       {GR1 FA2}
# The bay's width in um; empty gives it all the width that the south row
# leaves over on the core.
set bay_width       {}
set south_strip     18.0
set north_channel   62.0

# Macro top edges sit 0.8 um above a multiple of 6.9 um, on the global
# routing grid, where the pins of the top face route best.
set macro_top_grid  6.9
set macro_top_shift 0.8

# SP1 stands turned in the south-east corner, where the east edge has no pins,
# so the south row is 266.56 um shorter and the bay that much wider (run r25).
set south_row {
    {GR0 sky130_sram_2kbyte_1rw1r_32x512_8 u_solver*u_gram_store*u_gram0*u_macro      MX}
    {GR1 sky130_sram_2kbyte_1rw1r_32x512_8 u_solver*u_gram_store*u_gram1*u_macro      MX}
    {SP0 sky130_sram_2kbyte_1rw1r_32x512_8 u_projection*u_spectra0*u_macro            MX}
    {IB  sky130_sram_1kbyte_1rw1r_32x256_8 u_ingress*u_buffer*u_macro                 R0}
    {SP1 sky130_sram_2kbyte_1rw1r_32x512_8 u_projection*u_spectra1*u_macro            R270}
}
set north_row {
    {FA0 sky130_sram_2kbyte_1rw1r_32x512_8 u_solver*u_factor_store*u_factor0*u_macro  MX}
    {FA2 sky130_sram_2kbyte_1rw1r_32x512_8 u_solver*u_factor_store*u_factor2*u_macro  MX}
    {FA1 sky130_sram_2kbyte_1rw1r_32x512_8 u_solver*u_factor_store*u_factor1*u_macro  MX}
    {FA3 sky130_sram_2kbyte_1rw1r_32x512_8 u_solver*u_factor_store*u_factor3*u_macro  MX}
}

# Span of the result pins east of FA3 in um; empty runs them to the core's
# east edge.
set results_span    {}
set pin_hor_layer   met3
set pin_ver_layer   met2
set tap_distance    14

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width      0.48
set strap4_width    1.6
set strap4_pitch    27.14
# A met5 pair (supply, ground) fits the strip under the south row, so every
# row region has both nets above its met4 straps.
set strap5_width    6.0
set strap5_spacing  3.0
set strap5_pitch    27.2
set strap5_offset   2.0
set supply_net      VPWR
set ground_net      VGND

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains     8
# Chains are stitched by location after global placement and again once the
# spares are placed, with a lockup latch where a chain passes from pclk to clk
# registers (flow/scan_chains.tcl).

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# With SP1 turned, 0.60 gave 10% less overflow after the tree than 0.70 and
# setup within 0.13 ns (run r27). On the upright floorplan a lower density had
# raised the overflow (run r23).
set place_density   0.60
# Fence of projection in the centre channel east of the solver bay during
# global placement. With SP0 east of the bay beside IB and SP1 it took 14% off
# the placement's route probe (run r28). With SP0 at the west end it had
# raised the congestion estimate by 11% (run r22).
set projection_fence 1
set place_options   {}
set setup_margin    0.05
set signal_layers   met1-met4
set clock_layers    met3-met4
# Routing resources kept back from global routing for the detailed router.
# met1 carries the rails and most pin access, met4 the vertical straps.
set layer_adjust    {met1 0.45 met2 0.35 met3 0.15 met4 0.15}
set max_slew_margin 10
set max_cap_margin  10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# One round of congestion repair: on the overflowing route five rounds raised
# the overflow from 329,339 to 394,993 and the wire length by 19% (run r15).
set grt_iterations  1
# The detailed route is held to round 0 while the route overflows, so that
# its violations are listed rather than worked on for a day. Round 0 of run
# r15 took 1 h 53 min on twelve threads, and round 1 raised its violations
# from 2,859,880 to 3,460,435.
set drt_iterations  0
# Global routing overflows on this outline after three attempts at a placement
# that routes (runs r10, r12 and r15), so the stages go on to a detailed route
# of the best placement with its overflow, which stays listed in
# signoff/pending. With 0 an overflow ends the global-route stage.
set route_with_overflow 1
# Hold and setup repair on the routed database. The frozen level's route is
# stopped after round 0 of the detailed router with its overflow, and the
# stage takes that route as it is: on the derivative's overflowing route the
# nets that the repair routed again added far more violations than it mended
# (run r49).
set timing_eco      0

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------
# A level other than unmix takes its own values from flow/levels/LEVEL.tcl,
# under the same section headings as here. The level unmix has no such file.
if {$level ne "unmix"} {
    set level_file flow/levels/$level.tcl
    if {![file exists $level_file]} {
        error "settings: level $level has no file $level_file"
    }
    source $level_file
}
