# ==============================================================================
# stitch.tcl : scan chains stitched by location
# ==============================================================================

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
read_db $build/spares.odb

source flow/scan_chains.tcl

# ------------------------------------------------------------------------------
# Enable and port nets
# ------------------------------------------------------------------------------
# The enable now reaches every register, and the scan ports run to the west
# edge, so their nets are buffered before the tree is built.
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
setup_design
read_constraints $sdc_func

# Each mode holds scan_en and scan_mode constant, and repair_design leaves a
# constant net alone, so the case analysis is lifted while their trees are
# built.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin

# Repair buffers can land over a macro, farther from a free row than the
# legalizer's default reach, so cells may move up to a macro's size.
set macro_reach {700 500}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement -max_displacement $macro_reach
check_placement -verbose

write_db $build/stitched.odb
