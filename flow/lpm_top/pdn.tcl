# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the cells of the strip, channels and margins. The grid
# stops them at the slices and at the keep-out's M1 to M5 blockages.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 carry no signals, so they are as dense as their 1 um spacing allows: at 0.4 ohm a
# square they spread each bump's current over the slices.
add_pdn_stripe -grid top -layer M8 -width 1.5 -pitch 5.0 -offset 1.25
add_pdn_stripe -grid top -layer M9 -width 1.5 -pitch 5.0 -offset 1.25

# Via arrays above M6 need wider cut pitches than the default, or they break the kit's
# via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Each slice brings its supply up to M6 pins. The top's own straps stop 2 um short of the slices,
# which is where the wires leave the slices' M5 pins; straps up to the edge hemmed the pins in and
# left spacing faults on M5 against VSS.
# Over each slice, pairs of M7 straps cross its pins every 2.7 um, set from the slice's middle. The
# drop analysis draws a block's current at the middle of each of its pins, and with the top's M7
# every 10.8 um that current ran up to 5 um along the thin pins to a strap (6.5% of drop).
define_pdn_grid -name slice -macro -cells {lpm_slice} -voltage_domains CORE -halo 2
set slice_master [[ord::get_db] findMaster lpm_slice]
set slice_width [expr {double([$slice_master getWidth]) / [[ord::get_db_block] getDefUnits]}]
set pair_pitch 2.7
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.156 -pitch $pair_pitch \
  -offset [expr {fmod($slice_width / 2.0 - 0.35, $pair_pitch)}]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.08
