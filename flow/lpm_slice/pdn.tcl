# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 follow the rails. The M1 rails are thin (about 70 ohm/um), so M5 straps alternate VDD
# and VSS every 2.7 um, which keeps the rail drop a small part of the 1% budget. M6 straps are
# the slice's supply pins, which the top joins from M7. They alternate every 2.7 um at the widest
# strap width, because the top's drop analysis draws the slice's current at the middle of each pin,
# and at 0.288 um every 10.8 um these pins carried most of the top's drop.
# Strap offsets count from the core, which stands inside the die; the straps keep their places on
# the die, where the pins are set clear of them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set step $::env(STRAP_STEP)
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing [expr {$step - 0.12}] -pitch [expr {2 * $step}] \
  -offset [expr {$::env(STRAP_OFFSET) - $core_x}]
add_pdn_stripe -grid slice -layer M6 -width 0.544 -spacing 2.156 -pitch 5.4 -offset [expr {2.7 - $core_y}]
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro, so M5 straps over each macro pick them
# up and the slice's M6 straps feed those. The grid's halo is kept under the 1 um row halo, or the
# slice's M5 straps stop short of the first rail beside the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
