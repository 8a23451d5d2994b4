# ==============================================================================
# r34_trials.tcl : placement trials of run r34
# ==============================================================================
# Boxes in um on the frozen outline: centre channel y = 466 to 775 um. BP is
# for the landed floorplan, CP and CP2 for the column-pair floorplan.

set trials [dict create]

dict set trials C0 {}

dict set trials D50 {density 0.50}
dict set trials D45 {density 0.45}

# Projection in the centre channel east of the bay
dict set trials BP {regions {
    {projection {2190 466 3846 775} {u_projection.}}
}}

# Projection east of FA1 and FA3, and east of their column
dict set trials CP {regions {
    {projection {2900 466 3846 775} {u_projection.}}
}}
dict set trials CP2 {regions {
    {projection {2500 466 3846 775} {u_projection.}}
}}
