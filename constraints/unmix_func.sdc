# ==============================================================================
# unmix_func.sdc : functional mode constraints of unmix
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 13.333 [get_ports clk]
create_clock -name pclk -period 20.000 [get_ports pclk]

set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/sky130_sram_*}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional operation: scan shift is off and the reset synchronizers are in
# the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and slew
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

set_load 0.010 [get_ports {in_ready out_valid out_data* out_last scan_out*}]
set_load 0.020 [get_ports {apb_rdata* apb_ready apb_slverr}]

set_max_transition 1.0 [current_design]

# ------------------------------------------------------------------------------
# Ingress and results, clk
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set ingress_in  [get_ports {in_valid in_data* in_tag*}]
set ingress_out [get_ports in_ready]
set_input_delay  {*}$core_outside -max 5.3 $ingress_in
set_input_delay  {*}$core_outside -min 0.0 $ingress_in
set_output_delay {*}$core_outside -max 5.3 $ingress_out
set_output_delay {*}$core_outside -min 0.0 $ingress_out

set results_in  [get_ports out_ready]
set results_out [get_ports {out_valid out_data* out_last}]
set_input_delay  {*}$core_outside -max 6.0 $results_in
set_input_delay  {*}$core_outside -min 0.0 $results_in
set_output_delay {*}$core_outside -max 6.0 $results_out
set_output_delay {*}$core_outside -min 0.0 $results_out

# ------------------------------------------------------------------------------
# Scan ports, clk
# ------------------------------------------------------------------------------
set scan_data_in  [get_ports scan_in*]
set scan_data_out [get_ports scan_out*]
set_input_delay  {*}$core_outside -max 6.0 $scan_data_in
set_input_delay  {*}$core_outside -min 0.0 $scan_data_in
set_output_delay {*}$core_outside -max 6.0 $scan_data_out
set_output_delay {*}$core_outside -min 0.0 $scan_data_out

# Chain 0 opens on the pclk registers from scan_in[0]. That link carries scan
# data only, which no register takes while scan_en is held low. It is bounded
# to one core period like the APB crossings, and hold has no meaning across
# the clocks. The pclk registers are those of the APB slave and its two
# synchronizers, and the netlist before scan replacement has no scan pins.
set pclk_links [get_pins -quiet {u_apb.*/SCD u_sync_acknowledge.*/SCD u_reset_apb.*/SCD}]
if {[llength $pclk_links]} {
    set_max_delay 13.333 -from [get_clocks clk] -to $pclk_links -ignore_clock_latency
    set_false_path -hold -from [get_clocks clk] -to $pclk_links
}

# ------------------------------------------------------------------------------
# APB, pclk
# ------------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]

set apb_in  [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay  {*}$apb_outside -max 11.0 $apb_in
set_input_delay  {*}$apb_outside -min 0.0  $apb_in
set_output_delay {*}$apb_outside -max 11.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0  $apb_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and presetn are asserted asynchronously and reach only their reset
# synchronizers. Their paths are bounded to one core period and have no hold
# relation to either clock.
set_max_delay 13.333 -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_max_delay 13.333 -from [get_ports presetn] -ignore_clock_latency
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# APB handshake, pclk to clk
# ------------------------------------------------------------------------------
# The request level enters the core through a two-flop synchronizer. Its delay
# is bounded to one core period, and hold has no meaning across the clocks.
set_max_delay 13.333 -from [get_cells {u_apb.request*}] -to [get_pins {u_sync_request.stage1*/D}] -ignore_clock_latency
set_false_path -hold -from [get_cells {u_apb.request*}] -to [get_pins {u_sync_request.stage1*/D}]

# The held address, write flag and write data load only at the pclk edge that
# raises the request and keep their values until the next transfer starts,
# through an APB reset alone, and the core reads them only after the
# synchronized request, two clk edges after the first synchronizer stage. The
# same one-period bound keeps them ahead of the request.
set_max_delay 13.333 -from [get_cells {u_apb.hold_*}] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_cells {u_apb.hold_*}] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# APB handshake, clk to pclk
# ------------------------------------------------------------------------------
# The acknowledge level returns through a two-flop synchronizer in pclk.
set_max_delay 13.333 -from [get_cells {u_regs.acknowledge*}] -to [get_pins {u_sync_acknowledge.stage1*/D}] -ignore_clock_latency
set_false_path -hold -from [get_cells {u_regs.acknowledge*}] -to [get_pins {u_sync_acknowledge.stage1*/D}]

# The core's read data and error are registered before the acknowledge rises
# and are held until the request falls, and the APB slave takes them only
# after the synchronized acknowledge.
set_max_delay 13.333 -from [get_cells {u_regs.core_rdata* u_regs.core_error*}] -to [get_clocks pclk] -ignore_clock_latency
set_false_path -hold -from [get_cells {u_regs.core_rdata* u_regs.core_error*}] -to [get_clocks pclk]
