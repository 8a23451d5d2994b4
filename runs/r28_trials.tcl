# ==============================================================================
# r28_trials.tcl : placement trials of run r28
# ==============================================================================
# Boxes in um on the frozen outline with SP1 turned: centre channel y = 466 to
# 775 um, solver bay x = 1,466 to 2,187 um.

set trials [dict create]

dict set trials B0 {}

# The placer's routability mode
dict set trials RD {routability 1}

# Projection in the centre channel east of the bay, for the floorplan with SP0
# east of the bay
dict set trials PE {regions {
    {projection {2190 466 3846 775} {u_projection.}}
}}

# As PE, with the south strip and the channel beside IB as well
dict set trials PE2 {regions {
    {projection {2190 20 3846 775} {u_projection.}}
}}
