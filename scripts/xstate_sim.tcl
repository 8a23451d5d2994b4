# ==============================================================================
# xstate_sim.tcl : four-state reset simulation of a netlist
# ==============================================================================
# tclsh scripts/xstate_sim.tcl  (env NETLIST, WORK)

source flow/settings.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/final/unmix.v"}]
set work    [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$build/xstate"}]
set models  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
set bench   tb/unmix_xstate_tb.v
file mkdir $work

if {![file exists $netlist]} {
    puts "XSTATE FAIL: no netlist at $netlist"
    exit 1
}

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------
# The kit's functional models are used with a unit delay on every register
# and latch output, so that a register behind more clock buffers than its
# neighbour does not take the neighbour's new value. Registers start at X.
set sources [list $bench $netlist]
foreach master $sram_masters {
    lappend sources tb/models/$master.v
}
lappend sources $models/primitives.v $models/sky130_fd_sc_hd.v

set image $work/unmix_xstate.vvp
file delete $image
set start [clock seconds]
catch {exec iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -o $image -s unmix_xstate_tb {*}$sources 2>@1} message
if {![file exists $image]} {
    puts "XSTATE FAIL: the netlist does not compile"
    puts $message
    exit 1
}
set compiled [clock seconds]

# ------------------------------------------------------------------------------
# Simulate
# ------------------------------------------------------------------------------
catch {exec vvp -n $image 2>@1} log
set out [open $work/unmix_xstate.log w]
puts $out $log
close $out
set finished [clock seconds]

puts [join [regexp -all -inline -line {^(?:UNKNOWN|XSTATE).*$} $log] \n]
puts [format "xstate: %s, compile %d s, simulation %d s" [file tail $netlist] \
          [expr {$compiled - $start}] [expr {$finished - $compiled}]]
if {![regexp -line {^XSTATE (PASS|FAIL)} $log]} {
    puts "XSTATE FAIL: the simulation gave no verdict, see $work/unmix_xstate.log"
    exit 1
}
exit [expr {[regexp -line {^XSTATE PASS} $log] && ![regexp -line {^XSTATE FAIL} $log] ? 0 : 1}]
