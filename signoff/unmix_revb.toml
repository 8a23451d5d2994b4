# ==============================================================================
# unmix_revb.toml : sign-off configuration of revision B
# ==============================================================================
# Revision B is revision A's routed database with the two spare-cell changes.
# A run starts in the patched tree of its stage (build/unmix/revb/source/
# change1 or revb), so that design.json, the bench and its cases are the
# patched ones. The databases are read from the checkout through top, which
# make sets to the checkout's absolute path. The bench of CI needs none of
# them and leaves top at its default.

include  = "signoff/unmix_revb.limits.toml"
design   = "design.json"
patience = 3

[vars]
top   = "."
build = "build/unmix"
stage = "revb"
reva  = "build/unmix/final"
eco   = "build/unmix/revb/eco"

[files]
synth = "$top/$build/revb/synth/$stage/synth/unmix.v"
odb   = "$top/$eco/$stage/unmix.odb"
gds   = "$top/$eco/$stage/unmix.gds"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------
# Every cell, tap and fill cell of revision A stays in its place, and the
# spares are rewired in metal alone, so no start cell needs an exception.
[frozen]
start  = "$top/$reva/unmix.odb"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "outline"]
reason = "revision B is a metal-only respin of revision A"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/unmix_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/unmix_shift.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The workload run ends with two panels that measure the cycle limits, so the
# activity for power is taken over the sustained workload alone.
[power]
to_ns = "sustained_end_ns"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The LEFs are the flow's run-time copies, which add antenna gate areas.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$top/$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$top/$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, the edge of their tables, which no kit cell can drive; the SDC's 1.0 ns limit holds these pins"

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Clocks and resets carry no budget, only the driver of the other inputs.
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn"]
modes  = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"

# During shift the functional ports keep their functional budgets.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "shift"]
input_ns  = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "shift"]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode forces both synchronized resets inactive, so neither reset reaches a register during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request*"]
reason = "APB request level into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge*"]
reason = "core acknowledge level back to the APB slave"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.hold_*"]
gated_by = ["u_sync_request.stage2*"]
reason   = "address, write flag and write data load only at the pclk edge that raises the request and keep their values until the next transfer starts, through an APB reset alone, and the core reads them only after the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.core_rdata*", "u_regs.core_error*"]
gated_by = ["u_sync_acknowledge.stage2*"]
reason   = "read data and error are registered before the acknowledge rises and taken by the APB slave only after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk to clk registers, transparent on the low phase of pclk; it is in the chain only and holds nothing in func mode (unmix Specification, section 11.2)"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "apb_addr is a byte address of 32-bit words, and its bits 1:0 are ignored (unmix Ports and Registers, section 4.1)"

