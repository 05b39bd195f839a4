# Power grid

source [file dirname [info script]]/load.tcl
read_checkpoint $::env(FLOW_INPUT)

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2, straps on M5 over the whole core, and a mesh on M8 and
# M9 that carries the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 2.72 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 2.72 -pitch $m9_pitch -offset 2.0

# Join the layers
# The stacks from M5 to M8 and the M8 to M9 arrays get wider cut pitches,
# because the generator's default arrays break the kit's via spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the macros' M4 supply pins from the M5 straps
define_pdn_grid -name macros -voltage_domains Core -macro \
    -cells {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check every supply net
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
puts "power grid: wrote $::env(FLOW_OUTPUT)"
