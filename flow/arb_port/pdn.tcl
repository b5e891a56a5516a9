# arb_port power grid

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan

# Join the supply pins to their nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M5
# The M5 straps are the partition's supply pins, on which the top's M6 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset

# Halve the strap pitch over the register-file columns
# Each register file draws its current through the few straps that cross its M4 rails, so a
# second set of pairs between the first ones runs from the west edge to past the east record SRAM.
set sram_strap_offset [expr {$strap_offset + $strap_pitch / 2}]
set sram_strap_count 19
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $sram_strap_offset \
  -number_of_straps $sram_strap_count
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the register files
# Their supply pins are M4 bars across the macro, which the core straps cross on M5.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies
save_stage 3_pdn
