# ==============================================================================
# pdn.tcl : power grid of unmix, fed from the west edge
# ==============================================================================

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports

read_views
read_db $build/floorplan.odb
setup_design

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails on met1 and met4 straps reach the cells in the channels. The met5
# straps run the whole length of the strip, over the macros too, and end in
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch \
    -offset [expr {$strap4_pitch / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -spacing $strap5_spacing \
    -pitch $strap5_pitch -offset $strap5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM rings
# ------------------------------------------------------------------------------
# Each macro's vccd1 and vssd1 ring has upright met4 sides, which the met5
# straps cross and join.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# A macro turned by a quarter has its met4 ring sides along the met5 straps,
# so its upright met3 sides are joined to met5 by stacked vias.
define_pdn_grid -name sram_turned -macro -cells $sram_masters -voltage_domains CORE -orient {R90 R270 MXR90 MYR90} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {met3 met5}
add_pdn_connect -grid sram_turned -layers {met4 met5}

pdngen -dont_add_pins

# ------------------------------------------------------------------------------
# West feed
# ------------------------------------------------------------------------------
# The east edge has no pins, supplies included. Each met5 strap gets one pin at
# its west end, inside the core margin, so the grid is fed from the west alone.
set block    [ord::get_db_block]
set met5     [[ord::get_db_tech] findLayer met5]
set pin_end  [[$block getCoreArea] xMin]
foreach net_name [list $supply_net $ground_net] {
    set net   [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSpecial
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set pins 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5 || [$wire xMin] != [[$block getDieArea] xMin]} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $met5 [$wire xMin] [$wire yMin] $pin_end [$wire yMax]
            $bpin setPlacementStatus FIRM
            incr pins
        }
    }
    puts "pdn: $net_name fed by $pins met5 pins on the west edge"
}

# ------------------------------------------------------------------------------
# Checks and checkpoint
# ------------------------------------------------------------------------------
check_supplies
foreach net [list $supply_net $ground_net] {
    check_power_grid -net $net
}
write_db $build/pdn.odb
