# ==============================================================================
# r23_trials.tcl : placement trials of run r23
# ==============================================================================
# Boxes in um on the frozen outline: bay x = 1,436 to 1,910 um at full height,
# centre channel y = 466 to 775 um.

set trials [dict create]

# Reference
dict set trials B0 {}
dict set trials B55 {density 0.55}
dict set trials B60 {density 0.60}

# Lanes and reduction in the bay, vector banks in the channel either side
dict set trials L1b {regions {
    {lanes_bay  {1436 20 1910 1275} {u_solver.lanes[0]. u_solver.lanes[1]. u_solver.lanes[2]. u_solver.lanes[3]. u_solver.u_reduce.}}
    {banks_west {1000 466 1436 775} {u_solver.u_vectors.banks[0]. u_solver.u_vectors.banks[1].}}
    {banks_east {1910 466 2346 775} {u_solver.u_vectors.banks[2]. u_solver.u_vectors.banks[3].}}
    {projection {2900 466 3846 775} {u_projection.}}
}}

# Lanes 0 and 1 with their banks west of the bay, 2 and 3 east of it
dict set trials L2b {regions {
    {pair_west  {550 466 1436 775}  {u_solver.lanes[0]. u_solver.lanes[1]. u_solver.u_vectors.banks[0]. u_solver.u_vectors.banks[1].}}
    {pair_east  {1910 466 2796 775} {u_solver.lanes[2]. u_solver.lanes[3]. u_solver.u_vectors.banks[2]. u_solver.u_vectors.banks[3].}}
    {bay_core   {1436 20 1910 1275} {u_solver.u_reduce. u_solver.u_sequencer. u_solver.u_factor_store. u_solver.u_gram_store. u_solver.u_rsqrt.}}
    {projection {2900 466 3846 775} {u_projection.}}
}}

# Lane 1 under FA1 and lane 2 under FA2 with their banks, the rest of the
# lanes and the reduction in the bay, with and without a sequencer box
dict set trials L3 {regions {
    {west_arm  {1000 466 1436 775} {u_solver.lanes[1]. u_solver.u_vectors.banks[1].}}
    {bay       {1436 20 1910 1275} {u_solver.lanes[0]. u_solver.lanes[3]. u_solver.u_vectors.banks[0]. u_solver.u_vectors.banks[3]. u_solver.u_reduce.}}
    {east_arm  {1910 466 2346 775} {u_solver.lanes[2]. u_solver.u_vectors.banks[2].}}
    {sequencer {2346 466 2900 775} {u_solver.u_sequencer.}}
}}
dict set trials L3b {regions {
    {west_arm  {1000 466 1436 775} {u_solver.lanes[1]. u_solver.u_vectors.banks[1].}}
    {bay       {1436 20 1910 1275} {u_solver.lanes[0]. u_solver.lanes[3]. u_solver.u_vectors.banks[0]. u_solver.u_vectors.banks[3]. u_solver.u_reduce.}}
    {east_arm  {1910 466 2346 775} {u_solver.lanes[2]. u_solver.u_vectors.banks[2].}}
}}
