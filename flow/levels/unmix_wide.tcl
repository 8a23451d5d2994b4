# ==============================================================================
# unmix_wide.tcl : settings of the derivative on the larger outline
# ==============================================================================
# Sourced at the end of flow/settings.tcl when LEVEL=unmix_wide. Only what
# differs from the level unmix stands here, under the sections of the stages
# that read it (unmix Specification, section 15).

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The rule's core (macros and scan-inserted cells with spares and taps at 45%)
# gave 584 rows by 10,458 sites, a die of 4,830.92 x 1,610.24 um. Its route
# still overflowed after 240 rounds, where the centre channel's horizontal
# demand was 1.138 times its capacity at the cut beside the bay. The channel
# grows by that ratio (33 rows), and the width keeps 3:1: 617 rows of 2.72 um
# by 11,043 sites of 0.46 um, a die of 5,100.02 x 1,700.00 um, 8.670 mm2.
set die_height      1700.00
set die_width       5100.02

# The solver's macros keep their places round the bay as on the frozen
# outline, so that no lane's read is longer than there: the new height goes
# to the centre channel, the new width east of the rows.
set bay_width       720.82

# The result pins keep the frozen outline's span east of FA3, so that the
# output unit stays beside the solver's result path and not at the far end.
set results_span    223.30

# SP1 stands upright like SP0, its port 0 facing projection in the centre
# channel; it was turned only to give the frozen outline's bay its width.
set south_row {
    {GR0 sky130_sram_2kbyte_1rw1r_32x512_8 u_solver*u_gram_store*u_gram0*u_macro      MX}
    {GR1 sky130_sram_2kbyte_1rw1r_32x512_8 u_solver*u_gram_store*u_gram1*u_macro      MX}
    {SP0 sky130_sram_2kbyte_1rw1r_32x512_8 u_projection*u_spectra0*u_macro            MX}
    {IB  sky130_sram_1kbyte_1rw1r_32x256_8 u_ingress*u_buffer*u_macro                 R0}
    {SP1 sky130_sram_2kbyte_1rw1r_32x512_8 u_projection*u_spectra1*u_macro            MX}
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density   0.60
# The taller centre channel puts the lanes about 160 um farther from the
# factor faces, and the half-cycle reads had 0.05 ns on the frozen outline,
# so the placer weighs the critical nets.
set place_options   {-timing_driven}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The global route runs the router's own congestion rounds and fails on any
# overflow that is left; no detailed route starts on an overflowing route.
set grt_iterations  50
set route_with_overflow 0
set drt_iterations  64
set timing_eco      1
