# ==============================================================================
# r25_trials.tcl : placement trials of run r25
# ==============================================================================
# Boxes in um on the frozen outline with the wider north bay: south bay
# x = 1,436 to 1,910 um, north bay x = 1,436 to 2,186 um, centre channel
# y = 466 to 775 um.

set trials [dict create]

dict set trials B0 {}

# Projection in the centre channel east of GR1
dict set trials P1 {regions {
    {projection {2613 466 3846 775} {u_projection.}}
}}

# As P1, with the SP0 capture registers over SP0's read port
dict set trials P2 {free {} regions {
    {capture    {20 466 703 560}    {u_projection.lower_}}
    {projection {2613 466 3846 775} {u_projection.}}
}}

# Lower densities on the turned-SP1 floorplan
dict set trials B60 {density 0.60}
dict set trials B55 {density 0.55}

# Lanes held in the bay, everything else free
dict set trials LB {regions {
    {lanes {1476 20 2177 1265} {u_solver.lanes[0]. u_solver.lanes[1]. u_solver.lanes[2]. u_solver.lanes[3].}}
}}
