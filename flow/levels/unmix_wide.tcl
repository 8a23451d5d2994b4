# ==============================================================================
# unmix_wide.tcl : settings of the derivative on the larger outline
# ==============================================================================
# Sourced at the end of flow/settings.tcl when LEVEL=unmix_wide. Only what
# differs from the level unmix stands here, under the sections of the stages
# that read it (unmix Specification, section 15).

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The core holds the macros and the scan-inserted cells with spares and taps
# at 45% with the macros counted: (2,467,025 + 961,100) um2 / 0.45 gives
# 7.618 mm2. At 3:1 with the frozen outline's margins, and rounded up, that
# is 584 rows of 2.72 um (1,588.48 um) by 10,458 sites of 0.46 um
# (4,810.68 um): a die of 4,830.92 x 1,610.24 um, 7.779 mm2. Its route kept
# 10,008 overflow after 240 rounds. Grown by the measured ratio of 1.138 to
# 5,100.02 x 1,700.00 um, it placed and routed worse (58,088 after 30 rounds
# against 19,917), so the rule's outline stays as the best attempt.
set die_height      1610.24
set die_width       4830.92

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
# Three outlines (trials A, C and G) kept overflow after the router's own
# congestion rounds, so the best one, trial C's, goes on to a detailed route
# with its overflow, which stays listed in signoff/pending (unmix
# Specification, section 15.9). The router runs its rounds in sets of ten and
# starts a new set while clock nets keep their non-default rules: on this
# outline it ended after 240 rounds at 10,008 (run r44). The detailed route is
# held to eleven rounds (0 to 10): a round on an overflowing route can take
# half an hour, and on the frozen outline rounds 1 to 3 took the violations
# only from 534,951 to 431,331 (run r33).
set grt_iterations  10
set route_with_overflow 1
set drt_iterations  10
# The timing ECO stage is off: on run r45's route it re-routed 6,504 nets
# (those of 424 new and 1,481 resized cells, and 1,494 nets whose stored
# wires the router cannot read back) through the overflow, and round 0 of its
# detailed route left 1,306,926 violations against the route's 6,971 (run
# r49). Hold, slew and capacitance stay listed in signoff/pending.
set timing_eco      0
